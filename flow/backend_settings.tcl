# corners
# Every stage after placement repairs setup at the slow corner and hold at both. The memories have a typical
# view only, which stands in at both corners.
set corners {ss ff}
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_libs [dict create \
    ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create \
    ss $extraction_rules_dir/rules.openrcx.sky130A.max.calibre \
    ff $extraction_rules_dir/rules.openrcx.sky130A.min.calibre \
    tt $extraction_rules_dir/rules.openrcx.sky130A.nom.calibre]

# constraints
set flow_sdc constraints/flow.sdc
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.25
# Leaves aim at 0.20 ns at ss, above the libraries' own pace of about 0.16 ns, which took a level more and
# left the core tree 0.4 ns later. At the typical corner this is about 0.13 ns.
set clock_max_slew 0.20
# Buffers of the tree stand at most 400 um apart. The builder's own spacing gave the core tree a level more
# across the height of the die, 0.3 ns later at ss.
set clock_buffer_distance 400.0
set core_trunk_inverter sky130_fd_sc_hd__clkinv_16
set core_tap_buffer sky130_fd_sc_hd__clkbuf_16
# A core tap's tree over about 550 sinks took three levels at ss, and one over 2,200 sinks took eight.
set core_tap_sinks 500
# A patch of 117 sinks along 900 um of the south edge took four levels.
set core_tap_span 400.0
set core_patch_least 16
set core_cut_gap 100.0
set core_hub_buffer sky130_fd_sc_hd__clkbuf_16
set core_hub_taps 4
set core_hub_span 400.0
set core_tap_delay sky130_fd_sc_hd__clkbuf_2
set core_tap_tolerance 0.1
# The tap of a memory clock pin takes up to nine stages.
set core_tap_stages 10
set core_gate_reach 150.0
# Each gate drives one level of leaf buffers. sdlclkp_2 reaches the clock slew limit at about 27 fF, so a
# gate with more than one leaf takes the larger cell.
set gate_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set gate_leaf_sinks 32
set gate_leaf_span 150.0
# A clkbuf_16 leaf gives 0.87 ns/pF of output transition plus 0.03 ns at tt, and leaves of 32 registers over
# up to 140 um came to 0.145 pF and 0.16 ns at their registers on commit 1c104d4's layout. A part is cut
# while its estimated load is over 0.115 pF: pins, plus wire from a fit to the extraction at tt of a trial
# layout's 453 leaf nets (a term in the square root of count times area and one in the half perimeter, within 0.013 pF).
set gate_leaf_load 0.115
set gate_leaf_pin_cap 0.0019
set gate_leaf_wire_area 1.0e-4
set gate_leaf_wire_span 8.0e-5
set gate_memory_buffer sky130_fd_sc_hd__clkbuf_16
set gate_narrow_leaves 1
set gate_wide_cell sky130_fd_sc_hd__sdlclkp_4
# A spare register joins the leaf of a register this near, where the stub adds about 15 ps to the leaf's
# clock edges at the typical corner.
set spare_register spare_*_reg
set spare_leaf_reach 100.0
set spare_leaf_buffer sky130_fd_sc_hd__clkbuf_4

set test_branch_buffer sky130_fd_sc_hd__clkbuf_8
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set memory_clock_reach 100.0
set test_clock_delay sky130_fd_sc_hd__clkbuf_2
set test_clock_tolerance 0.1
set test_clock_stages 12
set clock_hold_margin 0.05
set clock_setup_margin 0.0

