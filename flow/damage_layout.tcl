source flow/backend_load.tcl
read_corners ss
read_db $build_dir/final.odb
set db [ord::get_db]
proc swap {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# A layout with one fault for one measurement: a slow cell in a receive or a transmit lane, a weak first buffer in the core
# clock tree, or no memories.
switch $::env(DAMAGE) {
    lane {
        swap [[block] findInst rxa_cad_3_delay_buffer] sky130_fd_sc_hd__dlygate4sd3_1
    }
    transmit {
        swap [[block] findInst {u_tx_phy_a.g_out\[3\].u_out.out_gate}] sky130_fd_sc_hd__nand2_1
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
    area {
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setDoNotTouch 0
                    }
                }
                odb::dbInst_destroy $inst
            }
        }
    }
}
write_db $::env(DAMAGED)
