source flow/load.tcl
source flow/backend_settings.tcl
if {[info exists ::env(FLOW_SETTINGS_EXTRA)]} {
    source $::env(FLOW_SETTINGS_EXTRA)
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc read_corners {{names {}}} {
    global tech_lef cell_lef sram_lef sram_lib corners corner_libs
    if {$names eq ""} {
        set names $corners
    }
    define_corners {*}$names
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach corner $names {
        read_liberty -corner $corner [dict get $corner_libs $corner]
        read_liberty -corner $corner $sram_lib
    }
}

# A stage behind the clock tree reads the constraints with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
proc read_corner_stage {name {tree_built 1} {sdc ""} {names {}}} {
    global build_dir layer_rc_file dont_use_cells signal_layers clock_layers
    read_corners $names
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    read_sdc $sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $layer_rc_file
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc block {} {
    ord::get_db_block
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

# liberty properties by master
proc cell_is {property inst} {
    global cell_properties
    set master [[$inst getMaster] getName]
    if {![info exists cell_properties($master,$property)]} {
        set cells [get_lib_cells -quiet */$master]
        set cell_properties($master,$property) \
            [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] $property]}]
    }
    return $cell_properties($master,$property)
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    $bterm getNet
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins [pin_name $iterm]
}

# loads behind buffers, and the buffers passed
proc loads_through_buffers {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                if {[cell_is is_buffer $inst]} {
                    lappend buffers $inst
                    lappend next [output_of $inst]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    list $loads $buffers
}

# Registers that synthesis keeps are marked dont_touch, which odb holds against any rewiring: the mark is
# lifted for the edit and set again.
proc connect {iterm net} {
    set inst [$iterm getInst]
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets [lmap item $nets {expr {[$item isDoNotTouch] ? $item : [continue]}}]
    foreach item $held_nets {
        $item setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach item $held_nets {
        $item setDoNotTouch 1
    }
}

proc disconnect {iterm} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
}

# Buffers that repair put between a port and the cells that the clock and lane structures rebuild are taken
# out, so that each structure starts at its pin.
proc remove_buffer_chain {net buffers} {
    foreach buffer $buffers {
        set output [output_of $buffer]
        foreach iterm [net_loads $output] {
            connect $iterm $net
        }
    }
    foreach buffer $buffers {
        set output [output_of $buffer]
        odb::dbInst_destroy $buffer
        if {$output ne "" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# A netlist written from the layout cannot hold a cell and a net of one name, so every name is checked
# against both.
proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[[block] findNet $name] ne "NULL" || [[block] findInst $name] ne "NULL"} {
        error "the name $name is taken"
    }
    odb::dbInst_create [block] $master $name
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL" || [[block] findInst $name] ne "NULL"} {
        error "the name $name is taken"
    }
    odb::dbNet_create [block] $name
}

# a buffer between a net and some of its loads
proc buffer_loads {master name loads} {
    set net [[lindex $loads 0] getNet]
    set inst [new_inst $master ${name}_buffer]
    set output [new_net ${name}_net]
    connect [master_pin $inst A] $net
    connect [master_pin $inst X] $output
    foreach iterm $loads {
        connect $iterm $output
    }
    return $inst
}

proc master_pin {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] has none of the pins $names"
}

