source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_libraries $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/views/$design.spef

unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# ten worst endpoints of every path group, setup and hold
set report $report_dir/worst_paths_${mode}_$corner.txt
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end \
    -fields {} > $report_dir/worst_paths_${mode}_${corner}_$check.txt
}
exec cat $report_dir/worst_paths_${mode}_${corner}_max.txt $report_dir/worst_paths_${mode}_${corner}_min.txt > $report
puts "PASS worst_paths: $report"
