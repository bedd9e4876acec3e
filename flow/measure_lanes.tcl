source flow/backend_load.tcl
set corner $::env(MEASURE_CORNER)
set corner_name [dict get $corner_names $corner]
read_measure_session $corner func

# The offsets are taken without the constraints' derates and without clock uncertainty, as the lanes' own
# skew. Sign-off timing of the link ports adds both.
unset_timing_derate

set report_dir $build_dir/reports
file mkdir $report_dir
# A run on another database, such as a damaged copy, keeps its report apart from the final layout's.
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$build_dir/final.odb"}]
set report $report_dir/lanes_$corner.txt
if {[info exists ::env(MEASURE_DB)]} {
    set report $report_dir/lanes_${corner}_[file rootname [file tail $database]].txt
}
file delete $report
set out [open $report.tmp w]
proc say {line} {
    puts $line
    puts $::out $line
}
proc row {result name low high budget} {
    say [format "%-12s %+8.3f %+8.3f   %-7s  %s" $name $low $high $budget $result]
}
set failures 0
set checked 0

# source of the figures
set commit [exec git log -1 --format=%h -- rtl constraints flow tools design.json Makefile]
if {[exec git status --porcelain -- rtl constraints flow tools design.json Makefile] ne ""} {
    append commit " with uncommitted changes to the flow's inputs"
}
say "Per-lane skew of $design_top at $corner_name"
say ""
say "database      $database, built from commit $commit"
say "parasitics    $handoff_dir/${design_top}_$corner_name.spef, extracted from $build_dir/final.odb"
say "constraints   [dict get $mode_sdc func], clocks propagated"
say "delays        the corner's early and late delays, without derates, clock uncertainty or port delays"
say "unit          ns"

# receive lanes
# Offset: clock arrival at a capture flop minus the data delay from the pin to its D input, for each flop of
# the lane and each direction of the data, at the early and the late delays.
foreach side {a b} {
    set clock rx${side}_clk
    set latencies {}
    say ""
    say "Receive side [string toupper $side]: clock arrival at the lane's two capture flops minus the data delay"
    say "from the pin to their D inputs, both data directions, early and late delays"
    say ""
    say [format "%-12s %8s %8s   %-7s  %s" lane lowest highest budget result]
    foreach port [concat [lsort -dictionary [lmap p [get_ports rx${side}_cad*] {get_full_name $p}]] rx${side}_ctl] {
        set offsets {}
        foreach kind {min max} {
            lassign [receive_lane $port $clock $corner $kind] lane_offsets lane_latencies
            lappend offsets {*}$lane_offsets
            foreach pair $lane_latencies {
                lappend latencies [lindex $pair 1]
            }
        }
        if {[llength $offsets] != 8} {
            error "$port has [llength $offsets] offsets, not two flops by two directions by two delays"
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set ok [expr {$low >= -$lane_budget && $high <= $lane_budget}]
        incr failures [expr {!$ok}]
        incr checked
        row [expr {$ok ? "PASS" : "FAIL"}] $port $low $high [format "+-%.3f" $lane_budget]
    }
    if {[llength $latencies] != 36} {
        error "side $side has [llength $latencies] capture clock arrivals, not 18 flops at two delays"
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$latest - $earliest}]
    set ok [expr {$spread <= $lane_spread_budget}]
    incr failures [expr {!$ok}]
    incr checked
    say ""
    say [format "capture clock of the 18 flops: earliest %.3f, latest %.3f, spread %.3f within %.3f %s" \
        $earliest $latest $spread $lane_spread_budget [expr {$ok ? "PASS" : "FAIL"}]]
}

