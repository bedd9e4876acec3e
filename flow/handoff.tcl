source flow/backend_load.tcl
set view $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

# rectangles of a box list, as LEF lines
proc lef_rects {boxes} {
    set lines {}
    foreach box $boxes {
        lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    return $lines
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

# abstract
# The writer blocks every layer in use over the whole die, met5 and the pins included. The obstructions are
# written again: met1 to met4 and li1 over the die, with a notch at each signal pin one pitch wider than the
# pin, so that the hub's router reaches it from outside the block. met5 holds nothing but the supply straps,
# which stay open as the supply pins.
if {$view eq "abstract"} {
    read_corners ss
    read_db $build_dir/final.odb
    foreach port {core_clk tx_clk tx_clk90 test_clk rxa_clk rxb_clk txa_clk txb_clk} {
        [[block] findBTerm $port] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef.tmp

    lassign [box_um [[block] getDieArea]] die_left die_bottom die_right die_top
    set obstructed {li1 met1 met2 met3 met4}
    set notches {}
    set supplies {}
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [box_um $box]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict lappend supplies [$bterm getName] $rect
                    continue
                }
                if {$layer ni $obstructed} {
                    error "abstract: pin [$bterm getName] on $layer, which the obstructions do not cover"
                }
                dict lappend notches $layer $rect
            }
        }
    }

    set obstruction {"  OBS"}
    foreach layer $obstructed {
        set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
        set boxes {}
        set inner [list $die_left $die_bottom $die_right $die_top]
        set edges {}
        foreach rect [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}] {
            lassign $rect x0 y0 x1 y1
            set cut [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
            if {$x0 <= $die_left} {
                dict lappend edges west [list [lindex $cut 1] [lindex $cut 3] [expr {$x1 - $die_left + $pitch}]]
            } elseif {$x1 >= $die_right} {
                dict lappend edges east [list [lindex $cut 1] [lindex $cut 3] [expr {$die_right - $x0 + $pitch}]]
            } elseif {$y0 <= $die_bottom} {
                dict lappend edges south [list [lindex $cut 0] [lindex $cut 2] [expr {$y1 - $die_bottom + $pitch}]]
            } elseif {$y1 >= $die_top} {
                dict lappend edges north [list [lindex $cut 0] [lindex $cut 2] [expr {$die_top - $y0 + $pitch}]]
            } else {
                error "abstract: a pin on $layer at $rect is not on the die's edge"
            }
        }

        # Each edge with pins gets a strip as deep as its deepest notch, broken at the notches, and the
        # inner rectangle stops at the strip.
        dict for {edge cuts} $edges {
            set depth [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
            set cuts [lsort -real -index 0 $cuts]
            set start [expr {$edge in {west east} ? $die_bottom : $die_left}]
            set end [expr {$edge in {west east} ? $die_top : $die_right}]
            set pieces {}
            foreach cut $cuts {
                lassign $cut low high
                if {$low > $start} {
                    lappend pieces [list $start $low]
                }
                set start [expr {max($start, $high)}]
            }
            if {$end > $start} {
                lappend pieces [list $start $end]
            }
            foreach piece $pieces {
                lassign $piece low high
                switch $edge {
                    west {lappend boxes [list $die_left $low [expr {$die_left + $depth}] $high]}
                    east {lappend boxes [list [expr {$die_right - $depth}] $low $die_right $high]}
                    south {lappend boxes [list $low $die_bottom $high [expr {$die_bottom + $depth}]]}
                    north {lappend boxes [list $low [expr {$die_top - $depth}] $high $die_top]}
                }
            }
            switch $edge {
                west {lset inner 0 [expr {$die_left + $depth}]}
                east {lset inner 2 [expr {$die_right - $depth}]}
                south {lset inner 1 [expr {$die_bottom + $depth}]}
                north {lset inner 3 [expr {$die_top - $depth}]}
            }
        }
        lappend obstruction "    LAYER $layer ;" {*}[lef_rects [linsert $boxes 0 $inner]]
    }
    lappend obstruction "  END"

    # supply pins, one rectangle per strap
    # The grid's pins hold each strap whole and again as a piece at either end; the pieces are dropped.
    set supply_pins {}
    dict for {name rects} $supplies {
        set kept {}
        foreach rect $rects {
            set covered 0
            foreach other $rects {
                if {$other ne $rect && [inside $rect $other]} {
                    set covered 1
                    break
                }
            }
            if {!$covered && $rect ni $kept} {
                lappend kept $rect
            }
        }
        set use [expr {[[[block] findBTerm $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
        lappend supply_pins "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
            "      LAYER met5 ;" {*}[lef_rects [lsort -real -index 1 $kept]] "    END" "  END $name"
    }

    # The writer's supply pins and obstructions make way for those above.
    set in [open $handoff_dir/$design_top.lef.tmp]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set skipping ""
    foreach line $lines {
        if {$skipping ne ""} {
            if {[string trim $line] eq $skipping} {
                set skipping ""
            }
            continue
        }
        if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supplies $name]} {
            set skipping "END $name"
            continue
        }
        if {$line eq "  OBS"} {
            set skipping "END"
            continue
        }
        if {$line eq "END $design_top"} {
            lappend kept {*}$supply_pins {*}$obstruction
        }
        lappend kept $line
    }
    if {[llength [lsearch -all $kept "  OBS"]] != 1 || [dict size $supplies] != 2} {
        error "abstract: the written LEF has not one obstruction and two supply pins"
    }
    set out [open $handoff_dir/$design_top.lef w]
    puts -nonewline $out [join $kept \n]
    close $out
    file delete $handoff_dir/$design_top.lef.tmp
    puts "abstract: [llength [[block] getBTerms]] pins, obstructions on $obstructed, supply straps on met5"
    exit
}

# constraints of one mode
# They are written as the timer holds them on the final layout, with the port budgets counted from this
# layout's mean clock arrival.
if {[dict exists $mode_sdc $view]} {
    read_corners ss
    read_db $build_dir/final.odb
    source $layer_rc_file
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $view]
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${design_top}_$view.sdc
    exit
}

# parasitics of one corner
set corner $view
set name [dict get $corner_names $corner]
read_corners $corner
read_db $build_dir/final.odb
source $layer_rc_file
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $handoff_dir/${design_top}_$name.spef
read_spef $handoff_dir/${design_top}_$name.spef

# timing view of one corner
# The model is written from the functional constraints without their driving cells, which name cells of the
# library loaded here and which the level above brings itself. Liberty would otherwise count the driver of
# the clock ports into every arc.
set dropped_drivers 0
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped_drivers
}

