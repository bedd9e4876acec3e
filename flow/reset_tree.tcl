# Each reset port enters at the middle of the south edge and feeds a few groups of loads: the synchronizers
# and test bypass muxes at the receive and transmit corners, and the core and status synchronizers in
# clock_reset. Every group gets a branch of its own from the port buffer, with buffers at even steps on the
# way, so that the path to a far corner holds no more stages than its length needs. The pin's net and the
# branches are held against repair. Left free, they took chains of small buffers, and the hold fixes for the
# shift-mode removal checks of the nearest groups went onto the part that every group shares. The last net
# of each branch stays free, so that a hold fix for one group lands on that group alone.
set report_dir $build_dir/reports
file mkdir $report_dir

set branch_insts {}
set branch_nets {}
set summary {}

foreach port $reset_ports {
    set port_loads [net_loads [port_net $port]]
    if {[llength $port_loads] != 1 || ![cell_is is_buffer [[lindex $port_loads 0] getInst]]} {
        error "$port feeds [llength $port_loads] pins, it feeds its port buffer alone"
    }
    set port_buffer [[lindex $port_loads 0] getInst]
    set source [output_of $port_buffer]
    lappend branch_nets [port_net $port]
    lassign [loads_through_buffers $source] loads buffers
    remove_buffer_chain $source $buffers
    lassign [inst_center $port_buffer] source_x source_y

    # groups of loads by place
    set groups {}
    foreach entry [lsort -real -index 1 [lmap iterm $loads {list $iterm {*}[iterm_center $iterm]}]] {
        lassign $entry iterm x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] members sum_x sum_y
            set count [llength $members]
            if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= $reset_group_reach} {
                lset groups $index [list [concat $members [list $iterm]] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list [list $iterm] $x $y]
        }
    }

    # one branch a group, with a buffer beside the port buffer and then one at each step up to the group
    set index 0
    foreach group $groups {
        lassign $group members sum_x sum_y
        set group_x [expr {$sum_x / [llength $members]}]
        set group_y [expr {$sum_y / [llength $members]}]
        set length [expr {abs($group_x - $source_x) + abs($group_y - $source_y)}]
        set steps [expr {max(1, int(ceil($length / $reset_buffer_distance)))}]
        set points {}
        for {set step [expr {$steps > 1 ? 0 : 1}]} {$step <= $steps} {incr step} {
            set share [expr {double($step) / $steps}]
            lappend points [list [expr {$source_x + $share * ($group_x - $source_x)}] \
                [expr {$source_y + $share * ($group_y - $source_y)}]]
        }
        set net $source
        set stage 0
        foreach point $points {
            set name ${port}_branch${index}_stage$stage
            set inst [new_inst $reset_buffer ${name}_buffer]
            set output [new_net ${name}_net]
            connect [master_pin $inst A] $net
            connect [master_pin $inst X] $output
            place_on_row $inst {*}$point
            lappend branch_insts $inst
            lappend branch_nets $net
            set net $output
            incr stage
        }
        foreach iterm $members {
            connect $iterm $net
        }
        lappend summary [format "%-10s branch %d: %d loads at %.0f, %.0f, %.0f um from the port buffer, %d buffers (%s)" \
            $port $index [llength $members] $group_x $group_y $length [llength $points] \
            [join [lmap iterm $members {pin_name $iterm}] ", "]]
        incr index
    }
}
set_dont_touch [lmap inst $branch_insts {$inst getName}]
set_dont_touch [lmap net [lsort -unique $branch_nets] {$net getName}]
puts "reset tree: [llength $branch_insts] buffers"

# assertion paths on placement estimates
estimate_parasitics -placement
set report [open $report_dir/reset_tree.txt w]
puts $report "reset branches, [string map {sky130_fd_sc_hd__ ""} $reset_buffer] at most [format %.0f $reset_buffer_distance] um apart"
puts $report [join $summary \n]
puts $report "\nlatest arrival of each port at its loads, placement parasitics at ss (ns)"
foreach port $reset_ports {
    set source [output_of [[lindex [net_loads [port_net $port]] 0] getInst]]
    foreach iterm [lindex [loads_through_buffers $source] 0] {
        set paths [find_timing_paths -from [get_ports $port] -through [sta_pin $iterm] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "no path from $port through [pin_name $iterm]"
        }
        set points [get_property [lindex $paths 0] points]
        set start [get_property [lindex $points 0] arrival]
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq [get_full_name [sta_pin $iterm]]} {
                puts $report [format "%-10s %-60s %.3f" $port [pin_name $iterm] [expr {[get_property $point arrival] - $start}]]
                break
            }
        }
    }
}
close $report
