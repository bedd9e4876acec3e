Releases
========

A release is a commit from which a fresh clone, with an empty build folder, was built and signed off by ``make signoff SIGNOFF_ARGS=--record``, and signed off again with ``--release`` on the same build. The run record of each release gives its sign-off lines, its figures and what failed or went unchecked.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 25 15

   * - release
     - commit
     - change
     - sign-off
     - run record
   * - 1.0
     - 167f6a5
     - the frozen RTL, with the transmit complement chains and the ECO rounds that set TXCLK's delay
     - not signed off: the transmit window missed setup and hold at ss by 2 ps
     - Release 1.0
   * - 1.1
     - 3fce785
     - layout only: the transmit branches rebuilt without the shared port buffer, the trim pairs and the output buffers
     - not signed off: the electrical check's buffer or pad at each switching port, on 20 transmit pins
     - Release 1.1
   * - 1.2
     - 4e9b59b
     - a clkinv_4 at each transmit pin, in the output cell and the layout
     - signed off
     - Release 1.2
   * - 1.3
     - 39fde1a
     - the CrcForce bit of each link register, as a functional ECO on release 1.2's layout
     - signed off, two configurations
     - Release 1.3
   * - 1.4
     - 3db349a
     - 672 spare cells on release 1.3's layout, for later changes in metal alone
     - signed off, three configurations
     - Release 1.4
   * - 1.5
     - 0f086fe
     - CrcFlood and revision 1 in metal alone, with 24 of release 1.4's spare cells
     - signed off, four configurations
     - Release 1.5
   * - 2.0
     - ab6e43a
     - revision 2: release 1.5's function in the RTL, Revision ID 8'h02, clock gates on the SRAM ports and core_clk banks, and the spare groups placed by the flow
     - signed off, SIGNOFF PASS with --record and --release, power 123.72 mW; every project check passed
     - Release 2.0
   * - 2.1
     - 7b8fdf1
     - revision 2 with nine function repairs in the RTL (resets at the transmit pins, credits at link up, egress order, replay order, a far link lost for good, receiver reset crossing, stomp across tx_rst_n), and a new layout from the same flow
     - signed off, SIGNOFF PASS with --record and --release, power 123.16 mW; every project check passed
     - Release 2.1
   * - 2.2
     - 1e6fa96
     - release 2.1 with one more function repair in the RTL (link-pool packets kept behind a kept hub packet at end of chain), and a new layout from the same flow
     - signed off, SIGNOFF PASS with --record and --release, power 124.05 mW; every project check passed
     - Release 2.2

Release 2.2
-----------

Release 2.2 is release 2.1 with the repair of the Design review's T12 and its test in the bench. At end of chain with the far link down, a kept hub packet at the head of the forwarding records starts one lap of the records, in which the link-pool packets kept behind it are taken as at end of chain and the other kept records keep their order, so each kept request is answered with nxa and each kept posted packet frees its buffers. The Interface specification's rules are unchanged. The Revision ID stays 8'h02. The layout is new, from release 2.1's flow, constraints and floorplan.

Release 2.1
-----------

Release 2.1 is revision 2 with the function repairs of the Design review's T3 to T11, each with its test in the bench. tx_rst_n and core_rst_n now reach each transmitter through synchronizers, so the pins change to DOWN at a dword boundary and the core knows which dwords left. The transmitter releases credits only once its receiver is up, a request for config_regs waits while loc_out holds a beat, kept packets keep their first order across any number of link downs, the link-pool packets of a far link down for 4,096 cycles are taken as at end of chain, the receiver reset acts in the core alone, and a stomp is spent only by a CRC dword that left the pins whole. The Interface specification states each changed rule. The Revision ID stays 8'h02. The layout is new, from release 2.0's flow, constraints and floorplan.

Release 2.0
-----------

Release 2.0 is revision 2, a new layout of the block for the hub's next spin. Its RTL, model, bench and design description take the CRC force and CRC flood patches as released in 1.5, and the Revision ID reads 8'h02 in the RTL and the model alike. Each SRAM port's clock and the read register of each SRAM wrapper stand behind clock gates on their enables, and so do the core_clk register banks of the Block plan's table (Power recovery (revision 2)), 260 gates in all, each driving its bank through one level of leaf buffers. The 48 spare groups are placed by the flow after global placement, reach first, with met1 blocked over them while the other nets route. Ports, clocks, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 1.5's.

Release 2.0 is commit ab6e43a. Its first candidate, commit 26dc027, was signed off but missed the Block plan's core_clk insertion and skew targets at ss; commit 707fe75 rebuilt the gated banks' clock tree with leaves cut by their estimated load and delay stages ahead of early gates, and commit ab6e43a made the hand-off timing view's checks 0.030 ns tighter (run record Release 2.0). On the sign-off workload it draws 123.72 mW against release 1.5's 170.29 mW.

