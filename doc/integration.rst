Integration notes
=================

Frombork-HTT is delivered to the I/O hub as one hard block, ``frombork_htt``, with side A's link on the west edge, side B's link on the east edge, the local port on the north edge and the clock, reset and test pins on the south edge. This note gives the hub team what it needs to place, supply, clock, reset and test the block, and the views it receives. Behaviour at the ports is specified in the Interface specification, and the budgets quoted here are derived in the Block plan.

The block is signed off. Release 1.5 (commit 0f086fe, run record Release 1.5) is release 1.4's layout with CrcFlood and revision 1 made in metal alone, with 24 of its spare cells (Configuration software and Spare cells below). Its sign-off runs ended in SIGNOFF PASS for all four configurations with ``--record`` and ``--release``, and the cells, the fill, every layer below li1, li1, via4 and met5, the pins, the clock tree and the lanes are release 1.4's. Release 1.4 (commit 3db349a, run record Release 1.4) is release 1.3's layout with 672 spare cells added as one more ECO (Spare cells below). Its sign-off runs ended in SIGNOFF PASS for release 1.2's layout, for release 1.3's CRC force layout and for the spares layout, with ``--record`` and again with ``--release``, and every measurement of the project passed on the spares layout in the same build. The spares moved no released cell and changed no released wire but those of the 46 core_clk leaves that clock the spare registers, so the pins, the floorplan, the supplies and the transmit timing are release 1.3's. No spare register takes a leaf of a local port register, and the local port's timing view moves by at most 0.006 ns against release 1.3's (Spare cells below). Release 1.3 (commit 39fde1a) is release 1.2's layout with the CrcForce bits (Configuration software). Figures marked "release 1.2" come from the release 1.2 runs (run record Release 1.2) and still hold for release 1.3, whose runs gave the same slack, lane and clock figures. Release 1.4's runs gave the same lane and transmit figures and the same worst hold at ff, 0.089 ns. The tables that say they are generated are written by ``make handoff-readback``, ``make eco-handoff-readback``, ``make spares-handoff-readback`` or ``make flood-handoff-readback`` from the hand-off set of the commit they name.

Hand-off set
------------

``make flood-handoff`` builds release 1.5's set in ``build/eco/crc_flood_handoff`` from a clean checkout, from the CRC flood layout, with the chain list traced in that layout and the spare list that marks the cells in use. ``make spares-handoff`` builds release 1.4's set in ``build/eco/spares_handoff``, ``make eco-handoff`` builds release 1.3's set in ``build/eco/handoff`` and ``make handoff`` release 1.2's in ``build/handoff``. Nothing of any of them is committed. It runs the flow to the final layout where that is not current, writes each view, measures the lanes at ss and ff, and writes ``frombork_htt_manifest.txt`` with the commit, the size and a checksum of every file. The target fails when a lane misses its budget, after the set has been written.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents and source
   * - ``frombork_htt.gds``
     - layout of the final database, with the standard cells and the SRAMs merged in and the pin shapes copied to the metal's drawing purpose
   * - ``frombork_htt.lef``
     - abstract: every port on its layer at the position that the pin plan gives it, VDD and VSS on the met5 straps, obstructions on li1 to met4 over the whole block (memories and routed area) with a notch at each signal pin, nothing else on met5
   * - ``frombork_htt_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing view of the functional mode, one session per corner, from the functional constraints without their driving cells and with the extracted parasitics of that corner; its delays and checks carry the constraints' 5% derates and small margins (see Timing view)
   * - ``frombork_htt.v``, ``frombork_htt.pg.v``
     - netlist of the final layout, without and with supply pins; fill and tap cells are included
   * - ``frombork_htt_ss_100C_1v60.spef`` and the tt and ff files
     - parasitics extracted by the router from the final database with the PDK's maximum, nominal and minimum rules
   * - ``frombork_htt_func.sdc``, ``frombork_htt_shift.sdc``
     - the constraints of both modes as the timer holds them on the final layout, with the port budgets tied to the block's reference register (see Clocks)
   * - ``frombork_htt_lanes.txt``
     - per-lane skew report at ss and ff
   * - ``frombork_htt_scan_chains.txt``
     - the twelve scan chains with their flops in shift order
   * - ``frombork_htt_spares.txt``
     - releases 1.4 and 1.5: every spare cell with its group, type, place, tie nets and, for the registers, clock leaf, as the spare check read them in the final layout, and from release 1.5 the function of each cell in use ('-' for a cell not in use)

Placement and pins
------------------

The block is 3,170.32 by 1,452.48 um and is placed in R0. The signal pins are on met3 on the west and east edges and on met2 on the north and south edges, each 0.14 um (met2) or 0.30 um (met3) wide at the die edge, and each is reached from outside the block. Placed at x and y that are multiples of 15.64 um, the least common multiple of the met1 to met4 pitches, the block keeps its pins on the hub's routing tracks.

The table below is the pin plan as the abstract holds it.

