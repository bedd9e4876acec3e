# Delay of the transmit pin's last stages at ss, for the Block plan's output cell figures:
#   sta -no_init -exit tests/liberty/output_stage.tcl
# The selector's output gate alone, and behind it the stages that put a buffer or an inverter at the pin (an
# inverter alone with the data inverted ahead of the selector). Each drives the pin's 15 fF and about 3 fF of
# wire from a 0.12 ns transition at the gate's input. The last two chains are the whole selector from its
# select input, as released and with the pin inverter.
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set stages {
    {nand2_4}
    {nand2_2 buf_8}
    {nand2_4 clkbuf_8}
    {nand2_2 buf_6}
    {nand2_2 inv_2 inv_4}
    {nand2_2 clkinv_2}
    {nand2_2 clkinv_4}
    {nand2_2 inv_4}
    {nand2_2 nand2_4}
    {nand2_2 nand2_2 clkinv_4}
}

set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] output_stage_[pid].v]
set ports [lmap index [lsearch -all $stages *] {string cat y $index}]
set out [open $netlist w]
puts $out "module stages (a, b, [join $ports {, }]);"
puts $out "input a, b;"
puts $out "output [join $ports {, }];"
foreach chain $stages port $ports {
    set net a
    set other b
    foreach cell $chain position [lsearch -all $chain *] {
        set last [expr {$position == [llength $chain] - 1}]
        set output [expr {$last ? $port : "${port}_$position"}]
        if {!$last} {
            puts $out "wire $output;"
        }
        set pin [expr {[string match *buf* $cell] ? "X" : "Y"}]
        set inputs [expr {[string match nand* $cell] ? ".A($net), .B(b)" : ".A($net)"}]
        puts $out "sky130_fd_sc_hd__$cell ${port}_cell$position ($inputs, .$pin\($output));"
        set net $output
    }
}
puts $out "endmodule"
close $out

read_liberty $library
read_verilog $netlist
link_design stages
file delete $netlist
set_input_transition 0.12 [get_ports {a b}]
set_load 0.018 [get_ports $ports]

puts [format "%-30s %12s %12s %12s %12s" stages "rising out" "falling out" "rise slew" "fall slew"]
foreach chain $stages port $ports {
    set delays {}
    foreach transition {rise fall} {
        set path [lindex [find_timing_paths -from [get_ports a] -${transition}_to [get_ports $port] \
            -unconstrained -path_delay max] 0]
        if {$path eq ""} {
            error "no path to $port"
        }
        lappend delays [get_property [lindex [get_property $path points] end] arrival]
    }
    puts [format "%-30s %12.3f %12.3f %12.3f %12.3f" [join $chain " + "] {*}$delays \
        [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
}

# select against complement path
# After a tx_clk edge one output direction follows the select and the other the complement, so what a selector
# adds to the spread of a lane's transitions is how far the two paths part after each edge. Each selector is
# built whole, with both gates and 15 fF and 3 fF of wire on its pin, and both selects see a 0.12 ns transition.
set selectors {
    {released nand2_2 nand2_4 {}}
    {clkinv_4 nand2_2 nand2_2 clkinv_4}
    {inv_4 nand2_2 nand2_2 inv_4}
    {clkinv_8 nand2_2 nand2_2 clkinv_8}
}
set netlist [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] output_selectors_[pid].v]
set out [open $netlist w]
set names [lmap selector $selectors {lindex $selector 0}]
puts $out "module selectors (select, complement, high, low, [join [lmap name $names {string cat pin_$name}] {, }]);"
puts $out "input select, complement, high, low;"
puts $out "output [join [lmap name $names {string cat pin_$name}] {, }];"
foreach selector $selectors {
    lassign $selector name gate last inverter
    puts $out "wire ${name}_high, ${name}_low, ${name}_out;"
    puts $out "sky130_fd_sc_hd__$gate ${name}_high_gate (.A(high), .B(select), .Y(${name}_high));"
    puts $out "sky130_fd_sc_hd__$gate ${name}_low_gate (.A(low), .B(complement), .Y(${name}_low));"
    if {$inverter eq ""} {
        puts $out "sky130_fd_sc_hd__$last ${name}_out_gate (.A(${name}_high), .B(${name}_low), .Y(pin_$name));"
    } else {
        puts $out "sky130_fd_sc_hd__$last ${name}_out_gate (.A(${name}_high), .B(${name}_low), .Y(${name}_out));"
        puts $out "sky130_fd_sc_hd__$inverter ${name}_pin_inverter (.A(${name}_out), .Y(pin_$name));"
    }
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design selectors
file delete $netlist
set_input_transition 0.12 [get_ports {select complement high low}]
set_load 0.018 [get_ports pin_*]

# delay from a select input to the pin, for the pin's transition
proc select_delay {from pin transition} {
    set path [lindex [find_timing_paths -from [get_ports $from] -${transition}_to [get_ports $pin] \
        -unconstrained -path_delay max] 0]
    if {$path eq ""} {
        error "no path from $from to $pin"
    }
    get_property [lindex [get_property $path points] end] arrival
}

puts ""
puts [format "%-10s %16s %16s %16s %16s" "pin stage" "rising, select" "rising, compl." "falling, select" "falling, compl."]
foreach selector $selectors {
    set name [lindex $selector 0]
    set inverted [expr {[lindex $selector 3] ne ""}]
    # the select rises at tx_clk's rising edge, and with the pin inverter its own direction at the pin falls
    set select_rising [select_delay select pin_$name [expr {$inverted ? "fall" : "rise"}]]
    set complement_rising [select_delay complement pin_$name [expr {$inverted ? "rise" : "fall"}]]
    set select_falling [select_delay select pin_$name [expr {$inverted ? "rise" : "fall"}]]
    set complement_falling [select_delay complement pin_$name [expr {$inverted ? "fall" : "rise"}]]
    puts [format "%-10s %16.3f %16.3f %16.3f %16.3f   select - complement %+.3f, %+.3f" $name \
        $select_rising $complement_rising $select_falling $complement_falling \
        [expr {$select_rising - $complement_rising}] [expr {$select_falling - $complement_falling}]]
}
