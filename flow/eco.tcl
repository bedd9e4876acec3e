source flow/backend_load.tcl
set layout $::env(ECO_FROM)
read_corner_stage $layout 1 [dict get $mode_sdc func] ss
read_spef $build_dir/${layout}_ss.spef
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

# lanes' chains
# The session holds the router's extraction of the input layout at ss, one corner alone, since with several
# the forwarded clocks' latencies mix them. Every change is another size of a cell in place, so that the
# routed nets and their parasitics stand while the choices are timed. The lanes' select and complement
# chains are sized first, each side for itself, for the widest window once the forwarded clock's delay is
# set, with the spread of the lanes' transitions held to its budget.
foreach side {a b} {
    puts $summary [format "side %s before: checks %s, score %.3f" $side \
        [lmap value [tx_checks {*}[tx_window $side ss]] {format %.3f $value}] [tx_lane_score $side]]
    tx_lane_search $side $tx_change_penalty
}

# forwarded clock's delay
foreach side {a b} {
    set data [lindex [tx_window $side ss] 0]
    lassign [tx_clock_search $side $data $tx_change_penalty] score masters
    set checks [tx_checks $data [tx_window_clock $side ss]]
    puts $summary [format "side %s: chains %s, forwarded clock %s, expected checks %s" $side \
        [lmap role {select_lead select_buffer complement_lead complement_buffer} {
            string map {sky130_fd_sc_hd__ ""} [[[[block] findInst tx_clk_${side}_$role] getMaster] getName]
        }] [string map {sky130_fd_sc_hd__ ""} $masters] [lmap value $checks {format %.3f $value}]]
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
# The spare groups' tie nets are routed again after the touched nets, with met1 blocked over the groups
# meanwhile, as in the route stage. Without the blockages a rerouted net crossed group 09 on met1.
foreach net [[block] getNets] {
    if {[regexp {^spare_[0-9]+_(high|low_[01])$} [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# routing of the touched nets
source flow/spares_blockages.tcl
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report_dir/eco_drc.rpt -verbose 1
}
set ties_drc_report $report_dir/eco_drc.rpt
source flow/spares_ties.tcl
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
