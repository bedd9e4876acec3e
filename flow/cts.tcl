source flow/backend_load.tcl
read_corner_stage 8_place_detail 0
set_thread_count $thread_count
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set built_insts {}
set built_nets {}
set placed_rows {}

proc ports_of {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc clean_name {name} {
    string map {[ _ ] ""} $name
}

# A test mux is the chain of gates that a clock port feeds, up to the first net with several loads, and the
# gates that drive their other inputs alone. That net is the root of the clock's registers.
proc test_mux {first} {
    set cells [list [$first getInst]]
    while {[llength [set next [net_loads [output_of [lindex $cells end]]]]] == 1} {
        set inst [[lindex $next 0] getInst]
        if {[cell_is is_sequential $inst] || [cell_is is_clock_gate $inst] || [cell_is is_macro $inst]} break
        lappend cells $inst
    }
    set chain $cells
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || [$driver getInst] in $cells} continue
            if {[llength [net_loads [$iterm getNet]]] == 1} {
                lappend cells [$driver getInst]
            }
        }
    }
    list $cells [output_of [lindex $chain end]] [llength $chain]
}

# cells in a row from the edge inwards
proc place_row {insts edge x y} {
    lappend ::placed_rows [list $insts $edge $x $y]
    foreach inst $insts {
        set width [um [[$inst getMaster] getWidth]]
        if {$edge eq "west"} {
            place_near $inst $x $y
            set x [expr {$x + $width + 0.46}]
        } else {
            place_near $inst [expr {$x - $width}] $y
            set x [expr {$x - $width - 0.46}]
        }
    }
}

proc inner_edge {edge inset} {
    set core [[block] getCoreArea]
    if {$edge eq "west"} {
        return [expr {[um [$core xMin]] + $inset}]
    }
    expr {[um [$core xMax]] - $inset}
}

proc ports_reached {inst {depth 6}} {
    set found {}
    set insts [list $inst]
    for {set level 0} {$level < $depth && [llength $insts] > 0} {incr level} {
        set next {}
        foreach current $insts {
            set net [output_of $current]
            if {$net eq ""} continue
            foreach bterm [$net getBTerms] {
                lappend found [$bterm getName]
            }
            foreach iterm [net_loads $net] {
                if {![cell_is is_sequential [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set insts $next
    }
    lsort -unique $found
}

# combinational cells and registers behind an output port
proc output_cone {port stop} {
    set net [port_net $port]
    set cells {}
    set registers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            set driver [net_driver $current]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[cell_is is_sequential $inst]} {
                lappend registers $inst
                continue
            }
            if {$inst in $cells || $inst in $stop || [[$inst getMaster] getName] eq $::tie_master} continue
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    list $cells [lsort -unique $registers]
}

# Buffers that repair put between an output cell and its pin are taken out, so that the cell drives the pin.
proc remove_output_buffers {port} {
    set net [port_net $port]
    while {[set driver [net_driver $net]] ne "" && [cell_is is_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
        set input [[master_pin $buffer A] getNet]
        set source [net_driver $input]
        if {$source eq "" || [llength [net_loads $input]] != 1} {
            error "the buffer [$buffer getName] at $port shares its input"
        }
        odb::dbInst_destroy $buffer
        disconnect $source
        odb::dbNet_destroy $input
        connect $source $net
    }
}

# receive capture columns
set rx_structures {}
foreach side {a b} {
    set clock_port rx${side}_clk
    lassign [port_location $clock_port] clock_x clock_y edge
    set lane_ports [concat [ports_of rx${side}_cad*] rx${side}_ctl]

    set lanes {}
    set capture_flops {}
    foreach port $lane_ports {
        lassign [loads_through_buffers [port_net $port]] loads buffers
        remove_buffer_chain [port_net $port] $buffers
        if {[llength $loads] != 2} {
            error "$port reaches [llength $loads] pins, a receive lane has two capture flops"
        }
        foreach iterm $loads {
            if {![cell_is is_sequential [$iterm getInst]] || [[$iterm getMTerm] getName] ne "D"} {
                error "$port reaches [pin_name $iterm], not the D pin of a flop"
            }
            lappend capture_flops [$iterm getInst]
        }
        dict set lanes $port $loads
    }

    lassign [loads_through_buffers [port_net $clock_port]] loads buffers
    remove_buffer_chain [port_net $clock_port] $buffers
    if {[llength $loads] != 1} {
        error "$clock_port reaches [llength $loads] pins, it feeds its test mux alone"
    }
    lassign [test_mux [lindex $loads 0]] mux_cells root chain_length
    lassign [loads_through_buffers $root] sinks buffers
    remove_buffer_chain $root $buffers
    set clock_buffer [buffer_loads $rx_port_buffer ${clock_port}_port $loads]

    # branch to the capture flops and root of the gather tree
    set capture_buffer [new_inst [lindex $rx_capture_buffers 0] rx${side}_capture_buffer]
    set capture_net [new_net rx${side}_capture_net]
    set gather_buffer [new_inst $rx_gather_buffer rx${side}_gather_buffer]
    set gather_net [new_net rx${side}_gather_net]
    # a falling-edge flop may take its clock through an inverter of its own
    set capture_clocks {}
    set clocked 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set behind {}
        if {[cell_is is_inverter $inst]} {
            set behind [lmap load [net_loads [output_of $inst]] {$load getInst}]
        }
        if {$inst in $capture_flops || ([llength $behind] > 0
                && [llength [lmap load $behind {expr {$load in $capture_flops ? $load : [continue]}}]] == [llength $behind])} {
            connect $iterm $capture_net
            lappend capture_clocks $iterm
            incr clocked [expr {[llength $behind] > 0 ? [llength $behind] : 1}]
            if {[llength $behind] > 0} {
                lappend built_insts $inst
            }
        } else {
            connect $iterm $gather_net
        }
    }
    if {$clocked != [llength $capture_flops]} {
        error "$clock_port clocks $clocked of the [llength $capture_flops] capture flops on its own branch"
    }
    set capture_lead [new_inst $rx_capture_lead rx${side}_capture_lead_buffer]
    set lead_net [new_net rx${side}_capture_lead_net]
    connect [master_pin $capture_lead A] $root
    connect [master_pin $capture_lead X] $lead_net
    connect [master_pin $capture_buffer A] $lead_net
    connect [master_pin $capture_buffer X] $capture_net
    connect [master_pin $gather_buffer A] $root
    connect [master_pin $gather_buffer X] $gather_net
    lappend built_insts $capture_lead $capture_buffer $gather_buffer $clock_buffer {*}$mux_cells
    lappend built_nets $lead_net $capture_net $root [output_of $clock_buffer]

    # gather tree
    # The gather and FIFO registers stand in a region at the side's corner. The gather buffer drives one level
    # of leaf buffers, each in the middle of a patch of registers, so that the tree's mean arrival stays close
    # to the capture branch's.
    set gather_sinks [lmap iterm [net_loads $gather_net] {list $iterm {*}[iterm_center $iterm]}]
    set leaf_count [expr {int(ceil([llength $gather_sinks] / double($rx_gather_leaf_sinks)))}]
    set strip_count [expr {max(1, int(round(sqrt($leaf_count))))}]
    set strip_size [expr {int(ceil([llength $gather_sinks] / double($strip_count)))}]
    set by_x [lsort -real -index 1 $gather_sinks]
    set leaf 0
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        set by_y [lsort -real -index 2 [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]]
        set patch_count [expr {int(ceil([llength $by_y] / double($rx_gather_leaf_sinks)))}]
        set patch_size [expr {int(ceil([llength $by_y] / double(max(1, $patch_count))))}]
        for {set patch 0} {$patch < $patch_count} {incr patch} {
            set members [lrange $by_y [expr {$patch * $patch_size}] [expr {($patch + 1) * $patch_size - 1}]]
            if {[llength $members] == 0} continue
            set leaf_buffer [buffer_loads $rx_gather_leaf_buffer rx${side}_gather_leaf$leaf [lmap member $members {lindex $member 0}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 1]}]
                set sum_y [expr {$sum_y + [lindex $member 2]}]
            }
            place_near $leaf_buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            lappend built_insts $leaf_buffer
            lappend built_nets [output_of $leaf_buffer]
            incr leaf
        }
    }
    lappend built_nets $gather_net
    dict set rx_structures $side gather_leaves $leaf

    # lane copies of the branch, held open by a tie cell
    set tie [new_inst $tie_master rx${side}_lane_tie]
    set enable [new_net rx${side}_lane_enable_net]
    connect [master_pin $tie HI] $enable
    lappend built_insts $tie
    set x [inner_edge $edge $rx_column_inset]
    dict for {port loads} $lanes {
        set name [clean_name $port]
        set entry [buffer_loads $rx_port_buffer ${name}_port [net_loads [port_net $port]]]
        set first [new_inst $rx_first_nand ${name}_delay_first]
        set second [new_inst [lindex $rx_second_nands 1] ${name}_delay_second]
        set lead [new_inst $rx_capture_lead ${name}_delay_lead_buffer]
        set buffer [new_inst [lindex $rx_lane_buffers 1] ${name}_delay_buffer]
        set first_net [new_net ${name}_delay_first_net]
        set second_net [new_net ${name}_delay_second_net]
        set lead_net [new_net ${name}_delay_lead_net]
        set lane_net [new_net ${name}_delay_net]
        connect [master_pin $first A] [output_of $entry]
        connect [master_pin $first B] $enable
        connect [master_pin $first Y] $first_net
        connect [master_pin $second A] $first_net
        connect [master_pin $second B] $enable
        connect [master_pin $second Y] $second_net
        connect [master_pin $lead A] $second_net
        connect [master_pin $lead X] $lead_net
        connect [master_pin $buffer A] $lead_net
        connect [master_pin $buffer X] $lane_net
        foreach iterm $loads {
            connect $iterm $lane_net
        }
        lappend built_insts $entry $first $second $lead $buffer
        lappend built_nets [port_net $port] [output_of $entry] $first_net $second_net $lead_net $lane_net
        set flops [lmap iterm $loads {$iterm getInst}]
        lassign [port_location $port] port_x port_y
        place_row [concat $entry $first $second $lead $buffer $flops] $edge $x $port_y
        dict set rx_structures $side lanes $port [list $second $buffer $flops]
    }
    place_row [concat $clock_buffer [lrange $mux_cells 0 $chain_length-1] $capture_lead $capture_buffer $gather_buffer \
        [lrange $mux_cells $chain_length end] $tie] $edge $x $clock_y
    dict set rx_structures $side capture_clocks $capture_clocks
    dict set rx_structures $side mux_cells $mux_cells
}

# transmit branches
# Each side gets a tx_clk branch to the selects of its lane output cells and a tx_clk90 branch to the select
# of its forwarded clock cell. A branch starts with drivers of its own at the clock pin, which drive a met3
# run to the side's corner. There the run splits into a select chain and a complement chain of two local
# cells each, a lead and an inverter. The select lead is an inverter and the complement lead a buffer, so
# that the complement is made beside the lanes, behind the same run, and both output directions of a lane
# follow the same long wire. The lane cells' own select inverters are taken out. The forwarded clock's
# chains repeat the lanes' and carry dummy gates up to the same load, so that every select sees the same
# edge. The register branch takes tx_clk through a small buffer of its own at the pin and its test mux.

# select inverters of the output cells
set tx_complement_loads {}
foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_tx_phy_([ab])\.(g_out\[[0-9]+\]\.u_out|u_clk_out)\.select_inverter$} $name -> side cell]} continue
    set clock [expr {$cell eq "u_clk_out" ? "tx_clk90" : "tx_clk"}]
    set inverted [output_of $inst]
    set loads [net_loads $inverted]
    foreach iterm $loads {
        disconnect $iterm
    }
    disconnect [master_pin $inst A]
    $inst setDoNotTouch 0
    $inverted setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inverted
    dict lappend tx_complement_loads [list $side $clock] {*}$loads
}
foreach side {a b} {
    foreach clock {tx_clk tx_clk90} {
        if {![dict exists $tx_complement_loads [list $side $clock]]} {
            error "no output cell of side $side has a select inverter on $clock"
        }
    }
}

