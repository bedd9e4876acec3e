source flow/backend_load.tcl
source flow/eco/settings.tcl
if {[info exists ::env(ECO_SETTINGS_EXTRA)]} {
    source $::env(ECO_SETTINGS_EXTRA)
}

# Released wiring runs over free sites, where its metal would shut a new cell's pins in. Placement blockages
# over every met1 shape of other nets that comes within the reach of a given place keep new cells off it. The
# shapes are returned with their nets.
proc met1_shapes {net} {
    global met1_iterator met1_shape
    if {![info exists met1_iterator]} {
        set met1_iterator [odb::new_dbWireShapeItr]
        set met1_shape [odb::new_dbShape]
    }
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWireShapeItr_begin $met1_iterator $wire
        while {[odb::dbWireShapeItr_next $met1_iterator $met1_shape]} {
            if {[$met1_shape isVia]} {
                set via [$met1_shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$met1_shape getVia]
                }
                if {[lsearch -exact [lmap item [$via getBoxes] {[$item getTechLayer] getName}] met1] < 0} continue
            } elseif {[[$met1_shape getTechLayer] getName] ne "met1"} {
                continue
            }
            set box [$met1_shape getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach special [$net getSWires] {
        foreach item [$special getWires] {
            if {![$item isVia] && [[$item getTechLayer] getName] eq "met1"} {
                lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
            }
        }
    }
    return $boxes
}
proc box_gap {x y box} {
    lassign $box left bottom right top
    expr {max(0, $left - $x, $x - $right, $bottom - $y, $y - $top)}
}
proc wiring_shapes {places radius} {
    set reach [dbu $radius]
    set points [lmap place $places {list [dbu [lindex $place 0]] [dbu [lindex $place 1]]}]
    set shapes {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set extent [expr {[$net getWire] ne "NULL" ? [[$net getWire] getBBox] : "NULL"}]
        if {$extent ne "NULL"} {
            set box [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]
            if {[llength [lmap point $points {expr {[box_gap {*}$point $box] < $reach ? 1 : [continue]}}]] == 0} continue
        } elseif {[llength [$net getSWires]] == 0} {
            continue
        }
        foreach box [met1_shapes $net] {
            foreach point $points {
                if {[box_gap {*}$point $box] < $reach} {
                    lappend shapes [list $net {*}$box]
                    break
                }
            }
        }
    }
    return $shapes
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
    set shapes [wiring_shapes [lmap inst $movable {inst_center $inst}] $eco_wiring_reach]
    set margin [dbu 0.3]
    foreach shape $shapes {
        lassign $shape net left bottom right top
        lappend blockages [odb::dbBlockage_create [block] [expr {$left - $margin}] [expr {$bottom - $margin}] \
            [expr {$right + $margin}] [expr {$top + $margin}]]
    }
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
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    # no new cell under another net's met1
    foreach inst $movable {
        set own [lmap iterm [$inst getITerms] {$iterm getNet}]
        set box [$inst getBBox]
        foreach shape $shapes {
            lassign $shape net left bottom right top
            if {$net in $own} continue
            if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
                error "[$inst getName] lies under met1 of [$net getName]"
            }
        }
    }
    list $transmit [llength $shapes]
}

# value of a net for given values of its source nets, through the Liberty functions of the cells between
proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "$name is reached from no given source"
    }
    set inst [$driver getInst]
    set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0]
    set function [expr {$pin eq "" ? "" : [get_property $pin function]}]
    if {$function eq "" || [regexp {IQ} $function]} {
        error "$name is reached from no given source"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
        }
    }
    set expression [string map {* && + || ^ ^} $function]
    expr [subst [regsub -all {[A-Za-z][A-Za-z0-9_]*} $expression {[dict get $inputs &]}]]
}
