source flow/settings.tcl
source flow/backend_settings.tcl
set set_dir $::env(HANDOFF_SET)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set corner_name [dict get $corner_names $corner]
set result_dir $set_dir/readback
file mkdir $result_dir
set out [open $result_dir/timing_${mode}_$corner.txt w]
proc say {line} {
    puts $line
    puts $::out $line
}

# netlist, parasitics and constraints of the hand-off set
foreach file [list $set_dir/$design_top.v $set_dir/${design_top}_$corner_name.spef $set_dir/${design_top}_$mode.sdc] {
    if {![file exists $file]} {
        error "readback: $file is missing"
    }
}
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_verilog $set_dir/$design_top.v
link_design $design_top
log_begin $result_dir/timing_${mode}_${corner}_read.log
read_spef $set_dir/${design_top}_$corner_name.spef
read_sdc $set_dir/${design_top}_$mode.sdc
check_setup -verbose
report_parasitic_annotation -report_unannotated
log_end

# Cells without a timing view must be fill and taps alone.
set untimed {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        dict incr untimed [get_property $inst ref_name]
    }
}
set physical {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*}
set failures 0
dict for {master count} $untimed {
    if {![string match [lindex $physical 0] $master] && ![string match [lindex $physical 1] $master]} {
        say "FAIL $count instances of $master have no timing view"
        incr failures
    }
}

set log [open $result_dir/timing_${mode}_${corner}_read.log]
set read_lines [split [read $log] \n]
close $log
set warnings [llength [lsearch -all -regexp $read_lines {^Warning}]]
set exception_warnings [llength [lsearch -all -regexp $read_lines {^Warning 1551:}]]
set setup_checks [lmap line [lsearch -all -inline -regexp $read_lines {^Warning: There (is|are) }] {
    string trimright [string map {"Warning: There are " "" "Warning: There is " ""} $line] .
}]
set errors [llength [lsearch -all -regexp $read_lines {^Error}]]
incr failures $errors

# Drivers that the parasitics leave out must drive nothing, such as open memory outputs and tie cells.
set unannotated 0
set loaded 0
set unresolved 0
set listing 0
foreach line $read_lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
        set listing 0
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        incr unresolved
        continue
    }
    set nets [get_nets -quiet -of_objects $pin]
    if {$nets ne "" && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] > 0} {
        incr loaded
    }
}
if {$loaded > 0 || $unresolved > 0} {
    incr failures
}

say "Hand-off views read back in the timer: $mode mode at $corner_name"
say ""
say "netlist       $set_dir/$design_top.v, [llength [get_cells *]] instances, [tcl::mathop::+ 0 {*}[dict values $untimed]] fill and tap cells without timing"
say "parasitics    $set_dir/${design_top}_$corner_name.spef, $unannotated drivers without parasitics, of which $loaded drive a load and $unresolved are not found in the netlist"
say "constraints   $set_dir/${design_top}_$mode.sdc, $warnings warnings and $errors errors while reading (log timing_${mode}_${corner}_read.log)"
say "exceptions    $exception_warnings warnings of exceptions that end on no endpoint"
say "check_setup   [expr {[llength $setup_checks] ? [join $setup_checks {, }] : {nothing reported}}]"

# worst slack of a kind of path, or a dash where the mode has none
proc worst {delay arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slacks [lmap path $paths {get_property $path slack}]
    if {[llength $slacks] == 0} {
        return "-"
    }
    format %.3f [tcl::mathfunc::min {*}$slacks]
}

