source flow/eco/eco_load.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
read_corner_stage final 1 [dict get $mode_sdc $mode] $corner
set_thread_count $thread_count
read_spef $build_dir/final_$corner.spef

# paths of the new logic
# Every used spare cell is timed through its output, and each register also at its data input in func mode and
# its scan input in shift mode, on the router's extraction. In func mode a cell through which no constrained
# path runs fails the stage.
set report_dir $build_dir/reports
set file [open $build_dir/flood_used.txt]
set cells [lmap line [split [string trim [read $file]] \n] {lindex [split $line \t] 0}]
close $file
proc worst {kind arguments} {
    set paths [find_timing_paths -path_delay $kind {*}$arguments]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}
set report [open $report_dir/flood_paths_${mode}_$corner.txt w]
puts $report "new logic at $corner in $mode mode on the router's extraction: worst setup and hold slack (ns)"
set failures {}
foreach name $cells {
    set inst [[block] findInst $name]
    set pins [list [pin_name [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]] -through]
    if {[string match *_reg $name]} {
        lappend pins $name/[expr {$mode eq "func" ? "D" : "SCD"}] -to
    }
    foreach {pin option} $pins {
        set setup [worst max [list $option [get_pins $pin]]]
        set hold [worst min [list $option [get_pins $pin]]]
        if {$setup eq "" || $hold eq ""} {
            lappend failures "$pin: no constrained path"
            puts $report [format "%-28s %-8s %s" $pin $option "no constrained path"]
            continue
        }
        puts $report [format "%-28s %-8s setup %7.3f hold %7.3f" $pin $option $setup $hold]
    }
}
close $report
if {[llength $failures] > 0 && $mode eq "func"} {
    error "new logic: [join $failures {; }]"
}
