source flow/settings.tcl

# options
set options [dict create -work "" -netlist "" -hints none -wall 1800]
set rtl_files {}
foreach {name value} $argv {
    if {$name eq "--"} {
        set rtl_files [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
        break
    }
    if {![dict exists $options $name]} {
        puts stderr "equivalence: unknown option $name"
        exit 1
    }
    dict set options $name $value
}
set work_dir [dict get $options -work]
set netlist_file [dict get $options -netlist]
set hints_dir [dict get $options -hints]
set wall_seconds [dict get $options -wall]
if {$work_dir eq "" || $netlist_file eq "" || [llength $rtl_files] == 0} {
    puts stderr "usage: tclsh tools/equiv.tcl -work DIR -netlist FILE \[-hints DIR|none\] \[-wall SECONDS\] -- RTL_FILES"
    exit 1
}
set work_dir [file normalize $work_dir]

set libraries [list [file normalize $slow_lib] [file normalize $sram_lib]]
set clocks {core_clk tx_clk tx_clk90 rxa_clk rxb_clk test_clk}

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# and reads copies one folder below.
file delete -force $work_dir/in $work_dir/job.yaml $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in
foreach path [list $netlist_file {*}$rtl_files] {
    if {![file exists $path]} {
        puts stderr "equivalence: $path is missing"
        exit 1
    }
}
if {$hints_dir ne "none"} {
    if {![file isdirectory $hints_dir]} {
        puts stderr "equivalence: $hints_dir is missing"
        exit 1
    }
    file copy $hints_dir $work_dir/in/stages
}
puts "equivalence: [file normalize $netlist_file] against [llength $rtl_files] RTL files, hints $hints_dir,\
    budget $wall_seconds s"

# reference without scan outputs
exec gatesyn ref --top $design_top --lib [lindex $libraries 0] --lib [lindex $libraries 1] \
    --remove-port scan_out --threads $thread_count -o $work_dir/in/reference.v \
    --findings $work_dir/in/reference.findings {*}$rtl_files >@ stdout 2>@ stderr

# Under golden_x: free the netlist must match every value of each x of the reference, so a read past an
# array's end (SV-276 above) fails the check. Such findings are counted here and kept.
set findings [open $work_dir/in/reference.findings]
set open_values 0
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        incr open_values
    }
}
close $findings
puts "reference: $open_values findings of kind x, undriven, full_case or parallel_case"

# netlist copy without scan outputs
# The chain ends stay as an internal bus, so that nothing else of the netlist changes. Synthesis and the
# layout tools write the port list differently, so only the top module's header is edited.
set source [open $netlist_file]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module $design_top " $text]]
set header [string range $text 0 $header_end]
set header_edits [regsub {\mscan_out,\s*} $header "" header]
set port_edits [regsub {\n\s*output \[11:0\] scan_out;\n} $text "\n wire \[11:0\] scan_out;\n" text]
if {$header_edits != 1 || $port_edits != 1} {
    puts stderr "equivalence: $netlist_file does not declare scan_out as expected"
    exit 1
}
set out [open $work_dir/in/netlist.v w]
puts -nonewline $out $header[string range $text [expr {$header_end + 1}] end]
close $out

set job [open $work_dir/job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$design_top'
verilog_design2_top: '$design_top'
liberty_files: \['[join $libraries {', '}]'\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[join $clocks {, }]\]
control_rule: off
constants: {scan_en: 0, test_mode: 0}"
if {$hints_dir ne "none"} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $thread_count
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log"
close $job

# only exit 0 is a proof
cd $work_dir
set start [clock seconds]
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
        puts stderr "equivalence: $message"
    }
}
set seconds [expr {[clock seconds] - $start}]
set meaning [dict get {0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job or reference refused"
    5 "checker could not run"} [expr {$status <= 5 ? $status : 5}]]
if {$status == 0} {
    puts "equivalence: pass, $meaning in $seconds s"
    exit 0
}

# the failing points and suspect gates, as the checker's diagnosis names them
if {[file exists eqcheck.log]} {
    set log [open eqcheck.log]
    foreach line [split [read $log] \n] {
        if {[regexp {\] (diagnosis: .*|Found difference: .*|Verdict: .*)$} $line -> text]} {
            puts "equivalence: $text"
        }
    }
    close $log
}
puts "equivalence: FAIL, $meaning (exit $status) after $seconds s, see $work_dir/eqcheck.log"
exit 1