.. begin generated pins

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8. Positions are pin centres in um from the block's lower left corner; the block is 3170.32 by 1452.48 um.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 8 52

   * - pin
     - dir
     - layer
     - edge
     - position (um)
   * - txa_cad[0]
     - out
     - met3
     - west
     - y 39.78
   * - txa_cad[1]
     - out
     - met3
     - west
     - y 46.58
   * - txa_cad[2]
     - out
     - met3
     - west
     - y 53.38
   * - txa_cad[3]
     - out
     - met3
     - west
     - y 60.18
   * - txa_clk
     - out
     - met3
     - west
     - y 66.98
   * - txa_cad[4]
     - out
     - met3
     - west
     - y 73.78
   * - txa_cad[5]
     - out
     - met3
     - west
     - y 80.58
   * - txa_cad[6]
     - out
     - met3
     - west
     - y 87.38
   * - txa_cad[7]
     - out
     - met3
     - west
     - y 94.18
   * - txa_ctl
     - out
     - met3
     - west
     - y 100.98
   * - rxa_cad[0]
     - in
     - met3
     - west
     - y 107.78
   * - rxa_cad[1]
     - in
     - met3
     - west
     - y 114.58
   * - rxa_cad[2]
     - in
     - met3
     - west
     - y 121.38
   * - rxa_cad[3]
     - in
     - met3
     - west
     - y 128.18
   * - rxa_clk
     - in
     - met3
     - west
     - y 134.98
   * - rxa_cad[4]
     - in
     - met3
     - west
     - y 141.78
   * - rxa_cad[5]
     - in
     - met3
     - west
     - y 148.58
   * - rxa_cad[6]
     - in
     - met3
     - west
     - y 155.38
   * - rxa_cad[7]
     - in
     - met3
     - west
     - y 162.18
   * - rxa_ctl
     - in
     - met3
     - west
     - y 168.98
   * - scan_out[5]
     - out
     - met2
     - south
     - x 1467.63
   * - scan_in[5]
     - in
     - met2
     - south
     - x 1474.53
   * - scan_out[4]
     - out
     - met2
     - south
     - x 1481.43
   * - scan_in[4]
     - in
     - met2
     - south
     - x 1488.33
   * - scan_out[3]
     - out
     - met2
     - south
     - x 1495.23
   * - scan_in[3]
     - in
     - met2
     - south
     - x 1502.13
   * - scan_out[2]
     - out
     - met2
     - south
     - x 1509.03
   * - scan_in[2]
     - in
     - met2
     - south
     - x 1515.93
   * - scan_out[1]
     - out
     - met2
     - south
     - x 1522.83
   * - scan_in[1]
     - in
     - met2
     - south
     - x 1529.73
   * - scan_out[0]
     - out
     - met2
     - south
     - x 1536.63
   * - scan_in[0]
     - in
     - met2
     - south
     - x 1543.53
   * - rxa_rst_n
     - in
     - met2
     - south
     - x 1550.43
   * - core_rst_n
     - in
     - met2
     - south
     - x 1557.33
   * - core_clk
     - in
     - met2
     - south
     - x 1564.23
   * - tx_clk
     - in
     - met2
     - south
     - x 1578.03
   * - tx_clk90
     - in
     - met2
     - south
     - x 1591.83
   * - test_clk
     - in
     - met2
     - south
     - x 1605.63
   * - tx_rst_n
     - in
     - met2
     - south
     - x 1612.99
   * - rxb_rst_n
     - in
     - met2
     - south
     - x 1619.89
   * - test_mode
     - in
     - met2
     - south
     - x 1626.79
   * - scan_en
     - in
     - met2
     - south
     - x 1633.69
   * - scan_in[6]
     - in
     - met2
     - south
     - x 1640.59
   * - scan_out[6]
     - out
     - met2
     - south
     - x 1647.49
   * - scan_in[7]
     - in
     - met2
     - south
     - x 1654.39
   * - scan_out[7]
     - out
     - met2
     - south
     - x 1661.29
   * - scan_in[8]
     - in
     - met2
     - south
     - x 1668.19
   * - scan_out[8]
     - out
     - met2
     - south
     - x 1675.09
   * - scan_in[9]
     - in
     - met2
     - south
     - x 1681.99
   * - scan_out[9]
     - out
     - met2
     - south
     - x 1688.89
   * - scan_in[10]
     - in
     - met2
     - south
     - x 1695.79
   * - scan_out[10]
     - out
     - met2
     - south
     - x 1702.69
   * - scan_in[11]
     - in
     - met2
     - south
     - x 1709.59
   * - scan_out[11]
     - out
     - met2
     - south
     - x 1716.49
   * - txb_cad[0]
     - out
     - met3
     - east
     - y 39.78
   * - txb_cad[1]
     - out
     - met3
     - east
     - y 46.58
   * - txb_cad[2]
     - out
     - met3
     - east
     - y 53.38
   * - txb_cad[3]
     - out
     - met3
     - east
     - y 60.18
   * - txb_clk
     - out
     - met3
     - east
     - y 66.98
   * - txb_cad[4]
     - out
     - met3
     - east
     - y 73.78
   * - txb_cad[5]
     - out
     - met3
     - east
     - y 80.58
   * - txb_cad[6]
     - out
     - met3
     - east
     - y 87.38
   * - txb_cad[7]
     - out
     - met3
     - east
     - y 94.18
   * - txb_ctl
     - out
     - met3
     - east
     - y 100.98
   * - rxb_cad[0]
     - in
     - met3
     - east
     - y 107.78
   * - rxb_cad[1]
     - in
     - met3
     - east
     - y 114.58
   * - rxb_cad[2]
     - in
     - met3
     - east
     - y 121.38
   * - rxb_cad[3]
     - in
     - met3
     - east
     - y 128.18
   * - rxb_clk
     - in
     - met3
     - east
     - y 134.98
   * - rxb_cad[4]
     - in
     - met3
     - east
     - y 141.78
   * - rxb_cad[5]
     - in
     - met3
     - east
     - y 148.58
   * - rxb_cad[6]
     - in
     - met3
     - east
     - y 155.38
   * - rxb_cad[7]
     - in
     - met3
     - east
     - y 162.18
   * - rxb_ctl
     - in
     - met3
     - east
     - y 168.98
   * - loc_in_chan[1:0]
     - in
     - met2
     - north
     - x 890.33 to 899.53, pitch 9.20, bit 0 first
   * - loc_in_cred_chan[1:0]
     - in
     - met2
     - north
     - x 908.73 to 917.93, pitch 9.20, bit 0 first
   * - loc_in_cred_valid
     - in
     - met2
     - north
     - x 927.13
   * - loc_in_data[63:0]
     - in
     - met2
     - north
     - x 936.33 to 1515.93, pitch 9.20, bit 0 first
   * - loc_in_eop
     - in
     - met2
     - north
     - x 1525.13
   * - loc_in_ready
     - out
     - met2
     - north
     - x 1534.33
   * - loc_in_side
     - in
     - met2
     - north
     - x 1543.53
   * - loc_in_valid
     - in
     - met2
     - north
     - x 1552.73
   * - loc_cfg_units[2:0]
     - in
     - met2
     - north
     - x 1561.93 to 1580.33, pitch 9.20, bit 0 first
   * - loc_out_chan[1:0]
     - out
     - met2
     - north
     - x 1589.53 to 1598.73, pitch 9.20, bit 0 first
   * - loc_out_cred_chan[1:0]
     - out
     - met2
     - north
     - x 1607.93 to 1617.13, pitch 9.20, bit 0 first
   * - loc_out_cred_init
     - out
     - met2
     - north
     - x 1626.33
   * - loc_out_cred_side
     - out
     - met2
     - north
     - x 1635.53
   * - loc_out_cred_valid
     - out
     - met2
     - north
     - x 1644.73
   * - loc_out_data[63:0]
     - out
     - met2
     - north
     - x 1653.93 to 2233.53, pitch 9.20, bit 0 first
   * - loc_out_eop
     - out
     - met2
     - north
     - x 2242.73
   * - loc_out_err
     - out
     - met2
     - north
     - x 2251.93
   * - loc_out_ready
     - in
     - met2
     - north
     - x 2261.13
   * - loc_out_side
     - out
     - met2
     - north
     - x 2270.33
   * - loc_out_valid
     - out
     - met2
     - north
     - x 2279.53

