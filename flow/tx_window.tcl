source flow/backend_load.tcl
set layout $::env(WINDOW_LAYOUT)
read_corner_stage $layout 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count
extract_parasitics -ext_model_file [dict get $corner_rules ss]
write_spef $build_dir/${layout}_ss.spef
read_spef $build_dir/${layout}_ss.spef

set report_dir $build_dir/reports
file mkdir $report_dir

# transmit window at ss
# The session loads one corner, since with several the forwarded clocks' latencies mix them.
set window [open $build_dir/${layout}_window.tcl w]
set summary [open $report_dir/${layout}_window.txt w]
puts $summary "transmit window at ss from the router's extraction of $layout (ns)"
foreach side {a b} {
    lassign [tx_window $side ss] data clock
    puts $window [list dict set tx_windows $side [list $data $clock]]
    puts $summary [format "side %s: lanes %s, forwarded clock %s, checks %s" $side [lmap value $data {format %.3f $value}] \
        [lmap value $clock {format %.3f $value}] [lmap value [tx_checks $data $clock] {format %.3f $value}]]
}
close $window
close $summary
