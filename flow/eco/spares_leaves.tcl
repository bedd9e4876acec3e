source flow/eco/eco_load.tcl
read_corner_stage $::env(ECO_START) 1 [dict get $mode_sdc func] ss
set_thread_count $thread_count

# clock leaves for the spare registers
# A leaf qualifies when a buffer drives it, it lies behind no clock gate, drives no gate and clocks registers
# of core_clk, the exclusion that the tree script applies to the memories' clock pins. A register on a gated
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
set leaves {}
set left_out {gated 0 gate_driver 0}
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
    if {$sinks == 0 && $gate_loads == 0} continue
    set clocks [lmap clock [get_property [sta_pin $driver] clocks] {get_full_name $clock}]
    if {"core_clk" ni $clocks} continue
    if {[dict exists $behind_gates [$net getName]]} {
        dict incr left_out gated
    } elseif {$gate_loads > 0} {
        dict incr left_out gate_driver
    } else {
        lappend leaves [list [$net getName] {*}[inst_center [$driver getInst]]]
    }
}
if {[llength $leaves] == 0} {
    error "no core_clk leaf qualifies"
}
set file [open $build_dir/spares_leaves.txt.tmp w]
puts $file "# ungated core_clk leaves, net and driver place (um); left out [dict get $left_out gated] behind a gate and\
    [dict get $left_out gate_driver] driving a gate"
foreach leaf $leaves {
    puts $file [format "%s %.3f %.3f" {*}$leaf]
}
close $file
file rename -force $build_dir/spares_leaves.txt.tmp $build_dir/spares_leaves.txt
