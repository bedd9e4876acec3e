source flow/backend_load.tcl
read_corners ss
read_db $build_dir/final.odb
set db [ord::get_db]
proc swap {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# A layout with one fault for one measurement: a slow cell in a receive or a transmit lane, a buffer at a transmit pin,
# a weak first buffer in the core clock tree, a buffer level more behind a clock gate, or decap cells in place of fill.
switch $::env(DAMAGE) {
    lane {
        swap [[block] findInst rxa_cad_3_delay_buffer] sky130_fd_sc_hd__dlygate4sd3_1
    }
    transmit {
        swap [[block] findInst {u_tx_phy_a.g_out\[3\].u_out.pin_inverter}] sky130_fd_sc_hd__clkinv_1
    }
    transmit_driver {
        # a buffer between a lane's pin inverter and its pin
        set inverter [[block] findInst {u_tx_phy_a.g_out\[5\].u_out.pin_inverter}]
        set pin_net [output_of $inverter]
        set inner [new_net damage_pin_net]
        set buffer [new_inst sky130_fd_sc_hd__buf_4 damage_pin_buffer]
        connect [master_pin $inverter Y] $inner
        connect [master_pin $buffer A] $inner
        connect [master_pin $buffer X] $pin_net
        lassign [inst_center $inverter] x y
        place_near $buffer $x [expr {$y + 2.72}]
    }
    clock {
        set root [lindex [net_loads [[lindex [net_loads [port_net core_clk]] 0] getNet]] 0]
        set mux_output [output_of [$root getInst]]
        while {[llength [net_loads $mux_output]] == 1} {
            set mux_output [output_of [[lindex [net_loads $mux_output] 0] getInst]]
        }
        foreach iterm [net_loads $mux_output] {
            set inst [$iterm getInst]
            swap $inst [expr {[cell_is is_inverter $inst] ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1"}]
        }
    }
    gate_levels {
        # a second buffer level behind the first clock gate that drives a buffer
        foreach inst [[block] getInsts] {
            if {![cell_is is_clock_gate $inst]} continue
            set buffered [lmap iterm [net_loads [output_of $inst]] {cell_is is_buffer [$iterm getInst]}]
            if {1 in $buffered} break
        }
        set gated [output_of $inst]
        set inner [new_net damage_gate_net]
        set buffer [new_inst sky130_fd_sc_hd__clkbuf_4 damage_gate_buffer]
        connect [master_pin $inst GCLK] $inner
        connect [master_pin $buffer A] $inner
        connect [master_pin $buffer X] $gated
        lassign [inst_center $inst] x y
        place_near $buffer $x [expr {$y + 2.72}]
    }
    area {
        # The 7,200 decap_8 cells add about 1.6 points, which a band of 40 to 52% would still pass.
        set count 0
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__fill_8" && $count < 7200} {
                swap $inst sky130_fd_sc_hd__decap_8
                incr count
            }
        }
    }
}
write_db $::env(DAMAGED)
