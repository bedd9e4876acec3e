source flow/backend_load.tcl
set corner $::env(MEASURE_CORNER)
read_measure_session $corner func

set report_dir $build_dir/reports
file mkdir $report_dir
set out [open $report_dir/clocks_$corner.txt w]
proc say {line} {
    puts $line
    puts $::out $line
}

# Insertion is the latest arrival of a clock's active edge at a register or memory clock pin, with the
# constraints' late derate. Skew is the spread of those arrivals.
set sinks {}
foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
        set port [get_property [sta_pin $iterm] liberty_port]
        if {$port ne "" && [get_property $port is_clock]} {
            lappend sinks [sta_pin $iterm]
        }
    }
}

set arrivals {}
foreach pin $sinks {
    set falling [string match *_N [get_property [get_property $pin liberty_port] name]]
    foreach clock [get_property $pin clocks] {
        set name [get_full_name $clock]
        if {[catch {clock_latency $pin $name [expr {$falling ? "fall" : "rise"}] $corner} pair]} continue
        dict lappend arrivals $name [list [lindex $pair 1] [get_full_name $pin]]
    }
}

set failures 0
say "clock trees at [dict get $corner_names $corner], extracted parasitics, late derate (ns)"
foreach clock {core_clk tx_clk rxa_clk rxb_clk} {
    if {![dict exists $arrivals $clock]} {
        say "FAIL $clock: no register clock pin found"
        incr failures
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew [expr {$late - $early}]
    set line [format "%-9s %5d sinks, insertion %.3f, skew %.3f (earliest %s, latest %s)" \
        $clock [llength $sorted] $late $skew $early_pin $late_pin]
    set ok 1
    if {[dict exists $clock_insertion_limits $clock]} {
        set ok [expr {$ok && $late <= [dict get $clock_insertion_limits $clock]}]
        append line [format ", insertion limit %.1f" [dict get $clock_insertion_limits $clock]]
    }
    if {[dict exists $clock_skew_limits $clock]} {
        set ok [expr {$ok && $skew <= [dict get $clock_skew_limits $clock]}]
        append line [format ", skew limit %.1f" [dict get $clock_skew_limits $clock]]
    }
    incr failures [expr {!$ok}]
    say "[expr {$ok ? "PASS" : "FAIL"}] $line"
}
# buffer levels between each clock gate and its registers
set gates 0
set deepest -1
set deepest_gate ""
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    incr gates
    set levels 0
    set nets [list [output_of $inst]]
    while {1} {
        set next {}
        foreach net $nets {
            foreach iterm [net_loads $net] {
                set load [$iterm getInst]
                if {[cell_is is_buffer $load] || [cell_is is_inverter $load]} {
                    lappend next [output_of $load]
                }
            }
        }
        if {[llength $next] == 0} break
        incr levels
        set nets $next
    }
    if {$levels > $deepest} {
        set deepest $levels
        set deepest_gate [$inst getName]
    }
}
if {$gates == 0} {
    say "FAIL clock gates: none found"
    incr failures
} else {
    set ok [expr {$deepest <= $clock_gate_levels}]
    incr failures [expr {!$ok}]
    say [format "%s clock gates: %d, at most %d buffer levels behind a gate (%s), limit %d" \
        [expr {$ok ? "PASS" : "FAIL"}] $gates $deepest $deepest_gate $clock_gate_levels]
}
close $out
verdict "clock trees at [dict get $corner_names $corner]" $failures
