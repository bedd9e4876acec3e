lassign $argv netlist_file damaged_file net

# cells of the kit with the same pins and another function
set swaps {
    a22oi o22ai o22ai a22oi a22o o22a o22a a22o a21oi o21ai o21ai a21oi a21o o21a o21a a21o
    a211o o211a o211a a211o nand2 nor2 nor2 nand2 and2 or2 or2 and2 nand3 nor3 nor3 nand3
    xor2 xnor2 xnor2 xor2
}

set source [open $netlist_file]
set text [read $source]
close $source

# the first gate in the file that reads the net and has a twin
set pattern [regsub -all {[][\\.$^()*+?{}|]} [string trimleft $net \\] {\\&}]
set found 0
foreach {match pin} [regexp -all -inline -indices -- "\\.(\[A-Z0-9_\]+)\\(\\s*\\\\?$pattern\\s*\\)" $text] {
    if {[string range $text {*}$pin] in {X Y Q Q_N}} {
        continue
    }
    set cell_start [string last "sky130_fd_sc_hd__" $text [lindex $match 0]]
    regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)\s+(\S+)} [string range $text $cell_start $cell_start+200] \
        -> function size instance
    if {[dict exists $swaps $function]} {
        set found 1
        break
    }
}
if {!$found} {
    puts stderr "swap_gate: no gate with a twin reads $net"
    exit 1
}
set twin [dict get $swaps $function]
set text [string replace $text $cell_start [expr {$cell_start + [string length "sky130_fd_sc_hd__${function}_$size"] - 1}] \
    sky130_fd_sc_hd__${twin}_$size]
set out [open $damaged_file w]
puts -nonewline $out $text
close $out
puts "swap_gate: $instance ${function}_$size is now ${twin}_$size"
