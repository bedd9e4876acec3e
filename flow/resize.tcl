source flow/backend_load.tcl
read_stage 6_place_global

# port buffers
# Each port of the local port, the resets and the test controls gets a buffer beside its pin, so that no
# logic gate meets a pin. The clock and link ports get theirs with the matched structures of the clock tree
# stage. Repair would take a plain buffer out again, so these are held.
set core [[ord::get_db_block] getCoreArea]
set port_buffers {}
foreach pattern $buffered_ports {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bterm [[ord::get_db_block] findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set tied [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getName] eq $tie_master ? $iterm : [continue]}
        }]
        if {[llength $tied] > 0} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set plain [string map {[ _ ] ""} $name]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -buffer_name ${plain}_buffer -net_name ${plain}_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        lappend port_buffers [get_full_name $buffer]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

source flow/reset_tree.tcl

estimate_parasitics -placement

# slew, capacitance and fan-out, which also builds the scan_en tree
repair_design
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# setup on ideal clocks
# Hold waits for the clock tree, which sets the skew that it depends on.
repair_timing -setup -setup_margin $setup_margin

# supplies of the cells added here
global_connect

write_stage 7_resize