.. end generated pins

Every receive and transmit lane is timed at the block's pins. The hub's wiring from the pads to the pins must keep each side's receive lanes matched to its RXCLK, and each side's transmit lanes to its TXCLK, because the specification's windows apply at the block's pins and the block's budgets leave nothing for skew outside it. At ss the release 1.2 sign-off leaves 0.257 ns of setup and 0.499 ns of hold slack at the receive pins, with derates and uncertainty.

Each side's lanes and its TXCLK leave through branches of the same build from the tx_clk and tx_clk90 pins, which share no cell with the other side. At the side's corner each branch splits into a select chain and a complement chain, so that both output directions of a lane follow the same run, and each output cell's pin inverter drives its pin. The delay of TXCLK against the lanes is set by the sizes of its chain and gates, chosen at the clock tree, and an ECO stage of two rounds resizes them after routing on the router's extraction with 15 fF on every transmit pin. The best of the routed layout and the two rounds over ss, tt and ff becomes the final layout (Block plan, section Transmit timing). TXCLK then comes about 0.04 ns later than the lanes at ss, and without derates the transitions lie 0.025 to 0.060 ns ahead of the window's middle at ss (lane report below). With derates the release 1.2 sign-off keeps 0.020 ns of setup and 0.024 ns of hold at the transmit pins at ss, 0.063 and 0.099 ns at tt, and 0.091 and 0.134 ns at ff. By sign-off's figures tx_clk90 may therefore arrive at most 0.020 ns early and 0.024 ns late against tx_clk at the pins at ss with derates. The lane report's caption below gives 0.039 and 0.056 ns on the netlist, whose parasitics come from the router's extraction, which puts less capacitance on side A's tx_clk90 run than sign-off's does. tx_clk's pin carries 25.4 to 28.1 fF and tx_clk90's 23.8 to 26.4 fF at ss (pins and wire, timing view of release 1.2), so the hub's drivers see about the same load on both.

Power
-----

The block has met1 rails, met4 straps and no met5 of its own other than the supply straps, which stand for the hub's straps over the block and are the block's supply pins. The hub must run its VDD and VSS straps on met5 over these, east to west across the whole block, and feed them at both ends.

.. begin generated supplies

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 10 36 30

   * - net
     - layer
     - straps
     - width (um)
     - centre y (um)
     - x (um)
   * - VDD
     - met5
     - 14
     - 3.20
     - 110.88 to 1410.88, pitch 100.00
     - 0.00 to 3170.32
   * - VSS
     - met5
     - 14
     - 3.20
     - 60.88 to 1360.88, pitch 100.00
     - 0.00 to 3170.32

.. end generated supplies

