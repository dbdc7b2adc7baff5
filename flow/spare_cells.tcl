set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# cluster contents
# The gates are the kinds that lead the scan netlist of the RTL of record,
# in RVT at the drive it uses most (INVx1 3,676, AO21x1 3,604, NOR2x1 3,469,
# OA21x2 2,900, OAI21x1 1,082, NAND2x1 836, AOI21x1 606), with the BUFx2 of
# the port and repair buffers. Inverters come three to a cluster, since most fixes need
# an inversion. The flops are DFFHQNx1, the non-scan twin of the SDFHx1 that
# every functional register uses, in the Vt of the flops.
set spare_mix [list \
  dff DFFHQNx1_ASAP7_75t_$primary_vt 2 \
  inv INVx1_ASAP7_75t_R 3 \
  nand2 NAND2x1_ASAP7_75t_R 2 \
  nor2 NOR2x1_ASAP7_75t_R 2 \
  aoi21 AOI21x1_ASAP7_75t_R 1 \
  oai21 OAI21x1_ASAP7_75t_R 1 \
  ao21 AO21x1_ASAP7_75t_R 1 \
  oa21 OA21x2_ASAP7_75t_R 1 \
  buf BUFx2_ASAP7_75t_R 1]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_vt]

# The cells of a cluster are laid in rows of at most two flop widths, which
# takes three rows for the mix above and its two tie cells.
set cluster_width 2.16
set cluster_rows 3
set cluster_height [expr {$cluster_rows * $row_height}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set width_dbu [expr {round($cluster_width * $dbu)}]

# keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  }
}

proc is_free {x0 y0 x1 y1} {
  global keepouts core_x0 core_y0 core_x1 core_y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# rows by height
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc cluster_corner {x y} {
  global core core_x0 core_y0 cluster_width cluster_height site_width row_height site_dbu row_dbu
  return [list \
    [expr {[$core xMin] + round(($x - $cluster_width / 2 - $core_x0) / $site_width) * $site_dbu}] \
    [expr {[$core yMin] + round(($y - $cluster_height / 2 - $core_y0) / $row_height) * $row_dbu}]]
}

# A cluster fits where it keeps 0.5 um from every halo and the core edge, and
# where each of its rows exists for 0.5 um either side. The channels between
# macros narrower than the shortest row segment have no rows.
proc cluster_fits {x y} {
  global dbu cluster_width cluster_height cluster_rows row_spans row_dbu width_dbu
  set half_width [expr {$cluster_width / 2 + 0.5}]
  set half_height [expr {$cluster_height / 2 + 0.5}]
  if {![is_free [expr {$x - $half_width}] [expr {$y - $half_height}] \
      [expr {$x + $half_width}] [expr {$y + $half_height}]]} {
    return 0
  }
  lassign [cluster_corner $x $y] left bottom
  set margin [expr {round(0.5 * $dbu)}]
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set spanned 0
    set row_y [expr {$bottom + $row * $row_dbu}]
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        lassign $span x0 x1
        if {$x0 <= $left - $margin && $x1 >= $left + $width_dbu + $margin} {
          set spanned 1
        }
      }
    }
    if {!$spanned} {
      return 0
    }
  }
  return 1
}

# cluster grid
# With 7 columns and 5 rows the cells of the grid are 27.5 x 19.3 um, so a
# point of the core lies at most 16.8 um from the centre of its cell. A
# cluster that does not fit at its grid point moves to the nearest spot where
# it does, searched on a lattice of 0.54 um within 20 um.
set columns 7
set rows 5

# A case of tests/cases/ may give a coarser grid, to show that the distance
# bound below stops the script.
if {[info exists ::env(SPARE_GRID_CASE)]} {
  source $::env(SPARE_GRID_CASE)
}

