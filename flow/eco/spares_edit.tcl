source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count
source $build_dir/spares_plan.tcl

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

# fill where the groups go
# Fill cells under a planned cell, or under the site kept free beside a tie cell, are removed, and any other
# cell there stops the stage.
set row_cells {}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width [dbu $site_width]
set removed 0
dict for {group cells} $spare_plan {
    foreach {name master x y orient} $cells {
        set padding [expr {[string match *conb_1 $master] ? $site_width : 0}]
        set width [[[ord::get_db] findMaster $master] getWidth]
        set left [expr {$x - $padding}]
        set right [expr {$x + $width + $padding}]
        set kept {}
        foreach item [dict get $row_cells $y] {
            lassign $item item_left item_right inst
            if {$item_right <= $left || $item_left >= $right || $inst eq "NULL"} {
                lappend kept $item
                continue
            }
            if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
                error "$name would overlap [$inst getName]"
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        dict set row_cells $y $kept
    }
}

# groups
# Each group's two tie cells hold its inputs: the first takes the register, the multiplexer and the nand and
# nor gates, the second the rest, at most thirteen inputs each. Outputs stay open.
set low_inputs {
    0 {reg D reg SCD reg SCE mux2 A0 mux2 A1 mux2 S nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B}
    1 {nor2_1 A nor2_1 B inv_0 A inv_1 A a21oi A1 a21oi A2 a21oi B1 o21ai A1 o21ai A2 o21ai B1 buf_0 A buf_1 A}
}
set added {}
set tie_nets {}
set registers {}
dict for {group cells} $spare_plan {
    foreach {name master x y orient} $cells {
        set inst [new_inst $master $name]
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    set high [new_net spare_${group}_high]
    connect [master_pin [[block] findInst spare_${group}_tie_0] HI] $high
    connect [master_pin [[block] findInst spare_${group}_reg] RESET_B] $high
    lappend tie_nets $high
    foreach tie {0 1} {
        set low [new_net spare_${group}_low_$tie]
        connect [master_pin [[block] findInst spare_${group}_tie_$tie] LO] $low
        foreach {role pin} [dict get $low_inputs $tie] {
            connect [master_pin [[block] findInst spare_${group}_$role] $pin] $low
        }
        lappend tie_nets $low
    }
    lappend registers [[block] findInst spare_${group}_reg]
}

# supplies
# The start was read back from DEF, which keeps no connection rules, so the power grid stage's rules are set
# again for the new cells here and for the fill that the route adds.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# clock leaves
# Each spare register takes the leaf that the plan chose for it, which must still be a net driven by a buffer.
set leaf_of {}
dict for {group leaf} $spare_leaves {
    set register [[block] findInst spare_${group}_reg]
    set net [[block] findNet [lindex $leaf 0]]
    if {$net eq "NULL" || [net_driver $net] eq "" || ![cell_is is_buffer [[net_driver $net] getInst]]} {
        error "the planned leaf [lindex $leaf 0] of spare_${group}_reg is not a buffered net"
    }
    connect [master_pin $register CLK] $net
    dict set leaf_of [$register getName] $leaf
}
if {[dict size $leaf_of] != [llength $registers]} {
    error "[llength $registers] spare registers, [dict size $leaf_of] planned leaves"
}

# report
dict for {group cells} $spare_plan {
    set register spare_${group}_reg
    lassign [dict get $leaf_of $register] leaf distance
    lassign [inst_center [[block] findInst $register]] x y
    puts $summary [format "group %s at (%.1f, %.1f): register clock %s, driver %.1f um away" \
        $group $x $y $leaf $distance]
}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            error "released cell $name changed"
        }
    } elseif {$inst ni $added} {
        error "unplanned cell $name"
    }
}
set changed_nets {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set leaf_nets [lsort -unique [lmap item [dict values $leaf_of] {lindex $item 0}]]
puts $summary "fill cells removed $removed, cells added [llength $added], tie nets [llength $tie_nets],\
    clock leaves [llength $leaf_nets], nets changed or new [llength $changed_nets]"
close $summary
set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file

write_stage eco_1_edit
