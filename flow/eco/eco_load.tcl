source flow/backend_load.tcl
source flow/eco/settings.tcl

# Released wiring runs over free sites, where its metal would shut a new cell's pins in. Placement blockages
# over every met1 shape of other nets near the given places keep new cells off it.
proc wiring_blockages {places radius} {
    set reach [dbu $radius]
    set margin [dbu 0.3]
    set points [lmap place $places {list [dbu [lindex $place 0]] [dbu [lindex $place 1]]}]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set boxes {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            set near 0
            foreach point $points {
                if {[lindex $point 0] > [$box xMin] - $reach && [lindex $point 0] < [$box xMax] + $reach
                        && [lindex $point 1] > [$box yMin] - $reach && [lindex $point 1] < [$box yMax] + $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            odb::dbWireShapeItr_begin $iterator $wire
            while {[odb::dbWireShapeItr_next $iterator $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {[lsearch -exact [lmap item [$via getBoxes] {[$item getTechLayer] getName}] met1] < 0} continue
                } elseif {[[$shape getTechLayer] getName] ne "met1"} {
                    continue
                }
                lappend boxes [[$shape getBox] xMin] [[$shape getBox] yMin] [[$shape getBox] xMax] [[$shape getBox] yMax]
            }
        }
        foreach special [$net getSWires] {
            foreach item [$special getWires] {
                if {[$item isVia] || [[$item getTechLayer] getName] ne "met1"} continue
                lappend boxes [$item xMin] [$item yMin] [$item xMax] [$item yMax]
            }
        }
    }
    set blockages {}
    foreach {left bottom right top} $boxes {
        foreach point $points {
            if {abs([lindex $point 0] - ($left + $right) / 2) < $reach && abs([lindex $point 1] - ($bottom + $top) / 2) < $reach} {
                lappend blockages [odb::dbBlockage_create [block] [expr {$left - $margin}] [expr {$bottom - $margin}] \
                    [expr {$right + $margin}] [expr {$top + $margin}]]
                break
            }
        }
    }
    return $blockages
}

# transmit structures
proc transmit_cells {} {
    lmap inst [[block] getInsts] {
        expr {[regexp {^(tx_clk(90)?_[ab]_|u_tx_phy_[ab]\.(g_out|u_clk_out))} [$inst getName]] ? $inst : [continue]}
    }
}

# New cells find legal places with every other cell locked, kept off the transmit structures and off the
# met1 wiring of other nets.
proc legalize_new {movable} {
    global eco_transmit_margin eco_wiring_reach
    set blockages {}
    foreach inst [transmit_cells] {
        set box [$inst getBBox]
        set margin [dbu $eco_transmit_margin]
        lappend blockages [odb::dbBlockage_create [block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set transmit [llength $blockages]
    lappend blockages {*}[wiring_blockages [lmap inst $movable {inst_center $inst}] $eco_wiring_reach]
    set held {}
    foreach inst [[block] getInsts] {
        if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set count [llength $blockages]
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    list $transmit [expr {$count - $transmit}]
}
