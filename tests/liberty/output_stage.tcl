# Delay of the transmit pin's last stages at ss, for the Block plan's output cell figures:
#   sta -no_init -exit tests/liberty/output_stage.tcl
# The selector's output gate alone, and behind it the stages that would put a buffer at the pin. Each drives
# the pin's 15 fF and about 3 fF of wire from a 0.12 ns transition at the gate's input.
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set stages {
    {nand2_4}
    {nand2_2 buf_8}
    {nand2_4 clkbuf_8}
    {nand2_2 buf_6}
    {nand2_2 inv_2 inv_4}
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

puts [format "%-26s %12s %12s %12s %12s" stages "rising out" "falling out" "rise slew" "fall slew"]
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
    puts [format "%-26s %12.3f %12.3f %12.3f %12.3f" [join $chain " + "] {*}$delays \
        [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
}