# a lead cell and a local inverter from the run to a new net at the side's corner
proc local_chain {name lead run x y} {
    global tx_local_buffer built_insts built_nets
    set first [new_inst $lead ${name}_lead]
    set middle [new_net ${name}_lead_net]
    set last [new_inst $tx_local_buffer ${name}_buffer]
    set output [new_net ${name}_net]
    connect [master_pin $first A] $run
    connect [master_pin $first {X Y}] $middle
    connect [master_pin $last A] $middle
    connect [master_pin $last Y] $output
    place_near $first $x $y
    place_near $last [expr {$x + 3.0}] $y
    lappend built_insts $first $last
    lappend built_nets $middle $output
    list $first $output
}

# the cells at the clock pin that drive a branch's run, first to last
proc set_root {clock side masters} {
    global tx_structures
    lassign [dict get $tx_structures $side $clock root] source run x y
    set name ${clock}_${side}_root
    foreach inst [[block] getInsts] {
        if {[string match ${name}*_buffer [$inst getName]]} {
            set output [output_of $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    disconnect $iterm
                }
            }
            odb::dbInst_destroy $inst
            if {$output ne $run} {
                odb::dbNet_destroy $output
            }
        }
    }
    set net $source
    set cells {}
    foreach master $masters {
        set last [expr {[llength $cells] == [llength $masters] - 1}]
        set inst [new_inst $master [expr {$last ? "${name}_buffer" : "${name}[llength $cells]_buffer"}]]
        connect [master_pin $inst A] $net
        set net [expr {$last ? $run : [new_net ${name}[llength $cells]_net]}]
        connect [master_pin $inst {X Y}] $net
        place_near $inst [expr {$x + 4.0 * [llength $cells]}] $y
        lappend cells $inst
    }
    return $cells
}