The configurations, patches, edits and fault targets that only revision 1's changes used (``frombork_htt_crc_force``, ``frombork_htt_spares``, ``frombork_htt_crc_flood``, ``eco/`` and their edits) left the tree at commit 655cc53 and stay at commit 0f086fe. The held-net route, splice and final stages, the window, transmit and mask compares and the spare check stay for a later change in metal on revision 2. ``make signoff`` signs off ``frombork_htt`` alone.

Release 1.5
-----------

Release 1.5 adds the CrcFlood bit of each link register, which takes the side's link down at a CRC error while it is set, and moves the Revision ID to 1 (Interface specification, CRC flood). The change is made in metal alone on release 1.4's layout with 24 of its spare cells in nine groups: no cell is added, removed, moved or resized, the fill and every layer below li1 stay, li1 merges to the same shapes, and only mcon, met1 to met4 and via to via3 change. The RTL, model and bench change is a patch under ``eco/crc_flood`` applied after the CRC force patch to a copy, and ``make`` still builds releases 1.2, 1.3 and 1.4 exactly.

The sign-off configuration is ``frombork_htt_crc_flood``. Its frozen start is release 1.4's final layout, of which it keeps the ports, pins, pin order, outline, placement, base layers, clock tree, met5 and via4, and its goals hold cells added, removed, moved and resized at 0 and nets rerouted at 56, the edit's count. The mask compare holds every layer below li1, li1, via4 and met5 equal by XOR and each new mcon inside its pin's li1, and the spare check lists the used cells by function. Release 1.5's hand-off set, in ``build/eco/crc_flood_handoff``, comes from the CRC flood layout, with the spare list that marks the used cells (run record Release 1.5).

The SHA-256 of release 1.5's four final DEFs (release 1.2's flow, CRC force, spares and CRC flood) are recorded in ``runs/release_1_5.sha256``. ``make release-1.5`` builds the four layouts again from commit 0f086fe in a work tree under ``build/`` and compares each final DEF with its digest, so the database that the hub tapes out stays buildable from the repository (run record Release 1.5, Final layouts).

Release 1.4
-----------

Release 1.3's layout is the layout that the hub tapes out. Release 1.4 adds 672 spare cells to it, so that a later functional change can be made in metal alone: the cells, the fill and every layer up to li1 stay unchanged, and only met1 to met4 and their vias change. The spares were added as one more ECO on release 1.3's final database. The RTL, the ports, the pins, every released cell and every released wire but those of the 46 clock leaves that the spare registers join are unchanged, and ``make`` still builds releases 1.2 and 1.3 exactly.

The spares are 48 groups of fourteen cells (a sdfrtp_1, two each of nand2_2, nor2_2, inv_2, buf_4 and conb_1, and a mux2_2, an a21oi_2 and an o21ai_2), about 5,800 um² and 1.5% of the placed cells, and they raise the utilization from 46.4% to 46.5%. They serve no function of release 1.4 (Block plan, Spare cells, with the picture of the group places). Every input is tied by the group's own conb_1 cells and every output is open. Each spare register is clocked by an ungated core_clk leaf within 300 um that clocks no local port register and has clock slew to spare for the stub, and stays off the scan chains.

The sign-off configuration is ``frombork_htt_spares`` (``signoff/frombork_htt_spares.toml``). Its frozen start is release 1.3's final layout, of which it keeps the ports, pins, outline, placement, netlist and clock tree, and its goals bound the ECO's size. The ECO (``flow/eco``, driven by ``flow/eco_spares.mk``) adds 672 cells, removes, moves and resizes none, and reroutes 190 nets (144 tie nets and 46 clock leaves) with every other net's wiring held as released. The transmit structures are unchanged, with no new or rerouted wiring within 10 um, and the transmit window's 24 checks equal release 1.3's at ss, tt and ff on the same extraction. The spare check holds every group to the plan and writes the spare list, which joins release 1.4's hand-off set in ``build/eco/spares_handoff``.

A first release run at commit c428000 also ended in SIGNOFF PASS for all three configurations, but two of its spare registers sat on leaves of local port registers and moved the local port's timing view. That layout is not handed off, and release 1.4 was made again from commit 3db349a (run record Release 1.4).

Release 1.3
-----------

Release 1.3 added the CrcForce bit of each link register as a functional ECO on release 1.2's layout and was signed off for both configurations. Its record lists one surviving change of the new logic, 13 of 14 caught. From commit f6d503c the ECO's bench checks the cycle rule of CrcForce at W, W + 1 and W + 2, and ``make eco-mutants`` at that commit catches 14 of 14.
