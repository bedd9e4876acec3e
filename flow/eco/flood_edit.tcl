source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco_1_edit.txt w]

# cells and connections as released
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
# Registers are found by their RTL names, and the nets that the new logic joins by the structure that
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
proc master_of {inst} {
    string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]
}
proc driver_cell {net {masters {}}} {
    set iterm [net_driver $net]
    if {$iterm eq ""} {
        error "[$net getName] has no driving cell"
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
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
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc register_output {name} {
    pin_net [register $name] Q
}

# values of a net over the 64 offsets of the request register
set offset_nets [lmap bit {0 1 2 3 4 5} {register_output "u_local_port.config_req_offset\[$bit\]"}]
proc offsets_selected {net} {
    global offset_nets
    set selected {}
    for {set offset 0} {$offset < 64} {incr offset} {
        set values {}
        foreach source $offset_nets bit {0 1 2 3 4 5} {
            dict set values [$source getName] [expr {($offset >> $bit) & 1}]
        }
        if {[net_value $net $values]} {
            lappend selected [format "8'h%02X" [expr {$offset * 4}]]
        }
    }
    return $selected
}

# write enables and offset decodes of the link registers
# The CrcForce register of each side is written through a mux2 whose select is the register's write enable,
# the inverse of a nand2 of the write strobe and the side's offset decode.
set data_bit [register_output u_local_port.config_req_data\[1\]]
set data_force [register_output u_local_port.config_req_data\[3\]]
set write_enable {}
set decode {}
set reset {}
foreach side {0 1} {
    set force [register u_config_regs.crc_force\[$side\]]
    set force_q [pin_net $force Q]
    set write [driver_cell [pin_net $force D] mux2_*]
    if {![same_signal [pin_net $write A0] $force_q] || ![same_signal [pin_net $write A1] $data_force]} {
        error "the write of CrcForce $side does not hold its register against request data bit 3"
    }
    set enable [pin_net $write S]
    set nand [driver_cell [pin_net [driver_cell $enable inv_*] A] nand2_*]
    dict set write_enable $side $enable
    dict set decode $side [list [pin_net $nand A] [pin_net $nand B]]
    dict set reset $side [pin_net $force RESET_B]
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
    set net [lindex $nets 0]
    set selected [offsets_selected $net]
    if {$selected ne [lindex {8'h44 8'h48} $side]} {
        error "the decode of side $side selects [expr {$selected eq "" ? "nothing" : $selected}]"
    }
    dict set decode $side $net
    puts $summary "side $side: write enable [[dict get $write_enable $side] getName], offset decode [$net getName] of $selected alone, reset [[dict get $reset $side] getName]"
}

# read values of bits 0 and 1
# Each response register bit takes an a21o whose and pair holds its own output and the inverse of the response
# strobe, and whose third input is the read value already gated by the strobe. A term gated by the strobe joins
# the a21o's output, which has the drive for the wire to a spare group; the strobed read value comes from an
# a31oi_1, whose wire to the nearest groups already breaks the capacitance limit at ss.
set read_cell {}
set strobe ""
foreach bit {0 1} {
    set response [register u_config_regs.config_rsp_data\[$bit\]]
    set response_q [pin_net $response Q]
    set cell [driver_cell [pin_net $response D] a21o_*]
    if {[same_signal [pin_net $cell A2] $response_q]} {
        set hold_pin A1
    } elseif {[same_signal [pin_net $cell A1] $response_q]} {
        set hold_pin A2
    } else {
        error "the response register bit $bit does not hold its own value"
    }
    set strobe_inverse [pin_net $cell $hold_pin]
    set bit_strobe [pin_net [driver_cell $strobe_inverse {inv_* clkinv_*}] A]
    if {$strobe ne "" && $bit_strobe ne $strobe} {
        error "bits 0 and 1 of the response take different strobes"
    }
    set strobe $bit_strobe
    set value [pin_net $cell B1]
    set gate [driver_cell $value]
    if {[lsearch -exact [lmap iterm [$gate getITerms] {$iterm getNet}] $strobe_inverse] < 0} {
        error "the read value of bit $bit is not gated by the response strobe"
    }
    if {[llength [net_loads [pin_net $response D]]] != 1} {
        error "the next value of response bit $bit has other loads"
    }
    dict set read_cell $bit [list $cell [pin_net $response D]]
    puts $summary "read-back of bit $bit: cell [$cell getName], next value [[pin_net $response D] getName], strobe [$strobe getName]"
}

# class decode
# A net that selects 8'h08 alone serves the revision bit, or else two nets whose and selects it alone. The
# offset registers' fan-out within four cells is searched for them; both senses serve a single net, and a pair
# is taken in the true sense, the most selective first.
set candidates {}
set nets $offset_nets
for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [net_loads $net] {
            set output [output_of [$iterm getInst]]
            if {$output ne "" && ![dict exists $candidates [$output getName]]} {
                dict set candidates [$output getName] $output
                lappend next $output
            }
        }
    }
    set nets $next
}
set class_decode ""
set selections {}
foreach net [dict values $candidates] {
    if {[catch {offsets_selected $net} selected]} continue
    if {$selected eq {8'h08}} {
        set class_decode [list $net]
        break
    }
    if {[llength $selected] == 63 && {8'h08} ni $selected} {
        set class_decode [list $net inverted]
        break
    }
    if {{8'h08} in $selected} {
        lappend selections [list [llength $selected] [$net getName] $net $selected]
    }
}
if {$class_decode eq ""} {
    set selections [lsort -index 1 [lsort -integer -index 0 $selections]]
    foreach first $selections {
        foreach second $selections {
            if {[lindex $first 1] eq [lindex $second 1]} continue
            set both [lmap offset [lindex $first 3] {expr {$offset in [lindex $second 3] ? $offset : [continue]}}]
            if {$both eq {8'h08} && $class_decode eq ""} {
                set class_decode [list [lindex $first 2] [lindex $second 2]]
            }
        }
    }
}
puts $summary [expr {$class_decode eq "" ? "class decode: none of [dict size $candidates] nets within four cells of the offset, alone or in pairs, selects 8'h08 alone" \
    : "class decode: [join [lmap net [lrange $class_decode 0 1] {expr {$net eq "inverted" ? "inverted" : [$net getName]}}] { and }]"}]

# link-down junctions
# In each receiver, synthesis joins the link-down terms of the transmitter leaving UP (tx_up_q and not tx_up)
# and rx_down in one and-or cell, whose output (of either sense) reaches every register that go_down loads
# and no other. The flood term joins that output.
set go_down_loads {rx_sync_seen sync_count skip rx_up offset frame window_position first_window crc_slot rx_valid rx_nop_valid rx_abort}
proc sinks {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [net_loads $current] {
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set found [$inst getName] [[$iterm getMTerm] getName]
                    continue
                }
                set output [output_of $inst]
                if {$output ne "" && ![dict exists $seen [$output getName]]} {
                    dict set seen [$output getName] 1
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return $found
}
set junction {}
foreach side {0 1} letter {a b} {
    set tx_up_q [register_output u_rx_link_$letter.tx_up_q]
    set tx_up [register_output u_tx_link_$letter.tx_up]
    set found {}
    foreach iterm [lindex [loads_through_buffers $tx_up_q] 0] {
        set inst [$iterm getInst]
        if {[string match {a21o*} [master_of $inst]] && [[$iterm getMTerm] getName] in {A1 A2}} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "side $side: [llength $found] and-or cells take tx_up_q"
    }
    set cell [lindex $found 0]
    set down [pin_net $cell B1]
    set output [output_of $cell]
    set inverted [string match {a21oi*} [master_of $cell]]
    foreach value_q {0 1} {
        foreach value_up {0 1} {
            foreach value_down {0 1} {
                set values [dict create [$tx_up_q getName] $value_q [$tx_up getName] $value_up [$down getName] $value_down]
                set expected [expr {($value_q && !$value_up || $value_down) != $inverted}]
                if {[catch {net_value $output $values} result] || $result != $expected} {
                    error "side $side: [$output getName] is not the link-down term of tx_up_q, tx_up and [$down getName]"
                }
            }
        }
    }
    set reached [lsort [lmap {name pin} [sinks $output] {
        if {$pin ne "D"} {
            error "side $side: the link-down term reaches $name/$pin"
        }
        string map {\\ ""} $name
    }]]
    set expected [lsort [lmap inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp "^u_rx_link_$letter\\.(\[a-z_\]+)(\\\[\[0-9\]+\\\])?\\$" $name -> register]} continue
        expr {$register in $go_down_loads ? $name : [continue]}
    }]]
    if {$reached ne $expected || [llength $expected] == 0} {
        error "side $side: the link-down term reaches [llength $reached] registers, go_down loads [llength $expected]"
    }
    set error_q [register_output u_rx_link_$letter.rx_crc_error]
    dict set junction $side [list $cell $output $inverted]
    puts $summary [format "side %s: link-down term %s of %s %s (%s), reaches the %d registers that go_down loads, CRC error %s" \
        $side [$output getName] [master_of $cell] [$cell getName] [expr {$inverted ? "inverted" : "true"}] [llength $reached] [$error_q getName]]
}

# spare groups
# Groups are numbered by their spare register, and a group's cells are its spare_NN_* cells.
set groups {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_([0-9]+)_reg$} [$inst getName] -> group]} {
        dict set groups $group [inst_center $inst]
    }
}
set used_groups {}
proc nearest_group {place {excluded {}}} {
    global groups
    set best ""
    dict for {group center} $groups {
        if {$group in $excluded} continue
        set length [distance $place $center]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $group $length]
        }
    }
    return [lindex $best 0]
}