# The writer derates the setup, hold and pulse width checks but none of the delays. The design-wide derates of
# the constraints are noted here and put into the delay tables after writing, so that the level above takes
# the block's arcs as they are.
set design_derates {}
rename set_timing_derate kept_set_timing_derate
proc set_timing_derate {args} {
    kept_set_timing_derate {*}$args
    set side ""
    set kinds {}
    set factor ""
    set objects {}
    foreach word $args {
        switch -- $word {
            -early - -late {set side [string range $word 1 end]}
            -cell_delay - -net_delay {lappend kinds [string range $word 1 end]}
            -cell_check - -rise - -fall - -clock - -data {error "timing view: set_timing_derate $word is not carried into the model"}
            default {
                if {$factor eq "" && [string is double -strict $word]} {
                    set factor $word
                } else {
                    lappend objects $word
                }
            }
        }
    }
    if {[llength $objects] > 0} {
        return
    }
    if {[llength $kinds] == 0} {
        set kinds {cell_delay net_delay}
    }
    foreach kind $kinds {
        dict set ::design_derates $side $kind $factor
    }
}

set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
if {$dropped_drivers == 0} {
    error "timing view: no set_driving_cell line of the constraints was seen, so none was dropped"
}
puts "timing view: $dropped_drivers set_driving_cell lines dropped"
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        if {![dict exists $design_derates $side $kind]} {
            error "timing view: the constraints set no design-wide $side derate on $kind"
        }
    }
    if {[dict get $design_derates $side cell_delay] != [dict get $design_derates $side net_delay]} {
        error "timing view: the $side derates of cells and nets differ, and an arc holds both"
    }
    set $side [dict get $design_derates $side cell_delay]
}
set_propagated_clock [all_clocks]
set written_dir $handoff_dir/written
file mkdir $written_dir
set written $written_dir/${design_top}_$name.lib
write_timing_model -library_name ${design_top}_$name -cell_name $design_top $written