set tx_structures {}
foreach clock {tx_clk tx_clk90} {
    lassign [loads_through_buffers [port_net $clock]] loads buffers
    remove_buffer_chain [port_net $clock] $buffers
    lassign [port_location $clock] root_x root_y
    set source [port_net $clock]
    foreach side {a b} {
        # selects by output cell, in the order of their pins
        set selects {}
        foreach iterm $loads {
            set lane_ports [lsearch -all -inline -glob [ports_reached [$iterm getInst]] tx${side}_*]
            if {[llength $lane_ports] == 0} continue
            set name [[$iterm getInst] getName]
            dict lappend selects [string range $name 0 [string last . $name]] [list $iterm [lindex $lane_ports 0]]
        }
        if {[dict size $selects] == 0} {
            error "$clock reaches no output cell of side $side"
        }
        set cells [lsort -real -index 1 [lmap {cell pins} $selects {
            list $cell [lindex [port_location [lindex $pins 0 1]] 1]
        }]]
        if {[llength $cells] > $tx_lanes_per_buffer} {
            error "$clock reaches [llength $cells] output cells of side $side, one chain drives $tx_lanes_per_buffer"
        }

        lassign [port_location tx${side}_clk] port_x port_y edge
        set run [new_net ${clock}_${side}_run_net]
        $run setSigType CLOCK
        dict set tx_structures $side $clock root [list $source $run \
            [expr {$root_x + ($side eq "a" ? -12.0 : 4.0)}] [expr {$root_y + ($clock eq "tx_clk" ? 2.0 : 5.0)}]]
        set_root $clock $side [lindex $tx_run_drivers 0]
        lappend built_nets $run
        set ys [lmap entry $cells {lindex $entry 1}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set x [expr {$edge eq "west" ? [inner_edge $edge $tx_column_inset] + $tx_local_inset \
            : [inner_edge $edge $tx_column_inset] - $tx_local_inset - 8.0}]

        # select and complement chains beside the output cells
        lassign [local_chain ${clock}_${side}_select [lindex $tx_select_leads end] $run $x $middle_y] select_lead select_net
        lassign [local_chain ${clock}_${side}_complement [lindex $tx_complement_leads end] $run $x \
            [expr {$middle_y + 2.72}]] complement_lead complement_net
        foreach entry $cells {
            foreach pin [dict get $selects [lindex $entry 0]] {
                connect [lindex $pin 0] $select_net
            }
        }
        foreach iterm [dict get $tx_complement_loads [list $side $clock]] {
            connect $iterm $complement_net
        }
        dict set tx_structures $side $clock leads [list $select_lead $complement_lead]

        # forwarded clock cell's constants and dummy selector loads
        # The cell's fixed inputs take a tie of their own beside it. On the design's shared constant net, which
        # repair buffers across the die, their slow edges would count in the cell's output transition. The
        # cell's data inverters go, and the tie holds its gates' data inputs in their place: the high gate's
        # low and the low gate's high, so that the forwarded clock passes the low gate on the complement chain
        # and leaves the pin inverter with tx_clk90's sense. Copies of its two gates fill its select and
        # complement nets up to the lanes' load.
        set spare [expr {$tx_lanes_per_buffer - [llength $cells]}]
        if {$clock eq "tx_clk90"} {
            set tie [new_inst $tie_master tx_clk90_${side}_tie]
            set high [new_net tx_clk90_${side}_high_net]
            set low [new_net tx_clk90_${side}_low_net]
            connect [master_pin $tie HI] $high
            connect [master_pin $tie LO] $low
            lappend built_insts $tie
            lappend built_nets $high $low
            set select_gate [[lindex [dict get $selects [lindex $cells 0 0]] 0 0] getInst]
            set complement_gate [[lindex [dict get $tx_complement_loads [list $side $clock]] 0] getInst]
            connect [master_pin $select_gate A] $low
            connect [master_pin $complement_gate A] $high
            foreach role {high_inverter low_inverter} {
                set inverter [[block] findInst u_tx_phy_${side}.u_clk_out.$role]
                if {$inverter eq "NULL"} {
                    error "no data inverter $role in the forwarded clock cell of side $side"
                }
                set inverted [output_of $inverter]
                if {$inverted ne "" && [llength [net_loads $inverted]] != 0} {
                    error "the data inverter $role of side $side's forwarded clock cell still has loads"
                }
                foreach iterm [$inverter getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        set held [$net isDoNotTouch]
                        $net setDoNotTouch 0
                        disconnect $iterm
                        $net setDoNotTouch $held
                    }
                }
                $inverter setDoNotTouch 0
                odb::dbInst_destroy $inverter
                if {$inverted ne ""} {
                    $inverted setDoNotTouch 0
                    odb::dbNet_destroy $inverted
                }
            }
            place_near $tie [expr {$x + ($edge eq "west" ? 12.0 : -12.0)}] $middle_y
        }
        if {$clock eq "tx_clk90" && $spare > 0} {
            set models [concat [lmap pin [dict get $selects [lindex $cells 0 0]] {list [lindex $pin 0] $select_net}] \
                [lmap iterm [dict get $tx_complement_loads [list $side $clock]] {list $iterm $complement_net}]]
            for {set dummy 0} {$dummy < $spare} {incr dummy} {
                foreach pair $models {
                    lassign $pair pin target
                    set model [$pin getInst]
                    set load [new_inst [[$model getMaster] getName] tx_clk90_${side}_dummy${dummy}_[string range [$model getName] [expr {[string last . [$model getName]] + 1}] end]]
                    foreach iterm [$model getITerms] {
                        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
                        set copy [$load findITerm [[$iterm getMTerm] getName]]
                        connect $copy [expr {[$iterm getNet] eq [$pin getNet] ? $target : $low}]
                    }
                    place_near $load [expr {$x + ($edge eq "west" ? 8.0 : -8.0)}] $middle_y
                    lappend built_insts $load
                }
            }
        }
        dict set tx_structures $side $clock branch $run
    }
    set other_loads [lmap iterm [net_loads $source] {
        expr {[string match ${clock}_?_root*_buffer [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    if {$clock eq "tx_clk90" && [llength $other_loads] != 0} {
        error "tx_clk90 feeds [llength $other_loads] pins beside its branches"
    }
    if {$clock eq "tx_clk"} {
        if {[llength $other_loads] != 1} {
            error "tx_clk feeds [llength $other_loads] pins beside its branches, its test mux alone"
        }
        lassign [test_mux [lindex $other_loads 0]] mux_cells tx_register_root
        set register_buffer [buffer_loads $tx_register_port_buffer tx_clk_registers_port $other_loads]
        place_near $register_buffer $root_x [expr {$root_y + 8.0}]
        lappend built_insts $register_buffer
        place_row $mux_cells west [expr {$root_x + 8.0}] [expr {$root_y + 8.0}]
    }
}

# The runs keep three times their layers' spacing, so that neighbouring wires add little capacitance and
# about the same to each run.
create_ndr -name tx_run -spacing *3
foreach side {a b} {
    foreach clock {tx_clk tx_clk90} {
        assign_ndr -ndr tx_run -net ${clock}_${side}_run_net
    }
}

# output cells at their pins, the registers that feed them beside
# Each output cell's pin inverter drives its pin.
foreach side {a b} {
    set lane_ports [concat [ports_of tx${side}_cad*] tx${side}_ctl]
    set clock_port tx${side}_clk
    set edge [lindex [port_location $clock_port] 2]
    set x [inner_edge $edge $tx_column_inset]
    foreach port [concat $lane_ports $clock_port] {
        remove_output_buffers $port
        lassign [output_cone $port $built_insts] cells registers
        lassign [port_location $port] port_x port_y
        place_row [concat $cells $registers] $edge $x $port_y
        lappend built_insts {*}$cells
        lappend built_nets [port_net $port]
    }
}

# tx_clk register trunks
# The registers of each side's tx_phy stand at that side's corner, 1.5 mm from the test mux. Each side gets
# strong buffers from the mux to the median place of its registers, and the tree builder starts from there,
# so that the tree spends no levels on the distance. Registers beside the mux, its reset synchronizer's,
# get a tree of their own there.
lassign [loads_through_buffers $tx_register_root] loads buffers
remove_buffer_chain $tx_register_root $buffers
set die_middle [um [expr {([[[block] getDieArea] xMin] + [[[block] getDieArea] xMax]) / 2}]]
lassign [inst_center [[net_driver $tx_register_root] getInst]] mux_x mux_y

# An inverter that clocks falling-edge registers of both sides is split into one for each side.
foreach iterm $loads {
    set inst [$iterm getInst]
    if {![cell_is is_inverter $inst]} continue
    set east {}
    set east_x 0.0
    set east_y 0.0
    foreach load [net_loads [output_of $inst]] {
        lassign [iterm_center $load] x y
        if {$x >= $die_middle} {
            lappend east $load
            set east_x [expr {$east_x + $x}]
            set east_y [expr {$east_y + $y}]
        }
    }
    if {[llength $east] == 0 || [llength $east] == [llength [net_loads [output_of $inst]]]} continue
    set west_loads [lmap load [net_loads [output_of $inst]] {expr {$load in $east ? [continue] : $load}}]
    lassign [iterm_center [lindex $west_loads 0]] west_x west_y
    place_near $inst $west_x [expr {$west_y + 3.0}]
    set copy [new_inst [[$inst getMaster] getName] [clean_name [$inst getName]]_east_inverter]
    set net [new_net [clean_name [[output_of $inst] getName]]_east_net]
    connect [master_pin $copy A] $tx_register_root
    connect [master_pin $copy Y] $net
    foreach load $east {
        connect $load $net
    }
    place_near $copy [expr {$east_x / [llength $east]}] [expr {$east_y / [llength $east] + 3.0}]
    lappend loads [master_pin $copy A]
    puts "clock inverter [$inst getName] split by side"
}
set tx_register_nets {}
set near_loads {}
foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) <= $tx_register_near} {
        lappend near_loads $iterm
    }
}
# The near registers' stages bring them close to the arrival of the trunks' registers, which they must
# stay near in shift mode, where the reset synchronizers are port registers.
if {[llength $near_loads] > 0} {
    set net $tx_register_root
    set stage 0
    foreach master $tx_near_stages {
        set inst [new_inst $master tx_clk_registers_near${stage}_buffer]
        set output [new_net tx_clk_registers_near${stage}_net]
        connect [master_pin $inst A] $net
        connect [master_pin $inst X] $output
        place_near $inst [expr {$mux_x + 4.0 * $stage}] [expr {$mux_y + 8.0}]
        lappend built_insts $inst
        set net $output
        incr stage
    }
    foreach iterm $near_loads {
        connect $iterm $net
    }
    lappend tx_register_nets $net
}
foreach side {a b} {
    set side_loads {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        if {$iterm in $near_loads} continue
        lassign [iterm_center $iterm] x y
        if {($x < $die_middle) == ($side eq "a")} {
            lappend side_loads $iterm
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $side_loads] == 0} {
        error "tx_clk has no registers on side $side"
    }
    set far_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set far_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    set net $tx_register_root
    set count [llength $tx_branch_stages]
    for {set stage 0} {$stage < $count} {incr stage} {
        set inst [new_inst [lindex $tx_branch_stages $stage] tx_clk_registers_${side}_stage${stage}_buffer]
        set output [new_net tx_clk_registers_${side}_stage${stage}_net]
        connect [master_pin $inst A] $net
        connect [master_pin $inst X] $output
        set share [expr {$count > 1 ? double($stage) / ($count - 1) : 1.0}]
        place_near $inst [expr {$mux_x + $share * ($far_x - $mux_x)}] [expr {$mux_y + 4.0 + $share * ($far_y - $mux_y)}]
        lappend built_insts $inst
        set net $output
    }
    foreach iterm $side_loads {
        connect $iterm $net
    }
    lappend tx_register_nets $net
}

# core clock test mux at its pin
lassign [loads_through_buffers [port_net core_clk]] loads buffers
remove_buffer_chain [port_net core_clk] $buffers
if {[llength $loads] != 1} {
    error "core_clk reaches [llength $loads] pins, it feeds its test mux alone"
}
lassign [test_mux [lindex $loads 0]] core_mux_cells core_root
set core_buffer [buffer_loads $clock_port_buffer core_clk_port $loads]
lassign [port_location core_clk] core_x core_y
place_row [concat $core_buffer $core_mux_cells] west [expr {$core_x - 4.0}] [expr {$core_y + 8.0}]
lappend built_insts $core_buffer

# test clock branches
# In shift mode test_clk reaches every register through the four test muxes. The core and tx_clk muxes stand
# beside its pin. Each receive mux gets a branch like a transmit branch, whose delay makes up most of the
# difference between the core tree and the shorter gather tree behind that mux.
lassign [loads_through_buffers [port_net test_clk]] loads buffers
remove_buffer_chain [port_net test_clk] $buffers
lassign [port_location test_clk] test_x test_y
foreach side {a b} {
    set selects [lmap iterm $loads {
        expr {[$iterm getInst] in [dict get $rx_structures $side mux_cells] ? $iterm : [continue]}
    }]
    if {[llength $selects] != 1} {
        error "test_clk reaches [llength $selects] pins of the side $side receive mux, which takes it once"
    }
    set root [new_inst [lindex $tx_branch_stages 0] test_clk_${side}_root_buffer]
    set trunk [new_net test_clk_${side}_trunk_net]
    set far [new_inst $test_branch_buffer test_clk_${side}_branch_buffer]
    set branch [new_net test_clk_${side}_mux_net]
    connect [master_pin $root A] [port_net test_clk]
    connect [master_pin $root X] $trunk
    connect [master_pin $far A] $trunk
    connect [master_pin $far X] $branch
    connect [lindex $selects 0] $branch
    place_near $root [expr {$test_x + ($side eq "a" ? -8.0 : 2.0)}] [expr {$test_y + 2.0}]
    lassign [iterm_center [lindex $selects 0]] mux_x mux_y
    place_near $far [expr {$mux_x + ($side eq "a" ? 12.0 : -16.0)}] [expr {$mux_y + 3.0}]
    lappend built_insts $root $far
    lappend built_nets $trunk $branch
}
set direct [lmap iterm [net_loads [port_net test_clk]] {expr {[cell_is is_buffer [$iterm getInst]] ? [continue] : $iterm}}]
if {[llength $direct] > 0} {
    set test_buffer [buffer_loads $clock_port_buffer test_clk_port $direct]
    place_near $test_buffer [expr {$test_x + 4.0}] [expr {$test_y + 8.0}]
    lappend built_insts $test_buffer
}

# lane delays matched to the capture clock
# Every lane takes each size pair in turn, and keeps the one whose offsets lie nearest the target at ss.
set_propagated_clock [get_clocks {rxa_clk rxb_clk tx_clk tx_clk90}]
set db [ord::get_db]
set choice {}
set lane_trials {}
foreach capture $rx_capture_buffers {
    foreach side {a b} {
        [[block] findInst rx${side}_capture_buffer] swapMaster [$db findMaster $capture]
    }
    foreach second $rx_second_nands {
        foreach buffer $rx_lane_buffers {
            foreach side {a b} {
                dict for {port cells} [dict get $rx_structures $side lanes] {
                    lassign $cells second_inst buffer_inst
                    $second_inst swapMaster [$db findMaster $second]
                    $buffer_inst swapMaster [$db findMaster $buffer]
                }
            }
            estimate_parasitics -placement
            foreach side {a b} {
                foreach port [dict keys [dict get $rx_structures $side lanes]] {
                    set offsets [lsort -real [lindex [receive_lane $port rx${side}_clk ss max] 0]]
                    set miss [tcl::mathfunc::max {*}[lmap x $offsets {expr {abs($x - $rx_lane_offset_target)}}]]
                    set key [list $side $capture $port]
                    if {![dict exists $choice $key] || $miss < [lindex [dict get $choice $key] 0]} {
                        dict set choice $key [list $miss $second $buffer $offsets]
                    }
                }
            }
        }
    }
}

# The capture buffer of a side is the one whose lanes miss the target least.
set capture_choice {}
foreach side {a b} {
    foreach capture $rx_capture_buffers {
        set worst 0.0
        foreach port [dict keys [dict get $rx_structures $side lanes]] {
            set worst [expr {max($worst, [lindex [dict get $choice [list $side $capture $port]] 0])}]
        }
        lappend lane_trials [format "side %s, capture buffer %s: worst lane %.3f from the target" $side $capture $worst]
        if {![dict exists $capture_choice $side] || $worst < [lindex [dict get $capture_choice $side] 0]} {
            dict set capture_choice $side [list $worst $capture]
        }
    }
}
set summary [open $report_dir/cts_lanes.txt w]
puts $summary "receive lanes at ss, placement parasitics: offsets of clock minus data (ns), target [format %.2f $rx_lane_offset_target]"
puts $summary [join $lane_trials \n]
foreach side {a b} {
    set capture [lindex [dict get $capture_choice $side] 1]
    [[block] findInst rx${side}_capture_buffer] swapMaster [$db findMaster $capture]
    puts $summary "side $side, capture buffer $capture"
    dict for {port cells} [dict get $rx_structures $side lanes] {
        lassign [dict get $choice [list $side $capture $port]] miss second buffer offsets
        lassign $cells second_inst buffer_inst
        $second_inst swapMaster [$db findMaster $second]
        $buffer_inst swapMaster [$db findMaster $buffer]
        puts $summary [format "%-10s %-26s %-26s %s" $port $second $buffer [lmap x $offsets {format %.3f $x}]]
    }
}

# transmit drivers and leads
# Behind the pin inverter, a pin falls after the select chain's own edge and rises after the complement
# chain's, so each chain is timed alone on its own pairs of edge and pin direction, the forwarded clock's with
# the lanes' complement chain, which it follows. Each side keeps the drivers and pair whose window is widest once the
# forwarded clock's delay is set for it, and then the forwarded clock's sizes that set that delay.
# The choices are judged on estimates from the extraction rules at ss where the layout tool offers them.
# The plain estimates put these branches 0.15 ns later than the routed layout's extraction.
if {[info procs estimate_from_rules] ne ""} {
    estimate_from_rules [dict get $corner_rules ss]
}
proc set_lead {clock side kind masters} {
    global tx_structures db
    set index [expr {$kind eq "select" ? 0 : 1}]
    set lead [lindex [dict get $tx_structures $side $clock leads] $index]
    set last [[lindex [net_loads [output_of $lead]] 0] getInst]
    $lead swapMaster [$db findMaster [lindex $masters 0]]
    $last swapMaster [$db findMaster [lindex $masters 1]]
}
# Each side's drivers at the clock pins are chosen with its chains, by the same window.
set root_choice {}
set root_best {}
foreach root $tx_run_drivers {
    foreach side {a b} {
        foreach clock {tx_clk tx_clk90} {
            set_root $clock $side $root
        }
    }
    set lead_options {}
    foreach kind {select complement} leads [list $tx_select_leads $tx_complement_leads] \
        paths {{rise fall fall rise} {rise rise fall fall}} {
        set chains {}
        foreach lead $leads {
            foreach local $tx_local_buffers {
                lappend chains [list $lead $local]
            }
        }
        foreach master $chains {
            foreach side {a b} {
                foreach clock {tx_clk tx_clk90} {
                    set_lead $clock $side $kind $master
                }
            }
            estimate_parasitics -placement
            foreach side {a b} {
                set data [tx_lane_delays $side ss $paths]
                dict set lead_options $side $kind $master [list $data [tx_window_clock $side ss]]
            }
        }
    }

    # A pair is judged by its window once the forwarded clock's delay is set for it, which is the mean of
    # its worst setup and its worst hold, less a heavy charge where its latest lane without derates is over
    # the lanes' limit.
    foreach side {a b} {
        dict for {select_master select} [dict get $lead_options $side select] {
            set select_data [lindex $select 0]
            dict for {complement_master complement} [dict get $lead_options $side complement] {
                lassign $complement complement_data clock
                set data [lmap index {0 1 2 3} pick {min max min max} {
                    tcl::mathfunc::$pick [lindex $select_data $index] [lindex $complement_data $index]
                }]
                lassign [tx_checks $data $clock] setup_rise hold_rise setup_fall hold_fall
                set latest [expr {max([lindex $data 1], [lindex $data 3]) / [lindex $transmit_derates 1]}]
                set window [expr {(min($setup_rise, $setup_fall) + min($hold_rise, $hold_fall)) / 2.0
                    - 10.0 * max(0.0, $latest - $transmit_lane_limit)}]
                if {![dict exists $root_choice $side] || $window > [lindex [dict get $root_choice $side] 0]} {
                    dict set root_choice $side [list $window $select_master $complement_master $root]
                }
                if {![dict exists $root_best $side $root] || $window > [lindex [dict get $root_best $side $root] 0]} {
                    dict set root_best $side $root [list $window $latest]
                }
            }
        }
        dict set root_options $side $root [dict get $lead_options $side]
    }
}
set lead_choice {}
foreach side {a b} {
    lassign [dict get $root_choice $side] window select_master complement_master root
    dict set lead_choice $side [list $window $select_master $complement_master]
    foreach clock {tx_clk tx_clk90} {
        lappend built_insts {*}[set_root $clock $side $root]
        set_lead $clock $side select $select_master
        set_lead $clock $side complement $complement_master
    }
}
set lead_options [dict create a [dict get $root_options a [lindex [dict get $root_choice a] 3]] \
    b [dict get $root_options b [lindex [dict get $root_choice b] 3]]]

# forwarded clock's delay
# The lanes' chains fixed, each side's forwarded clock takes the sizes of its complement chain, its low and
# output gates and its pin inverter whose worst check of the four is best. Every combination is timed, since
# the sizes move its two edges unequally. Its select chain only loads the gates. The sizes are chosen again once the structures
# stand on legal places, which moved the forwarded clock by 0.03 ns against the lanes.
proc choose_clock_sizes {} {
    global clock_choice
    estimate_parasitics -placement
    foreach side {a b} {
        set data [lindex [tx_window $side ss] 0]
        lassign [tx_clock_search $side $data] worst masters
        dict set clock_choice $side [concat $worst $masters]
    }
}
set clock_choice {}
choose_clock_sizes

# legal places for the structures, which stay put from here on
set rows $placed_rows
set placed_rows {}
foreach row $rows {
    place_row {*}$row
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $built_insts {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
foreach side {a b} {
    dict set lead_choice $side [concat [tx_lane_score $side] [tx_lane_search $side]]
}
choose_clock_sizes
foreach side {a b} {
    foreach {role masters} $tx_clock_roles {
        [tx_clock_cell $side $role] setPlacementStatus PLACED
    }
    foreach role {select_lead select_buffer complement_lead complement_buffer} {
        [[block] findInst tx_clk_${side}_$role] setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $built_insts {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
puts $summary "\ntransmit lanes at ss, placement parasitics, derated (ns): for each lead and local inverter, the earliest and latest delay"
puts $summary "of the transitions that pass it, after the rising and the falling edge of tx_clk"
foreach side {a b} {
    foreach kind {select complement} {
        dict for {master data} [dict get $lead_options $side $kind] {
            puts $summary [format "side %s, %s chain %-20s %s" $side $kind [string map {sky130_fd_sc_hd__ "" } $master] \
                [lmap value [lindex $data 0] {format %.3f $value}]]
        }
    }
}
puts $summary "drivers at the clock pins: the best pair of chains' score and its latest lane without derates, before legalizing"
dict for {side roots} $root_best {
    dict for {root best} $roots {
        puts $summary [format "side %s, drivers %-24s score %.3f, latest %.3f" $side \
            [string map {sky130_fd_sc_hd__ ""} $root] {*}$best]
    }
}
puts $summary "chosen, with the output checks at these estimates on legal places (setup and hold after the rising edge, then after the falling edge):"
foreach side {a b} {
    lassign [tx_window $side ss] data clock
    puts $summary [format "side %s, drivers %s, chains %s, forwarded clock %s: lanes %s, clock %s, checks %s" $side \
        [string map {sky130_fd_sc_hd__ ""} [lindex [dict get $root_choice $side] 3]] \
        [string map {sky130_fd_sc_hd__ ""} [lrange [dict get $lead_choice $side] 1 end]] \
        [string map {sky130_fd_sc_hd__ ""} [lrange [dict get $clock_choice $side] 1 end]] \
        [lmap value $data {format %.3f $value}] [lmap value $clock {format %.3f $value}] \
        [lmap value [tx_checks $data $clock] {format %.3f $value}]]
}
close $summary
source $layer_rc_file
estimate_parasitics -placement
set_dont_touch [lmap inst $built_insts {$inst getName}]
set_dont_touch [lmap net [lsort -unique $built_nets] {$net getName}]

# memory clock pins off the tree
# The tree builder gives a memory's clock pin a leaf of its own, which pulled the whole core tree later. A pin
# with registers on the same net near it leaves the core net here and joins a leaf net of the register tree
# below. A pin with none near stays a sink of the builder, since a long stub from the nearest leaf gave it a
# slow edge.
set memory_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
        set port [get_property [sta_pin $iterm] liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} continue
        lassign [iterm_center $iterm] x y
        set near 0
        foreach sink [net_loads [$iterm getNet]] {
            if {![cell_is is_sequential [$sink getInst]] || [cell_is is_macro [$sink getInst]]} continue
            lassign [iterm_center $sink] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) <= $memory_clock_reach} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend memory_clocks $iterm
            disconnect $iterm
        }
    }
}

# clock gates amid their banks
# Each gate moves to the middle of the pins that it clocks, or beside its memory's pin, so that its own net
# stays short. A write port's gate left where placement put it drove 155 fF of wire to its memory at a
# 1.2 ns edge.
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    lassign [loads_through_buffers [output_of $inst]] loads
    if {[llength $loads] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    place_on_row $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# core clock trunk
# The core registers spread over the die from a root at the middle of its south edge, and a tree built from
# there spent levels and long runs on the distance alone. The sinks of each of three columns (the two memory
# groups and the logic between them) are cut into compact patches, each with a buffer (tap) amid it where the
# tree builder starts. The taps are gathered in groups of a few under a hub buffer amid them, and every hub
# gets a run of its own from a buffer beside the root or at the middle of the die, whichever is nearer.
lassign [loads_through_buffers $core_root] core_sinks buffers
remove_buffer_chain $core_root $buffers
set west_edge {}
set east_edge {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[lindex [inst_center $inst] 0] < $die_middle} {
        lappend west_edge [um [$box xMax]]
    } else {
        lappend east_edge [um [$box xMin]]
    }
}
set west_edge [tcl::mathfunc::max {*}$west_edge]
set east_edge [tcl::mathfunc::min {*}$east_edge]
set columns {}
set gates {}
set memories {}
# spare registers
# The spare groups stand where the reach puts them, some far from every other register, and a patch that took
# their registers in spread over 800 um and set the whole core tree 0.5 ns later. A spare register with a
# register within the reach joins that register's leaf once the tree is built, since a leaf's stub of up to
# 900 um left its edge at 0.37 ns. One with none gets a tap of its own beside the nearest hub, on the hub's run
# as a gate tap is: with a run of its own for each, 24 more runs set the core tree 0.19 ns later. A leaf
# buffer beside the register takes the long wire from the tap, which alone gave 20 spare registers clock edges
# of up to 256 ps at tt.
set spare_near {}
set spare_far {}
set registers {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[cell_is is_clock_gate $inst] || [[$inst getMaster] isBlock] || [string match $spare_register [$inst getName]]} {
        continue
    }
    lappend registers [list $inst {*}[iterm_center $iterm]]
}
foreach iterm $core_sinks {
    if {![string match $spare_register [[$iterm getInst] getName]]} continue
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 1e30
    foreach register $registers {
        set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
        if {$distance < $best_distance} {
            set best [lindex $register 0]
            set best_distance $distance
        }
    }
    if {$best_distance <= $spare_leaf_reach} {
        lappend spare_near [list $iterm $best $best_distance]
        disconnect $iterm
    } else {
        lappend spare_far [list $iterm $x $y]
    }
}
set core_sinks [lmap iterm $core_sinks {expr {[string match $spare_register [[$iterm getInst] getName]] ? [continue] : $iterm}}]

foreach iterm $core_sinks {
    lassign [iterm_center $iterm] x y
    if {[cell_is is_clock_gate [$iterm getInst]]} {
        lappend gates [list $iterm $x $y]
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memories [list $iterm $x $y]
        continue
    }
    set column [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "middle")}]
    dict lappend columns $column [list $iterm $x $y]
}
set trunk [new_inst $core_trunk_inverter core_clk_trunk_root_inverter]
set trunk_net [new_net core_clk_trunk_root_net]
connect [master_pin $trunk A] $core_root
connect [master_pin $trunk Y] $trunk_net
set core_box [[block] getCoreArea]
set middle_x $die_middle
set middle_y [um [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
lassign [inst_center [[net_driver $core_root] getInst]] mux_x mux_y
place_near $trunk $mux_x [expr {$mux_y + 5.0}]
lappend built_insts $trunk
lappend built_nets $core_root $trunk_net

proc center_of {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# a tap at the sink nearest the middle of its sinks, which lies in a row and not on a memory
proc core_tap {name hub_net members} {
    global core_tap_buffer built_insts
    lassign [center_of $members] center_x center_y
    set nearest [lindex [lsort -real -index 0 [lmap member $members {
        list [expr {abs([lindex $member 1] - $center_x) + abs([lindex $member 2] - $center_y)}] {*}[lrange $member 1 2]
    }]] 0]
    set tap [new_inst $core_tap_buffer ${name}_buffer]
    set tap_net [new_net ${name}_net]
    connect [master_pin $tap A] $hub_net
    connect [master_pin $tap X] $tap_net
    foreach member $members {
        connect [lindex $member 0] $tap_net
    }
    $tap setPlacementStatus PLACED
    $tap setLocation [dbu [lindex $nearest 1]] [dbu [lindex $nearest 2]]
    lappend built_insts $tap
    return $tap_net
}

# Parts are cut in two until each holds at most the limit of members and spans at most the limit of length.
# The cut goes through the widest gap between neighbouring members on either axis that leaves at least the
# given count on each side, or across the middle of the longer side where no gap is wider than core_cut_gap.
# Cut at the middle alone, a memory column put the registers below a memory and those above it under one
# tap, whose tree took five levels.
# A part is cut again while it has more than limit members or spreads over more than span; with a load
# bound as well, while the estimate of its leaf load is over it.
# load of a leaf net, from its register count and the extent of its registers (pF, um)
proc leaf_load {part span_x span_y} {
    global gate_leaf_pin_cap gate_leaf_wire_area gate_leaf_wire_span
    set count [llength $part]
    expr {$count * $gate_leaf_pin_cap + $gate_leaf_wire_area * sqrt($count * $span_x * $span_y)
        + $gate_leaf_wire_span * ($span_x + $span_y)}
}

proc cut_parts {members limit least span {load 0.0}} {
    global core_cut_gap
    set open [list $members]
    set parts {}
    while {[llength $open] > 0} {
        set part [lindex $open 0]
        set open [lrange $open 1 end]
        set sorted_x [lsort -real -index 1 $part]
        set sorted_y [lsort -real -index 2 $part]
        set span_x [expr {[lindex $sorted_x end 1] - [lindex $sorted_x 0 1]}]
        set span_y [expr {[lindex $sorted_y end 2] - [lindex $sorted_y 0 2]}]
        set fits [expr {max($span_x, $span_y) <= $span && ($load <= 0.0 || [leaf_load $part $span_x $span_y] <= $load)}]
        if {[llength $part] <= $limit && ([llength $part] < 2 * $least || $fits)} {
            lappend parts $part
            continue
        }
        set best_gap 0.0
        set best {}
        foreach axis {1 2} sorted [list $sorted_x $sorted_y] {
            for {set index $least} {$index <= [llength $sorted] - $least} {incr index} {
                set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
                if {$gap > $best_gap} {
                    set best_gap $gap
                    set best [list $sorted $index]
                }
            }
        }
        if {$best_gap < $core_cut_gap} {
            set best [list [expr {$span_x > $span_y ? $sorted_x : $sorted_y}] [expr {[llength $part] / 2}]]
        }
        lassign $best sorted index
        lappend open [lrange $sorted 0 $index-1] [lrange $sorted $index end]
    }
    return $parts
}

# run sources
# One inverter for each column, driving the runs to all its hubs, gave the far hubs edges of 0.68 ns at ss,
# and the hubs of the south band lie up to 1,750 um from the middle of the die.
set sources {}
foreach {name x y} [list center $middle_x $middle_y south $mux_x [expr {$mux_y + 10.0}]] {
    set inst [new_inst $core_trunk_inverter core_clk_trunk_${name}_inverter]
    set net [new_net core_clk_trunk_${name}_net]
    connect [master_pin $inst A] $trunk_net
    connect [master_pin $inst Y] $net
    place_on_row $inst $x $y
    lappend built_insts $inst
    lappend built_nets $net
    lappend sources [list $net $x $y]
}
proc core_run {name x y} {
    global core_hub_buffer sources built_insts built_nets
    lassign [lindex [lsort -real -index 0 [lmap source $sources {
        lassign $source net source_x source_y
        list [expr {abs($source_x - $x) + abs($source_y - $y)}] $net $source_x $source_y
    }]] 0] distance source_net source_x source_y
    set run [new_inst $core_hub_buffer ${name}_buffer]
    set run_net [new_net ${name}_net]
    connect [master_pin $run A] $source_net
    connect [master_pin $run X] $run_net
    place_on_row $run $source_x $source_y
    lappend built_insts $run
    lappend built_nets $run_net
    return $run_net
}

# patches, hubs and taps
set core_taps {}
set hubs {}
set patch_taps {}
dict for {column members} $columns {
    set patches [lmap part [cut_parts $members $core_tap_sinks $core_patch_least $core_tap_span] {
        list $part {*}[center_of $part]
    }]
    set group 0
    foreach taps [cut_parts $patches $core_hub_taps 1 $core_hub_span] {
        lassign [center_of $taps] x y
        set hub [new_inst $core_hub_buffer core_clk_hub_${column}${group}_buffer]
        set hub_net [new_net core_clk_hub_${column}${group}_net]
        set run_net [core_run core_clk_run_${column}${group} $x $y]
        connect [master_pin $hub A] $run_net
        connect [master_pin $hub X] $hub_net
        place_on_row $hub $x $y
        lappend hubs [list $run_net $x $y]
        lappend built_insts $hub
        lappend built_nets $hub_net
        set patch 0
        foreach entry $taps {
            set tap_net [core_tap core_clk_tap_${column}${group}_$patch $hub_net [lindex $entry 0]]
            lappend core_taps $tap_net
            lappend patch_taps $tap_net
            incr patch
        }
        incr group
    }
}

# gate taps
# Each group of clock gates gets a tap of its own, which drives the gates directly, so that a gated register
# lies no deeper than its gate and the one leaf level behind it. Under a patch tap a gate stood behind two
# levels of the patch's tree, and its registers were the latest of the core. A gate tap takes the run of the
# nearest hub and stands beside the hub, so that the gate stands where a patch tap does and the run keeps its
# length. With a run of its own for each of 38 gate taps, the middle source drove 45 runs and the core tree
# came 0.6 ns later; below the hub the gated registers were 0.9 ns later than the patches' at ss; and with
# the taps amid their gates on the hub's run, the run carried 0.41 pF.
set gate_groups {}
foreach gate [lsort -real -index 1 $gates] {
    lassign $gate iterm x y
    set joined 0
    for {set index 0} {$index < [llength $gate_groups]} {incr index} {
        set first [lindex $gate_groups $index 0]
        if {abs($x - [lindex $first 1]) + abs($y - [lindex $first 2]) <= $core_gate_reach} {
            lset gate_groups $index [concat [lindex $gate_groups $index] [list $gate]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend gate_groups [list $gate]
    }
}
set group 0
foreach members $gate_groups {
    lassign [center_of $members] x y
    lassign [lrange [lindex [lsort -real -index 0 [lmap hub $hubs {
        list [expr {abs([lindex $hub 1] - $x) + abs([lindex $hub 2] - $y)}] {*}$hub
    }]] 0] 1 3] run_net hub_x hub_y
    set tap_net [core_tap core_clk_gate_tap_$group $run_net $members]
    place_on_row [[net_driver $tap_net] getInst] $hub_x $hub_y
    lappend built_nets $tap_net
    lappend core_taps $tap_net
    incr group
}

# memory taps
# A memory clock pin that keeps no register leaf near it gets a tap and a run of its own. Inside a patch it
# stood at the end of a long branch of the patch's tree and was its latest sink, and a tap on the nearest hub
# gave that hub runs of up to 1,100 um more to drive.
set index 0
foreach member $memories {
    lassign $member iterm x y
    set tap_net [core_tap core_clk_memory_tap_$index [core_run core_clk_memory_run_$index $x $y] [list $member]]
    place_on_row [[net_driver $tap_net] getInst] $x $y
    lappend built_nets $tap_net
    lappend core_taps $tap_net
    incr index
}
set index 0
set spare_taps {}
foreach member $spare_far {
    lassign $member iterm x y
    lassign [lrange [lindex [lsort -real -index 0 [lmap hub $hubs {
        list [expr {abs([lindex $hub 1] - $x) + abs([lindex $hub 2] - $y)}] {*}$hub
    }]] 0] 1 3] run_net hub_x hub_y
    set tap_net [core_tap core_clk_spare_tap_$index $run_net [list $member]]
    place_on_row [[net_driver $tap_net] getInst] $hub_x $hub_y
    set leaf [new_inst $spare_leaf_buffer core_clk_spare_leaf_${index}_buffer]
    set leaf_net [new_net core_clk_spare_leaf_${index}_net]
    connect [master_pin $leaf A] $tap_net
    connect [master_pin $leaf X] $leaf_net
    connect $iterm $leaf_net
    place_on_row $leaf $x $y
    lappend built_insts $leaf
    lappend built_nets $leaf_net
    lappend spare_taps $leaf_net
    lappend built_nets $tap_net
    lappend spare_taps $tap_net
    lappend core_taps $tap_net
    incr index
}
detailed_placement
foreach inst $built_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $built_insts {$inst getName}]
set_dont_touch [lmap net [lsort -unique $built_nets] {$net getName}]

# gated banks
# Each clock gate drives its registers through one level of leaf buffers, one for each compact part of its
# bank, and a memory port through one strong buffer beside the memory. Left to the tree builder, a bank of 40
# registers took two levels behind its gate, the gated registers were the latest of the core (3.65 ns at ss)
# and the ungated memory ports 1.2 ns earlier.
set gate_leaves {}
set gate_outputs {}
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    set gated_net [output_of $inst]
    set members [lmap iterm [net_loads $gated_net] {list $iterm {*}[iterm_center $iterm]}]
    if {[llength $members] == 0} continue
    lappend gate_outputs [$gated_net getName]
    set memory [expr {[llength $members] == 1 && [[[[lindex $members 0 0] getInst] getMaster] isBlock]}]
    if {$memory} {
        set parts [list $members]
        set master $gate_memory_buffer
    } else {
        set parts [cut_parts $members $gate_leaf_sinks 1 $gate_leaf_span $gate_leaf_load]
        set master $gate_leaf_buffer
    }
    if {[llength $parts] > $gate_narrow_leaves} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $gate_wide_cell]
    }
    foreach part $parts {
        set index [llength $gate_leaves]
        set leaf [new_inst $master core_clk_gate_leaf_${index}_buffer]
        set leaf_net [new_net core_clk_gate_leaf_${index}_net]
        connect [master_pin $leaf A] $gated_net
        connect [master_pin $leaf X] $leaf_net
        foreach member $part {
            connect [lindex $member 0] $leaf_net
        }
        lassign [center_of $part] x y
        set nearest [lindex [lsort -real -index 0 [lmap member $part {
            list [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}] {*}[lrange $member 1 2]
        }]] 0]
        place_on_row $leaf [lindex $nearest 1] [lindex $nearest 2]
        lappend built_insts $leaf
        lappend built_nets $gated_net $leaf_net
        lappend gate_leaves $leaf
    }
}
set_dont_touch [lmap leaf $gate_leaves {$leaf getName}]
set_dont_touch [lmap net [lsort -unique $built_nets] {$net getName}]
puts "clock gates: [llength $gate_outputs] gated nets, [llength $gate_leaves] leaf buffers"

