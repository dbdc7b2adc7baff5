set design vesoul_ltssm
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# threads
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# threshold voltages
# The first Vt gives the flops and the tie cells. The clock mux and clock gate
# cells are SLVT whatever the list, so every Vt is always read, and those left
# out of the list are only barred from mapping and repair.
set vt_list {LVT RVT SLVT}
if {[info exists ::env(VT)]} {
  set vt_list $::env(VT)
}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_vt [dict get $vt_suffix [lindex $vt_list 0]]

# corners
set corner_tag [dict create ss SS tt TT ff FF]

proc cell_libraries {corner} {
  global platform corner_tag vt_suffix
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt [dict keys $vt_suffix] {
    foreach family {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# macros
set macro_masters {
  fakeram7_64x256
  fakeram_32x46
  fakeram7_256x32
  fakeram_256x64
  fakeregfile_128x64
}

proc macro_libraries {} {
  global platform macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc physical_libraries {} {
  global platform macro_masters vt_suffix
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach suffix [dict values $vt_suffix] {
    lappend files $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform/lef/$master.lef
  }
  return $files
}

# cells kept out of mapping and repair
# Flops without a scan twin or on the falling edge, and latches, are barred.
# DFFASRHQNx1 stays, because the reset synchronizers need an asynchronous
# reset and are not scanned.
set dont_use_cells {
  *x1p*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDFL*_ASAP7*
}
foreach vt [dict keys $vt_suffix] {
  if {$vt ni $vt_list} {
    lappend dont_use_cells *_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# the delay cells stay available to hold repair, so *xp* is barred by name
proc dont_use_lib_cells {} {
  global dont_use_cells
  set cells [get_lib_cells $dont_use_cells]
  foreach cell [get_lib_cells *xp*_ASAP7*] {
    if {![string match HB* [get_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc read_libraries {corner_list} {
  global threads
  set_thread_count $threads

  # the kit's Liberty puts timing groups on some output pins
  suppress_message STA 1212
  foreach lef [physical_libraries] {
    read_lef $lef
  }
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach lib [concat [cell_libraries $corner] [macro_libraries]] {
      read_liberty -corner $corner $lib
    }
  }
}

# extraction, as sign-off makes it
proc extract_layout {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# wire parasitics
# The platform's layer values read M2 to M4 36 to 59% less resistive than the
# extraction does, so global route met the slew limit on long nets that the
# extraction then put over it. The layer values below are fitted to the
# extraction of a routed layout by flow/layer_rc_fit.py, on 3,668 nets of
# 20 um or more, and the signal estimate is their mean weighted by routed
# length. Vias and the clock wire keep the platform's values.
proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  foreach {layer resistance capacitance} {
    M2 0.07347 0.17081
    M3 0.05686 0.15445
    M4 0.02766 0.20291
    M5 0.01590 0.15778
    M6 0.01539 0.18442
    M7 0.01637 0.15850
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 0.04416 -capacitance 0.17460
}

# views of the constraints
# The flow times the functional mode with scan_en left free, so that the
# scan paths keep their hold checks.
set sdc_files [dict create func constraints/func.sdc shift constraints/shift.sdc]
set ::env(SDC_VIEW) flow

# floorplan
# The outline was fixed at RTL freeze from the scan netlist of that commit at
# 53% utilization and 2:1, in whole sites and row pairs (derived in the plan).
set core_width 192.348
set core_height 96.66
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set tap_distance 25
set min_row_segment 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing layers
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.60
set status_band_density 0.40

# clock routing
# The tree's own nets run on M4 to M7, and on M5 to M7 at double spacing. With
# M5 to M7 alone, M6 was their only horizontal layer, and where M6 was full
# between the FIFO and port-context macros a trunk net of 70 um took a 212 um
# detour along the core's lower edge (100 ps of clk_core skew on the
# extraction). The trees are estimated on M5, where most of their wire lies.
set min_clock_layer M4
set clock_estimate_layer M5
set clock_spacing_layers M5:M7

# timing repair
# Setup is repaired with a margin of 20 ps. On the worst 100 endpoints of
# each group, the extracted layout read slack up to 16.6 ps worse than
# global route had, outside the clock-gate enables behind the core reset,
# which a buffer at the synchronizer now drives. Hold is repaired with a margin for sign-off, which
# reads one corner at a time on extracted parasitics. It is kept at 10 ps
# because most scan hops sit at 15 to 20 ps of hold slack, and a margin of
# 20 ps would put a delay cell on every one of them, about 10% of the cell
# area.
set setup_margin 20.0
set hold_margin 10.0

# The ECO on the routed layout reads sign-off's own parasitics, and needs
# little margin for setup.
set eco_setup_margin 5.0

# Electrical repair passes over nets under case analysis, so scan_mode, which
# reaches the three clock muxes and every scan_out gate, is released for it
# and held at 0 again after.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
}

# The delay cells serve hold repair alone, which may use them and BUFx2 only.
proc repair_hold {} {
  global hold_margin
  set delay_cells [get_lib_cells HB*_ASAP7_75t_*]
  set other_buffers {}
  foreach cell [get_lib_cells BUF*_ASAP7_75t_*] {
    if {![string match BUFx2_* [get_name $cell]]} {
      lappend other_buffers $cell
    }
  }
  unset_dont_use $delay_cells
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $other_buffers
  set_dont_use $delay_cells
}
