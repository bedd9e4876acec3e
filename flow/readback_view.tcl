source flow/settings.tcl
source flow/backend_settings.tcl
set set_dir $::env(HANDOFF_SET)
set corner $::env(READBACK_CORNER)
set corner_name [dict get $corner_names $corner]
set result_dir $set_dir/readback
# READBACK_VIEW names another timing view, such as a damaged copy, whose results are kept apart.
set timing_view $set_dir/${design_top}_$corner_name.lib
set result_name view_$corner
if {[info exists ::env(READBACK_VIEW)]} {
    set timing_view $::env(READBACK_VIEW)
    set result_name view_[file rootname [file tail $timing_view]]
}
set wrapper $result_dir/abstract_wrapper.v
set reference_file $result_dir/reference_$corner.txt
set netlist_table $result_dir/timing_func_$corner.tsv
set constraints $set_dir/${design_top}_func.sdc
foreach file [list $timing_view $wrapper $reference_file $netlist_table $constraints] {
    if {![file exists $file]} {
        error "readback: $file is missing"
    }
}
set out [open $result_dir/$result_name.txt w]
proc say {line} {
    puts $line
    puts $::out $line
}

# The wrapper is timed through the view as the integration notes tell the hub to time the block: the
# specification's budgets at the pins, no derate on the block's arcs, and the inputs driven by the cells that
# the hand-off constraints name, which give the pins the transition that the netlist's timing has.
read_liberty [dict get $corner_libs $corner]
read_liberty $timing_view
read_verilog $wrapper
link_design ${design_top}_wrapper

set file [open $reference_file]
lassign [read $file] early late
close $file
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name tx_clk -period 5.0 [get_ports tx_clk]
create_clock -name tx_clk90 -period 5.0 -waveform {1.25 3.75} [get_ports tx_clk90]
create_clock -name rxa_clk -period 5.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 5.0 [get_ports rxb_clk]
create_generated_clock -name txa_clk -source [get_ports tx_clk90] -divide_by 1 [get_ports txa_clk]
create_generated_clock -name txb_clk -source [get_ports tx_clk90] -divide_by 1 [get_ports txb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.15 [get_clocks {tx_clk tx_clk90 txa_clk txb_clk rxa_clk rxb_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.010 [all_outputs]
set_load 0.015 [get_ports {txa_cad[*] txa_ctl txa_clk txb_cad[*] txb_ctl txb_clk}]

set file [open $constraints]
set drivers [lsearch -all -inline -regexp [split [read $file] \n] {^set_driving_cell }]
close $file
if {[llength $drivers] == 0} {
    error "readback: $constraints holds no set_driving_cell line"
}
foreach line $drivers {
    eval $line
}

# The local port's budgets count from core_clk at the block's reference register, each on the side that
# leaves the less slack: a late register for inputs, an early one for setup and a late one for hold at
# outputs.
set local_inputs [get_ports -filter "direction == input" loc_*]
set local_outputs [get_ports -filter "direction == output" loc_*]
set_input_delay -clock core_clk -max [expr {4.5 + $late}] $local_inputs
set_input_delay -clock core_clk -min $early $local_inputs
set_output_delay -clock core_clk -max [expr {4.0 - $early}] $local_outputs
set_output_delay -clock core_clk -min [expr {-$late}] $local_outputs
foreach side {a b} {
    set receive [get_ports "rx${side}_cad* rx${side}_ctl"]
    set_input_delay -clock rx${side}_clk -max 1.65 $receive
    set_input_delay -clock rx${side}_clk -min 0.85 $receive
    set_input_delay -clock rx${side}_clk -clock_fall -max 1.65 -add_delay $receive
    set_input_delay -clock rx${side}_clk -clock_fall -min 0.85 -add_delay $receive
    set transmit [get_ports "tx${side}_cad* tx${side}_ctl"]
    set_output_delay -clock tx${side}_clk -max 0.95 $transmit
    set_output_delay -clock tx${side}_clk -min -0.95 $transmit
    set_output_delay -clock tx${side}_clk -clock_fall -max 0.95 -add_delay $transmit
    set_output_delay -clock tx${side}_clk -clock_fall -min -0.95 -add_delay $transmit
}

proc worst {delay arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slacks [lmap path $paths {get_property $path slack}]
    if {[llength $slacks] == 0} {
        return "-"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}

set netlist {}
set file [open $netlist_table]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind delay slack signoff
    if {$signoff ne "-"} {
        set signoff [format %.3f $signoff]
    }
    dict set netlist $kind,$delay [list $slack $signoff]
}
close $file

# The view may be more optimistic than the netlist by this much at most.
set tolerance 0.010
set failures 0
say "Timing view $timing_view in the wrapper against the netlist's timing, at $corner_name"
say ""
say "local port budgets counted from core_clk at [format %.3f $early] (early) and [format %.3f $late] (late) ns"
say ""
say [format "%-24s %8s %8s %8s   %8s %8s %8s" "worst slack (ns)" setup netlist sign-off hold netlist sign-off]
set table [open $result_dir/$result_name.tsv w]
foreach {kind arguments text} [list \
    local_in [list -from $local_inputs] "local port inputs" \
    local_out [list -to $local_outputs] "local port outputs" \
    receive_a [list -from [get_ports {rxa_cad* rxa_ctl}]] "receive pins, side A" \
    receive_b [list -from [get_ports {rxb_cad* rxb_ctl}]] "receive pins, side B" \
    transmit_a [list -to [get_ports {txa_cad* txa_ctl}]] "transmit pins, side A" \
    transmit_b [list -to [get_ports {txb_cad* txb_ctl}]] "transmit pins, side B"] {
    set row [list $text]
    set misses {}
    foreach delay {max min} {
        set view [worst $delay $arguments]
        if {![dict exists $netlist $kind,$delay]} {
            error "readback: $netlist_table has no $kind $delay row"
        }
        lassign [dict get $netlist $kind,$delay] flat signoff
        if {$view eq "-" || $flat eq "-"} {
            error "readback: no $kind path for $delay in the view ($view) or the netlist ($flat)"
        }
        lappend row $view $flat $signoff
        puts $table "$kind\t$delay\t$view\t$flat\t$signoff"
        if {$view - $flat > $tolerance} {
            lappend misses [format "FAIL %s %s at %s: the timing view gives %s ns, %.3f ns more than the netlist's %s ns" \
                $text [expr {$delay eq "max" ? "setup" : "hold"}] $corner_name $view [expr {$view - $flat}] $flat]
        }
    }
    say [format "%-24s %8s %8s %8s   %8s %8s %8s" {*}$row]
    foreach line $misses {
        say $line
        incr failures
    }
}
close $table
close $out

if {$failures > 0} {
    puts "FAIL readback of the timing view in the wrapper at $corner_name: $failures port groups more optimistic than the netlist by over $tolerance ns"
    exit 1
}
puts "PASS readback of the timing view in the wrapper at $corner_name: no port group more optimistic than the netlist by over $tolerance ns"
