source flow/eco/eco_load.tcl
read_corner_stage eco_1_edit 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco_2_route.txt w]

# nets to route
set file [open $build_dir/eco_changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# held wiring
# The router also moves wires of nets that it was not asked to route, so in this session every other routed
# net is made special, with its shapes as special wires, and only the changed and new nets are routed. The
# splice stage then takes their wiring into the edited layout, whose other nets keep their released wiring.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc via_origin {via} {
    global via_offsets
    set name [$via getName]
    if {![info exists via_offsets($name)]} {
        set boxes [$via getBoxes]
        set via_offsets($name) [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
            [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    }
    return $via_offsets($name)
}
# A held net with a non-default rule keeps that rule's spacing from new wires: its shapes grow by the rule's
# spacing beyond the layer's own.
proc rule_growth {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}
proc hold_wiring {net} {
    global shape_iterator shape
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set count 0
    odb::dbWireShapeItr_begin $shape_iterator $wire
    while {[odb::dbWireShapeItr_next $shape_iterator $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_origin $via] left bottom
            odb::dbSBox_create $special $via [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] NONE
        } else {
            # A special wire is written as a centre line and a width, so a patch of odd width and odd height
            # grows by one unit.
            set growth [rule_growth $net [$shape getTechLayer]]
            lassign [list [expr {[$box xMin] - $growth}] [expr {[$box yMin] - $growth}] [expr {[$box xMax] + $growth}] \
                [expr {[$box yMax] + $growth}]] left bottom right top
            if {($right - $left) % 2 && ($top - $bottom) % 2} {
                if {$right - $left < $top - $bottom} {
                    incr right
                } else {
                    incr top
                }
            }
            odb::dbSBox_create $special [$shape getTechLayer] $left $bottom $right $top NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}
set held_nets 0
set held_shapes 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    incr held_shapes [hold_wiring $net]
    incr held_nets
}
set open_nets [lmap name [dict keys $changed] {
    set net [[block] findNet $name]
    expr {$net ne "NULL" && [$net getWire] eq "NULL" ? $name : [continue]}
}]
puts $summary "held $held_nets nets with $held_shapes shapes, to route [llength $open_nets] nets"

# transmit neighbourhood
# New wires keep a clearance from the wiring of every net of the transmit structures, on its layer and on the
# routing layers within the reach that the settings give, and from the transmit cells where the settings ask.
set transmit_nets {}
foreach inst [[block] getInsts] {
    if {![regexp {^(tx_clk(90)?_[ab]_|u_tx_phy_[ab]\.(g_out|u_clk_out))} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set transmit_nets [$net getName] $net
        }
    }
}
set clearance [dbu $eco_transmit_clearance]
set layers [lmap name {met1 met2 met3 met4} {[[ord::get_db] getTech] findLayer $name}]
set obstructions 0
dict for {name net} $transmit_nets {
    if {[dict exists $changed $name]} {
        error "transmit net $name is changed by the ECO"
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set index [lsearch -exact [lmap layer $layers {$layer getName}] [[$box getTechLayer] getName]]
            for {set offset -$eco_transmit_layer_reach} {$offset <= $eco_transmit_layer_reach} {incr offset} {
                set layer [lindex $layers [expr {$index + $offset}]]
                if {$index + $offset < 0 || $layer eq ""} continue
                odb::dbObstruction_create [block] $layer [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
                incr obstructions
            }
        }
    }
}
if {$eco_transmit_cell_clearance ne ""} {
    set reach [dbu $eco_transmit_cell_clearance]
    foreach inst [transmit_cells] {
        set box [$inst getBBox]
        foreach layer $layers {
            odb::dbObstruction_create [block] $layer [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
            incr obstructions
        }
    }
}
puts $summary "transmit nets [dict size $transmit_nets], obstructions $obstructions"

# global route of the open nets
set_global_routing_layer_adjustment met1 [dict get $global_route_adjustments met1]
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# A change in metal alone repairs antennas by jumpers on the global routes, and may add no cell.
set cell_count [llength [[block] getInsts]]
if {[info exists eco_antenna_jumpers_only]} {
    repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
    if {[llength [[block] getInsts]] != $cell_count} {
        error "antenna repair by jumpers added [expr {[llength [[block] getInsts]] - $cell_count}] cells"
    }
    puts $summary "antenna repair at global route by jumpers"
}

# detailed route
# Antennas are judged on the routed wires. Each round's diodes find places like the ECO's other new cells,
# and the touched nets are routed again.
proc route_open_nets {} {
    global route_bottom_layer route_top_layer report_dir
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report_dir/eco_route_drc.rpt -verbose 1
}
route_open_nets
set diode_count 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_count [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
    puts $summary "antenna round $round: $antenna_count violations"
    if {$antenna_count == 0} break
    if {[info exists eco_antenna_jumpers_only]} {
        close $summary
        error "$antenna_count antenna violations after the jumpers; the change is in metal alone, so the stage stops instead of inserting a diode"
    }
    set before [lmap inst [[block] getInsts] {$inst getName}]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set diodes [lmap inst [[block] getInsts] {expr {[$inst getName] in $before ? [continue] : $inst}}]
    if {[info exists eco_diode_prefix]} {
        foreach diode $diodes {
            $diode rename $eco_diode_prefix[incr diode_count]
        }
    }
    puts $summary "antenna round $round: [llength $diodes] cells added"
    legalize_new $diodes
    route_open_nets
}
set antenna_count [check_antennas -report_file $report_dir/eco_route_antennas.rpt]

# The router's own check also lists the held wiring against the transmit obstructions, which only this session
# has, so its violations are counted on the routed nets alone.
set violations 0
set file [open $report_dir/eco_route_drc.rpt]
set sources {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach item $sources {
            if {[regexp {^net:(.*)$} $item -> name] && $name in $open_nets} {
                incr violations
                break
            }
        }
    }
}
close $file
puts $summary "router violations on the routed nets $violations, antenna violations $antenna_count"

# fill
filler_placement $filler_cells
global_connect
close $summary

write_def $build_dir/eco_2_route.def.tmp
file rename -force $build_dir/eco_2_route.def.tmp $build_dir/eco_2_route.def
