source flow/settings.tcl
set views_dir $build_dir/views
file mkdir $views_dir
read_libraries ss
read_db $build_dir/6_final.odb

# netlist, without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v

# abstract
# Every layer that carries a shape is obstructed over the whole block, so
# the top routes only over it on M8 and M9.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_layout $views_dir/$design.spef
if {![file exists $views_dir/$design.spef]} {
  error "no SPEF written, the database has no extracted wires"
}

# constraints of both modes
foreach mode {func shift} {
  file copy -force [dict get $sdc_files $mode] $views_dir/${design}_$mode.sdc
}
