yosys -import
source flow/settings.tcl

# kit cells and macros as black boxes
foreach lib [concat [cell_libraries ss] [macro_libraries]] {
  read_liberty -lib $lib
}

# elaboration
read_slang -j $threads --top $design -G LANES_PER_PASS=$::env(LANES_PER_PASS) --keep-hierarchy \
  --ignore-assertions {*}$::env(SOURCES)
hierarchy -check -top $design

# Only the reset synchronizers may hold flops with an asynchronous reset,
# because no ASAP7 scan flop has one and these flops are left out of scan.
select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre \
  %u %u %u %u %u vesoul_reset_sync*/* %d

# coarse synthesis
# Carry chains take the platform's Kogge-Stone map instead of a ripple chain.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $carry_map
synth -top $design -run fine: -noabc -extra-map $carry_map
chformal -remove
opt -purge

# clock gates
# Registers that share an enable take one clock gate in place of a feedback
# mux each. A synchronous reset that overrides the enable ($_SDFFE_) would
# never be clocked in behind a gate on the enable alone, so those registers
# are first turned into the form whose enable overrides the reset, with the
# enable or the reset as the new enable. The gates' test enable is tied low
# here and joins scan_en with the scan flops at the floorplan stage.
set gate_min_registers 4
proc register_classes {} {
  set counts {}
  foreach class {$_DFF_P_ $_DFFE_* $_SDFF_* $_SDFFE_* $_SDFFCE_* $_DFF_PN* $_DFFSR_*} {
    lappend counts $class [lindex [tee -q -s result.string select -count t:$class] 0]
  }
  return $counts
}
set channel [open $report_dir/synth_clock_gates.txt w]
puts $channel "registers by class before gating: [register_classes]"
# A case of tests/cases/ may take the place of this conversion, to show that
# the bench of the gated reset catches a gate on the enable alone.
if {[info exists ::env(GATE_CONVERSION_CASE)]} {
  source $::env(GATE_CONVERSION_CASE)
} else {
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_PP?_ 01 -cell \$_SDFFCE_PP?P_ 01 \
    -cell \$_DFF_PN?_ 01 -cell \$_DFFSR_PNN_ 01
}
opt_merge
clockgate -pos ICGx1_ASAP7_75t_SL ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_registers
puts $channel "registers by class after gating: [register_classes]"
puts $channel "clock gates: [lindex [tee -q -s result.string select -count t:ICGx1_ASAP7_75t_SL] 0]"
close $channel

# flop names
splitnets
yosys rename -wire t:\$_*DFF*

# flops
# Every flop maps to a QN-only DFFHQN, the twin of the scan flop SDFH that
# replaces it at the floorplan stage.
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set flop_dont_use {}
foreach pattern [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7*}] {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# logic
# ABC sizes against a load of about four BUFx2 inputs and their wire.
set abc_constraints $build_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $channel "set_load 4.0"
close $channel

set abc_libs {}
foreach lib [cell_libraries ss] {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern [concat $dont_use_cells {*xp*_ASAP7* DFF*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}] {
  lappend abc_dont_use -dont_use $pattern
}
set period 1111
abc -D $period -constr $abc_constraints {*}$abc_libs {*}$abc_dont_use

# clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# reports
set stat_libs {}
foreach lib [concat [cell_libraries ss] [macro_libraries]] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs

# The SLVT share is printed for a first look; its budget applies to the placed design.
set total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set channel [open $report_dir/synth_vt.txt w]
puts $channel [format "cells %d SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
