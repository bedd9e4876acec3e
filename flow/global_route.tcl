source flow/backend_load.tcl
read_corner_stage 9_cts
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir

# layer capacity
# The lower layers lose most, so that the detailed router finds room for pin access beside the rails.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1

# first route
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# antennas
# The memories' run-time abstract states a gate area on each input, so nets into them count too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# repair on routed estimates
# It follows the antenna repair, so that the diodes and load gates put on long nets are held to the
# transition limit too. The margin leaves room for those that the detailed route's antenna rounds add.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

# antennas on the repaired nets
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
set antenna_count [check_antennas -report_file $report_dir/global_route_antennas.rpt]

# reports
estimate_parasitics -global_routing
set summary [open $report_dir/global_route_summary.txt w]
foreach scene {ss ff} {
    puts $summary [format "%s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts $summary "antenna violations after repair: $antenna_count"
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss -digits 3 \
    > $report_dir/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -digits 3 \
    > $report_dir/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

write_guides $build_dir/10_global_route.guide
write_stage 10_global_route
