source flow/backend_load.tcl
read_corner_stage 10_global_route
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir

# guides of the global route stage
read_guides $build_dir/10_global_route.guide
source flow/spares_blockages.tcl

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# antennas left by the router
# Each round places diodes where the routed wires break a rule and routes the touched nets again.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_count [check_antennas -report_file $report_dir/route_antennas.rpt]
    puts "antenna round $round: $antenna_count violations"
    if {$antenna_count == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report_dir/route_drc.rpt -verbose 1
}
set ties_drc_report $report_dir/route_drc.rpt
source flow/spares_ties.tcl
set antenna_count [check_antennas -report_file $report_dir/route_antennas.rpt]

# reports
set violations [detailed_route_num_drvs]
set summary [open $report_dir/route_summary.txt w]
puts $summary "router violations $violations, antenna violations $antenna_count, spare tie nets routed $spare_ties_routed"
close $summary

write_stage 11_route
