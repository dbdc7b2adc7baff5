source flow/settings.tcl
read_libraries ss
read_db $build_dir/$::env(FINISH_FROM).odb

# fill
# Every row is filled after routing. The fill cells carry only the rails,
# and each gap takes fill of the threshold voltage of the cells beside it.
set fill_cells {}
foreach suffix [dict values $vt_suffix] {
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# KLayout technology for streaming
# The platform's layer map is kept. Its LEF list is replaced by the full
# paths of every LEF the layout uses, because relative paths count from the
# folder of the DEF.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lefs [join [lmap lef [physical_libraries] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub -all {<lef-files>[^<]*</lef-files>} $technology {} technology
regsub {</lefdef>} $technology "$lefs</lefdef>" technology
set channel [open $build_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel
