source flow/settings.tcl
source flow/backend_settings.tcl
set set_dir $::env(HANDOFF_SET)
set corner $::env(READBACK_CORNER)
set corner_name [dict get $corner_names $corner]
set result_dir $set_dir/readback
set timing_view $set_dir/${design_top}_$corner_name.lib
foreach file [list $timing_view $result_dir/abstract_wrapper.v] {
    if {![file exists $file]} {
        error "readback: $file is missing"
    }
}

# one corner's timing view in the wrapper, with clocks at the pins and no port delays
read_liberty $timing_view
read_verilog $result_dir/abstract_wrapper.v
link_design ${design_top}_wrapper
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name tx_clk -period 5.0 [get_ports tx_clk]
create_clock -name tx_clk90 -period 5.0 -waveform {1.25 3.75} [get_ports tx_clk90]
create_clock -name rxa_clk -period 5.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 5.0 [get_ports rxb_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.010 [all_outputs]
set_load 0.015 [get_ports {txa_cad[*] txa_ctl txa_clk txb_cad[*] txb_ctl txb_clk}]
set local_inputs [get_ports -filter "direction == input" loc_*]
set local_outputs [get_ports -filter "direction == output" loc_*]
set_input_delay -clock core_clk 0.0 $local_inputs
set_output_delay -clock core_clk 0.0 $local_outputs
set_output_delay -clock tx_clk 0.0 [get_ports {txa_cad* txa_ctl txb_cad* txb_ctl}]

# Arrival at the output, taken from the launching edge where the path starts at a clock pin.
proc arrival {path {from_edge 0}} {
    set points [get_property $path points]
    set start [expr {$from_edge ? [get_property [lindex $points 0] arrival] : 0.0}]
    expr {[get_property [lindex $points end] arrival] - $start}
}

proc paths {delay arguments} {
    find_timing_paths {*}$arguments -path_delay $delay -group_path_count 10000 -endpoint_path_count 1
}

# Setup and hold at the pins follow from the slacks with no input delay and no uncertainty.
set setups [lmap path [paths max [list -from $local_inputs]] {expr {10.0 - [get_property $path slack]}}]
set holds [lmap path [paths min [list -from $local_inputs]] {expr {-[get_property $path slack]}}]
set late_outputs [lmap path [paths max [list -to $local_outputs]] {arrival $path}]
set early_outputs [lmap path [paths min [list -to $local_outputs]] {arrival $path}]
set transmit [get_ports {txa_cad* txa_ctl txb_cad* txb_ctl}]
set late_transmit [lmap path [paths max [list -from [get_ports tx_clk] -to $transmit]] {arrival $path 1}]
set early_transmit [lmap path [paths min [list -from [get_ports tx_clk] -to $transmit]] {arrival $path 1}]
foreach {name values} [list setups $setups holds $holds late_outputs $late_outputs early_outputs $early_outputs \
    late_transmit $late_transmit early_transmit $early_transmit] {
    if {[llength $values] == 0} {
        error "readback: the timing view at $corner_name gives no path for $name"
    }
}

set out [open $result_dir/liberty_$corner.tsv w]
foreach {figure values pick} [list \
    "local input setup" $setups max \
    "local input hold" $holds max \
    "local output clock to output, latest" $late_outputs max \
    "local output clock to output, earliest" $early_outputs min \
    "tx_clk to transmit pins, latest" $late_transmit max \
    "tx_clk to transmit pins, earliest" $early_transmit min] {
    puts $out [format "%s\t%.3f" $figure [tcl::mathfunc::$pick {*}$values]]
}
close $out
puts "PASS readback of the timing view at $corner_name"
