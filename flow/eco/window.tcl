source flow/eco/eco_load.tcl
set layout $::env(WINDOW_LAYOUT)
set corner $::env(WINDOW_CORNER)
read_corner_stage $layout 1 [dict get $mode_sdc func] $corner
set_thread_count $thread_count

# extraction with the cuts' resistance
foreach {name resistance} $eco_via_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $build_dir/${layout}_$corner.spef
read_spef $build_dir/${layout}_$corner.spef

# transmit window at one corner
# The session loads one corner, since with several the forwarded clocks' latencies mix them.
set report_dir $build_dir/reports
file mkdir $report_dir
set window [open $build_dir/${layout}_window_$corner.tcl w]
set summary [open $report_dir/${layout}_window_$corner.txt w]
puts $summary "transmit window at $corner from the router's extraction of $layout with via resistance (ns)"
foreach side {a b} {
    lassign [tx_window $side $corner] data clock
    puts $window [list dict set tx_windows $corner $side [list $data $clock]]
    puts $summary [format "side %s: lanes %s, forwarded clock %s, checks %s" $side [lmap value $data {format %.3f $value}] \
        [lmap value $clock {format %.3f $value}] [lmap value [tx_checks $data $clock] {format %.3f $value}]]
}
close $window
close $summary