The release 1.2 sign-off's static IR analysis fed the straps only at their ends on the east and west edges and found a worst drop of 17.9 mV (0.99%) on VDD and 18.9 mV (1.05%) on VSS, against the specification's 3% per rail. The specification counts 8 mW per SRAM. The analysis counted each of the eight SRAMs at 11.85 to 11.89 mW, which is the specification's 8 mW, added by sign-off to every SRAM, plus the 3.85 to 3.89 mW that the power analysis took from the SRAM's typical-only model in the throughput workload. The drop is therefore an estimate, and it includes more SRAM current than the specification assumes. The block draws 169.7 mW in the throughput workload at tt, 94.9 mW of it in the SRAMs, of which 64.0 mW are the specification's 8 mW per SRAM (release 1.2, estimate on the typical-only SRAM model). The drop in the hub's grid up to the straps' ends belongs to the hub's share of the IR budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - period
     - requirement at the pins
   * - core_clk
     - 10 ns
     - From the hub PLL. The local port's budgets (4.5 ns input and 4.0 ns output delay) count from core_clk at the block's reference register, which is the mean arrival of the core clock tree. Its early and late arrivals after the pin are given in the caption of the read-back slack table (release 1.2: 2.735 and 3.037 ns at ss). The hub's registers at the local port must be clocked at that time, or the difference must be taken from the budgets. The tree's insertion is 3.221 ns at ss and 1.225 ns at ff, with 0.528 and 0.214 ns of skew (``make reports``, release 1.2).
   * - tx_clk
     - 5 ns
     - From the same PLL, rising edges on core_clk's rising edges at the pins. The handover from core_clk to tx_clk inside the block is timed with both clocks in phase at the pins.
   * - tx_clk90
     - 5 ns
     - tx_clk delayed by 1.25 ns at the pins. Both sides' TXCLK are made from it and both sides' lanes from tx_clk, so an error in this phase moves every transmit lane of both sides by the same amount against its window. The allowed error follows from the lane report below without derates, and from the netlist's transmit slack at ss with the constraints' derates and uncertainties, both given in the table's caption.
   * - rxa_clk, rxb_clk
     - 5 ns
     - The link partners' forwarded clocks, asynchronous in phase to each other and to all other clocks. Their frequency must be exactly twice core_clk's on average, from the same reference. The receive FIFO holds 8 words and is read whenever it holds one, so a partner clock that runs slow only leaves gaps, while one that runs fast fills the FIFO and takes the link down when it holds 7 words.
   * - test_clk
     - 40 ns
     - From the tester, used only with test_mode at 1, when it clocks every register.

The per-lane skew report of the hand-off set gives, for each side and corner, the range of the lanes' offsets against their budgets.

.. begin generated lanes

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8. Offsets in ns, without derates or uncertainty. With these offsets tx_clk90 may arrive from 0.300 ns early to 0.240 ns late against its 1.25 ns phase before a transmit lane leaves its window. With the constraints' 5% derates and uncertainties (netlist at ss) it may arrive from 0.039 ns early to 0.056 ns late.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 12 16 16

   * - corner
     - receive A (±0.250)
     - receive B (±0.250)
     - capture clock spread A (0.5)
     - capture clock spread B (0.5)
     - transmit A (±0.300)
     - transmit B (±0.300)
   * - ss_100C_1v60
     - +0.036 to +0.065, 9 of 9 pass
     - +0.029 to +0.064, 9 of 9 pass
     - 0.007, pass
     - 0.015, pass
     - -0.060 to -0.036, 9 of 9 pass
     - -0.051 to -0.025, 9 of 9 pass
   * - ff_n40C_1v95
     - +0.011 to +0.045, 9 of 9 pass
     - +0.009 to +0.039, 9 of 9 pass
     - 0.008, pass
     - 0.003, pass
     - -0.023 to -0.002, 9 of 9 pass
     - -0.021 to -0.000, 9 of 9 pass

.. end generated lanes

Resets
------

