set design_top frombork_htt
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set thread_count 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set layer_rc_file $platform_dir/setRC.tcl
set tie_master sky130_fd_sc_hd__conb_1

# memories
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_kit_lef $sram_kit_dir/lef/$sram_master.lef
set sram_kit_lib $sram_kit_dir/lib/${sram_master}_TT_1p8V_25C.lib
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib
set sram_antenna_gate_area 0.06
set sram_input_slew 0.5

# cells kept out of synthesis and repair
# and2_0 breaks the deck's npc.2 spacing where it abuts an o21ai_0 or an a311oi_1, as the first sign-off found.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}

# synthesis
# Scan flops come in after the floorplan, and latches and clock gates only where the RTL places them.
# Enable flops stay out because their scan twins take twice the setup of a plain scan flop.
set synth_dont_use_cells {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set synth_effort medium

# floorplan
set site unithd
set site_width 0.46
set row_height 2.72
set core_sites 6848
set core_rows 526
set core_margin {10.88 10.88 10.12 10.12}
set macro_channel_x 80.0
set macro_channel_y 240.0
set macro_row_south 200.0
set macro_group_gap 700.0
set macro_keepout 5.0
set sram_sides {a u_buffer_manager_a.* b u_buffer_manager_b.*}
set sram_roles {
    command *.u_command_sram.*
    posted *data_store*0*.u_data_sram.*
    nonposted *data_store*1*.u_data_sram.*
    response *data_store*2*.u_data_sram.*
}

# The command memory takes the lower row's inner place, nearest the middle where forwarded commands leave
# for the far side, with the posted data beside it. Non-posted and response data take the upper row.
set sram_slots {
    command {inner south}
    posted {outer south}
    nonposted {inner north}
    response {outer north}
}

# Macro top edges stand 0.8 um above a multiple of 6.9 um, an offset at which these memories are known to
# route clean.
set macro_top_grid 6.9
set macro_top_offset 0.8

set pin_layer_horizontal met3
set pin_layer_vertical met2
set link_pin_south 40.0
set link_pin_pitch 6.8
set local_pin_pitch 9.2
set clock_pin_pitch 13.8
set south_pin_pitch 6.9

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met4_strap_offset 27.2
set met5_strap_width 3.2
set met5_strap_pitch 100.0
set met5_strap_offset 50.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# scan
set scan_side_ports {a {0 1 2 3 4 5} b {6 7 8 9 10 11}}
set scan_side_units {
    a {u_rx_phy_a. u_rx_link_a. u_buffer_manager_a. u_tx_link_a. u_tx_phy_a.}
    b {u_rx_phy_b. u_rx_link_b. u_buffer_manager_b. u_tx_link_b. u_tx_phy_b.}
}
set scan_exclude {
    *capture_rise_reg*
    *capture_fall_reg*
    *first_stage*
}
set scan_swap {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
}
set scan_band_height 40.0
set scan_out_gate sky130_fd_sc_hd__and2_4

# placement
set place_density 0.55
set place_seed 1
set setup_margin 0.05
set link_region_size {300.0 160.0}
set link_region_inset 60.0
set buffered_ports {loc_* *_rst_n test_mode scan_en scan_in* scan_out*}
set port_buffer sky130_fd_sc_hd__buf_4

# reset tree
set reset_ports {core_rst_n tx_rst_n rxa_rst_n rxb_rst_n}
set reset_buffer sky130_fd_sc_hd__buf_8
set reset_buffer_distance 450.0
set reset_group_reach 400.0

# reports
set report_path_count 10
set congestion_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# The final layout is held to a point either side of the specification's 46% utilization.
set utilization_band {45.0 47.0}

# spares
# 48 groups of fourteen cells, placed before the clock tree so that every logic cell has a group within the
# reach, and the rest by the placed logic's density. A group takes three rows within the window, with its
# register at the west edge.
set spare_groups 48
# The plan aims 15 um inside the 200 um reach, and also at the free tiles within 30 um of logic, since the
# clock tree, repair and legalisation add and move cells after it: aimed at 200 um and at the logic's tiles
# alone, the first revision 2 layouts had two repair buffers beyond, up to 207.6 um.
set spare_reach 185.0
set spare_spread 30.0
# Legalisation slid a reset buffer 140 um along the crowded south edge, among the pins' cells, so every tile
# of that strip counts as well.
set spare_edge_strip 20.0
set spare_bin {200.0 240.0}
set spare_window 22.0
set spare_rounds 30
set spare_choices 40
# The transmit runs from the clock pins to the side corners keep below the transmit lanes' middle, within
# 77 um of the core's south edge in the first revision 2 layout, and groups keep the transmit compare's
# 10 um and some more from them and from the link regions' cells.
set spare_south_band 90.0
set spare_region_margin 10.0
# Other nets' met1 stays off the groups, all but a window over the register's clock pin (left, bottom, right
# and top from the register's corner, alike in both row orientations), which met1 reaches from met2 alone: a
# guard as wide as this closes the window's west side.
set spare_clock_window {0.0 0.6 0.92 2.12}
set spare_clock_guard 0.3
# The spare registers stay off the scan chains until a change uses one.
set spare_off_chain {spare_*_reg}
set spare_fill_cells {
    sky130_fd_sc_hd__fill_8 8 sky130_fd_sc_hd__fill_4 4 sky130_fd_sc_hd__fill_2 2 sky130_fd_sc_hd__fill_1 1
}