# Each used spare input leaves its tie net, and each used output was open.
set used {}
proc spare {group kind function} {
    global used
    set name spare_${group}_$kind
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no spare cell $name"
    }
    if {[dict exists $used $name]} {
        error "spare cell $name is used twice"
    }
    dict set used $name $function
    return $inst
}
proc use_input {inst pin net} {
    set iterm [master_pin $inst $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]] && ![string match spare_*_high [$tie getName]]} {
        error "[$inst getName]/$pin is not on a tie net"
    }
    connect $iterm $net
}
proc use_output {inst pin net} {
    set iterm [master_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName]/$pin already drives [[$iterm getNet] getName]"
    }
    connect $iterm $net
}
proc move_output {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            connect $iterm $net
            return
        }
    }
    error "[$inst getName] has no output"
}

# CrcFlood registers
# The two groups nearest the config_regs registers carry the registers, each written through its own group's
# mux2 and read back through its nand2. Side A takes the one of the two that lies nearer its receiver.
set config_place {0 0}
set count 0
foreach inst [[block] getInsts] {
    if {[string match {u_config_regs.*} [$inst getName]]} {
        lassign [inst_center $inst] x y
        set config_place [list [expr {[lindex $config_place 0] + $x}] [expr {[lindex $config_place 1] + $y}]]
        incr count
    }
}
set config_place [list [expr {[lindex $config_place 0] / $count}] [expr {[lindex $config_place 1] / $count}]]
set first [nearest_group $config_place]
set second [nearest_group $config_place [list $first]]
set junction_place [lmap side {0 1} {inst_center [lindex [dict get $junction $side] 0]}]
if {[distance [dict get $groups $first] [lindex $junction_place 0]] + [distance [dict get $groups $second] [lindex $junction_place 1]] <=
    [distance [dict get $groups $second] [lindex $junction_place 0]] + [distance [dict get $groups $first] [lindex $junction_place 1]]} {
    set register_group [list $first $second]
} else {
    set register_group [list $second $first]
}
lappend used_groups $first $second
set flood {}
set read_term {}
foreach side {0 1} letter {a b} {
    set group [lindex $register_group $side]
    set flop [spare $group reg "CrcFlood $letter register"]
    set write [spare $group mux2 "CrcFlood $letter write hold"]
    set term [spare $group nand2_0 "CrcFlood $letter read-back"]
    set flood_net [new_net "u_config_regs.crc_flood\\\[$side\\\]"]
    set next_net [new_net eco_crc_flood_${side}_next]
    set term_net [new_net eco_crc_flood_${side}_read]
    use_input $flop D $next_net
    use_input $flop RESET_B [dict get $reset $side]
    use_output $flop Q $flood_net
    use_input $write A0 $flood_net
    use_input $write A1 $data_bit
    use_input $write S [dict get $write_enable $side]
    use_output $write X $next_net
    use_input $term A [dict get $decode $side]
    use_input $term B $flood_net
    use_output $term Y $term_net
    dict set flood $side $flood_net
    dict set read_term $side $term_net
    puts $summary [format "side %s: CrcFlood register spare_%s_reg at (%.1f, %.1f), %.1f um from config_regs" \
        $side $group {*}[dict get $groups $group] [distance [dict get $groups $group] $config_place]]
}