All four resets are active low and asynchronous in assertion. Each is released inside the block by a two-stage synchronizer in every domain that it clears. Each must be held low for at least 16 core_clk cycles with core_clk running, and may be asserted and released in any order (Interface specification, section Resets). A receive domain is released by its own clock, so a side whose partner sends no clock keeps its capture and gather registers in reset, which does no harm. Inside the block each reset port drives a buffer tree with a branch of its own for each group of loads, and the constraints bound the assertion to 5 ns from the pin to every register that it reaches (2.38 ns of slack at ss, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect of asserting it alone
   * - core_rst_n
     - Clears the core, all buffers, credits and configuration registers. Both transmitters send the DOWN pattern, and loc_out_cred_init is 1 until 16 core_clk cycles after release. Both links train again afterwards.
   * - tx_rst_n
     - Clears both sides' transmit domains at once, and both sides' pins send the DOWN pattern, which may cut a dword short. Both links go down and train again, credits held from both partners are cleared, packets cut off are dropped and buffered packets are kept. The local port is not affected.
   * - rxa_rst_n, rxb_rst_n
     - Takes that side's link down. A partly received packet is aborted, credits held from that partner are cleared, and buffered packets are kept. The other side and the local port are not affected.

In shift mode (test_mode at 1) the synchronizers are bypassed and every register sees its reset port directly.

Local port
----------

Every local port signal is registered at its pin inside the block. Transfers follow valid and ready in the same cycle, and loc_in_ready depends on no input of the same cycle. The hub holds six ingress credit counters (channel by destination side) and returns egress credits on loc_in_cred_valid, at most 63 per channel. After every core reset the block holds loc_out_cred_init at 1 for 16 cycles after release, during which it accepts and offers nothing and ignores returned credits. It then returns four credits of each of the six ingress pools, one per cycle (24 cycles), and the hub returns one egress credit for each free receive buffer. loc_cfg_units must be stable while core_rst_n is deasserted. The full rules are in the Interface specification, section Local port.

Test
----

test_mode at 1 selects test_clk at the four clock muxes (core_clk, tx_clk, rxa_clk, rxb_clk) and bypasses the reset synchronizers, and it must be 0 in functional operation and stay constant while any clock runs. scan_en shifts the chains and opens every clock gate. The scan outputs are gated by scan_en and stay low in functional operation. The 36 receive capture flops and the first stages of the synchronizers are on no chain. scan_in and scan_out are timed with 10 ns of tester delay at 25 MHz. Each chain holds the flops of one side and one clock domain, and a transmit chain shifts its falling-edge flops first.

.. begin generated chains

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 22 10

   * - ports
     - side
     - domain
     - flops by edge
     - length
   * - scan_in[0], scan_out[0]
     - A
     - core_clk
     - rising
     - 1181
   * - scan_in[1], scan_out[1]
     - A
     - core_clk
     - rising
     - 1181
   * - scan_in[2], scan_out[2]
     - A
     - core_clk
     - rising
     - 1184
   * - scan_in[3], scan_out[3]
     - A
     - core_clk
     - rising
     - 1179
   * - scan_in[4], scan_out[4]
     - A
     - rxa_clk
     - rising
     - 335
   * - scan_in[5], scan_out[5]
     - A
     - tx_clk
     - falling, then rising
     - 57
   * - scan_in[6], scan_out[6]
     - B
     - core_clk
     - rising
     - 1106
   * - scan_in[7], scan_out[7]
     - B
     - core_clk
     - rising
     - 1106
   * - scan_in[8], scan_out[8]
     - B
     - core_clk
     - rising
     - 1106
   * - scan_in[9], scan_out[9]
     - B
     - core_clk
     - rising
     - 1107
   * - scan_in[10], scan_out[10]
     - B
     - rxb_clk
     - rising
     - 335
   * - scan_in[11], scan_out[11]
     - B
     - tx_clk
     - falling, then rising
     - 57

.. end generated chains

Spare cells
-----------

Release 1.4 carries 672 spare cells in 48 groups, about 5,800 um² or 1.5% of the placed cells, which serve no function of the release. They are there so that a functional change after tape-out can be made in the metal layers alone: the cells, the fill and every layer up to li1 stay, and only met1 to met4 wiring and its vias change. Each group holds a sdfrtp_1 register, two each of nand2_2, nor2_2, inv_2 and buf_4, a mux2_2, an a21oi_2 and an o21ai_2, and two conb_1 tie cells. Every input is on a tie net of its own group (D, SCD and SCE low, RESET_B high, all others low) and every output is open, so the spares draw only leakage and the register's clock pin power. Each register is clocked by an ungated core_clk leaf within 300 um that clocks no local port register, and is timed like the design's registers; the registers are on no scan chain. A leaf takes spare registers only while its clock pin slew at tt stays within sign-off's limit with the stubs (0.144 ns at most on the router's extraction, against 0.150 ns). A change that uses a register puts it on a chain or leaves it off with its reason, as the off-chain list of the layout does now.

The groups stand outside the link regions and the strips between them and the die's edges, off the memories and their 5 um halo, at least 10 um from every transmit cell and wire and from the receive capture columns, and under no met1 wire of another net, so that their pins can be reached in met1. ``frombork_htt_spares.txt`` lists every cell with its place and nets. Every logic cell but 1,756 of 45,857 has a group within 200 um. Those lie up to 470.7 um from one, in the middle channel between the memory rows, where released met1 covers nearly all free sites, beside the link corners, and where no nearby leaf has clock slew to spare for a stub (Block plan, Spare cells).

Release 1.5 uses 24 of the spare cells, in nine groups, for CrcFlood and revision 1, in metal alone (Block plan, CRC flood in metal alone). The two used registers (spare_34_reg for side A and spare_39_reg for side B) are on scan chains 2 and 9, and the other 46 stay off the chains. ``frombork_htt_spares.txt`` of release 1.5 gives each used cell's function, and a later change in metal has these cells left:

.. list-table::
   :header-rows: 1

   * - type
     - placed
     - used in release 1.5
     - left
   * - sdfrtp_1
     - 48
     - 2
     - 46
   * - nand2_2
     - 96
     - 4
     - 92
   * - nor2_2
     - 96
     - 0
     - 96
   * - inv_2
     - 96
     - 5
     - 91
   * - mux2_2
     - 48
     - 2
     - 46
   * - a21oi_2
     - 48
     - 4
     - 44
   * - o21ai_2
     - 48
     - 0
     - 48
   * - buf_4
     - 96
     - 7
     - 89

The two conb_1 cells of each group stay as ties. In groups 34 and 39 the tie of RESET_B has no load left, and its net is removed.

A spare register's clock stub loads its leaf, and so delays the leaf's other registers a little, and its leaf's driver loads the tree above it. No spare register is on a leaf that clocks a local port register (a register that a local port input reaches, or that reaches a local port output, through logic alone), so the local port's timing view stays within 0.006 ns of release 1.3's: the local outputs' latest clock to output is 5.175 ns at ss against 5.169 ns (2.814 against 2.811 ns at tt, 1.858 against 1.856 ns at ff), and the local inputs' hold is 2.325 ns at ss as in release 1.3. The hub should time release 1.4's view all the same. Release 1.5 changes no clock net, and its view is within 0.001 ns of release 1.4's (5.175 ns latest local output and 2.326 ns local input hold at ss).

Views and read-back
-------------------