# transmit lanes
# Offset: each transition at the pin, after either tx_clk edge and in either direction, against the middle
# between the forwarded clock's edges at its pin.
foreach side {a b} {
    set forwarded tx${side}_clk
    say ""
    say "Transmit side [string toupper $side]: each transition at the pin, after either tx_clk edge and in either"
    say "direction, minus the middle between $forwarded edges at its pin, early and late delays"
    say ""
    set middles {}
    foreach kind {min max} {
        lassign [forwarded_clock $forwarded $corner $kind] rise fall
        dict set middles $kind [expr {($rise + $fall) / 2.0}]
        say [format "%s latency at the pin, %s delays: rising edge %.3f, falling edge %.3f, middle %.3f" \
            $forwarded [expr {$kind eq "max" ? "late" : "early"}] $rise $fall [dict get $middles $kind]]
    }
    say ""
    say [format "%-12s %8s %8s   %-7s  %s" lane lowest highest budget result]
    set branch {}
    foreach port [concat [lsort -dictionary [lmap p [get_ports tx${side}_cad*] {get_full_name $p}]] tx${side}_ctl] {
        set offsets {}
        foreach kind {min max} {
            dict for {edge transitions} [transmit_lane $port tx_clk $corner $kind] {
                dict for {transition delay} $transitions {
                    lappend offsets [expr {$delay - [dict get $middles $kind]}]
                    lappend branch $delay
                }
            }
        }
        if {[llength $offsets] != 8} {
            error "$port has [llength $offsets] offsets, not two edges by two directions by two delays"
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set ok [expr {$low >= -$transmit_budget && $high <= $transmit_budget}]
        incr failures [expr {!$ok}]
        incr checked
        row [expr {$ok ? "PASS" : "FAIL"}] $port $low $high [format "+-%.3f" $transmit_budget]
    }
    say ""
    set spread [expr {[tcl::mathfunc::max {*}$branch] - [tcl::mathfunc::min {*}$branch]}]
    set latest_clock [tcl::mathfunc::max {*}[forwarded_clock $forwarded $corner max]]
    if {$corner eq "ss"} {
        foreach {name value limit} [list "spread of the transitions" $spread $transmit_spread_budget \
            "tx_clk to the pins, latest" [tcl::mathfunc::max {*}$branch] $transmit_branch_limit \
            "tx_clk90 to $forwarded, latest" $latest_clock $transmit_branch_limit] {
            set ok [expr {$value <= $limit}]
            incr failures [expr {!$ok}]
            incr checked
            say [format "%-32s %.3f within %.3f %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
        }
    } else {
        say [format "%-32s %.3f" "spread of the transitions" $spread]
        say [format "%-32s %.3f" "tx_clk to the pins, latest" [tcl::mathfunc::max {*}$branch]]
        say [format "%-32s %.3f" "tx_clk90 to $forwarded, latest" $latest_clock]
    }
    say [format "tx_clk to the pins: %.3f to %.3f" [tcl::mathfunc::min {*}$branch] [tcl::mathfunc::max {*}$branch]]
}

# transmit pin drivers
# Each transmit pin is driven by its output cell's pin inverter alone, with no other load on the pin's net,
# and the pin's transition is held to the plan's limit.
say ""
say "Transmit pins: driver, other loads on the pin's net, and the latest transition at the pin"
say ""
foreach side {a b} {
    foreach port [concat [lsort -dictionary [lmap p [get_ports tx${side}_cad*] {get_full_name $p}]] tx${side}_ctl tx${side}_clk] {
        set net [port_net $port]
        set driver [net_driver $net]
        set driver_name [expr {$driver eq "" ? "none" : [string map {\\ ""} [[$driver getInst] getName]]}]
        set loads [llength [net_loads $net]]
        set transition [get_property [get_ports $port] slew_max]
        set ok [expr {[string match "u_tx_phy_${side}.*.pin_inverter" $driver_name]
            && $loads == 0 && $transition <= $transmit_pin_transition}]
        incr failures [expr {!$ok}]
        incr checked
        say [format "%-12s %-36s %d other loads, transition %.3f within %.3f %s" $port $driver_name $loads \
            $transition $transmit_pin_transition [expr {$ok ? "PASS" : "FAIL"}]]
    }
}

set expected [expr {$corner eq "ss" ? 64 : 58}]
if {$checked != $expected} {
    error "$checked items checked, not $expected"
}
say ""
say "$corner_name: $checked items (18 receive lanes, 2 capture clock spreads, 18 transmit lanes[expr {$corner eq "ss" ? ", each side's transmit spread and branch delays" : ""}], 20 transmit pin drivers), $failures over budget"
close $out
file rename -force $report.tmp $report
verdict "lanes at $corner_name" $failures
