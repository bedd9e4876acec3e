source flow/settings.tcl
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/8_place_detail.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]

# targets of the floorplan
# The placed design is held to the final layout's utilization band less the 0.49 points that the clock tree,
# repair and routing added to release 1.2's layout (45.93% placed, 46.42% final, 0.45 of it in the clock tree).
# Each end moves in by a further 0.1 point, so that a run whose later stages add that much more or less still
# ends inside the band.
set utilization_growth 0.49
set utilization_tolerance 0.1
lassign $utilization_band final_low final_high
set utilization_range [list [expr {$final_low - $utilization_growth + $utilization_tolerance}] \
    [expr {$final_high - $utilization_growth - $utilization_tolerance}]]
set aspect_range {2.0 2.4}
set least_channel 60.0
set chain_count 12

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $placed_def
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set failures 0

proc judge {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend memories $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_range low high
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% of %.0f x %.0f um (target %.2f to %.2f%%)" $utilization $core_width $core_height $low $high]
set aspect [expr {$core_width / $core_height}]
lassign $aspect_range low high
judge outline [expr {$aspect >= $low && $aspect <= $high}] [format "%.2f:1 (target %s to %s)" $aspect $low $high]

# memories
set die_middle [um [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
set boxes {}
set problems {}
foreach inst $memories {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    lappend boxes [list $name $x0 $y0 $x1 $y1]
    set lower [expr {($y0 + $y1) / 2.0 < [um [expr {([$core yMin] + [$core yMax]) / 2}]]}]
    set orientation [$inst getOrient]
    if {$orientation ne [expr {$lower ? "R0" : "MX"}]} {
        lappend problems "$name is $orientation in the [expr {$lower ? "lower" : "upper"} ] row"
    }
    foreach {side pattern} $sram_sides {
        if {[string match $pattern $name] && ($side eq "a") != ($x1 < $die_middle)} {
            lappend problems "$name stands in the wrong half for side $side"
        }
    }
    set offset [expr {fmod($y1 - $macro_top_offset, $macro_top_grid)}]
    if {min($offset, $macro_top_grid - $offset) > 0.001} {
        lappend problems "$name has its top edge at $y1, off the $macro_top_grid um grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
}
judge memories [expr {[llength $memories] == 8 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $memories] placed, lower row R0, upper row MX"}]

set narrowest 1e9
foreach first $boxes {
    foreach second $boxes {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        lassign $first - ax0 ay0 ax1 ay1
        lassign $second - bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set narrowest [expr {min($narrowest, max($gap_x, $gap_y))}]
    }
}
judge channels [expr {$narrowest >= $least_channel}] [format "narrowest %.1f um (target %s)" $narrowest $least_channel]

# keep-out around the memories
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        if {[um [$cell xMax]] > $x0 - $macro_keepout && [um [$cell xMin]] < $x1 + $macro_keepout &&
            [um [$cell yMax]] > $y0 - $macro_keepout && [um [$cell yMin]] < $y1 + $macro_keepout} {
            lappend intruders [$inst getName]
        }
    }
}
judge keep-out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_keepout um of a memory [lrange $intruders 0 2]"

# pin sides
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
set lowest_memory [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set edge [expr {$x <= $die_x0 + 1 ? "west" : $x >= $die_x1 - 1 ? "east" : $y <= $die_y0 + 1 ? "south" : $y >= $die_y1 - 1 ? "north" : "inside"}]
    if {[regexp {^[rt]xa_(clk|cad|ctl)} $name]} {
        set want west
    } elseif {[regexp {^[rt]xb_(clk|cad|ctl)} $name]} {
        set want east
    } elseif {[string match loc_* $name]} {
        set want north
    } else {
        set want south
    }
    if {$edge ne $want} {
        lappend misplaced "$name on the $edge edge"
    } elseif {$want in {west east} && $y > $lowest_memory} {
        lappend misplaced "$name above the southern band"
    } elseif {$name in {core_clk tx_clk tx_clk90 test_clk} && abs($x - $die_middle) > 4 * $clock_pin_pitch} {
        lappend misplaced "$name [format %.0f [expr {$x - $die_middle}]] um from the middle"
    }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend misplaced "$name on $layer"
    }
}
judge pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "[llength [$block getBTerms]] ports on their edges"}]

# routing layers
set limits [read [set file [open signoff/frombork_htt.limits.toml]]]
close $file
regexp {\ntop_layer\s*=\s*"(\S+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] bottom top
    if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > $top_number} {
        lappend wrong "settings route up to $top"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
                lappend wrong "[$net getName] on [$layer getName]"
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend wrong "[$net getName] routed before its stage"
    }
}
judge layers [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 4] "; "] : "signals up to $top_layer, supplies up to $top_supply_layer"}]