# read-back of bit 1 and revision bit
# Each joins its response register's next value: the a21o's output moves to a new net, and an a21oi of the
# strobe, the term and that net, with an inv, drives the register's D. Bit 1 reads (decode A and CrcFlood A)
# or (decode B and CrcFlood B). Bit 0 reads 1 at 8'h08. With a decode of 8'h08 in the netlist the revision
# takes the register group nearer its nets and bit 1 the other; without one a third group decodes the six
# offset bits.
proc join_next_value {group bit term_net function} {
    global read_cell strobe
    lassign [dict get $read_cell $bit] cell next
    set gated [spare $group a21oi "$function, strobe"]
    set joined [spare $group inv_0 "$function, join"]
    set hold [new_net eco_read_${bit}_hold]
    set gated_net [new_net eco_read_${bit}_gated]
    move_output $cell $hold
    use_input $gated A1 $strobe
    use_input $gated A2 $term_net
    use_input $gated B1 $hold
    use_output $gated Y $gated_net
    use_input $joined A $gated_net
    use_output $joined Y $next
}
set decode_place ""
if {[llength $class_decode] == 2 && [lindex $class_decode 1] ne "inverted"} {
    set decode_place [lmap net $class_decode {inst_center [driver_cell $net]}]
    set near_first [expr {[distance [dict get $groups $first] [lindex $decode_place 0]] + [distance [dict get $groups $first] [lindex $decode_place 1]]}]
    set near_second [expr {[distance [dict get $groups $second] [lindex $decode_place 0]] + [distance [dict get $groups $second] [lindex $decode_place 1]]}]
    set revision_group [expr {$near_first <= $near_second ? $first : $second}]
    set read_group [expr {$revision_group eq $first ? $second : $first}]
} else {
    set place [inst_center [lindex [dict get $read_cell 1] 0]]
    set read_group [expr {[distance [dict get $groups $first] $place] <= [distance [dict get $groups $second] $place] ? $first : $second}]
    set revision_group ""
}

