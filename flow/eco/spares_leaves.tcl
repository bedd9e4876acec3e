source flow/eco/eco_load.tcl
# The typical corner alone, on the router's extraction with the cuts' resistance, as the ECO's timing
# stages take it: sign-off holds clock-pin slew to its limit at the typical corner, and each leaf's slew in the
# start sets how much clock stub it can take.
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] tt
set_thread_count $thread_count
foreach {name resistance} $eco_via_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
extract_parasitics -ext_model_file [dict get $corner_rules tt]
write_spef $build_dir/spares_leaves_tt.spef.tmp
read_spef $build_dir/spares_leaves_tt.spef.tmp
file delete $build_dir/spares_leaves_tt.spef.tmp

# clock leaves for the spare registers
# A leaf qualifies when a buffer drives it, it lies behind no clock gate, drives no gate and clocks registers
# of core_clk, the exclusion that the tree script applies to the memories' clock pins, and clocks no local
# port register. A register on a gated
# leaf would miss writes while the gate is closed, and one on a gate's own tap net would clock early against
# the gated registers.
set behind_gates {}
foreach inst [[block] getInsts] {
    if {![cell_is is_clock_gate $inst]} continue
    lassign [loads_through_buffers [output_of $inst]] loads buffers
    dict set behind_gates [[output_of $inst] getName] 1
    foreach buffer $buffers {
        dict set behind_gates [[output_of $buffer] getName] 1
    }
}
# Local port registers: the registers that a local port input reaches through logic alone, at any pin, and
# those that reach a local port output through logic alone. Their clock arrival sets the local port's timing
# (the budgets and the hand-off timing view), so a leaf that clocks one of them takes no spare register, whose
# clock stub would load it.
proc local_port_registers {} {
    set registers {}
    set seen {}
    set inputs {}
    set outputs {}
    foreach bterm [[block] getBTerms] {
        if {![string match loc_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "local port: [llength $inputs] input and [llength $outputs] output nets found"
    }
    set nets $inputs
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[cell_is is_sequential $inst] || [[$inst getMaster] isBlock]} {
                    dict set registers [$inst getName] 1
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    set forward [dict size $registers]
    set seen {}
    set nets $outputs
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[cell_is is_sequential $inst] || [[$inst getMaster] isBlock]} {
                dict set registers [$inst getName] 1
            } else {
                foreach in [$inst getITerms] {
                    if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL"} {
                        lappend next [$in getNet]
                    }
                }
            }
        }
        set nets $next
    }
    list $registers $forward [expr {[dict size $registers] - $forward}]
}
lassign [local_port_registers] port_registers port_forward port_backward
puts "local port: $port_forward registers and memories behind the inputs, [dict size $port_registers] in all with\
    those ahead of the outputs"

set leaves {}
set left_out {gated 0 gate_driver 0 port 0}
foreach net [[block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![cell_is is_buffer [$driver getInst]]} continue
    set sinks 0
    set gate_loads 0
    foreach iterm [net_loads $net] {
        if {[cell_is is_clock_gate [$iterm getInst]]} {
            incr gate_loads
        } elseif {[cell_is is_sequential [$iterm getInst]]} {
            incr sinks
        }
    }
    set port_loads 0
    foreach iterm [net_loads $net] {
        if {[dict exists $port_registers [[$iterm getInst] getName]]} {
            incr port_loads
        }
    }
    if {$sinks == 0 && $gate_loads == 0} continue
    set clocks [lmap clock [get_property [sta_pin $driver] clocks] {get_full_name $clock}]
    if {"core_clk" ni $clocks} continue
    if {[dict exists $behind_gates [$net getName]]} {
        dict incr left_out gated
    } elseif {$gate_loads > 0} {
        dict incr left_out gate_driver
    } elseif {$port_loads > 0} {
        dict incr left_out port
    } else {
        set slew 0.0
        foreach iterm [net_loads $net] {
            set pin [sta_pin $iterm]
            if {[llength [get_property $pin clocks]] > 0} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        lappend leaves [list [$net getName] {*}[inst_center [$driver getInst]] $slew]
    }
}
if {[llength $leaves] == 0} {
    error "no core_clk leaf qualifies"
}
set file [open $build_dir/spares_leaves.txt.tmp w]
puts $file "# ungated core_clk leaves, net, driver place (um) and worst clock pin slew at tt (ns); left out [dict get $left_out gated] behind a gate,\
    [dict get $left_out gate_driver] driving a gate and [dict get $left_out port] clocking local port registers"
foreach leaf $leaves {
    puts $file [format "%s %.3f %.3f %.4f" {*}$leaf]
}
close $file
file rename -force $build_dir/spares_leaves.txt.tmp $build_dir/spares_leaves.txt