``make handoff-readback`` reads each view of the set once with the kind of tool that takes it in, and writes its results to ``build/handoff/readback``. The abstract's pins are compared with the final DEF, and the GDS with the abstract. The abstract is read into the router around a wrapper netlist that instantiates the block with a port facing each pin, and the router connects every port to its pin. Each corner's timing view is read into the timer alone, and again in the wrapper, which is timed against the specification's budgets as the hub must time it (see Timing view). The functional constraints are read with the netlist and the parasitics of each corner, and the shift constraints with the ss parasitics. The target fails where the wrapper through a corner's timing view gives more than 0.010 ns more setup or hold slack than the netlist at that corner, at the local port's inputs or outputs or at either side's receive or transmit pins. ``make handoff-readback-fault`` shows the checks failing on an abstract with one pin on the wrong layer, on one with a pin moved into the block, on parasitics without one loaded net, on timing views whose clock to output does not fall from ss to ff, on an ss timing view whose arcs from tx_clk to side A's lanes are 0.05 ns faster, and on the ss timing view as the model writer leaves it, without derates.

Every run of the sign-off command empties its folder first. ``make signoff`` therefore copies the timing tables of its run to ``build/signoff_timing`` as soon as the run ends, with the SHA-256 of the DEF that the run read, and the read-back takes its sign-off columns from that copy. They stay empty, and the caption says why, when no copy is at hand or the copy is of another layout.

.. begin generated readback-files

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - view
     - read by
     - result
   * - abstract against the layout's DEF
     - comparison script
     - 0 differences in name, direction, layer or position
   * - GDS against the abstract
     - KLayout
     - 228 of 228 pins of the abstract have a label with pin shape and metal on their layer
   * - abstract in a wrapper
     - router
     - 226 nets from the wrapper's ports to the block's pins, 0 without a wire, 0 rule violations
   * - func constraints with the netlist and ss parasitics
     - timer
     - 75 warnings and 0 errors, of which 72 on exceptions that end on no endpoint; check_setup: 17 input ports missing set_input_delay, 2 output ports missing set_output_delay, 17 unconstrained endpoints; 1011 drivers without parasitics, of which 0 drive a load and 0 are not found in the netlist; worst setup 0.039 ns (sign-off 0.020), worst hold 0.056 ns (sign-off 0.024)
   * - func constraints with the netlist and tt parasitics
     - timer
     - 75 warnings and 0 errors, of which 72 on exceptions that end on no endpoint; check_setup: 17 input ports missing set_input_delay, 2 output ports missing set_output_delay, 17 unconstrained endpoints; 1011 drivers without parasitics, of which 0 drive a load and 0 are not found in the netlist; worst setup 0.084 ns (sign-off 0.063), worst hold 0.141 ns (sign-off 0.099)
   * - func constraints with the netlist and ff parasitics
     - timer
     - 75 warnings and 0 errors, of which 72 on exceptions that end on no endpoint; check_setup: 17 input ports missing set_input_delay, 2 output ports missing set_output_delay, 17 unconstrained endpoints; 1011 drivers without parasitics, of which 0 drive a load and 0 are not found in the netlist; worst setup 0.104 ns (sign-off 0.091), worst hold 0.072 ns (sign-off 0.088)
   * - shift constraints with the netlist and ss parasitics
     - timer
     - 0 warnings and 0 errors, of which 0 on exceptions that end on no endpoint; check_setup: nothing reported; 1011 drivers without parasitics, of which 0 drive a load and 0 are not found in the netlist; worst setup 3.753 ns (sign-off 3.857), worst hold 0.416 ns (sign-off 0.462)

.. end generated readback-files

In the functional mode the 72 warnings are those of the output cells' multicycles, which end on the data checks' gate inputs rather than on a register, and the release 1.0 sign-off's timer reported the same 72. The inputs without an input delay are the reset and scan ports, which are held by their maximum-delay bounds instead, and test_clk, which stands still in this mode. The outputs without an output delay are txa_clk and txb_clk, which carry the forwarded clocks. The unconstrained endpoints are those two outputs, the scan data input of the first flop of each chain and the first stages of the three reset status synchronizers, which the maximum-delay bounds from the scan and reset ports hold in place of a clock check.

The timing view gives these figures for the local port and the transmit pins, at each corner.

.. begin generated readback-liberty

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8. Times in ns from the clock edge at its pin, with no port delays.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - local input setup
     - -0.451
     - -0.389
     - -0.377
   * - local input hold
     - 2.326
     - 1.355
     - 0.953
   * - local output clock to output, latest
     - 5.175
     - 2.814
     - 1.858
   * - local output clock to output, earliest
     - 3.922
     - 2.127
     - 1.420
   * - tx_clk to transmit pins, latest
     - 1.288
     - 0.724
     - 0.494
   * - tx_clk to transmit pins, earliest
     - 1.072
     - 0.587
     - 0.394

.. end generated readback-liberty

Timing view
~~~~~~~~~~~

Each corner's timing view is one Liberty cell of the functional mode. Every delay arc stands twice, its early table in the group with ``sdf_cond : "1'b1"`` and its late table in the other, and a timer takes the earlier of the two on early paths and the later on late paths, as OpenSTA does. The delays carry the constraints' derates (0.95 early, 1.05 late) and a margin of 0.005 ns, which makes early delays shorter and late ones longer. The setup and hold checks carry the derates and are 0.020 ns tighter than the model writer makes them. The hub must read the view as follows, which is how the read-back's wrapper reads it:

- Both groups of each arc are read. A reader that keeps one group only loses the early or the late delays.
- No derate is added to the block's arcs or checks. Derating them again counts the block's variation twice, which would take about 0.16 ns from the transmit window at ss.
- Every input pin is driven by the hub's own driver, or given the transition that its driver produces, never an ideal edge, because the tables are indexed by the input transition. The read-back drives the pins with the cells that the hand-off constraints name.
- TXCLK is timed with clocks of the hub's own. Liberty cannot carry a generated clock, so the view gives txa_clk and txb_clk as outputs with an arc from tx_clk90. The hub creates a generated clock on each of these pins from tx_clk90 at the block's pin, dividing by 1, with propagated latency, and times each side's CAD and CTL pins against both edges of it with the specification's output delays (0.95 ns) and uncertainties. The generated clock then takes its early and late edges through the view's arc.
- The hub's registers at the local port are clocked at the reference register's time given under Clocks.

The release 1.0 views were written without derates and margins. Read in the wrapper at ss, they gave 0.140 ns of setup and 0.148 ns of hold slack at the transmit pins, against -0.018 and 0.001 ns on the netlist, and 3.061 against 3.008 ns of setup slack at the local port's outputs (release 1.0 read-back). The causes, measured on the release 1.0 layout, are these:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - cause
     - effect
     - remedy
   * - derates
     - The model writer derates the setup, hold and pulse width checks but none of the delays. The netlist derates both branches of the transmit window, about 1.6 ns each from tx_clk and tx_clk90 to the pins at ss, by 5%, so the nominal view was 0.156 ns optimistic in setup and 0.155 ns in hold there. The local port's clock to output, 5.4 ns at ss, lost 0.27 ns of setup slack when derated.
     - delay tables derated in the view
   * - input transition
     - The netlist's timing drives every input through the constraints' driving cell (sky130_fd_sc_hd__buf_4, buf_2 at the local port's inputs), which adds 0.02 to 0.05 ns and a transition of 0.04 to 0.07 ns at the clock pins, and 0.10 ns with 0.14 ns at the local port's inputs. The view is written without them and had been read with ideal edges. tx_clk and tx_clk90 see the same driver, so the window moved by 0.001 ns in setup and 0.011 ns in hold, while the local port's inputs gained 0.11 ns of hold slack.
     - the hub's own drivers, and the constraints' cells in the read-back
   * - generated clocks
     - txa_clk and txb_clk are generated from tx_clk90 at the block's pins in the netlist's constraints. The wrapper creates them the same way at its ports, and their edges come through the view's arc from tx_clk90, so they add no difference beyond that arc's derates.
     - none
   * - the writer's checks
     - With derated delays, the view still gave up to 0.003 ns more slack than the netlist at the transmit pins, and its checks up to 0.019 ns more hold slack at the local port's inputs and 0.012 ns at the receive pins at ss.
     - 0.005 ns delay margin, 0.020 ns check margin

The read-back compares the worst slack of each side's receive and transmit pins and of the local port's inputs and outputs, so a view that is optimistic only at pins that are not their group's worst is not caught.

The same budgets through the timing view, through the netlist with the hand-off parasitics and constraints, and in sign-off give these slacks at each corner.

.. begin generated readback-slack

Generated by ``make handoff-readback`` from the hand-off set of commit 6c973a8. Worst slack in ns against the specification's budgets, with the local port's budgets counted from core_clk at the reference register (early and late: 2.735 and 3.037 ns at ss, 1.518 and 1.690 ns at tt, 1.030 and 1.148 ns at ff). The sign-off figures come from the tables of the sign-off run on the layout whose DEF has the SHA-256 a69729f7b9995860, as copied to build/eco/crc_flood_signoff_timing after that run. The read-back fails where the timing view gives more than 0.010 ns more slack than the netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 12 12 12 12

   * - corner
     - pins
     - setup, timing view
     - setup, netlist
     - setup, sign-off
     - hold, timing view
     - hold, netlist
     - hold, sign-off
   * - ss_100C_1v60
     - local port inputs
     - 2.629
     - 2.708
     - 3.060
     - 0.476
     - 0.476
     - 0.516
   * - ss_100C_1v60
     - local port outputs
     - 3.184
     - 3.480
     - 3.516
     - 0.907
     - 1.212
     - 1.161
   * - ss_100C_1v60
     - receive pins, side A
     - 0.258
     - 0.273
     - 0.268
     - 0.482
     - 0.492
     - 0.499
   * - ss_100C_1v60
     - receive pins, side B
     - 0.249
     - 0.264
     - 0.257
     - 0.484
     - 0.491
     - 0.499
   * - ss_100C_1v60
     - transmit pins, side A
     - 0.048
     - 0.048
     - 0.079
     - 0.053
     - 0.056
     - 0.024
   * - ss_100C_1v60
     - transmit pins, side B
     - 0.038
     - 0.039
     - 0.020
     - 0.061
     - 0.063
     - 0.069
   * - tt_025C_1v80
     - local port inputs
     - 3.908
     - 4.007
     - 3.974
     - 0.176
     - 0.182
     - 0.218
   * - tt_025C_1v80
     - local port outputs
     - 4.364
     - 4.530
     - 4.549
     - 0.426
     - 0.601
     - 0.564
   * - tt_025C_1v80
     - receive pins, side A
     - 0.500
     - 0.518
     - 0.516
     - 0.595
     - 0.611
     - 0.615
   * - tt_025C_1v80
     - receive pins, side B
     - 0.495
     - 0.513
     - 0.509
     - 0.597
     - 0.611
     - 0.616
   * - tt_025C_1v80
     - transmit pins, side A
     - 0.086
     - 0.089
     - 0.110
     - 0.136
     - 0.141
     - 0.099
   * - tt_025C_1v80
     - transmit pins, side B
     - 0.079
     - 0.084
     - 0.063
     - 0.138
     - 0.144
     - 0.143
   * - ff_n40C_1v95
     - local port inputs
     - 4.435
     - 4.527
     - 4.502
     - 0.064
     - 0.072
     - 0.097
   * - ff_n40C_1v95
     - local port outputs
     - 4.846
     - 4.961
     - 4.972
     - 0.247
     - 0.370
     - 0.344
   * - ff_n40C_1v95
     - receive pins, side A
     - 0.584
     - 0.603
     - 0.602
     - 0.652
     - 0.669
     - 0.671
   * - ff_n40C_1v95
     - receive pins, side B
     - 0.579
     - 0.598
     - 0.596
     - 0.655
     - 0.671
     - 0.674
   * - ff_n40C_1v95
     - transmit pins, side A
     - 0.102
     - 0.107
     - 0.118
     - 0.162
     - 0.169
     - 0.134
   * - ff_n40C_1v95
     - transmit pins, side B
     - 0.098
     - 0.104
     - 0.091
     - 0.165
     - 0.172
     - 0.163

.. end generated readback-slack

At the receive and transmit pins the timing view follows the netlist to within its margins. At the local port it gives less slack than the netlist, most of all at the outputs, where the wrapper counts the output budget from the reference register's early arrival for setup and from its late arrival for hold, as a hub register clocked at that time is checked, while the netlist's constraints count from the late arrival for setup and the early one for hold. The difference is the spread between the two arrivals, which the caption gives. The hand-off parasitics come from the router's extraction, and sign-off from its own, which explains most differences between the netlist and sign-off columns.

Sign-off's table keeps only the worst path of each endpoint, so its column can miss a port's worst path. In the release 1.0 read-back at ss, the netlist's worst local input path runs from loc_in_valid to the loc_in_ready register (2.173 ns), where sign-off's worst path starts at a register (2.214 ns), and the sign-off column shows the next endpoint, loc_cfg_units[2] (2.523 ns).

Configuration software
----------------------

From release 1.3, bit 3 of each link register (8'h44 for side A, 8'h48 for side B) is CrcForce, which makes the side stomp every CRC dword that it sends, so that the partner's CRC error logging can be tested (Interface specification, CRC force). The link stays up while the bit is set, and only core_rst_n clears it.

Release 1.5 is revision 1: the Revision ID (8'h08, bits [7:0]) reads 8'h01, where earlier releases read 0. Revision 1 adds CrcFlood, bit 1 of each link register, for systems that treat a CRC error as fatal (Interface specification, CRC flood). While a side's CrcFlood is 1, a CRC error that the side's receiver finds also takes the side's link down, as a protocol error does. A partly received packet is aborted, LinkFail is set and both partners train again. CrcErr, the CRC error counter and the stomp of the far side's next CRC dword act as they do without the bit, and while the bit is 0 nothing changes. Only core_rst_n clears it. On revision 0 bit 1 reads 0 and ignores writes, so software reads the Revision ID first and uses CrcFlood only on revision 1 or later.

Release 2.0 is revision 2, a new layout of the block with less power at full traffic. Its Revision ID reads 8'h02. Its registers, bits and behaviour at the ports are those of revision 1, so software treats revision 2 as revision 1.

A write that clears the RW1C bits of a link register (LinkFail, CrcErr, ProtErr) also writes its RW bits, and a write of all ones sets both CrcForce and CrcFlood. The values below write 0 to every RW bit, EndOfChain included. Where EndOfChain or another RW bit must keep its value, software reads the register, changes the wanted bits and writes it back, which works on every revision.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - revision
     - clear value
     - RW bits written as 0
   * - 0 (releases 1.3 and 1.4)
     - 32'hFFFFFFB7
     - CrcForce (bit 3), EndOfChain (bit 6)
   * - 1 and 2 (from release 1.5)
     - 32'hFFFFFFB5
     - CrcFlood (bit 1), CrcForce (bit 3), EndOfChain (bit 6)

The release 1.3 value, 32'hFFFFFFB7, has bit 1 set. On revision 1 it sets CrcFlood, so that the next CRC error on that side takes the link down and both partners train again. Software that clears the status with 32'hFFFFFFB7 must be changed to 32'hFFFFFFB5, or to a read, change and write back, before it runs on revision 1 or 2.

A partner that stomps every CRC dword, because its own CrcForce bit is set or because it stomps after its own receive errors, makes the receiver find a CRC error at every window. With CrcFlood set, the link then goes down at every window, at the first CRC dword after each link up, and trains again for as long as the partner stomps. CrcForce on one end of a link and CrcFlood on the other must therefore not be set together unless that is wanted.

Open items
----------

No item of the release 1.3 sign-off is open, and the sign-off pending list is empty. Each transmit pin is driven by its output cell's pin inverter, a clkinv_4 for the lanes, whose transition is at most 0.073 ns at ss with the specification's 15 fF (lane report, release 1.2). A hub load above 15 fF slows the pin and must be timed on the netlist.

The SRAM read paths, the power and the IR drop rest on the SRAM's typical-only model and are estimates.