# tree roots
# The core trees start at the taps of their trunk, and the register trees of tx_clk at the ends of their
# trunks. The receive gather trees are built above. Every net behind a clock gate or an inverter is named
# too, since the builder leaves unnamed nets below the given ones as they are.
proc gated_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[cell_is is_buffer $inst]} {
                    lappend next [output_of $inst]
                } elseif {[cell_is is_inverter $inst]
                        || ([cell_is is_clock_gate $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                    lappend found [output_of $inst]
                    lappend next [output_of $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}

set tree_roots [concat $core_taps $tx_register_nets]
set gated {}
foreach root [concat $tree_roots [[block] findNet rxa_gather_net] [[block] findNet rxb_gather_net]] {
    lappend gated {*}[gated_nets $root]
}
set gated [lsort -unique [lmap net $gated {$net getName}]]
set kept {}
foreach net $gated {
    if {$net ni $gate_outputs} {
        lappend kept $net
    }
}
set gated $kept
set roots [lmap net $tree_roots {$net getName}]
puts "clock tree: [llength $roots] roots, [llength $gated] nets behind gates"

# The nets behind gates and inverters get their trees first, so that the trees from the roots see what
# stands behind each gate and balance against it. The trees of the core taps come last, with their own
# buffer spacing.
if {[llength $gated] > 0} {
    clock_tree_synthesis -clk_nets $gated -root_buf $clock_root_buffer \
        -buf_list $clock_buffers -max_skew $clock_max_skew \
        -max_slew $clock_max_slew
}
clock_tree_synthesis -clk_nets [lrange $roots [llength $core_taps] end] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
clock_tree_synthesis -clk_nets [lmap net $patch_taps {$net getName}] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance

# The builder starts each patch's tree, and each tx_clk register tree, with a root buffer of its own beside
# the tap or trunk end, which drives nothing else. It is taken out and the tap or trunk end drives the tree's
# first level, a stage less. On the tx_clk registers that stage left the rise and fall registers 0.05 ns
# from the selects that pick them at ss.
foreach net [concat $patch_taps $tx_register_nets] {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![cell_is is_buffer [[lindex $loads 0] getInst]]} continue
    set root [[lindex $loads 0] getInst]
    set output [output_of $root]
    foreach iterm [net_loads $output] {
        connect $iterm $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output
}

# memory clock pins on the register tree
# Each pin joins the leaf net of the core tree whose driver stands nearest to it. Nets behind clock gates and
# those that drive the gates are left out.
set behind_gates {}
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    lassign [loads_through_buffers [output_of $inst]] loads buffers
    lappend behind_gates [output_of $inst] {*}[lmap buffer $buffers {output_of $buffer}]
}
set leaves {}
set memory_report {}
set memory_leaves {}
foreach net [[block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![cell_is is_buffer [$driver getInst]] || $net in $behind_gates || $net in $spare_taps} continue
    set sinks 0
    foreach iterm [net_loads $net] {
        if {[cell_is is_sequential [$iterm getInst]] && ![cell_is is_clock_gate [$iterm getInst]]} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    set clocks [lmap clock [get_property [sta_pin $driver] clocks] {get_full_name $clock}]
    if {"core_clk" ni $clocks} continue
    lappend leaves [list $net [$driver getInst] {*}[inst_center [$driver getInst]]]
}
if {[llength $leaves] == 0} {
    error "the core tree has no leaf nets"
}
foreach iterm $memory_clocks {
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best net driver
    connect $iterm $net
    lappend memory_report [list [pin_name $iterm] [$net getName] $best_distance]
    lappend memory_leaves $driver
}

# The memory's clock pin lies inside its outline, behind more wire than a register's, and its leaf is made
# the strongest buffer so that the pin's edge stays as sharp as the registers'.
foreach driver [lsort -unique $memory_leaves] {
    $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
}

# spare registers near others on those registers' leaves
foreach member $spare_near {
    lassign $member iterm register
    connect $iterm [[master_pin $register {CLK CLK_N GATE}] getNet]
}

# core taps balanced
# The trees below the taps differ in depth, the more so where clock gates stand. Each tap whose registers
# come early takes delay buffers ahead of its buffer, one at a time, until the latest arrival on its leaves
# lies near the latest tap's.

# one register or memory pin of each leaf net below a tap, through clock gates
proc tap_sample {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            set taken 0
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                if {[cell_is is_clock_gate $inst]} {
                    lappend next [output_of $inst]
                } elseif {[cell_is is_sequential $inst] || [[$inst getMaster] isBlock]} {
                    if {!$taken} {
                        lappend pins [sta_pin $iterm]
                        set taken 1
                    }
                } elseif {[output_of $inst] ne ""} {
                    lappend next [output_of $inst]
                }
            }
        }
        set nets $next
    }
    return $pins
}
proc tap_latest {pins} {
    set latest 0.0
    foreach pin $pins {
        if {[catch {clock_latency $pin core_clk rise ss} pair]} continue
        set latest [expr {max($latest, [lindex $pair 1])}]
    }
    return $latest
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_samples {}
set tap_arrivals {}
foreach net $core_taps {
    dict set tap_samples [$net getName] [tap_sample $net]
    dict set tap_arrivals [$net getName] [tap_latest [dict get $tap_samples [$net getName]]]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
set tap_report {}
foreach net $core_taps {
    set name [$net getName]
    set tap [[net_driver $net] getInst]
    set input [master_pin $tap A]
    set stages 0
    set arrival [dict get $tap_arrivals $name]
    while {$arrival < $latest - $core_tap_tolerance && $stages < $core_tap_stages} {
        set before $arrival
        set inst [new_inst $core_tap_delay [string map {_net ""} $name]_delay${stages}_buffer]
        set output [new_net [string map {_net ""} $name]_delay${stages}_net]
        connect [master_pin $inst A] [$input getNet]
        connect [master_pin $inst X] $output
        connect $input $output
        $inst setPlacementStatus PLACED
        $inst setLocation [[$tap getBBox] xMin] [[$tap getBBox] yMin]
        lappend built_insts $inst
        incr stages
        estimate_parasitics -placement
        set arrival [tap_latest [dict get $tap_samples $name]]
        # a stage that overshoots further than the tap fell short is taken out again
        if {$arrival - $latest > $latest - $before} {
            connect $input [[master_pin $inst A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set built_insts [lrange $built_insts 0 end-1]
            incr stages -1
            set arrival $before
            break
        }
    }
    lappend tap_report [format "core clock tap %s: %d delay stages, latest sampled arrival %.3f against the latest tap's %.3f" \
        $name $stages $arrival $latest]
}

# clock gates balanced
# A tap that feeds clock gates is balanced on its latest register, so a gate whose leaves are light, or
# whose bank lies close, clocks its registers early: on a trial layout the local port's beat banks came
# 0.6 ns before the latest tap. Each gate whose registers come early takes delay buffers ahead of its clock
# pin, which adds no level behind the gate, one round at a time, until the latest arrival on its leaves lies
# near the latest tap's.
set gate_samples {}
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    set gated_net [output_of $inst]
    if {$gated_net eq ""} continue
    set pins [tap_sample $gated_net]
    if {[llength $pins] == 0} continue
    dict set gate_samples core_clk_gate_delay_[dict size $gate_samples] [list $inst $pins 0 [tap_latest $pins] open]
}
for {set round 0} {$round < $core_tap_stages} {incr round} {
    set grown {}
    dict for {name entry} $gate_samples {
        lassign $entry inst pins stages arrival state
        if {$state ne "open" || $arrival >= $latest - $core_tap_tolerance} continue
        set input [master_pin $inst {CLK}]
        set inst_delay [new_inst $core_tap_delay ${name}_delay${stages}_buffer]
        set output [new_net ${name}_delay${stages}_net]
        connect [master_pin $inst_delay A] [$input getNet]
        connect [master_pin $inst_delay X] $output
        connect $input $output
        lassign [iterm_center $input] x y
        place_near $inst_delay [expr {$x - 3.0}] $y
        lappend built_insts $inst_delay
        lappend grown $name $inst_delay $output $arrival
    }
    if {[llength $grown] == 0} break
    estimate_parasitics -placement
    foreach {name inst_delay output before} $grown {
        lassign [dict get $gate_samples $name] inst pins stages
        set arrival [tap_latest $pins]
        # a stage that overshoots further than the gate fell short is taken out again
        if {$arrival - $latest > $latest - $before} {
            set feed [[master_pin $inst_delay A] getNet]
            connect [master_pin $inst {CLK}] $feed
            set held [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            odb::dbInst_destroy $inst_delay
            $feed setDoNotTouch $held
            odb::dbNet_destroy $output
            set built_insts [lsearch -all -inline -not -exact $built_insts $inst_delay]
            dict set gate_samples $name [list $inst $pins $stages $before closed]
        } else {
            dict set gate_samples $name [list $inst $pins [expr {$stages + 1}] $arrival open]
        }
    }
}
estimate_parasitics -placement
set gate_delays 0
set delayed_gates 0
dict for {name entry} $gate_samples {
    lassign $entry inst pins stages
    if {$stages == 0} continue
    incr gate_delays $stages
    incr delayed_gates
    lappend tap_report [format "clock gate %s: %d delay stages, latest sampled arrival %.3f against the latest tap's %.3f" \
        [$inst getName] $stages [tap_latest $pins] $latest]
}
lappend tap_report "clock gates: $gate_delays delay stages ahead of $delayed_gates of [dict size $gate_samples] gates"

# test clock delays
# In shift mode every register runs from test_clk, and the tester's ports count from the mean arrival, which
# the core tree sets. The tx_clk and receive trees are shorter, so each of their test muxes takes test_clk
# through a chain of small clock buffers, grown one at a time until its registers' mean arrival reaches the
# core's.
proc test_clock_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [lindex [clock_latency $pin test_clk rise ss] 1]}]
    }
    expr {$total / [llength $pins]}
}
proc sample_pins {clock count} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        lappend pins $pin
    }
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [test_clock_mean [sample_pins core_clk 200]]
set test_report {}
foreach clock {tx_clk rxa_clk rxb_clk} {
    set pins [sample_pins $clock 100]
    set test_input ""
    foreach iterm [lindex [loads_through_buffers [port_net test_clk]] 0] {
        foreach next [net_loads [output_of [$iterm getInst]]] {
            set clocks [lmap c [get_property [sta_pin [master_pin [$next getInst] {X Y}]] clocks] {get_full_name $c}]
            if {$clock in $clocks} {
                set test_input $iterm
            }
        }
    }
    if {$test_input eq ""} {
        error "no test clock input found on the test mux of $clock"
    }
    set mean [test_clock_mean $pins]
    set stages 0
    while {$mean < $core_mean - $test_clock_tolerance && $stages < $test_clock_stages} {
        set net [$test_input getNet]
        set inst [new_inst $test_clock_delay test_clk_${clock}_delay${stages}_buffer]
        set output [new_net test_clk_${clock}_delay${stages}_net]
        connect [master_pin $inst A] $net
        connect [master_pin $inst X] $output
        connect $test_input $output
        lassign [iterm_center $test_input] x y
        place_near $inst [expr {$x + 2.0 + 3.0 * $stages}] [expr {$y + 3.0}]
        lappend built_insts $inst
        incr stages
        estimate_parasitics -placement
        set mean [test_clock_mean $pins]
    }
    lappend test_report [format "test clock to the %s registers: %d delay stages, mean %.3f against the core's %.3f" \
        $clock $stages $mean $core_mean]
}
detailed_placement
foreach inst $built_insts {
    $inst setPlacementStatus FIRM
}