set either [spare $read_group nand2_1 "read-back of bit 1, either side"]
set either_net [new_net eco_crc_flood_read_either]
use_input $either A [dict get $read_term 0]
use_input $either B [dict get $read_term 1]
use_output $either Y $either_net
join_next_value $read_group 1 $either_net "read-back of bit 1"
puts $summary "read-back of bit 1: group $read_group, joins the next value of response bit 1"

if {$revision_group eq ""} {
    set revision_group [nearest_group [inst_center [lindex [dict get $read_cell 0] 0]] $used_groups]
    lappend used_groups $revision_group
}
set group $revision_group
if {[llength $class_decode] == 1} {
    set selected [lindex $class_decode 0]
} else {
    set selected [new_net eco_revision_select]
}
if {[llength $class_decode] == 1} {
    # the net itself
} elseif {[lindex $class_decode 1] eq "inverted"} {
    set sense [spare $group inv_1 "revision bit, decode sense"]
    use_input $sense A [lindex $class_decode 0]
    use_output $sense Y $selected
} elseif {$class_decode ne ""} {
    set both [new_net eco_revision_select_n]
    set pair [spare $group nand2_1 "revision decode, both nets"]
    set sense [spare $group inv_1 "revision decode, sense"]
    use_input $pair A [lindex $class_decode 0]
    use_input $pair B [lindex $class_decode 1]
    use_output $pair Y $both
    use_input $sense A $both
    use_output $sense Y $selected
} else {
    lassign $offset_nets bit0 bit1 bit2 bit3 bit4 bit5
    set high_zero [new_net eco_revision_high_zero]
    set middle_zero [new_net eco_revision_middle_zero]
    set upper [new_net eco_revision_upper_n]
    set bit0_n [new_net eco_revision_bit0_n]
    set lower [new_net eco_revision_lower_n]
    # The o21ai gives the inverse of (strobe and not 8'h08); gated by the strobe once more it gives the strobe
    # and 8'h08.
    set cells [list \
        nor2_0 "revision decode, bits 5 and 4" [list A $bit5 B $bit4] [list Y $high_zero] \
        nor2_1 "revision decode, bits 3 and 2" [list A $bit3 B $bit2] [list Y $middle_zero] \
        nand2_0 "revision decode, bits 5 to 2" [list A $high_zero B $middle_zero] [list Y $upper] \
        inv_1 "revision decode, bit 0" [list A $bit0] [list Y $bit0_n] \
        nand2_1 "revision decode, bits 1 and 0" [list A $bit0_n B $bit1] [list Y $lower] \
        o21ai "revision decode, strobe" [list A1 $upper A2 $lower B1 $strobe] [list Y $selected]]
    foreach {kind function inputs outputs} $cells {
        set inst [spare $group $kind $function]
        foreach {pin net} $inputs {
            use_input $inst $pin $net
        }
        foreach {pin net} $outputs {
            use_output $inst $pin $net
        }
    }
}
join_next_value $group 0 $selected "revision bit"
puts $summary "revision bit: group $group, [expr {$class_decode eq "" ? "six-bit decode" : "decode [join [lmap net $class_decode {expr {$net eq "inverted" ? "inverted" : [$net getName]}}] { and }]"}], joins the next value of response bit 0"

