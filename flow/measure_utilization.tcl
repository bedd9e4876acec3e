source flow/backend_load.tcl
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$build_dir/final.odb"}]
if {![file exists $database]} {
    error "measurement input $database is missing"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database

# Utilization counts cells, taps and macros over the core area, and leaves out fill.
set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set kind [expr {[$master isBlock] ? "macros" : [string match *SPACER* [$master getType]] ? "fill" \
        : [string match *WELLTAP* [$master getType]] ? "taps" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
puts [format "core %.0f um2: cells %.0f, taps %.0f, macros %.0f, fill %.0f um2" $core_area \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill]]
set ok [expr {$utilization >= $low && $utilization <= $high}]
puts [format "%s utilization %.1f%% (target %.0f to %.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] $utilization $low $high]
verdict utilization [expr {!$ok}]