# derated delays and check margin
# Each delay arc stands twice in the model, its early times in the group with an sdf_cond and its late times
# in the other, and a clock tree path once for each. Only the cell delay tables are scaled; transitions are not
# derated, and the checks already are.
# On the release 1.0 layout the derated view still gave up to 0.003 ns more slack than the netlist at the
# transmit pins, and its setup and hold checks up to 0.019 ns more (hold at the local port's inputs at ss), so
# every early delay is made shorter and every late one longer by the delay margin, and every check tighter by
# the check margin. On revision 2's layout at commit 707fe75 a check margin of 0.020 still left the view 0.011 ns
# more hold slack at the local port's inputs at ss than the netlist (0.604 against 0.593 ns, at an ungated
# register whose input path holds three hold buffers), so the check margin is 0.030.
set delay_types {combinational rising_edge falling_edge max_clock_tree_path min_clock_tree_path}
set check_types {setup_rising setup_falling hold_rising hold_falling}
set delay_margin 0.005
set check_margin 0.030
proc change_table_line {line factor offset} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        error "timing view: a table line that is not understood: $line"
    }
    set changed [lmap number [split $numbers ,] {format %.5f [expr {$number * $factor + $offset}]}]
    return $head[join $changed ,]$tail
}

# the tables of a timing group that match a pattern, changed line by line
proc change_tables {group pattern factor offset} {
    set in_table 0
    set changed {}
    foreach item $group {
        if {[regexp $pattern $item]} {
            set in_table 1
        } elseif {$in_table && [string trim $item] eq "\}"} {
            set in_table 0
        } elseif {$in_table} {
            set item [change_table_line $item $factor $offset]
        }
        lappend changed $item
    }
    return $changed
}
set file [open $written]
set lines [split [read $file] \n]
close $file
set derated {}
set group {}
set depth 0
set scaled_groups [dict create early 0 late 0]
set checks 0
foreach line $lines {
    if {$depth == 0 && [string trim $line] ne "timing() \{"} {
        lappend derated $line
        if {[string match "library (*" $line]} {
            lappend derated "  /* Delays carry the constraints' derates, $early early and $late late, and a margin of\
                $delay_margin, and setup and hold checks a margin of $check_margin. */"
        }
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set text [join $group \n]
    if {![regexp {timing_type : (\w+);} $text -> type]} {
        error "timing view: a timing group without a type"
    }
    if {$type in $delay_types} {
        set side [expr {[string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path" ? "early" : "late"}]
        dict incr scaled_groups $side
        set offset [expr {$side eq "early" ? -$delay_margin : $delay_margin}]
        set group [change_tables $group {^\s*cell_(rise|fall)\(} [set $side] $offset]
    } elseif {$type in $check_types} {
        incr checks
        set group [change_tables $group {^\s*(rise|fall)_constraint\(} 1.0 $check_margin]
    }
    lappend derated {*}$group
    set group {}
}
if {[dict get $scaled_groups early] == 0 || [dict get $scaled_groups early] != [dict get $scaled_groups late]} {
    error "timing view: [dict get $scaled_groups early] early and [dict get $scaled_groups late] late delay groups, not pairs"
}
set file [open $handoff_dir/${design_top}_$name.lib w]
puts -nonewline $file [join $derated \n]
close $file
puts "timing view: [dict get $scaled_groups early] early delay groups scaled by $early and as many late ones by $late,\
    each moved by $delay_margin ns, $checks setup and hold checks made $check_margin ns tighter"