# flood terms
# The link-down term gains CrcFlood and the registered CRC error, by an a21oi and an inv of the group nearest
# the junction, in the order that the term's sense asks for.
set far {}
set flood_group {}
foreach side {0 1} letter {a b} {
    lassign [dict get $junction $side] cell output inverted
    set group [nearest_group [inst_center $cell] $used_groups]
    lappend used_groups $group
    dict set flood_group $side $group
    set term [spare $group a21oi "CrcFlood $letter link-down term"]
    set sense [spare $group inv_0 "CrcFlood $letter link-down sense"]
    set far_net [new_net eco_crc_flood_${side}_far]
    set inner [new_net eco_crc_flood_${side}_term_in]
    set middle [new_net eco_crc_flood_${side}_term_mid]
    move_output $cell $inner
    use_input $term A1 $far_net
    use_input $term A2 [register_output u_rx_link_$letter.rx_crc_error]
    if {$inverted} {
        use_input $sense A $inner
        use_output $sense Y $middle
        use_input $term B1 $middle
        use_output $term Y $output
    } else {
        use_input $term B1 $inner
        use_output $term Y $middle
        use_input $sense A $middle
        use_output $sense Y $output
    }
    dict set far $side $far_net
    puts $summary [format "side %s: flood term in group %s at (%.1f, %.1f), %.1f um from [$cell getName]" \
        $side $group {*}[dict get $groups $group] [distance [dict get $groups $group] [inst_center $cell]]]
}

# repeaters
# Each CrcFlood net runs from config_regs to its side's receiver through spare buf_4 cells: the register's own
# group first, then at each step the group within the reach of the last that lies nearest the target.
set repeat_reach 600.0
foreach side {0 1} {
    set group [lindex $register_group $side]
    set target [dict get $groups [dict get $flood_group $side]]
    set chain [list $group]
    while {[distance [dict get $groups [lindex $chain end]] $target] > $repeat_reach} {
        set here [dict get $groups [lindex $chain end]]
        set best ""
        dict for {candidate center} $groups {
            if {$candidate in $chain || [[block] findInst spare_${candidate}_buf_0] eq "NULL"} continue
            if {[dict exists $used spare_${candidate}_buf_0] && [dict exists $used spare_${candidate}_buf_1]} continue
            if {[distance $here $center] > $repeat_reach} continue
            set left [distance $center $target]
            if {$left < [distance $here $target] && ($best eq "" || $left < [lindex $best 1])} {
                set best [list $candidate $left]
            }
        }
        if {$best eq ""} {
            error "side $side: no spare buffer within $repeat_reach um of group [lindex $chain end] on the way to the receiver"
        }
        lappend chain [lindex $best 0]
    }
    set net [dict get $flood $side]
    set stages {}
    foreach group $chain index [lsearch -all $chain *] {
        set kind [expr {[dict exists $used spare_${group}_buf_0] ? "buf_1" : "buf_0"}]
        set buffer [spare $group $kind "CrcFlood [lindex {a b} $side] repeater [expr {$index + 1}]"]
        set output [expr {$index == [llength $chain] - 1 ? [dict get $far $side] : [new_net eco_crc_flood_${side}_repeat_[expr {$index + 1}]]}]
        use_input $buffer A $net
        use_output $buffer X $output
        set net $output
        lappend stages [format "%s (%.0f, %.0f)" spare_${group}_$kind {*}[dict get $groups $group]]
    }
    puts $summary "side $side: CrcFlood repeated by [join $stages {, }]"
}