# scan chains
# Repair may put buffers or inverter pairs on any net, so a source is traced back through both.
proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set mark [expr {$inverted ? "!" : ""}]
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                return $mark[$port getName]
            }
            return ""
        }
        set inst [$driver getInst]
        set cell [get_lib_cells [[$inst getMaster] getName]]
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            return "$mark[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc pin_source {inst pin} {
    source_of [[$inst findITerm $pin] getNet]
}

set clock_of {}
foreach clock {rxa_clk rxb_clk tx_clk core_clk} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
            dict set clock_of [string map {\\ {}} [get_full_name $cell]] [list $clock $edge]
        }
    }
}
set chains {}
set current ""
foreach line [split [read [set file [open $chain_file]]] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set current $index
        dict set chains $current {}
    } elseif {[regexp {^  (\S+)} $line -> name]} {
        dict lappend chains $current $name
    }
}
close $file
set faults {}
set on_chain {}
dict for {index members} $chains {
    set expected scan_in\[$index\]
    set domains {}
    set last_edge fall
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            lappend faults "chain $index holds $name, which is no scan flop"
            continue
        }
        dict set on_chain $name $index
        foreach pattern [concat $scan_exclude $spare_off_chain] {
            if {[string match $pattern $name]} {
                lappend faults "chain $index holds $name, which must stay off the chains"
            }
        }
        set source [pin_source $inst SCD]
        if {$source ne $expected} {
            lappend faults "chain $index: $name shifts from $source, not $expected"
        }
        set expected $name/Q
        lassign [dict get $clock_of [string map {\\ {}} $name]] clock edge
        dict incr domains $clock
        if {$edge eq "fall" && $last_edge eq "rise"} {
            lappend faults "chain $index: falling-edge flop $name behind a rising-edge one"
        }
        set last_edge $edge
        if {[pin_source $inst SCE] ne "scan_en"} {
            lappend faults "chain $index: $name is not enabled by scan_en"
        }
    }
    if {[dict size $domains] != 1} {
        lappend faults "chain $index spans clocks [dict keys $domains]"
    }
    set side [expr {[lsearch [dict get $scan_side_ports a] $index] >= 0 ? "a" : "b"}]
    if {[dict exists $domains rxa_clk] && $side ne "a" || [dict exists $domains rxb_clk] && $side ne "b"} {
        lappend faults "chain $index of side $side holds the other side's receive flops"
    }
    foreach name $members {
        foreach {unit_side prefixes} $scan_side_units {
            foreach prefix $prefixes {
                if {[string first $prefix [string map {\\ {}} $name]] == 0 && $unit_side ne $side} {
                    lappend faults "chain $index of side $side holds $name"
                }
            }
        }
    }

    # chain end behind its gate
    set end [source_of [[$block findBTerm scan_out\[$index\]] getNet]]
    set gate [$block findInst [lindex [split $end /] 0]]
    if {$gate eq "NULL" || [regsub {_[0-9]+$} [[$gate getMaster] getName] ""] ne [regsub {_[0-9]+$} $scan_out_gate ""]} {
        lappend faults "scan_out\[$index\] comes from $end, not from an AND gate"
    } elseif {[pin_source $gate A] ne $expected || [pin_source $gate B] ne "scan_en"} {
        lappend faults "scan_out\[$index\] gate takes [pin_source $gate A] and [pin_source $gate B]"
    }
}
# The spare registers stay off the chains until a change uses one.
set off_chain 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $on_chain [$inst getName]]} continue
    if {[llength [lmap pattern $spare_off_chain {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
        incr off_chain
    } else {
        lappend faults "[$inst getName] is on no chain"
    }
}
judge chains [expr {[dict size $chains] == $chain_count && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[dict size $chains] chains, [dict size $on_chain] flops, $off_chain spare registers off the chains"}]

# supplies and macro legality
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supplies [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins on no net [lrange $unconnected 0 2]"

set outside {}
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$x0 < [um [$core xMin]] || $y0 < [um [$core yMin]] || $x1 > [um [$core xMax]] || $y1 > [um [$core yMax]]} {
        lappend outside $name
    }
}
judge macros-inside [expr {[llength $outside] == 0}] "[llength $outside] memories outside the core [lrange $outside 0 2]"

if {$failures} {
    puts "check-floorplan: $failures checks failed"
    exit 1
}
puts "check-floorplan: all checks passed"