# receive capture
# Each lane's data passes a copy of the clock branch: the pin's buffer, a nand2 pair like the test mux, held
# open, a lead buffer and one buffer like the column's clock buffer. The column's buffer is sized per side and
# the lane's second nand2 and last buffer per lane, so that the lane's data delay follows the clock arrival
# at its flops. The lead buffer brings the capture branch as late as the gather tree's leaves, whose mean
# arrival the capture flops must stay near.
set rx_lane_offset_target 0.05
set rx_port_buffer sky130_fd_sc_hd__clkbuf_4
set rx_capture_lead sky130_fd_sc_hd__clkbuf_2
set rx_capture_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set rx_gather_buffer sky130_fd_sc_hd__clkbuf_16
set rx_gather_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set rx_gather_leaf_sinks 24
set rx_first_nand sky130_fd_sc_hd__nand2_2
set rx_second_nands {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_4 sky130_fd_sc_hd__nand2_8}
set rx_lane_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set rx_column_inset 1.5

# transmit branches
# Each branch starts with drivers at the clock pin, chosen from these, that drive the run to the side's
# corner, where a select chain and a complement chain of a lead and an inverter drive the nine lanes'
# gates. The leads are chosen from these lists at the tree, and so are the forwarded clock's chain and
# gates, which set its delay against the lanes'. The register branch takes a small buffer at the pin, so
# that tx_clk's pin carries about the load of tx_clk90's, and its trunks keep two strong buffer stages.
set tx_branch_stages {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16}
set tx_register_port_buffer sky130_fd_sc_hd__clkbuf_2
set tx_run_drivers {
    {sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}
set tx_local_buffer sky130_fd_sc_hd__clkinv_16
set tx_local_buffers {
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__inv_16
}
set tx_lanes_per_buffer 9
# The select chain's lead is an inverter and the complement chain's a buffer. Plain cells are among them,
# since their rise and fall differ otherwise than the clock cells', which lets the two chains meet on both
# edges. Weak leads are left out: every 0.1 ns of branch takes 0.01 ns from both checks of the window.
set tx_select_leads {
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8
}
set tx_complement_leads {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
# The forwarded clock passes its output cell's low gate, so its sizes are those of its complement chain, that
# gate, the output gate and the pin inverter. Its chain reaches down to weak cells, since it must come later
# than the lanes'.
set tx_clock_roles {
    complement_lead {
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkbuf_8
    }
    complement_buffer {
        sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12
        sky130_fd_sc_hd__clkinv_16
    }
    low_gate {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_4}
    out_gate {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_4}
    pin_inverter {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
}
set tx_local_inset 45.0
set tx_column_inset 1.5
set tx_register_near 300.0
set tx_near_stages {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16}

# global route
set global_route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_hold_margin 0.05
set route_slew_margin 20
# The extraction put one net 1.2% over its driver's capacitance limit that the routed estimate had met.
set route_cap_margin 10

# detailed route
set route_bottom_layer met1
set route_top_layer met4
set antenna_rounds 3

# finish
# Fill goes in after routing, so it is plain fill cells: decap cells carry metal that can break spacing to
# the routed wires.
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds $sram_kit_dir/gds/$sram_master.gds
set layer_map $platform_dir/sky130hd.lyt

# hand-off views
set handoff_dir $build_dir/handoff

# eco
# A change must gain more than this in the transmit window, about what legalizing and routing it moves.
set tx_change_penalty 0.002
set window_corners {ss tt ff}
set eco_reach 30.0

# measurements
set lane_budget 0.25
set lane_spread_budget 0.5
set transmit_budget 0.30
# The transmit window's budget at ss (Block plan, Transmit timing): the spread of a side's transitions and
# the delay of each branch, without derates.
set transmit_spread_budget 0.05
set transmit_branch_limit 1.4
# The lanes' branches are held 0.05 ns under the limit, which leaves the forwarded clock room for its delay
# against them.
set transmit_lane_limit 1.35
set transmit_pin_transition 0.15
# the constraints' derates, early and late, on every cell and net of the transmit branches
set transmit_derates {0.95 1.05}
set clock_insertion_limits {core_clk 3.5 rxa_clk 3.0 rxb_clk 3.0}
set clock_skew_limits {core_clk 0.6}
set clock_gate_levels 1
set utilization_range {40.0 52.0}
