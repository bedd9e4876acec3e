source flow/backend_load.tcl
read_stage 7_resize

set report_dir $build_dir/reports
file mkdir $report_dir

# placed design for the plan
# Fixed and held cells and the memories with their halo are kept clear, and every standard cell but taps is
# logic, whose place sets the reach.
set tech [ord::get_db_tech]
set dump [open $build_dir/spares_dump.txt w]
puts $dump "units [$tech getDbUnitsPerMicron]"
set core [[block] getCoreArea]
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    puts $dump "row $x $y [dict get {R0 N MX FS} [$row getOrient]] [$row getSiteCount]"
    set site_width [[$row getSite] getWidth]
}
puts $dump "site $site_width"
set halo [dbu $macro_keepout]
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $dump "macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}]\
            [expr {[$box yMax] + $halo}]"
        # A memory's pins count as logic: the clock tree puts gates and leaves beside its clock pins, and the
        # finishing stage puts antenna loads beside its inputs (one 208 um from every group in the first layout).
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                puts $dump [format "logic %.3f %.3f 20.0" {*}[iterm_center $iterm]]
            }
        }
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
        puts $dump "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {![regexp {__(tapvpwrvgnd|fill|decap|diode)_} [[$inst getMaster] getName]]} {
        lassign [inst_center $inst] x y
        puts $dump [format "logic %.3f %.3f %.3f" $x $y [expr {[um [$box dx]] * [um [$box dy]]}]]
    }
}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        puts $dump "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach master {conb_1 sdfrtp_1 mux2_2 nand2_2 nor2_2 inv_2 a21oi_2 o21ai_2 buf_4} {
    puts $dump "width sky130_fd_sc_hd__$master [[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth]"
}
close $dump

# plan
exec python3 flow/spares_plan.py --dump $build_dir/spares_dump.txt --groups $spare_groups --bin {*}$spare_bin \
    --reach $spare_reach --window $spare_window --rounds $spare_rounds --choices $spare_choices \
    --spread $spare_spread --edge-strip $spare_edge_strip --south-band $spare_south_band --region-margin $spare_region_margin \
    --plan $build_dir/spares_plan.tcl --report $report_dir/spares_plan.txt >@ stdout
source $build_dir/spares_plan.tcl

# core clock root
# The spare registers join the net behind the core clock's test mux, the root of every ungated core_clk
# register, where the clock tree stage finds them and puts each on the nearest ungated leaf.
set root [port_net core_clk]
while {[llength [set loads [net_loads $root]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[cell_is is_sequential $inst] || [cell_is is_clock_gate $inst] || [[$inst getMaster] isBlock]} break
    set root [output_of $inst]
}
set root_registers [llength [lmap iterm [net_loads $root] {
    expr {[cell_is is_sequential [$iterm getInst]] && ![cell_is is_clock_gate [$iterm getInst]] ? 1 : [continue]}
}]]
if {$root_registers < 1000} {
    error "core clock root [$root getName] clocks $root_registers registers, not the core's"
}

# groups
# Each group's two tie cells hold its inputs: the first takes the register, the multiplexer and the nand and
# nor gates, the second the rest, at most thirteen inputs each. Outputs stay open. The cells are firm, so
# that legalisation keeps each group whole.
set low_inputs {
    0 {reg D reg SCD reg SCE mux2 A0 mux2 A1 mux2 S nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B}
    1 {nor2_1 A nor2_1 B inv_0 A inv_1 A a21oi A1 a21oi A2 a21oi B1 o21ai A1 o21ai A2 o21ai B1 buf_0 A buf_1 A}
}
set orients {N R0 FS MX}
set added {}
set tie_nets {}
set registers {}
dict for {group cells} $spare_plan {
    foreach {name master x y orient} $cells {
        set inst [new_inst $master $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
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
    set register [[block] findInst spare_${group}_reg]
    connect [master_pin $register CLK] $root
    lappend registers $register
}

# fill inside and beside the groups
set fill_count 0
dict for {group pieces} $spare_fill {
    foreach piece $pieces {
        lassign $piece x y orient sites
        foreach {master size} $spare_fill_cells {
            while {$sites >= $size} {
                set inst [new_inst $master fill_spare_${group}_$fill_count]
                $inst setOrient [dict get $orients $orient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set x [expr {$x + $size * $site_width}]
                incr sites -$size
                incr fill_count
            }
        }
    }
}

# Repair would take the unloaded cells out. The registers stay free, since the tree builder cannot move a
# held register onto its leaf.
set_dont_touch [lmap inst $added {expr {$inst in $registers ? [continue] : [$inst getName]}}]
set_dont_touch [lmap net $tie_nets {$net getName}]
global_connect

set file [open $build_dir/scan_off_chain.txt w]
puts $file "# scan flops off the chains: spare registers, which join a chain only when a change uses them"
foreach inst [lsort [lmap inst $registers {$inst getName}]] {
    puts $file "  $inst"
}
close $file

set summary [open $report_dir/spares_summary.txt w]
puts $summary "spare groups [dict size $spare_plan], cells [llength $added], tie nets [llength $tie_nets],\
    fill cells $fill_count, registers on [$root getName] with its $root_registers registers"
close $summary

write_stage 7_spares
