source flow/backend_load.tcl
read_corner_stage 11_route
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir

# fill
filler_placement $filler_cells
global_connect

# final checks
# Each check writes its report; a fault in any of them stops the stage.
set failures {}
check_placement -report_file_name $report_dir/finish_placement.rpt
set antenna_count [check_antennas -report_file $report_dir/finish_antennas.rpt]
if {$antenna_count != 0} {
    lappend failures "$antenna_count antenna violations"
}
drt::check_drc -output_file $report_dir/finish_drc.rpt
set file [open $report_dir/finish_drc.rpt]
set drc_lines [llength [lsearch -all -inline [split [read $file] \n] "*violation type*"]]
close $file
if {$drc_lines != 0} {
    lappend failures "$drc_lines routing rule violations"
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set unplaced 0
foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced != 0} {
    lappend failures "$unplaced unplaced instances"
}

# A netlist cannot hold a cell and a net of one name.
set net_names {}
foreach net [[block] getNets] {
    dict set net_names [$net getName] 1
}
set clashes 0
foreach inst [[block] getInsts] {
    if {[dict exists $net_names [$inst getName]]} {
        incr clashes
        puts "cell [$inst getName] has the name of a net"
    }
}
if {$clashes != 0} {
    lappend failures "$clashes cells named like a net"
}

set summary [open $report_dir/finish_summary.txt w]
puts $summary "antenna violations $antenna_count, routing rule violations $drc_lines, unplaced $unplaced, name clashes $clashes"
close $summary
if {[llength $failures] > 0} {
    error "finish: [join $failures {, }]"
}

write_stage 12_finish