# scan
# Each CrcFlood register joins a core_clk chain of its own side after the nearest flop that is not the last of
# its chain, one on the register's own leaf where there is one.
set chains {}
set chain_file [open $eco_start_chains]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain ([0-9]+) side ([ab]) clock (\S+) } $line -> number chain_side clock]} {
        set current $number
        dict set chains $number [dict create side $chain_side clock $clock flops {}]
    } elseif {[string trim $line] ne ""} {
        dict with chains $current {lappend flops [string trim $line]}
    }
}
close $chain_file
foreach side {0 1} letter {a b} {
    set flop [[block] findInst spare_[lindex $register_group $side]_reg]
    set leaf [pin_net $flop CLK]
    set place [inst_center $flop]
    set best ""
    dict for {number chain} $chains {
        if {[dict get $chain clock] ne "core_clk" || [dict get $chain side] ne $letter} continue
        set flops [dict get $chain flops]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set inst [[block] findInst [lindex $flops $index]]
            set other_leaf [expr {[[master_pin $inst CLK] getNet] ne $leaf}]
            set gap [distance $place [inst_center $inst]]
            if {$best eq "" || $other_leaf < [lindex $best 0] || $other_leaf == [lindex $best 0] && $gap < [lindex $best 1]} {
                set best [list $other_leaf $gap $number $inst [[block] findInst [lindex $flops [expr {$index + 1}]]]]
            }
        }
    }
    if {$best eq ""} {
        error "no core_clk chain of side $letter"
    }
    lassign $best other_leaf gap number before after
    use_input $flop SCD [pin_net $after SCD]
    use_input $flop SCE [pin_net $before SCE]
    connect [master_pin $after SCD] [dict get $flood $side]
    puts $summary [format "side %s: scan chain %d after %s (%.1f um, %s leaf), before %s" \
        $side $number [$before getName] $gap [expr {$other_leaf ? "another" : "the same"}] [$after getName]]
}

# what changed
# No cell may be added, removed, moved or resized. A tie net left without loads goes, so that its tie output
# stays open like any other unused spare output.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        error "cell $name was added"
    }
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name changed"
    }
}
if {[llength [[block] getInsts]] != [dict size $released]} {
    error "cells were removed"
}
set removed_nets {}
foreach net [[block] getNets] {
    if {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
        if {[llength [net_loads $net]] == 0} {
            lappend removed_nets [$net getName]
        }
    }
}
foreach name $removed_nets {
    set net [[block] findNet $name]
    foreach iterm [$net getITerms] {
        disconnect $iterm
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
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
foreach name [lsort [dict keys $used]] {
    puts $summary "used $name [master_of [[block] findInst $name]]: [dict get $used $name]"
}
puts $summary "spare cells used [dict size $used] in [llength [lsort -unique $used_groups]] groups and the repeaters' groups, tie nets removed [llength $removed_nets], nets changed or new [llength $changed_nets]"
close $summary
set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file
set file [open $build_dir/flood_used.txt w]
foreach name [lsort [dict keys $used]] {
    puts $file "$name\t[master_of [[block] findInst $name]]\t[dict get $used $name]"
}
close $file

write_stage eco_1_edit