# Sign-off's slacks of the same kinds, from its table of endpoints in the copy that make signoff takes right
# after its run. A copy of another layout is not compared.
set local_inputs [get_ports -filter "direction == input" loc_*]
set local_outputs [get_ports -filter "direction == output" loc_*]
set local_input_names [lmap port $local_inputs {get_full_name $port}]
set local_output_names [lmap port $local_outputs {get_full_name $port}]
set signoff {}
set signoff_source "no copy of a sign-off run's timing at hand, so its column is empty"
if {[info exists ::env(SIGNOFF_TIMING)] && [file isdirectory $::env(SIGNOFF_TIMING)]} {
    set signoff_dir $::env(SIGNOFF_TIMING)
    set signoff_table $signoff_dir/$mode/$corner_name/sta.tsv
    set layout_file [open $signoff_dir/layout.txt]
    set signoff_layout [string trim [read $layout_file]]
    close $layout_file
    set layout [lindex [exec sha256sum $::env(READBACK_LAYOUT)] 0]
    if {$signoff_layout ne $layout} {
        set signoff_source "the sign-off copy in $signoff_dir is of another layout than $::env(READBACK_LAYOUT), so its column is empty"
    } elseif {![file exists $signoff_table]} {
        say "FAIL the sign-off copy in $signoff_dir has no table $signoff_table"
        incr failures
    } else {
        set in [open $signoff_table]
        while {[gets $in line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} continue
            lassign $fields - delay type - slack endpoint startpoint
            set kinds [list all]
            if {$startpoint in $local_input_names} {lappend kinds local_in}
            if {$endpoint in $local_output_names} {lappend kinds local_out}
            if {[regexp {^rx([ab])_(cad|ctl)} $startpoint -> side]} {lappend kinds receive_$side}
            if {[regexp {^tx([ab])_(cad|ctl)} $endpoint -> side]} {lappend kinds transmit_$side}
            if {[regexp {^(core|tx|rxa|rxb)_rst_n$} $startpoint]} {lappend kinds resets}
            if {[regexp {^scan_in} $startpoint]} {lappend kinds scan_in}
            if {[regexp {^scan_out} $endpoint]} {lappend kinds scan_out}
            if {$type eq "data check setup" || $type eq "data check hold"} {lappend kinds checks}
            foreach kind $kinds {
                set key $kind,$delay
                if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
                    dict set signoff $key $slack
                }
            }
        }
        close $in
        set signoff_source $signoff_table
    }
}
say "sign-off      $signoff_source"
say ""

set resets [get_ports {core_rst_n tx_rst_n rxa_rst_n rxb_rst_n}]
set kinds [list \
    all {} "every path" \
    local_in [list -from $local_inputs] "local port inputs" \
    local_out [list -to $local_outputs] "local port outputs" \
    receive_a [list -from [get_ports {rxa_cad* rxa_ctl}]] "receive pins, side A" \
    receive_b [list -from [get_ports {rxb_cad* rxb_ctl}]] "receive pins, side B" \
    transmit_a [list -to [get_ports {txa_cad* txa_ctl}]] "transmit pins, side A" \
    transmit_b [list -to [get_ports {txb_cad* txb_ctl}]] "transmit pins, side B" \
    resets [list -from $resets] "reset ports" \
    scan_in [list -from [get_ports scan_in*]] "scan inputs" \
    scan_out [list -to [get_ports scan_out*]] "scan outputs"]
say [format "%-24s %10s %10s %10s %10s" "worst slack (ns)" setup "sign-off" hold "sign-off"]
set table [open $result_dir/timing_${mode}_$corner.tsv w]
foreach {kind arguments text} $kinds {
    set row [list $text]
    foreach delay {max min} {
        set slack [worst $delay $arguments]
        lappend row $slack
        puts $table "$kind\t$delay\t$slack\t[expr {[dict exists $signoff $kind,$delay] ? [dict get $signoff $kind,$delay] : "-"}]"
        set key $kind,$delay
        if {[dict exists $signoff $key]} {
            lappend row [format %.3f [dict get $signoff $key]]
        } else {
            lappend row "-"
        }
    }
    say [format "%-24s %10s %10s %10s %10s" {*}$row]
}
close $table

# The port budgets count from core_clk's arrival at one register, which the timing view's user must match.
if {$mode eq "func"} {
    set paths [find_timing_paths -from [get_ports loc_in_valid] -path_delay max -group_path_count 1]
    set first [lindex [get_property [lindex $paths 0] points] 0]
    set late [expr {[get_property $first arrival] - 4.5}]
    set paths [find_timing_paths -from [get_ports loc_in_valid] -path_delay min -group_path_count 1]
    set first [lindex [get_property [lindex $paths 0] points] 0]
    set early [get_property $first arrival]
    say ""
    say [format "core_clk at the local port's reference register: early %.3f, late %.3f" $early $late]
    set reference [open $result_dir/reference_$corner.txt w]
    puts $reference [format "%.4f %.4f" $early $late]
    close $reference
}
close $out

if {$failures > 0} {
    puts "FAIL readback of $mode at $corner_name: $failures faults"
    exit 1
}
puts "PASS readback of $mode at $corner_name"
