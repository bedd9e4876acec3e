source flow/eco/eco_load.tcl
set layout $::env(TIMING_LAYOUT)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_corner_stage $layout 1 [dict get $mode_sdc $mode] $corner
set_thread_count $thread_count
read_spef $build_dir/${layout}_$corner.spef

# worst slack of the mode at one corner, on the router's extraction
set report_dir $build_dir/reports
file mkdir $report_dir
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set file [open $report_dir/${layout}_timing_${mode}_$corner.txt w]
puts $file [format "%s %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $layout $mode $corner \
    $setup $setup_total $hold $hold_total]
close $file
report_checks -path_delay min -group_path_count 5 > $report_dir/${layout}_hold_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/${layout}_setup_${mode}_$corner.rpt
