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
# the clock ports into every arc. The 5% derates of the constraints stay in the model.
set dropped_drivers 0
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
if {$dropped_drivers == 0} {
    error "timing view: no set_driving_cell line of the constraints was seen, so none was dropped"
}
puts "timing view: $dropped_drivers set_driving_cell lines dropped"
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$name -cell_name $design_top $handoff_dir/${design_top}_$name.lib
