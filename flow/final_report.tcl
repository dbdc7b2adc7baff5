source flow/settings.tcl
source flow/reports.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_libraries $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/views/$design.spef

# constraints as sign-off reads them
unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

stage_report final_${mode}_$corner
clock_summary final_${mode}_$corner
