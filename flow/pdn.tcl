source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# M7 straps are the block's supply pins. M8 and M9 are left to the switch top.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, where the DRC deck wants 45 nm
# between cuts (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grid
# Each macro takes its own M5 straps at a pitch that puts at least three
# VDD and VSS pairs across the narrowest macro (6.08 um).
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# strap pairs over each macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pairs 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"
          && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
          && min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin]) > 0.75 * ([$box yMax] - [$box yMin])} {
        incr pairs
      }
    }
  }
  if {$pairs < 3} {
    error "[$inst getName] has $pairs M5 strap pairs across it, fewer than three"
  }
}

write_db $build_dir/2_floorplan.odb
