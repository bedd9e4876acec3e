source flow/backend_load.tcl
set layout $::env(WINDOW_LAYOUT)
set corner $::env(WINDOW_CORNER)
read_corner_stage $layout 1 [dict get $mode_sdc func] $corner
set_thread_count $thread_count
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $build_dir/${layout}_$corner.spef
read_spef $build_dir/${layout}_$corner.spef

set report_dir $build_dir/reports
file mkdir $report_dir

# transmit window at one corner
# The session loads one corner, since with several the forwarded clocks' latencies mix them.
set window [open $build_dir/${layout}_window_$corner.tcl w]
set summary [open $report_dir/${layout}_window_$corner.txt w]
puts $summary "transmit window at $corner from the router's extraction of $layout (ns)"
foreach side {a b} {
    lassign [tx_window $side $corner] data clock
    puts $window [list dict set tx_windows $corner $side [list $data $clock]]
    puts $summary [format "side %s: lanes %s, forwarded clock %s, checks %s" $side [lmap value $data {format %.3f $value}] \
        [lmap value $clock {format %.3f $value}] [lmap value [tx_checks $data $clock] {format %.3f $value}]]
}
close $window
close $summary
if {$corner ne "ss"} {
    exit
}

# stage budget of each branch at ss, without derates
# For the lanes, the path to the latest pin after each tx_clk edge. For the forwarded clock, its complement
# chain, gates and pin inverter after each tx_clk90 edge, at each cell's output transition that the edge makes.
unset_timing_derate
set budget [open $report_dir/${layout}_budget.txt w]
puts $budget "stage delays of the transmit branches at ss from the router's extraction of $layout, without derates (ns)"
proc stage_name {pin} {
    set name [get_full_name $pin]
    regsub {^u_tx_phy_[ab]\.g_out\[[0-9]+\]\.u_out\.} $name {lane } name
    regsub {^u_tx_phy_[ab]\.u_clk_out\.} $name {forwarded } name
    return $name
}
foreach side {a b} {
    set ports [lmap port [get_ports [list tx${side}_cad* tx${side}_ctl]] {get_full_name $port}]
    foreach edge {rise fall} {
        set latest {}
        foreach port $ports {
            set path [lindex [find_timing_paths -${edge}_from [get_ports tx_clk] -to [get_ports $port] -path_delay max] 0]
            set arrival [get_property $path arrival]
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival $path $port]
            }
        }
        lassign $latest arrival path port
        set start [expr {$edge eq "rise" ? 0.0 : 2.5}]
        set previous $start
        set stages {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set now [get_property $point arrival]
            if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "tx_clk"} continue
            lappend stages [format "%s %.3f" [stage_name $pin] [expr {$now - $previous}]]
            set previous $now
        }
        puts $budget [format "side %s, tx_clk %s to %s, L %.3f: %s" $side $edge $port [expr {$arrival - $start}] [join $stages ", "]]
    }
    set cells [lsort -dictionary [lmap inst [[block] getInsts] {
        expr {[regexp "^tx_clk90_${side}_root\[0-9\]+_buffer\$" [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    lappend cells tx_clk90_${side}_root_buffer
    lappend cells tx_clk90_${side}_complement_lead tx_clk90_${side}_complement_buffer \
        u_tx_phy_${side}.u_clk_out.low_gate u_tx_phy_${side}.u_clk_out.out_gate u_tx_phy_${side}.u_clk_out.pin_inverter
    foreach edge {rise fall} start {1.25 3.75} {
        set transition $edge
        set previous $start
        set stages {}
        foreach cell $cells {
            set inst [[block] findInst $cell]
            set output [get_pins [$inst getName]/[lindex [lmap iterm [$inst getITerms] {
                expr {[$iterm getIoType] eq "OUTPUT" ? [[$iterm getMTerm] getName] : [continue]}
            }] 0]]
            if {[cell_is is_inverter $inst] || [string match *nand2* [[$inst getMaster] getName]]} {
                set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
            }
            set now [get_property $output arrival_max_$transition]
            lappend stages [format "%s %.3f" [stage_name $output] [expr {$now - $previous}]]
            set previous $now
        }
        set now [get_property [get_ports tx${side}_clk] arrival_max_$transition]
        lappend stages [format "tx%s_clk %.3f" $side [expr {$now - $previous}]]
        puts $budget [format "side %s, tx_clk90 %s to tx%s_clk, L %.3f: %s" $side $edge $side [expr {$now - $start}] [join $stages ", "]]
    }
}
close $budget