# port location and edge
proc port_location {name} {
    set bterm [[block] findBTerm $name]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set die [[block] getDieArea]
    set edges [list \
        west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
        south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    list $x $y $edge
}

# row nearest to a height, and a site-aligned x inside it
proc place_near {inst x y} {
    set best ""
    set best_distance 1e30
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distance [expr {abs($middle - $y)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [um [[$best getSite] getWidth]]
    set left [um [$box xMin]]
    set right [expr {[um [$box xMax]] - [um [[$inst getMaster] getWidth]]}]
    set x [expr {min(max($x, $left), $right)}]
    set x [expr {$left + round(($x - $left) / $site) * $site}]
    $inst setPlacementStatus PLACED
    $inst setOrient [$best getOrient]
    $inst setLocation [dbu $x] [$box yMin]
}

# nearest site of a row that reaches a place
# The rows are split by the memories, so the nearest row by height alone may end far from the place.
proc place_on_row {inst x y} {
    set width [um [[$inst getMaster] getWidth]]
    set best ""
    set best_distance 1e30
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set left [um [$box xMin]]
        set right [expr {[um [$box xMax]] - $width}]
        set distance [expr {abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)
            + max(0.0, $left - $x, $x - $right)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set left [um [$box xMin]]
    set site [um [[$best getSite] getWidth]]
    set x [expr {min(max($x, $left), [um [$box xMax]] - $width)}]
    set x [expr {$left + floor(($x - $left) / $site) * $site}]
    $inst setPlacementStatus PLACED
    $inst setOrient [$best getOrient]
    $inst setLocation [dbu $x] [$box yMin]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# delay along the worst path of a kind, from its first point to its last, or from a given time
proc path_delay {arguments {origin ""}} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no path for $arguments"
    }
    set points [get_property [lindex $paths 0] points]
    if {$origin eq ""} {
        set origin [get_property [lindex $points 0] arrival]
    }
    expr {[get_property [lindex $points end] arrival] - $origin}
}

# latency of a clock at a pin for the pin's transition, early and late
proc clock_latency {pin clock transition scene} {
    set object [lindex [get_clocks $clock] 0]
    lassign [lmap edge [$object waveform] {sta::time_sta_ui $edge}] rise_time fall_time
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    foreach line [split $text \n] {
        set words [string map {( "" ) "" : " "} $line]
        if {[llength $words] != 8 || [lindex $words 0] ne $clock} continue
        set time [expr {[lindex $words 1] eq "^" ? $rise_time : $fall_time}]
        set pair [expr {$transition eq "rise" ? [lrange $words 3 4] : [lrange $words 6 7]}]
        if {[string is double -strict [lindex $pair 0]] && [string is double -strict [lindex $pair 1]]} {
            return [lmap value $pair {expr {$value - $time}}]
        }
    }
    error "no $transition of $clock at [get_full_name $pin] in scene $scene"
}

# registers that a port reaches through gates, by their data pins
proc registers_behind {port} {
    set found {}
    set seen {}
    set nets [list [port_net $port]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[cell_is is_sequential $inst]} {
                    lappend found $iterm
                } elseif {$inst ni $seen} {
                    lappend seen $inst
                    lappend next [output_of $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set port [get_property [sta_pin $iterm] liberty_port]
        if {$port ne "" && [get_property $port is_clock]} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin"
}

# Offsets of a receive lane: the clock latency at each capture flop for its active transition, less the data
# delay from the pin to its D input for a rising and a falling lane.
proc receive_lane {port clock scene delay_kind} {
    set offsets {}
    set latencies {}
    foreach data [registers_behind $port] {
        set inst [$data getInst]
        set clock_iterm [clock_pin_of $inst]
        set falling [string match *_N [[$clock_iterm getMTerm] getName]]
        lassign [clock_latency [sta_pin $clock_iterm] $clock [expr {$falling ? "fall" : "rise"}] $scene] early late
        set latency [expr {$delay_kind eq "max" ? $late : $early}]
        lappend latencies [list [$inst getName] $latency]
        foreach transition {rise fall} {
            set delay [path_delay [list -from [get_ports $port] -${transition}_to [sta_pin $data] \
                -path_delay $delay_kind -scenes $scene]]
            lappend offsets [expr {$latency - $delay}]
        }
    }
    list $offsets $latencies
}

# pins in a port's fan-in cone of cells that a clock reaches
proc cone_clock_pins {port clock} {
    set pins {}
    set seen {}
    set nets [list [port_net $port]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[cell_is is_sequential $inst] || $inst in $seen} continue
            lappend seen $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
                set pin [sta_pin $iterm]
                if {$clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
                    lappend pins $pin
                } else {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return $pins
}

# Delays from a clock edge to a transmit pin through the selects of its output cell, for each edge of the
# clock and each direction of the pin. They count from the edge at the port, as the forwarded clock's latency
# does, so that both take in the delay of the port's driver.
proc transmit_lane {port clock_port scene delay_kind} {
    set selects [cone_clock_pins $port $clock_port]
    if {[llength $selects] == 0} {
        error "$port has no select on $clock_port"
    }
    set clock [lindex [get_clocks $clock_port] 0]
    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
    set delays {}
    foreach edge {rise fall} {
        foreach transition {rise fall} {
            dict set delays $edge $transition [path_delay [list -${edge}_from [get_ports $clock_port] \
                -through $selects -${transition}_to [get_ports $port] -path_delay $delay_kind -scenes $scene] \
                [expr {$edge eq "rise" ? $rise_time : $fall_time}]]
        }
    }
    return $delays
}

# Forwarded clock at its pin: latency of its rising and falling edge. The generated clock of the pin carries
# its master's edges and the whole branch as source latency.
proc forwarded_clock {port scene delay_kind} {
    set pick [expr {$delay_kind eq "max" ? 1 : 0}]
    list [lindex [clock_latency [get_ports $port] $port rise $scene] $pick] \
        [lindex [clock_latency [get_ports $port] $port fall $scene] $pick]
}

# A measurement session: one corner, the final layout with its extracted parasitics, one mode's constraints.
# MEASURE_DB and MEASURE_SDC name another layout or an added constraint file, for a check on a damaged input.
proc read_measure_session {corner mode} {
    global build_dir handoff_dir design_top corner_names mode_sdc layer_rc_file
    set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$build_dir/final.odb"}]
    set spef $handoff_dir/${design_top}_[dict get $corner_names $corner].spef
    foreach file [list $database $spef] {
        if {![file exists $file]} {
            error "measurement input $file is missing"
        }
    }
    read_corners $corner
    read_db $database
    source $layer_rc_file
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $mode]
    if {[info exists ::env(MEASURE_SDC)]} {
        read_sdc $::env(MEASURE_SDC)
    }
    set_propagated_clock [all_clocks]
}

# closing verdict of a measurement script
proc verdict {name failures} {
    if {$failures > 0} {
        puts "FAIL $name: $failures items over their limits"
        exit 1
    }
    puts "PASS $name"
}

# transmit window
# a cell of a side's forwarded clock: a chain's lead or inverter, or a gate or the pin inverter of its output cell
proc tx_clock_cell {side role} {
    set name [expr {$role in {high_gate low_gate out_gate pin_inverter} ? "u_tx_phy_${side}.u_clk_out.$role" : "tx_clk90_${side}_$role"}]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# A side's window once the forwarded clock's delay is set for it, the mean of its worst setup and its worst
# hold, less a heavy charge where the spread of its lanes' transitions or their latest delay, both without
# derates, exceeds its budget.
proc tx_lane_score {side} {
    global transmit_derates transmit_spread_budget transmit_lane_limit
    lassign [tx_window $side ss] data clock
    lassign [tx_checks $data $clock] setup_rise hold_rise setup_fall hold_fall
    lassign $data early_rise late_rise early_fall late_fall
    lassign $transmit_derates early late
    set latest [expr {max($late_rise, $late_fall) / $late}]
    set spread [expr {$latest - min($early_rise, $early_fall) / $early}]
    expr {(min($setup_rise, $setup_fall) + min($hold_rise, $hold_fall)) / 2.0
        - 10.0 * max(0.0, $spread - $transmit_spread_budget) - 10.0 * max(0.0, $latest - $transmit_lane_limit)}
}

# The lanes' select and complement chains of a side are sized one cell at a time, over two passes, for the
# best score. A change must gain more than the penalty.
proc tx_lane_search {side {penalty 0.0}} {
    global tx_select_leads tx_local_buffers tx_complement_leads
    set db [ord::get_db]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach {role masters} [list select_lead $tx_select_leads select_buffer $tx_local_buffers \
            complement_lead $tx_complement_leads complement_buffer $tx_local_buffers] {
            set inst [[block] findInst tx_clk_${side}_$role]
            $inst setDoNotTouch 0
            set keep [list [tx_lane_score $side] [[$inst getMaster] getName]]
            foreach master $masters {
                $inst swapMaster [$db findMaster $master]
                set score [tx_lane_score $side]
                if {$score > [lindex $keep 0] + $penalty} {
                    set keep [list $score $master]
                }
            }
            $inst swapMaster [$db findMaster [lindex $keep 1]]
        }
    }
    lmap role {select_lead select_buffer complement_lead complement_buffer} {
        [[[block] findInst tx_clk_${side}_$role] getMaster] getName
    }
}

# Every combination of sizes of a side's forwarded clock cells, each role from its list, is timed against the
# given lane delays. The combination with the best worst check is applied and returned with that check. A
# change from the sizes as they stand costs the penalty, a branch over its limit without derates a heavy
# charge, and on a tie the fewer changes win.
proc tx_clock_search {side data {penalty 0.0}} {
    global tx_clock_roles transmit_pin_transition transmit_derates transmit_branch_limit
    set db [ord::get_db]
    set cells {}
    set lists {}
    foreach {role masters} $tx_clock_roles {
        set inst [tx_clock_cell $side $role]
        $inst setDoNotTouch 0
        lappend cells $inst
        lappend lists [lsort -unique [concat [list [[$inst getMaster] getName]] $masters]]
    }
    set current [lmap inst $cells {[$inst getMaster] getName}]
    set combinations {{}}
    foreach masters $lists {
        set combinations [concat {*}[lmap combination $combinations {
            lmap master $masters {concat $combination [list $master]}
        }]]
    }
    set best {}
    foreach combination $combinations {
        foreach inst $cells master $combination {
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [$db findMaster $master]
            }
        }
        set changes [llength [lmap old $current new $combination {expr {$old eq $new ? [continue] : 1}}]]
        set clock [tx_window_clock $side ss]
        set checks [tx_checks $data $clock]
        set latest [expr {max([lindex $clock 1], [lindex $clock 3]) / [lindex $transmit_derates 1]}]
        set score [expr {[tcl::mathfunc::min {*}$checks] - $penalty * $changes
            - 10.0 * max(0.0, $latest - $transmit_branch_limit)}]
        # A weak output gate must still hold the pin's transition.
        if {[get_property [get_ports tx${side}_clk] slew_max] > $transmit_pin_transition} {
            set score -1.0
        }
        if {$best eq "" || $score > [lindex $best 0] + 1e-6
                || (abs($score - [lindex $best 0]) <= 1e-6 && $changes < [lindex $best 2])} {
            set best [list $score $combination $changes]
        }
    }
    foreach inst $cells master [lindex $best 1] {
        $inst swapMaster [$db findMaster $master]
    }
    list [lindex $best 0] [lindex $best 1]
}

# Earliest and latest delay of a side's lanes after the rising and the falling edge of tx_clk, over the
# given pairs of edge and pin transition.
proc tx_lane_delays {side scene paths} {
    set ports [lsort -dictionary [lmap port [get_ports [list tx${side}_cad* tx${side}_ctl]] {get_full_name $port}]]
    set delays {}
    foreach kind {min max} {
        foreach port $ports {
            set lane [transmit_lane $port tx_clk $scene $kind]
            foreach {edge transition} $paths {
                dict lappend delays [list $kind $edge] [dict get $lane $edge $transition]
            }
        }
    }
    set bounds {}
    foreach edge {rise fall} {
        lappend bounds [tcl::mathfunc::min {*}[dict get $delays [list min $edge]]] \
            [tcl::mathfunc::max {*}[dict get $delays [list max $edge]]]
    }
    return $bounds
}

# A side's lanes and forwarded clock: early and late data after each tx_clk edge, early and late clock
# edges at the pin.
proc tx_window {side scene} {
    list [tx_lane_delays $side $scene {rise rise rise fall fall rise fall fall}] [tx_window_clock $side $scene]
}

proc tx_window_clock {side scene} {
    lassign [forwarded_clock tx${side}_clk $scene min] early_rise early_fall
    lassign [forwarded_clock tx${side}_clk $scene max] late_rise late_fall
    list $early_rise $late_rise $early_fall $late_fall
}

# The four output checks of a side as the constraints state them: a transition launched at a tx_clk edge
# must lie between the forwarded clock's edges a quarter period before and after it, less the output
# delay and the uncertainties. Setup and hold after the rising edge come first, then after the falling edge.
proc tx_checks {data clock} {
    set quarter 1.25
    set output_delay 0.95
    set setup_uncertainty 0.15
    set hold_uncertainty 0.05
    lassign $data early_data_rise late_data_rise early_data_fall late_data_fall
    lassign $clock early_rise late_rise early_fall late_fall
    list \
        [expr {$quarter + $early_rise - $setup_uncertainty - $output_delay - $late_data_rise}] \
        [expr {$early_data_rise - $late_fall + $quarter - $output_delay - $hold_uncertainty}] \
        [expr {$quarter + $early_fall - $setup_uncertainty - $output_delay - $late_data_fall}] \
        [expr {$early_data_fall - $late_rise + $quarter - $output_delay - $hold_uncertainty}]
}
