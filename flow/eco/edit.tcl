source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco_1_edit.txt w]

# cells and connections as released
remove_fillers
set released {}
foreach inst [[block] getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    lsort $pins
}
set released_pins {}
foreach net [[block] getNets] {
    dict set released_pins [$net getName] [net_pins $net]
}

# objects by query
# Registers are found by their RTL names, and the nets that the new logic reads by the structure that
# synthesis left around them. Each step checks what it finds and stops on anything else.
proc register {name} {
    set found [lmap inst [[block] getInsts] {
        expr {[string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0 ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "register $name: [llength $found] cells"
    }
    lindex $found 0
}
proc pin_net {inst pin} {
    set net [[master_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}
proc driver_cell {net {masters {}}} {
    set iterm [net_driver $net]
    if {$iterm eq ""} {
        error "[$net getName] has no driving cell"
    }
    set inst [$iterm getInst]
    set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    if {$masters ne "" && [llength [lmap pattern $masters {expr {[string match $pattern $master] ? 1 : [continue]}}]] == 0} {
        error "[$net getName] is driven by $master, not [join $masters { or }]"
    }
    return $inst
}
# net of a register's output, also behind buffers that repair put after it
proc same_signal {net source} {
    while {$net ne $source} {
        set inst [driver_cell $net]
        if {![cell_is is_buffer $inst]} {
            return 0
        }
        set net [pin_net $inst A]
    }
    return 1
}
# the input of a two-pair and-or cell that is paired with a given signal
proc partner {cell source} {
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        if {[same_signal [pin_net $cell $first] $source]} {
            return $second
        }
    }
    error "[$cell getName] has no input of [$source getName]"
}

set data_bit [pin_net [register u_local_port.config_req_data\[3\]] Q]
set data_eoc [pin_net [register u_local_port.config_req_data\[6\]] Q]

# write enables and offset decodes of the link registers
# EndOfChain, bit 6 of the same register, is written by an and-or cell whose data pair holds bit 6 and the
# register's write enable, and the enable is the inverse of a nand2 of the write strobe and the offset decode.
set write_enable {}
set decode {}
set strobe {}
foreach side {0 1} {
    set eoc [register u_config_regs.cfg_eoc\[$side\]]
    set cell [driver_cell [pin_net $eoc D] a22o_*]
    set enable [pin_net $cell [partner $cell $data_eoc]]
    set nand [driver_cell [pin_net [driver_cell $enable inv_*] A] nand2_*]
    dict set write_enable $side $enable
    dict set decode $side [list [pin_net $nand A] [pin_net $nand B]]
    dict set eoc_cell $side $eoc
}
set common [lmap net [dict get $decode 0] {expr {$net in [dict get $decode 1] ? $net : [continue]}}]
if {[llength $common] != 1} {
    error "the write strobe of the link registers is not one shared net"
}
foreach side {0 1} {
    set nets [lmap net [dict get $decode $side] {expr {$net ne $common ? $net : [continue]}}]
    if {[llength $nets] != 1} {
        error "no offset decode for side $side"
    }
    dict set decode $side [lindex $nets 0]

    # The decode must follow the six offset bits alone and select exactly the side's link register.
    set offset_nets [lmap bit {0 1 2 3 4 5} {
        pin_net [register [string map [list @ $bit] {u_local_port.config_req_offset[@]}]] Q
    }]
    set selected {}
    for {set offset 0} {$offset < 64} {incr offset} {
        set values {}
        foreach net $offset_nets bit {0 1 2 3 4 5} {
            dict set values [$net getName] [expr {($offset >> $bit) & 1}]
        }
        if {[net_value [dict get $decode $side] $values]} {
            lappend selected [format "8'h%02X" [expr {$offset * 4}]]
        }
    }
    if {$selected ne [lindex {8'h44 8'h48} $side]} {
        error "the decode of side $side selects [expr {$selected eq "" ? "nothing" : $selected}]"
    }
    puts $summary "side $side: write enable [[dict get $write_enable $side] getName], offset decode [[dict get $decode $side] getName] of $selected alone"
}

# read-back of bit 3
# The response register takes its next value through an and-or cell whose hold pair holds its own output and
# the inverse of the response strobe; the other pair holds the strobe and the read value.
set response [register u_config_regs.config_rsp_data\[3\]]
set response_q [pin_net $response Q]
set read_cell [driver_cell [pin_net $response D] a22o_*]
set hold_pin [partner $read_cell $response_q]
set strobe [pin_net [driver_cell [pin_net $read_cell $hold_pin] {inv_* clkinv_*}] A]
set value_pin [partner $read_cell $strobe]
set value [pin_net $read_cell $value_pin]
if {[pin_net $read_cell [partner $read_cell $value]] ne $strobe} {
    error "the read value of bit 3 is not paired with the response strobe"
}
puts $summary "read-back: cell [$read_cell getName], read value [$value getName] on $value_pin, strobe [$strobe getName]"

# new logic
proc add_cell {master name connections} {
    set inst [new_inst sky130_fd_sc_hd__$master $name]
    foreach {pin net} $connections {
        connect [master_pin $inst $pin] $net
    }
    return $inst
}
set added {}
foreach side {0 1} letter {a b} {
    set force_net [new_net [string map [list @ $side] {u_config_regs.crc_force\[@\]}]]
    set next_net [new_net eco_crc_force_${side}_next]
    set eoc [dict get $eoc_cell $side]
    set flop [add_cell sdfrtp_1 [string map [list @ $side] {u_config_regs.crc_force\[@\]$_DFFE_PP0P_}] [list D $next_net Q $force_net \
        RESET_B [pin_net $eoc RESET_B]]]
    set write [add_cell mux2_1 eco_crc_force_${side}_write [list A0 $force_net A1 $data_bit \
        S [dict get $write_enable $side] X $next_net]]
    lassign [inst_center $eoc] x y
    place_on_row $flop $x $y
    place_on_row $write $x $y

    # stomp term ahead of stomp_pending
    set pending [register u_tx_link_$letter.stomp_pending]
    set pending_next [pin_net $pending D]
    set stomp_net [new_net eco_crc_force_${side}_stomp_next]
    set stomp [add_cell or2_1 eco_crc_force_${side}_stomp [list A $pending_next B $force_net]]
    connect [master_pin $stomp X] $stomp_net
    connect [master_pin $pending D] $stomp_net
    lassign [inst_center $pending] x y
    place_on_row $stomp $x $y
    dict set force $side [list $flop $force_net]
    lappend added $flop $write $stomp
    puts $summary [format "side %s: force register at (%.1f, %.1f), stomp_pending of tx_link_%s at (%.1f, %.1f)" \
        $side {*}[inst_center $eoc] $letter $x $y]
}
set term_net [new_net eco_crc_force_read_term_net]
set term [add_cell a22o_1 eco_crc_force_read_term [list A1 [dict get $decode 0] A2 [lindex [dict get $force 0] 1] \
    B1 [dict get $decode 1] B2 [lindex [dict get $force 1] 1] X $term_net]]
set read_net [new_net eco_crc_force_read_value_net]
set read [add_cell or2_1 eco_crc_force_read_value [list A $value B $term_net X $read_net]]
connect [master_pin $read_cell $value_pin] $read_net
lassign [inst_center $response] x y
place_on_row $term $x $y
place_on_row $read $x $y
lappend added $term $read

# legal places
# The clock runs, the lanes' chains and the output cells keep their neighbourhood.
proc new_cells {released} {
    lmap inst [[block] getInsts] {expr {[dict exists $released [$inst getName]] ? [continue] : $inst}}
}
lassign [legalize_new [new_cells $released]] transmit wiring
puts $summary [format "placement kept %.1f um from %d transmit cells, and off %d met1 shapes" $eco_transmit_margin $transmit $wiring]

# clock and scan
# Each force register takes the clock of the nearest leaf driver that already clocks the link registers, and
# goes into a core_clk scan chain after the nearest flop on that leaf.
set chains {}
set chain_file [open $eco_start_chains]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain ([0-9]+) .* clock (\S+) } $line -> number clock]} {
        set current $number
        dict set chains $number clock $clock
        dict set chains $number flops {}
    } elseif {[string trim $line] ne ""} {
        dict with chains $current {lappend flops [string trim $line]}
    }
}
close $chain_file
set leaves {}
foreach inst [[block] getInsts] {
    if {[string match {u_config_regs.*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match {clknet_leaf_*core_clk*} [$net getName]]} {
            dict set leaves [$net getName] $net
        }
    }
}
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
set chain_links {}
foreach side {0 1} {
    lassign [dict get $force $side] flop force_net
    set place [inst_center $flop]
    set best ""
    foreach net [dict values $leaves] {
        set driver [[net_driver $net] getInst]
        set length [distance $place [inst_center $driver]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $net $driver]
        }
    }
    lassign $best length leaf driver
    connect [master_pin $flop CLK] $leaf
    set best ""
    dict for {number chain} $chains {
        if {[dict get $chain clock] ne "core_clk"} continue
        set flops [dict get $chain flops]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set inst [[block] findInst [lindex $flops $index]]
            if {[[master_pin $inst CLK] getNet] ne $leaf} continue
            set gap [distance $place [inst_center $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $number $index $inst [[block] findInst [lindex $flops [expr {$index + 1}]]]]
            }
        }
    }
    if {$best eq ""} {
        error "no core_clk chain flop on [$leaf getName]"
    }
    lassign $best gap number index before after
    connect [master_pin $flop SCD] [pin_net $after SCD]
    connect [master_pin $flop SCE] [pin_net $before SCE]
    connect [master_pin $after SCD] $force_net
    dict set chain_links $side [list $number $index]
    puts $summary [format "side %s: clock from %s (%s, %.1f um away), scan chain %d after %s (%.1f um), before %s" \
        $side [$leaf getName] [$driver getName] $length $number [$before getName] $gap [$after getName]]
}

# repair of the new nets
# Released cells and nets are held, so that repair buffers and sizes only what the ECO added.
set held {}
foreach net [[block] getNets] {
    if {[dict exists $released_pins [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [[block] getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
foreach item $held {
    $item setDoNotTouch 0
}
lassign [legalize_new [new_cells $released]] transmit wiring
puts $summary [format "repair buffers kept off %d met1 shapes" $wiring]

# what changed
set added_cells {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        lappend added_cells $name
        puts $summary [format "added %s %s at (%.2f, %.2f)" $name \
            [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] {*}[inst_center $inst]]
    } elseif {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "released cell $name changed"
    }
}
global_connect
set changed_nets {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $summary "net $name: [llength [net_pins $net]] pins"
}
puts $summary "cells added [llength $added_cells], nets changed or new [llength $changed_nets]"
close $summary
set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file

write_stage eco_1_edit
