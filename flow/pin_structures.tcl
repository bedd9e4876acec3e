# The receive capture flops, the transmit output cells with their two registers, and each receive clock's test
# mux and reset synchronizers stand in the rows beside their pins, fixed before global placement. Each lane then
# has a short and alike path from its pin, and the clock branches that the tree builds later stay short.

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu $site_width]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# instances by name prefix
set by_prefix {}
foreach inst [$block getInsts] {
    dict set by_prefix [plain_name $inst] $inst
}
proc instances_of {prefix} {
    global by_prefix
    set found {}
    dict for {name inst} $by_prefix {
        if {[string first $prefix $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "pin structures: no instance named $prefix*"
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# occupied stretches of each row
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list $row {}]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [ord::microns_to_dbu $row_height]} {
        if {[dict exists $rows $y]} {
            lassign [dict get $rows $y] row taken
            dict set rows $y [list $row [concat $taken [list [list [$box xMin] [$box xMax]]]]]
        }
    }
}

# first free place from the core's west or east edge, in the row nearest the pin that has room
proc place_beside {inst pin_y edge} {
    global rows core site
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $rows] {
        lassign [dict get $rows $y] row taken
        set distance [expr {abs($y + [ord::microns_to_dbu 1.36] - $pin_y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 $taken]
        if {$edge eq "east"} {
            set spans [lsort -integer -decreasing -index 1 $taken]
        }
        set x [expr {$edge eq "west" ? [$core xMin] + $site : [$core xMax] - $site - $width}]
        foreach span $spans {
            lassign $span from to
            if {$x + $width <= $from || $x >= $to} continue
            set x [expr {$edge eq "west" ? $to : $from - $width}]
        }
        if {abs($x - ($edge eq "west" ? [$core xMin] : [$core xMax])) < [ord::microns_to_dbu 60]} {
            set best [list $distance $y $x]
        }
    }
    if {![llength $best]} {
        error "pin structures: no room for [$inst getName] near its pin"
    }
    lassign $best distance y x
    lassign [dict get $rows $y] row taken
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set rows $y [list $row [concat $taken [list [list $x [expr {$x + $width}]]]]]
}

proc pin_y {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set fixed {}
foreach {side edge} {a west b east} {
    for {set lane 0} {$lane < 9} {incr lane} {
        set suffix [expr {$lane < 8 ? "cad\[$lane\]" : "ctl"}]
        foreach prefix [list u_rx_phy_$side.capture_rise_reg\[$lane\] u_rx_phy_$side.capture_fall_reg\[$lane\]] {
            foreach inst [instances_of $prefix] {
                place_beside $inst [pin_y rx${side}_$suffix] $edge
                lappend fixed $inst
            }
        }
        foreach prefix [list u_tx_phy_$side.g_out\[$lane\].u_out. u_tx_phy_$side.fall_data\[$lane\] \
            u_tx_phy_$side.rise_data\[$lane\]] {
            foreach inst [instances_of $prefix] {
                place_beside $inst [pin_y tx${side}_$suffix] $edge
                lappend fixed $inst
            }
        }
    }
    foreach inst [instances_of u_tx_phy_$side.u_clk_out.] {
        place_beside $inst [pin_y tx${side}_clk] $edge
        lappend fixed $inst
    }
    foreach prefix [list u_clock_reset.u_rx${side}_clk_mux. u_clock_reset.u_rx${side}_fifo_rst_sync.] {
        foreach inst [instances_of $prefix] {
            place_beside $inst [pin_y rx${side}_clk] $edge
            lappend fixed $inst
        }
    }
}
# link units at their corners
# The registers of each side's rx_phy and tx_phy are held in a region beside the link pins, so that the
# receive gather tree stays about as short as the capture branch and the tx_clk register tree stays short.
# tx_link's output word and phase registers join them, since the core_clk to tx_clk transfer into tx_phy
# has only the insertion difference of the two trees to spare, and so do the side's two cut synchronizers,
# whose output reaches every tx_phy register within one tx_clk cycle.
lassign $link_region_size region_width region_height
foreach {side edge} {a west b east} {
    set inset [ord::microns_to_dbu $link_region_inset]
    set width [ord::microns_to_dbu $region_width]
    set left [expr {$edge eq "west" ? [$core xMin] + $inset : [$core xMax] - $inset - $width}]
    set region [odb::dbRegion_create $block link_${side}_region]
    odb::dbBox_create $region $left [$core yMin] [expr {$left + $width}] \
        [expr {[$core yMin] + [ord::microns_to_dbu $region_height]}]
    set group [odb::dbGroup_create $region link_${side}_group]
    set members [concat [instances_of u_rx_phy_$side.] [instances_of u_tx_phy_$side.] \
        [instances_of u_tx_link_$side.tx_word] [instances_of u_tx_link_$side.tx_phase] \
        [instances_of u_clock_reset.u_tx${side}_reset_sync.] [instances_of u_clock_reset.u_tx${side}_core_sync.]]
    foreach inst $members {
        if {$inst ni $fixed} {
            $group addInst $inst
        }
    }
}

# The capture flops and output cells keep their cells through repair, and the scan flops among the rest stay
# free for stitching.
foreach inst $fixed {
    if {[$inst findITerm SCD] eq "NULL"} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "pin structures: [llength $fixed] cells fixed beside the link pins"