# timing with the tree
# The constraints are read again with the tree built, so that the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
foreach scene {ss ff} {
    report_clock_latency -scenes $scene > $report_dir/cts_latency_$scene.txt
    report_clock_skew -scenes $scene > $report_dir/cts_skew_$scene.txt
}
set summary [open $report_dir/cts_summary.txt w]
foreach scene {ss ff} {
    puts $summary [format "%s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts $summary [join $test_report \n]
puts $summary [join $tap_report \n]
foreach side {a b} {
    set clock rx${side}_clk
    set arrivals {}
    set capture {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set falling [string match *_N [get_property [get_property $pin liberty_port] name]]
        set late [lindex [clock_latency $pin $clock [expr {$falling ? "fall" : "rise"}] ss] 1]
        lappend arrivals $late
        if {[string match *capture_* [get_full_name $pin]]} {
            lappend capture $late
        }
    }
    puts $summary [format "%s at ss: capture flops %.3f to %.3f, mean of its %d registers %.3f" $clock \
        [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
puts $summary [format "spare registers: %d on the leaf of a register within %.0f um, %d on taps of their own" \
    [llength $spare_near] $spare_leaf_reach [llength $spare_far]]
foreach entry $memory_report {
    lassign $entry pin net distance
    puts $summary [format "memory clock %s on the leaf %s, %.0f um from its driver" $pin $net $distance]
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set pin [get_pins [$inst getName]/$name]
        lassign [clock_latency $pin core_clk rise ss] early late
        puts $summary [format "memory clock %s latency %.3f at ss, slew %.3f" [get_full_name $pin] $late \
            [get_property $pin slew_max]]
    }
}
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes ss -digits 3 \
    > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes ff -digits 3 \
    > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

write_stage 9_cts
