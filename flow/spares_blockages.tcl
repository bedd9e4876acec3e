# met1 over the spare groups
# Each group's outline is blocked on met1 while the other nets are routed, all but a window over the
# register's clock pin, which the clock leaf reaches from met2. A guard west of the group closes the window's
# open side, so that no other met1 wire runs into it. The group's tie nets wait as special nets, which the
# router passes over, and are routed once the blockages are gone.
set spare_obstructions {}
set spare_ties {}
set met1 [[ord::get_db_tech] findLayer met1]
set spare_groups_found {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend spare_groups_found $group [$inst getBBox]
    }
}
lassign [lmap value $spare_clock_window {dbu $value}] window_left window_bottom window_right window_top
set guard [dbu $spare_clock_guard]
dict for {group boxes} $spare_groups_found {
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set register [[[block] findInst spare_${group}_reg] getBBox]
    if {[$register xMin] != $left || [$register yMin] != $bottom} {
        error "spare_${group}_reg does not stand at the south-west corner of its group"
    }
    set row_top [$register yMax]
    foreach {x1 y1 x2 y2} [list \
            $left $row_top $right $top \
            $left $bottom $right [expr {$bottom + $window_bottom}] \
            $left [expr {$bottom + $window_top}] $right $row_top \
            [expr {$left + $window_right}] [expr {$bottom + $window_bottom}] $right [expr {$bottom + $window_top}] \
            [expr {$left - $guard}] [expr {$bottom + $window_bottom}] $left [expr {$bottom + $window_top}]] {
        lappend spare_obstructions [odb::dbObstruction_create [block] $met1 $x1 $y1 $x2 $y2]
    }
    foreach suffix {high low_0 low_1} {
        set net [[block] findNet spare_${group}_$suffix]
        if {$net eq "NULL"} {
            error "no tie net spare_${group}_$suffix"
        }
        $net setSpecial
        lappend spare_ties $net
    }
}
puts "spare groups [dict size $spare_groups_found]: [llength $spare_obstructions] met1 blockages,\
    [llength $spare_ties] tie nets held back"
