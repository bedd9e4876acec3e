source flow/backend_load.tcl
set layout $::env(ECO_FROM)
read_corner_stage $layout 1 [dict get $mode_sdc func] ss
read_spef $build_dir/${layout}_signoff/parasitics/[dict get $corner_names ss].spef
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/$::env(ECO_TO)_summary.txt w]
if {[info exists ::env(ECO_PENALTY)]} {
    set tx_change_penalty $::env(ECO_PENALTY)
}

# cells as they stand
remove_fillers
global_route -start_incremental
set before {}
foreach inst [[block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# transmit window
# The session holds sign-off's parasitics of the input layout at ss, one corner alone, since with several
# the forwarded clocks' latencies mix them. Every change is a trim at the clock pins or another size of a
# cell of the forwarded clock's branch, made in place, so that the routed nets and their parasitics stand.
# Each kind is timed alone, their shifts are added over every combination, and the best sums are timed
# again with all their changes together.
# the cell of a side that a sized kind changes
proc window_cell {kind side} {
    lassign $kind clock role
    set names [list output tx${side}_clk_output_buffer out_gate u_tx_phy_${side}.u_clk_out.out_gate]
    set name [expr {[dict exists $names $role] ? [dict get $names $role] : "${clock}_${side}_$role"}]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}
proc cell_state {kind side} {
    lassign $kind clock role
    if {$role eq "trim"} {
        return [lmap inst [tx_trim_cells $clock $side] {[$inst getMaster] getName}]
    }
    [[window_cell $kind $side] getMaster] getName
}
proc apply_option {kind side option} {
    if {$option eq "current"} {
        set option [dict get $::original $side $kind]
    }
    if {[lindex $kind 1] eq "trim"} {
        tx_set_trim [lindex $kind 0] $side $option
    } else {
        set inst [window_cell $kind $side]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $option]
    }
}

# lanes' chains
# First the lanes' select and complement chains are sized, one cell at a time and each side for itself,
# for the widest window once the forwarded clock's delay is set, which is the mean of the worst setup and
# the worst hold. Two passes over the four cells let each see the others' choice.
proc balanced_window {side} {
    lassign [tx_checks {*}[tx_window $side ss]] setup_rise hold_rise setup_fall hold_fall
    expr {(min($setup_rise, $setup_fall) + min($hold_rise, $hold_fall)) / 2.0}
}
foreach side {a b} {
    puts $summary [format "side %s before: window %.3f" $side [balanced_window $side]]
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach {role masters} [list select_lead $tx_select_leads select_buffer $tx_local_buffers \
        complement_lead $tx_complement_leads complement_buffer $tx_local_buffers] {
        set kind [list tx_clk $role]
        set keep {}
        foreach side {a b} {
            set inst [window_cell $kind $side]
            $inst setDoNotTouch 0
            dict set keep $side [list [balanced_window $side] [[$inst getMaster] getName]]
        }
        foreach master $masters {
            foreach side {a b} {
                [window_cell $kind $side] swapMaster [[ord::get_db] findMaster $master]
            }
            foreach side {a b} {
                set window [balanced_window $side]
                if {$window > [lindex [dict get $keep $side] 0] + 0.001} {
                    dict set keep $side [list $window $master]
                }
            }
        }
        foreach side {a b} {
            [window_cell $kind $side] swapMaster [[ord::get_db] findMaster [lindex [dict get $keep $side] 1]]
        }
    }
}
foreach side {a b} {
    puts $summary [format "side %s: chains %s %s and %s %s, window %.3f" $side \
        {*}[lmap role {select_lead select_buffer complement_lead complement_buffer} {
            string map {sky130_fd_sc_hd__ ""} [[[window_cell [list tx_clk $role] $side] getMaster] getName]
        }] [balanced_window $side]]
}

# forwarded clock's delay
# Each kind's options begin with the branch as it stands, so that a second round may keep, change or drop
# the first round's changes.
set kinds {}
foreach clock {tx_clk tx_clk90} {
    dict set kinds [list $clock trim] [concat [list current] $tx_trims]
}
foreach {clock role masters} $tx_window_sizes {
    dict set kinds [list $clock $role] [concat [list current] $masters]
}
set original {}
foreach side {a b} {
    foreach kind [dict keys $kinds] {
        dict set original $side $kind [cell_state $kind $side]
    }
}
set estimates {}
foreach side {a b} {
    dict set estimates $side none [tx_window $side ss]
}
dict for {kind options} $kinds {
    foreach option [lrange $options 1 end] {
        foreach side {a b} {
            apply_option $kind $side $option
        }
        foreach side {a b} {
            dict set estimates $side [list $kind $option] [tx_window $side ss]
        }
    }
    foreach side {a b} {
        apply_option $kind $side [lindex $options 0]
    }
}

# The kinds' shifts are added over every combination, and the best of these sums are then timed with all
# their changes together, since a size and a trim on one branch do not add exactly. Each change is charged
# tx_change_penalty, about what its legalization and routing move the window by, so that a small gain is
# not bought with many changes. On a tie the fewer changes win.
proc shifts {side kind option} {
    global estimates
    lassign [dict get $estimates $side none] plain_data plain_clock
    if {$option eq "current"} {
        return [list [lrepeat 4 0.0] [lrepeat 4 0.0]]
    }
    lassign [dict get $estimates $side [list $kind $option]] data clock
    list [lmap new $data old $plain_data {expr {$new - $old}}] [lmap new $clock old $plain_clock {expr {$new - $old}}]
}
proc apply_combination {side picked} {
    foreach kind [dict keys $::kinds] option $picked {
        apply_option $kind $side $option
    }
}
set candidates {}
foreach side {a b} {
    lassign [dict get $estimates $side none] base_data base_clock
    puts $summary [format "side %s before: checks %s" $side [lmap value [tx_checks $base_data $base_clock] {format %.3f $value}]]
    set combinations [list [list {} $base_data $base_clock 0]]
    dict for {kind options} $kinds {
        set next {}
        foreach entry $combinations {
            lassign $entry picked data clock changes
            foreach option $options {
                lassign [shifts $side $kind $option] data_shift clock_shift
                set changed [expr {$changes + ($option ne "current")}]
                lappend next [list [concat $picked [list $option]] [lmap value $data shift $data_shift {expr {$value + $shift}}] \
                    [lmap value $clock shift $clock_shift {expr {$value + $shift}}] $changed]
            }
        }
        set combinations $next
    }
    set scored [lmap entry $combinations {
        lassign $entry picked data clock changes
        list [expr {[tcl::mathfunc::min {*}[tx_checks $data $clock]] - $tx_change_penalty * $changes}] $changes $picked
    }]
    # The branches as they stand are always among the candidates, so that a round never chooses worse.
    set unchanged [list 0.0 0 [lrepeat [dict size $kinds] current]]
    dict set candidates $side [concat [list $unchanged] \
        [lrange [lsort -real -decreasing -index 0 $scored] 0 [expr {$tx_window_candidates - 2}]]]
}
set best {}
for {set index 0} {$index < $tx_window_candidates} {incr index} {
    foreach side {a b} {
        apply_combination $side [lindex [dict get $candidates $side] $index 2]
    }
    foreach side {a b} {
        lassign [lindex [dict get $candidates $side] $index] sum changes picked
        set checks [tx_checks {*}[tx_window $side ss]]
        set worst [expr {[tcl::mathfunc::min {*}$checks] - $tx_change_penalty * $changes}]
        if {![dict exists $best $side] || $worst > [lindex [dict get $best $side] 0] + 0.001
                || (abs($worst - [lindex [dict get $best $side] 0]) <= 0.001 && $changes < [lindex [dict get $best $side] 1])} {
            dict set best $side [list $worst $changes $picked $checks $sum]
        }
    }
}
# The two sides share the clocks' port buffers, so each side's choice is timed again beside the other's, and
# a side keeps its branches as they stand where that is better for the pair.
set unchanged [lrepeat [dict size $kinds] current]
set pairs {}
foreach pair [list [list [lindex [dict get $best a] 2] [lindex [dict get $best b] 2]] \
    [list [lindex [dict get $best a] 2] $unchanged] [list $unchanged [lindex [dict get $best b] 2]] \
    [list $unchanged $unchanged]] {
    set total 0.0
    set worst 1e9
    set results {}
    foreach side {a b} picked $pair {
        apply_combination $side $picked
    }
    foreach side {a b} picked $pair {
        set checks [tx_checks {*}[tx_window $side ss]]
        set changes [llength [lsearch -all -not -exact $picked current]]
        set worst [expr {min($worst, [tcl::mathfunc::min {*}$checks] - $tx_change_penalty * $changes)}]
        lappend results $checks
    }
    if {$pairs eq "" || $worst > [lindex $pairs 0] + 0.001} {
        set pairs [list $worst $pair $results]
    }
}
lassign $pairs worst pair results
foreach side {a b} picked $pair checks $results {
    apply_combination $side $picked
    foreach kind [dict keys $kinds] {
        puts $summary [format "side %s: %s %s" $side $kind [tx_trim_name [cell_state $kind $side]]]
    }
    puts $summary [format "side %s: expected checks %s" $side [lmap value $checks {format %.3f $value}]]
}

# A cell that the timing of the options took out and put back with its master returns to its place.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location nets orient status
    if {$master ne [[$inst getMaster] getName] || $location eq [$inst getLocation]} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

# Cells that stand as before are locked while the new and resized ones find legal places, except those
# within eco_reach of a changed cell, which may make room.
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        $inst setPlacementStatus PLACED
    }
    lappend changed [inst_center $inst]
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [inst_center $inst] x y
    set near 0
    foreach place $changed {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) < $eco_reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net at a new, resized, moved or removed cell go, so that the router draws them again.
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
    set now [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 2] {
            dict set touched $net 1
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[[block] findInst $name] eq "NULL"} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route -end_incremental

# routing of the touched nets
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report_dir/eco_drc.rpt -verbose 1
}
set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
set violations [detailed_route_num_drvs]

# fill and final views
filler_placement $filler_cells
global_connect

# The padding keeps moved cells from tie cells, and the check holds the cells to their rows alone, since
# earlier stages placed some tie cells without it.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement
puts $summary "[dict size $touched] nets touched, $rerouted rerouted, router violations $violations, antenna violations $antenna_count"
close $summary
if {$violations != 0 || $antenna_count != 0} {
    error "eco: $violations router and $antenna_count antenna violations left"
}

write_stage $::env(ECO_TO)
