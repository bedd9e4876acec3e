source flow/eco/eco_load.tcl
# Clock pin slew of the leaves that the spare registers joined, at tt on the router's extraction of the spares
# layout with the cuts' resistance (the spares window stage's parasitics), against the plan's estimate: the
# leaf's worst clock pin slew in the start plus the plan's rate times the driver-to-register distance of its
# spare registers. Sign-off holds each clock pin to 0.150 ns at tt and reads about 0.003 ns more than this
# extraction, so the stage fails where a leaf exceeds the limit given less that difference.
set limit $::env(LEAF_SLEW_LIMIT)
set rate $::env(LEAF_SLEW_RATE)
read_corner_stage final 1 [dict get $mode_sdc func] tt
set_thread_count $thread_count
read_spef $build_dir/final_tt.spef

set start_slew {}
set file [open $build_dir/spares_leaves.txt]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [llength $line] != 4} continue
    dict set start_slew [lindex $line 0] [lindex $line 3]
}
close $file
if {[dict size $start_slew] == 0} {
    error "leaf slew: no leaf in $build_dir/spares_leaves.txt"
}
# the plan's leaf and distance for each group
source $build_dir/spares_plan.tcl
set distances {}
set registers {}
dict for {group leaf} $spare_leaves {
    lassign $leaf name distance
    dict set distances $name [expr {([dict exists $distances $name] ? [dict get $distances $name] : 0.0) + $distance}]
    dict lappend registers $name spare_${group}_reg
}

set failures 0
set worst {0.0 ""}
set excess {-1.0 ""}
set report [open $::env(LEAF_SLEW_REPORT) w]
puts $report "# leaf, spare registers, worst clock pin slew at tt in the start, estimate, in the spares layout (ns)"
dict for {name regs} $registers {
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![dict exists $start_slew $name]} {
        error "leaf slew: leaf $name of the plan is not in the layout or the leaf list"
    }
    set slew 0.0
    set pins 0
    foreach iterm [net_loads $net] {
        set pin [sta_pin $iterm]
        if {[llength [get_property $pin clocks]] == 0} continue
        incr pins
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach reg $regs {
        set iterm [[[block] findInst $reg] findITerm CLK]
        if {[$iterm getNet] ne $net} {
            error "leaf slew: $reg is not on $name"
        }
    }
    set before [dict get $start_slew $name]
    set estimate [expr {$before + $rate * [dict get $distances $name]}]
    puts $report [format "%s %s %.4f %.4f %.4f" $name [join $regs ,] $before $estimate $slew]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
    if {$slew - $estimate > [lindex $excess 0]} {
        set excess [list [expr {$slew - $estimate}] $name]
    }
    if {$slew > $limit} {
        incr failures
        puts [format "FAIL leaf slew: %s %.4f ns over %.4f ns" $name $slew $limit]
    }
}
puts $report [format "worst %.4f ns on %s, limit %.4f ns; largest excess over the estimate %.4f ns on %s" \
    {*}$worst $limit {*}$excess]
close $report
puts [format "leaf slew at tt: %d leaves, worst %.4f ns on %s (limit %.4f), largest excess over the plan's estimate\
    %.4f ns on %s" [dict size $registers] {*}$worst $limit {*}$excess]
verdict "spare leaf slew" $failures