set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set clusters {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    if {![cluster_fits $x $y]} {
      set best {}
      for {set dx -20.0} {$dx <= 20.0} {set dx [expr {$dx + 0.54}]} {
        for {set dy -20.0} {$dy <= 20.0} {set dy [expr {$dy + 0.54}]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$distance <= 20.0 && ($best eq {} || $distance < [lindex $best 0])
              && [cluster_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
            set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
          }
        }
      }
      if {$best eq {}} {
        error "spare cells: no room for a cluster within 20 um of [format {%.1f %.1f} $x $y] um"
      }
      puts [format "spare cells: cluster at %.1f %.1f um moved %.1f um" $x $y [lindex $best 0]]
      lassign $best distance x y
      incr moved
    }
    lappend clusters [list $x $y]
  }
}

# largest distance to a cluster
# The free core area is sampled every micron, macros and halos left out.
set largest 0.0
set samples 0
for {set sample_x $core_x0} {$sample_x <= $core_x1 + 0.5} {set sample_x [expr {$sample_x + 1.0}]} {
  set x [expr {min($sample_x, $core_x1)}]
  for {set sample_y $core_y0} {$sample_y <= $core_y1 + 0.5} {set sample_y [expr {$sample_y + 1.0}]} {
    set y [expr {min($sample_y, $core_y1)}]
    if {![is_free $x $y $x $y]} {
      continue
    }
    incr samples
    set nearest {}
    foreach cluster $clusters {
      lassign $cluster cluster_x cluster_y
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    set largest [expr {max($largest, $nearest)}]
  }
}
puts [format "spare cells: %d clusters (%d moved), largest distance to a cluster %.1f um over %d free points" \
  [llength $clusters] $moved $largest $samples]
if {$largest > 20.0} {
  error [format "spare cells: a free point lies %.1f um from the nearest cluster, more than 20 um" $largest]
}

# design size before the spares
set design_cells 0
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr design_cells
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# clusters
# Every input of a cluster is tied low. The gates, the tie cells and the
# gates' tie net will be don't-touch. The flops are left free, because a
# don't-touch flop stops the clock tree builder (ODB-0370). They take a tie
# cell of their own on D and CLK, so they sit on no timed path.
set spare_cells 0
set spare_area 0.0
set protected {}
set protected_nets {}
set index 0
foreach cluster $clusters {
  lassign $cluster centre_x centre_y
  set prefix [format spare_c%02d $index]
  set gate_low [odb::dbNet_create $block ${prefix}_gates_low]
  set flop_low [odb::dbNet_create $block ${prefix}_flops_low]
  set gate_tie [odb::dbInst_create $block $tie_master ${prefix}_tie_0]
  set flop_tie [odb::dbInst_create $block $tie_master ${prefix}_tie_1]
  [$gate_tie findITerm L] connect $gate_low
  [$flop_tie findITerm L] connect $flop_low

  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      set low [expr {$kind eq "dff" ? $flop_low : $gate_low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind ne "dff"} {
        lappend protected $inst
      }
      lappend cells $inst
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  lappend protected $gate_tie $flop_tie
  lappend cells $gate_tie $flop_tie
  lappend protected_nets $gate_low

  # rows from the lower left corner
  lassign [cluster_corner $centre_x $centre_y] left y
  set top [expr {$y + $cluster_rows * $row_dbu}]
  set x $left
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $width_dbu} {
      set x $left
      incr y $row_dbu
    }
    if {$y >= $top} {
      error "spare cells: the mix takes more than $cluster_rows rows of $cluster_width um"
    }
    if {[dict exists $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  incr index
}

set tie_area [expr {2 * [llength $clusters] * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
puts [format "spare cells: %d gates and flops in %d clusters, %.2f%% of %d placed cells, with %d tie cells" \
  $spare_cells [llength $clusters] [expr {100.0 * $spare_cells / $design_cells}] $design_cells [expr {2 * [llength $clusters]}]]
puts [format "spare cells: %.1f um2 with the tie cells, %.2f%% of %.1f um2 of standard cells" \
  [expr {$spare_area + $tie_area}] [expr {100.0 * ($spare_area + $tie_area) / $design_area}] $design_area]

# supplies, then don't-touch
# global_connect passes over don't-touch cells (ODB-0383), so the spares take
# their supplies first.
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
foreach net $protected_nets {
  $net setDoNotTouch 1
}
