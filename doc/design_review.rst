Design review
=============

The plan was reviewed before design work by working concrete cases through it. The table keeps each fault that was shown, its severity, the change made, and the testbench run or layout run that covers it. Testbench runs are named by their ``+test=`` argument. No id repeats across the tables of this document.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 64-byte posted writes arriving at full rate, the P data SRAM's write port is busy 16 cycles in 18, so a hub packet for the same SRAM takes about 115 cycles to store. Eligible at its command, it fills the far link with NOPs. Eligible only when complete, it gets one slot in six.
     - serious
     - An 18-dword receive staging buffer per side lets a hub packet be written whole. A hub packet is eligible only when complete, and the credit loop keeps the receive rate below the write port's capacity.
     - ``local``, saturated forwarding with insertion in the same channel
   * - R2
     - A broadcast decoded to one destination never reaches either the hub or the downstream chain.
     - serious
     - Destinations are a set. An upstream broadcast goes to the far side and the local port and is freed after both have read it.
     - ``ordering``, broadcasts among forwarded writes
   * - R3
     - A throughput figure taken as sent over received dwords reads near 100% for a tunnel that forwards at half rate.
     - serious
     - link_pct counts packet dwords sent per 100 core cycles on each link with both partners sending whenever they hold credits.
     - ``workload``, goal bench_link_pct
   * - R4
     - Claiming downstream requests by address lets a doorbell write to the hub pass the device's earlier posted write to the host, and a claimed peer-to-peer read has no return route.
     - serious
     - Only packets from the upstream side are claimed. Everything from downstream is forwarded.
     - ``ordering``, downstream write followed by a downstream write to a hub window address
   * - R5
     - A receiver reset in the middle of a cut-through packet leaves the far transmitter waiting for data and holds the entry, the slot and the read port. Buffering whole packets instead misses the 16-cycle latency limit.
     - serious
     - The rest of an aborted packet is filled, marked and ended by tx_link or on the local port.
     - ``reset_rx``, receiver resets in each cycle of a forwarded and of a claimed packet
   * - R6
     - Clearing only the FIFO write pointer on a receiver reset lets the read side, racing the reset status, read stale words and decode a duplicate posted write.
     - serious
     - A receiver reset no longer clears the FIFO pointers. It stops the write side, and the core side learns of it through a synchronizer and clears its receive state synchronously. Only the core reset clears both pointers, asynchronously on both sides.
     - ``reset_rx``, receiver resets in each cycle of a pointer update
   * - R7
     - With local credits per channel only, two posted writes for a side whose link is down fill the shared pool and block a read response for the other side. A core reset alone leaks or doubles the hub's credits.
     - serious
     - Six credit counters (channel by destination side), credit returns that name the side, and a credit initialization output.
     - ``local`` with one link down while the hub sends to both sides, ``reset_core`` while the hub holds credits
   * - R8
     - A configuration write that makes B upstream has its TgtDone sent towards B, and the host times out.
     - serious
     - Each configuration response leaves on its request's side. The upstream bit applies to packets decoded after the write.
     - ``config``, upstream switch with a read in flight
   * - R9
     - tx_clk and tx_clk90 share no path, so 5% derate applies to both in full. Branches to mid-height of the west edge through two muxes fail setup by 0.36 ns and hold by 0.55 ns at ss.
     - serious
     - Link pins and tx_phy at the southern end of each edge, both clock pins at the south middle, no mux on the output select or TXCLK path, matched strong-buffer chains, a deliberate TXCLK delay of about 50 ps, branch delay under 1.3 ns.
     - In the run of the final sign-off and RTL freeze, the per-lane skew report puts all 18 transmit lanes within -0.126 to +0.072 ns at ss and -0.047 to +0.026 ns at ff without derates. Sign-off's transmit window fails setup at ss (-0.131 ns, 18 of 94 endpoints) and tt (-0.018 ns), open under D1.
   * - R10
     - Mux-D scan flops and a mux2 test mux leave each receive lane a 110 ps window for its clock minus data offset.
     - serious
     - Capture flops without a scan mux, receive test muxes with equal rise and fall delays, data delays built from the clock branch's cell types.
     - In the run of the final sign-off and RTL freeze, the per-lane skew report puts all 18 receive lanes within +0.027 to +0.064 ns at ss and +0.009 to +0.038 ns at ff. Sign-off's slack check has no receive port endpoint that misses setup or hold at ss, tt or ff.
   * - R11
     - The read port's address pins lie on three edges of the macro, which adds about 0.35 ns to the arbiter's cycle if the address logic sits on one side.
     - minor
     - Each macro's right edge faces a vertical channel, and the detour is budgeted in the arbiter's cycle.
     - placed timing of the arbiter to SRAM address paths

Second review
-------------

A second reading of the plan and the requirements gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At the end of the chain, or with side B's link never trained, a configuration read from the host to a missing device is routed to side B and never answered. More such reads fill the non-posted queue and block requests for the hub.
     - serious
     - End of chain: while the far link is not up or its EndOfChain bit is set, a non-posted request routed there is answered by config_regs with an nxa error, and posted requests and responses are discarded.
     - ``errors``, side B never trained
   * - C2
     - The ordering rules were given only to the forwarding arbiter. A posted write to a hub window followed by a read with PassPW clear could leave on the local port in the wrong order when the hub has non-posted but no posted credit.
     - serious
     - The egress stream obeys O1 to O4 with the same tags, selected by buffer_manager's egress sequencer.
     - ``local``, egress ordering across channels
   * - C3
     - A receiver reset cleared side A's receive state in the core asynchronously, so a command being handed to buffer_manager at the clock edge could be stored with a torn slot or destination.
     - serious
     - The core side sees each receiver reset only through a two-stage synchronizer and clears its receive state synchronously. No core register has a receiver or transmit reset on its asynchronous pin.
     - ``reset_rx`` in each cycle of a packet, crossings check
   * - C4
     - After core_rst_n alone, the hub had no signal to advertise its receive buffers again, so egress stopped for good.
     - serious
     - loc_out_cred_init, during which both ends drop partial packets and clear the counters of both directions, after which each end advertises its free buffers.
     - ``reset_core`` while the hub holds credits
   * - C5
     - An aborted packet whose command was already sent could not be marked as an error on the link, so its filler would be written as good data downstream.
     - serious
     - tx_link stomps the periodic CRC of every window that contains filler, so the partner sees a CRC error.
     - ``reset_rx``, filler window CRC checked by the partner model

Review of the changed plan
--------------------------

The plan was reviewed again after the transmit output cell, the receive lane bounds, the reset of the receive FIFO, end of chain, credit initialization and link training were added.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The transmit branch of one clkbuf_16 driving 1.6 mm and nine lanes has a 0.59 ns transition, which slows the nand2 selector to 0.37 or 0.54 ns by output direction. Setup plus hold at a TXCLK edge is then -0.14 ns, whatever the TXCLK delay.
     - serious
     - Each branch's run splits at the side's corner into a select and a complement chain, which replace the output cells' select inverters, the TXCLK cell has its own tie, and an ECO stage sets the TXCLK delay from sign-off's parasitics (W1 to W5). Sign-off's window with 5% derate on both branches went from -0.131 ns to +0.003 ns at ss on the layout without the reset tree, and release 1.0 ended 0.002 ns short in setup and hold at ss. Release 1.1 rebuilt the branches without the shared port buffer, the trims and the output buffers (U1 to U8): sign-off keeps 0.052 ns of setup and 0.050 ns of hold at ss. Closed.
     - per-lane skew report at ss and ff, release 1.1 sign-off
   * - D2
     - met4 runs vertically in this kit and carries the vertical straps, so a horizontal transmit clock run on met4 crosses about 29 straps.
     - minor
     - The transmit clock runs use met3.
     - clock routing of the transmit branches
   * - D3
     - The upper bound of 2.2 ns for the tx_clk register branch left out OCV and uncertainty. At 2.2 ns the rise register misses its select edge by 0.31 ns.
     - minor
     - The register branch is built for 1.2 to 1.9 ns, with tx_link's output registers and the transmit reset synchronizer in each side's link region. The output cells' data check passes in the final sign-off.
     - sign-off timing of tx_phy
   * - D4
     - With the receive test muxes in clock_reset at the middle of the south band, each capture branch runs about 3 mm, far over its 1.0 ns limit, and every data lane would have to copy it.
     - minor
     - Each side's receive clock mux and its receive reset synchronizers are placed at that side's receive pins.
     - placement script, per-lane skew report
   * - D5
     - Two tunnels face each other. One enters UP after seeing SYNC while the other restarts training. The second then waits forever for an ALIGN that the first, already in UP, never sends again.
     - serious
     - A byte that is neither SYNC nor ALIGN restarts the search for SYNC, and a transmitter that has been in UP for 255 cycles while its receiver is not takes the link down.
     - link tests of both sides looped back, ``reset_rx``
   * - D6
     - The DOWN pattern (CTL 0, CAD 0) completed a partly received packet with zero data, which was then stored and forwarded as good.
     - serious
     - The DOWN dword has unequal CTL bits (1 on bytes 0 and 2), so the first one aborts the packet.
     - ``reset_rx`` and ``reset_tx`` in mid-packet
   * - D7
     - Packets buffered for a far link that goes down and stays down hold the partner's credits for good. Setting EndOfChain afterwards does not free them, so no posted write with data can enter on the other side.
     - serious
     - The end-of-chain rule applies to buffered packets once the far side's EndOfChain bit is set. The far stream's heads are taken in order without credits and are not sent. Posted requests and responses are freed and their credits released, and non-posted requests move to the local stream, where config_regs answers them with nxa.
     - ``end_of_chain``, side B taken down with packets buffered for it, then EndOfChain set
   * - D8
     - When the rest of a dropped cut-through packet arrived after the far link had trained again, it was sent as the first dwords after ALIGN and took the link down again.
     - minor
     - tx_link drops the forwarded stream up to the last dword of the packet that was in progress at the link down, also when the link is up again.
     - link tests with resets in mid-packet

Review of the transmit branches
-------------------------------

The transmit branches were changed after the final sign-off of the frozen RTL (Design review, D1): the output cells' select inverters are taken out in the layout in favour of a complement chain at each side's corner, the forwarded clock cell has its own tie cell, and the forwarded clock's delay is set after routing by an ECO stage. The changed sections of the plan were reviewed by working the window, the register checks, the glitches and the test modes through the Liberty data at the three corners.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A complement chain of a clock inverter lead and a clkinv_16 against a select chain of a clock buffer lead and a clkinv_16 meets it on one tx_clk edge only. With clkbuf_8 and clkinv_2 the spread is -1 ps after the rising edge and +100 ps after the falling one, and the worst of the four checks at ss is -0.011 ns before lane mismatch, whatever the forwarded clock's delay.
     - serious
     - The leads are chosen from clock and plain buffers and inverters for the smaller spread after the worse edge, and the ECO stage has inverter pairs at both clock pins, which shift one edge against the other.
     - sign-off output checks at ss, tt and ff, per-lane report
   * - W2
     - The targets table still gave the transmit branches as at most 1.0 ns with TXCLK 0.12 ns later, which at L of 1.5 ns leaves hold at -0.026 ns.
     - minor
     - The row gives about 1.5 ns and a delay set after routing.
     - plan
   * - W3
     - Another size of a root inverter moves the window by 0.22 ns at ss and slows the edge at the corner, which is no fine step.
     - minor
     - The ECO stage sizes no root inverter. It sizes the inverter pairs at the clock pins, the lanes' chains at the corner and the forwarded clock's lead, output gate and output buffer.
     - ECO stage summary
   * - W4
     - The ECO stage needs sign-off's extracted parasitics, which a clean build does not hold, and its changes are routed again after the measurement.
     - minor
     - Each ECO round runs sign-off's slack check on its input layout for the parasitics and makes its changes in place. Two more rounds correct what the routing of the one before moved, every result is measured from its own parasitics, and the best is the final layout. make signoff builds all of it from a clean checkout.
     - make signoff from a fresh clone
   * - W5
     - The plan named no exception for the paths from the rise and fall registers through the gates to the pins, which static timing would time against TXCLK.
     - minor
     - The constraints hold them false with a written reason, and the plan states it.
     - sign-off exceptions check

Review of the transmit branches after release 1.0
-------------------------------------------------

Release 1.0 missed the transmit window at ss by 2 ps in setup and hold. The branches were rebuilt without the shared port buffer, the trim pairs and the output buffers, with drivers of their own at each clock pin and the forwarded clock's delay set by sizes chosen at the clock tree (Block plan, Transmit timing). One reviewer read the changed sections against the requirements and the rest of the plan, in three passes (ordinary operation, limits and modes, budgets), and checked the figures on the Liberty data and on the timing of the layout then at hand, whose sign-off slack check gave +0.049 ns of setup and +0.064 ns of hold at the transmit pins at ss.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - With the shared port buffer and the trims gone the selects arrive 0.4 ns earlier, at about 0.94 ns, but the tx_clk register branch still ran 1.9 to 2.3 ns. The rise and fall registers then settled only 0.049 ns ahead of the selects that pick them at ss, the block's worst functional setup, and an ECO round that brought a select earlier would have failed it unseen.
     - serious
     - The register tree starts at each trunk's end without a root buffer of its own, a stage less, and the buffer at the pin is a clkbuf_2. The plan gives the bound on the branch from the earlier selects. The check keeps 0.27 ns at ss on the router's extraction of the released layout.
     - sign-off slack at ss (tx_phy data checks, the worst functional setup apart from the ports is 0.251 ns), run record Release 1.1
   * - U2
     - The sign-off command's port buffer item passes tx_clk90, whose pin meets two inverters, so an inverter pair at each transmit pin would likely pass it, and a tool row claims more than was shown.
     - serious
     - The stages that put a buffer or inverter at the pin were timed on the Liberty data (Block plan, Output cell): the lightest adds 0.14 ns, which takes TXCLK's branch past 1.4 ns. The row now gives these figures, and the stand-in check holds the pin's transition to the plan's 0.15 ns.
     - signoff/pending, lane report, ``tests/liberty/output_stage.tcl``
   * - U3
     - The 0.03 ns margin was not derived. Sign-off's extraction moved side A's checks by 0.017 to 0.018 ns against the router's, so a layout balanced to 0.03 ns in the flow would keep about 0.013 ns in sign-off.
     - minor
     - The plan derives the margin from that difference and the ECO's step. The runs were then given three times their layers' spacing, after which the two extractions differed by 0.013 ns at most on the released layout.
     - sign-off slack beside the flow's window report, run record Release 1.1
   * - U4
     - TXCLK's cells now differ in size from the lanes', so d changes with the corner (+0.045 ns at ss, about -0.03 ns at tt and ff), and tt kept 0.052 ns of setup against 0.049 at ss while the flow timed ss alone.
     - minor
     - The window is timed at ss, tt and ff after routing, and the final layout is the best over the three. The plan no longer calls TXCLK's branch a copy of the lanes', and gives L at ff as 0.37 of ss.
     - window reports at three corners, sign-off slack at tt and ff
   * - U5
     - tx_clk's pin carried 33.6 fF against tx_clk90's 27.6 fF, because of the register branch's clkbuf_16, so a weak driver in the hub delays tx_clk more than tx_clk90.
     - minor
     - The register branch takes a clkbuf_2 at the pin, and the integration notes give both pins' capacitance.
     - timing view read-back
   * - U6
     - Some Liberty figures in the plan were off or paired the wrong way (nand2_2 with buf_8 takes 0.312 ns rising and 0.345 ns falling), and the pending row and the plan gave different costs for a buffer.
     - minor
     - The figures are written by a committed script and quoted as a table, and the row agrees with it.
     - ``tests/liberty/output_stage.tcl``
   * - U7
     - At L = 1.4 ns and a spread of 0.05 ns a launch edge's two checks share only about 0.07 ns, so the limits alone leave 0.03 ns per check only with d exact.
     - minor
     - The plan says so, and the layout keeps well inside both limits (release 1.1: L at most 1.301 ns, spread at most 0.022 ns).
     - lane report, Branch budget
   * - U8
     - Comments in the clock tree script and the settings, and the integration notes, still described the release 1.0 branches and ECO.
     - minor
     - Updated.
     - reading

Checked and not a fault: the window formulas and the constraints' output delays; the stage table's sums against L; the transfer from core_clk to tx_clk (setup at least 1.08 ns at ss, hold at least 0.39 ns at ff); the registers' hold against the shutting select (at least 0.46 ns at ff); shift-mode hold at the transmit pins; that the two sides share no cell.

Review of the transmit pin inverter
-----------------------------------

Release 1.1 left one sign-off item open: the electrical check asks for a buffer or inverter at every switching port, and the transmit pins were driven by the selector's output nand2. Each output cell now ends in a clkinv_4 that drives its pin, and the selector takes the registers' inverted data, so that the branch grows by one inverter (Block plan, Transmit timing, Output cell). One reviewer read the changed sections and the RTL, constraint and flow changes against the requirements and the rest of the plan, in three passes (ordinary operation, limits and modes, budgets), recomputed the Liberty figures with OpenSTA and read the reports of the first layout with the pin inverter.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Behind the pin inverter a pin falls after the select chain's own edge and rises after the complement chain's, the reverse of before. The clock tree stage still timed each chain on the other chain's pairs of edge and pin direction, so every size of the local inverter gave the same figures, and it read the forwarded clock from the select chain's sweep, although TXCLK now follows the complement chain.
     - serious
     - The pairs are swapped and the forwarded clock is read from the complement chain's sweep.
     - clock tree report of the transmit chains, whose rows now differ by local inverter; window reports after routing
   * - V2
     - On the first layout with the pin inverter TXCLK's branch on side B ran 1.415 ns after its rising and 1.439 ns after its falling edge at ss, over the plan's 1.4 ns, and the lanes grew by 0.08 to 0.14 ns, since nothing in the searches held L.
     - serious
     - The driver and chain searches at the clock tree and in the ECO charge a lane latest delay over 1.35 ns, and TXCLK's size search a branch over 1.4 ns, both without derates. With V1 mended the branches run 1.305 to 1.363 ns.
     - lane report at ss (branch rows), Branch budget, run record Release 1.2
   * - V3
     - The plan chose the clkinv_4 by comparing a whole-selector figure with a two-stage one. What the pin stage adds to the spread is how far the select and complement paths part after each edge, which the plan did not give.
     - minor
     - The script times both paths of each selector whole, and the plan gives the table (the clkinv_4 leaves about 0.02 ns that no chain size removes, the inv_4 0.08 ns).
     - ``tests/liberty/output_stage.tcl``
   * - V4
     - The clkinv_2 left TXCLK's pin 0.139 ns of transition at 18 fF and 0.152 ns at 20 fF at ss, and the output row put the pin inverter sixth from the edge, about 6 um more wire on the pin.
     - minor
     - The clkinv_2 is no longer among TXCLK's pin inverters, and the row starts with the pin inverter at the edge.
     - lane report, pin rows at ss and ff
   * - V5
     - The data inverters delay the registers' data at the gates by about 0.06 ns at ss, which the plan's margin of the data checks did not count.
     - minor
     - The plan states it. Sign-off's setup report of the release layout gives the data checks' figure (Transfer from core_clk to tx_clk).
     - sign-off slack at ss, tx_phy data checks
   * - V6
     - The plan's glitch text still held for the nand2 output: with the inverted data the pin pulses high only when both registers hold 0, which in the DOWN and SYNC patterns is every CAD lane of a side.
     - minor
     - Rewritten.
     - reading
   * - V7
     - The integration notes, the README and the pending row still said that the nand2 drives the pin.
     - minor
     - Updated. The pending row was removed once sign-off's electrical check passed the 20 pins on the new layout.
     - sign-off electrical check, run record Release 1.2
   * - V8
     - The lane report's driver check had never been seen to fail.
     - minor
     - A damage case puts a buffer between a lane's pin inverter and its pin, and ``make reports-fault`` looks for that pin's failing row.
     - ``make reports-fault``
   * - V9
     - TXCLK's size search grows from 315 combinations to about three times that with a pin inverter of three sizes.
     - minor
     - With the clkinv_2 gone it times 630, and the clock tree stage takes about 2.5 minutes.
     - clock tree stage log

Checked and not a fault: each lane's pin carries the rise register while tx_clk is high and the fall register while it is low; TXCLK keeps tx_clk90's sense with the high gate held low and the low gate high, as the RTL cell does with 1 and 0; the idle and reset patterns at the pins; the false paths and data checks at the gates' A inputs still cover the paths through the data inverters; shift-mode paths keep ample margin.

Review of the CRC force ECO
---------------------------

Release 1.3 adds the CrcForce bits as a functional ECO on release 1.2's layout (Block plan, CRC force ECO). The plan of the change was reviewed before the ECO flow was written (E1 to E7). Once it ran, one reviewer read the specification's new section, the RTL patch, the ECO scripts, the sign-off configuration and the built ECO layout against the requirements, worked the set and clear sequences through the patched RTL cycle by cycle, traced the netlist edit gate by gate, and compared the start and ECO layouts net by net with scripts of their own (F1 to F6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Copying the changed registers' fan-in cones from the new synthesis and sweeping the released gates that go dead fails the frozen placement, which counts every missing start cell as removed.
     - serious
     - The edit adds cells and reconnects pins, and removes none. A cells_removed goal of 0 holds it.
     - sign-off frozen check and goals of the ECO configuration
   * - E2
     - The stomp select sits in tx_word's next state, whose cone is 200 to 350 cells a side and would undo the released sizing beside ``tx_phy``.
     - serious
     - The bit acts on stomp_pending's next state, and the specification states the extra stomped CRC dword after the bit is cleared. The ECO adds 10 cells.
     - goals cells_added (at most 20), sign-off equiv and rtl checks, ``make eco-equiv``
   * - E3
     - Each force register drives loads 1.2 to 1.5 mm apart; a dfrtp_1 on 0.16 pF gives about 1.7 ns of transition at ss, past the constraints' 1.5 ns.
     - serious
     - Repair runs on the new nets alone, with released cells and nets held. It put a buf_4 and a buf_6 on the force nets, which run 1.15 and 1.72 mm.
     - sign-off electrical and antenna checks of the ECO
   * - E4
     - About 110 um of new wire beside a forwarded clock run at the runs' spacing adds the 5 fF that moves the window by 0.005 ns, while the runs' own wiring stays as it was.
     - serious
     - New cells are kept 5 um from the transmit cells, every other net's wiring is held while the changed nets are routed, and obstructions keep new wires 1.5 um from the transmit wiring on its layer and the layers next to it. A compare of the transmit structures and the window rule stay as guards.
     - ``make eco-compare`` and its fault target, window compare in ``make eco-timing`` and ``make eco-window-fault``
   * - E5
     - The chain list is written only by the released stitch stage, so release 1.3 would hand off chains shorter than the layout's and scan shift would still pass on the released netlist.
     - serious
     - The ECO traces every chain from scan_in to scan_out in its own layout and writes the list in the released format. Scan shift, the read-back and the hand-off take the ECO's netlist and list.
     - ``make eco-scan-sim``, ``make eco-handoff-readback``
   * - E6
     - The released bench clears its RW1C bits by writing 32'hFFFFFFBF to 8'h44, which sets CrcForce A in the ECO; every later CRC dword of side A is then stomped and the partner model fails. Hub software that clears the status so would force errors too.
     - minor
     - The patch writes 32'hFFFFFFB7 there, and the integration notes tell software to keep bit 3 at 0 in such writes.
     - ECO bench, ``+test=config``; Integration notes, Configuration software
   * - E7
     - CI ran only the released configuration, so a patch that no longer applies or a failing new test would first show in ``make signoff``.
     - minor
     - CI applies the patch and runs the ECO configuration's lock, design and bench checks.
     - ``make ci``
   * - F1
     - ``make signoff`` named four targets that had no rule (the equivalence proof of the final netlist, the transmit compare, the ECO's equivalence proof and the ECO bench), so it could not pass, and the compare had never been seen to fail.
     - serious
     - The targets are written, and the compare fails on four damaged copies of the start layout.
     - ``make signoff``, ``make eco-compare-fault``
   * - F2
     - The placement blockages took only met1 shapes whose centre lay within 40 um of a new cell, so side B's stomp or2 and a repair buffer were legalized under long released met1 wires of other nets.
     - minor
     - A shape is blocked when any part of it lies within reach, and the stage fails when a new cell lies under another net's met1. Both cells moved clear.
     - ECO edit stage
   * - F3
     - The specification said that exactly one CRC dword sent after a write of 0 is stomped by the bit. A CRC dword chosen in the cycle of the write is stomped, and so is the first one chosen after it, so two can leave the block after the write.
     - minor
     - The account at the pins is restated from the cycle rules: at most one such dword after the write's TDONE.
     - ECO bench, ``+test=crc_force``
   * - F4
     - The window compare read the checks as printed to the picosecond, so a true move of up to about 0.0059 ns passed.
     - minor
     - The compare takes each check's change from the arrivals at full precision.
     - ``make eco-window-fault`` (a 0.0051 ns move fails)
   * - F5
     - The edit took the side input of the write enable's nand2 as the offset decode without showing that it decodes all six offset bits; a legal structure that decodes only some of them would make reads of other offsets return CrcForce.
     - minor
     - The edit evaluates each decode through the cells' functions for all 64 offsets and stops unless it selects exactly 8'h44 or 8'h48.
     - ``make eco-edit-fault``
   * - F6
     - The integration notes did not yet warn about writes of all ones, CI had no ECO step, and the patch had no model or bench hunks.
     - minor
     - E6 and E7 as above; the model and bench hunks are in the patch.
     - as E6 and E7

Checked and not a fault: the cycle rules of the specification against the patched RTL for set, clear, link down and up, tx_rst_n, a receiver reset, core_rst_n and a receive error's stomp in the same cycle; the netlist edit gate by gate against the patched RTL; the new registers on core_clk leaves with no gate between them and the root; chain 2 two flops longer in the intended order, with shift hold at ff as at the start; every unchanged net's wiring and every released cell's place equal to release 1.2's; the window's arrivals equal to the start's at ss, tt and ff.

Review of the spare cells
-------------------------

Release 1.4 adds spare cells to release 1.3's layout as one more ECO, so that a later functional change can be made in the metal layers alone. One reviewer read the requirements, the plan of the change, the released floorplan, clock tree and ECO scripts, the run record Release 1.3, the sign-off command's notes on its frozen, structure and timing checks, and the cell library's LEF and Liberty data. The review came before the spares ECO was written. The last column gives the check that covers each finding and its result in release 1.4's run (run record Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Groups spread by placed cell area put one in side A's link region, where ``rx_phy`` and ``tx_phy`` take 300 by 160 um at the south-west corner. The nearest core_clk leaf there clocks ``u_tx_link_a.tx_word`` and tx_phase, and its met1 wiring already runs under the tx_clk90 run. The ECO routes every changed net again from scratch, so this leaf would be rewired within 10 um of the run. The transmit compare then fails, and the new coupling under the run moves the window by about 0.005 ns for every 5 fF, against about 0.02 ns of margin.
     - serious
     - No group is placed in either link region, taken to reach the die's side edge, and a spare register takes only a leaf whose released wiring stays at least 10 um from every transmit structure and that it reaches clear of them. The route keeps 10 um from every transmit cell and wire on every layer.
     - transmit compare (0 differences, no new or rerouted wiring within 10 um) and window compare (all 24 checks unchanged) against release 1.3; spare check
   * - S2
     - The nearest core_clk leaf may be a gated leaf or a clock gate's tap net. About 7,000 of the core's registers are behind gates, most of them in the middle column, where most groups go. Release 1.3's change mapped onto a spare register on a gated leaf of ``local_port`` loses the write while the gate is closed. On a tap net the spare register is clocked at about 2.0 ns against about 3.2 ns for the gated registers, which misses hold by 0.4 to 0.8 ns on a short path into them.
     - serious
     - Only ungated leaves qualify, with the exclusion that the clock tree script applies to the memories' clock pins. The ECO's report lists the leaf of every spare register. After the first release run (commit c428000, run record Release 1.4), leaves that clock local port registers are left out too, and a leaf takes spare registers only within a clock slew budget at tt.
     - spare check (48 registers on 46 ungated leaves, each traced to the core clock root through no gate and clocking no local port register), leaf slew stage (worst 0.1438 ns at tt), sign-off clocks check, clock tree measurement on the spares layout (core_clk skew 0.529 ns at ss)
   * - S3
     - A group has 24 inputs tied low and 1 tied high, and two conb_1 cells with at most 12 inputs each tie only 24.
     - minor
     - Each conb_1 takes at most 13 inputs.
     - spare check (12 to 13 inputs a tie)
   * - S4
     - The group's 42.3 um is the sum of its cell widths, but the placement pads each conb_1 by one site on either side for a well rule.
     - minor
     - A group takes 44.2 um of row, and the group script applies the padding.
     - sign-off DRC of the spares layout (0 markers)
   * - S5
     - A circle of 150 um covers at most a square of 212 um, so 48 groups over the 2.98 mm² outside the macros cannot bring every logic cell within 150 um of a group. The best spread gives about 176 um, and the middle of the vertical channels about 200 um.
     - minor
     - The plan states a reach of 200 um, or the distance to the nearest free place where none lies nearer.
     - spare check: 1,756 of 45,857 logic cells beyond 200 um, at most 470.7 um, where no free place clear of released met1 or of the transmit runs, with a leaf in reach and slew to spare, lies nearer (listed miss)
   * - S6
     - The goal held cells added to exactly 672, which leaves no room for the antenna diodes that routing may add on the 48 rewired clock leaves.
     - minor
     - Diodes are named spare_diode_*, and the goal allows 12 cells more.
     - sign-off goals and frozen check of the spares configuration (672 cells added, no diode)
   * - S7
     - The requirements ask that every cell serve the function, and the spares serve none in release 1.4.
     - minor
     - The plan and the integration notes give the reason, changes in the metal layers alone after tape-out, and the count of about 1.5% of the placed cells.
     - Block plan, Integration notes

Checked and not a fault: the counts of cells and area, the pins that the plan names for a group's cells and the constant output of every tied value, the timing checks of a register with D, SCD, SCE and RESET_B tied (check_setup stays clean), the absence of any clock-domain crossing through the spares, and the fit of release 1.3's change in the two groups nearest ``config_regs`` with one buffer along each force net.

Review of the CRC flood change
------------------------------

Release 1.5 adds the CrcFlood bits and revision 1 in metal alone, with release 1.4's spare cells (Block plan, CRC flood in metal alone). One reviewer read the requirements, the plan of the change, the released RTL with the CRC force patch, the Interface specification, the earlier ECO scripts and sign-off configurations, the run record Release 1.4, the sign-off command's notes on its frozen check and on ECOs, and the cell library's LEF. The review came before the ECO's flow was written. The last column names the check or run that covers each finding, with its result in release 1.5's run at commit 0f086fe (run record Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The integration notes give 32'hFFFFFFB7 to clear the RW1C bits of 8'h44 and 8'h48, and the CRC force bench writes it. The value has bit 1 set, so on revision 1 software written for release 1.3 or 1.4 sets CrcFlood without knowing it. The next single CRC error then takes link A down and both ends train again, and with the partner's CrcForce set the link goes down at every window.
     - serious
     - From revision 1 the integration notes give 32'hFFFFFFB5, or a read, change and write back, and say plainly what a write of 32'hFFFFFFB7 now does. The patched bench's own clears keep bit 1 at 0.
     - ECO bench (``end_of_chain`` with ``crc_flood``): a clear with 32'hFFFFFFB5 followed by a CRC error, where the link stays up, and a clear with 32'hFFFFFFB7 followed by a CRC error, where the link goes down as the reference model predicts. Passes on the RTL and on the ECO netlist; 30 of 30 mutants of the new logic caught
   * - K2
     - Every spare output that the change uses (Q of sdfrtp_1, X of mux2_2 and buf_4, Y of nand2, nor2, inv and a21oi) is an li1 pin, open in release 1.4, so each needs a new mcon with its li1 enclosure, at least 17 in all. With li1 and its vias held by the frozen check's layers and by the mask compare, both fail at the first used output. mcon shares li1's GDS layer number (67/44 against 67/20), so a compare by layer number alone cannot separate them.
     - serious
     - mcon changes with via to via3 and met1 to met4. The frozen check's layers entry holds met5 and via4 alone. The mask compare names each layer and datatype, merges the shapes and leaves mcon out. Every new li1 enclosure lies inside its pin's li1.
     - frozen check and mask compare on the ECO layout: both pass, with 65 new mcons (49 on spare outputs and inputs, the rest on released pins that the rerouted nets reach again), each inside one pin's li1; the compare fails on a copy with an li1 square (``flood-masks-fault``)
   * - K3
     - Offset 8'h08 has no write enable, and each of its read bits is shared with another offset, so synthesis may leave no net that selects 8'h08 alone. A decode of the six offset bits takes about seven cells, more nor2 cells than the two groups nearest ``config_regs`` hold.
     - minor
     - The edit evaluates the nets within four cells of the offset registers over the six offset bits. It takes a net that selects 8'h08 alone, else two whose and does (the netlist has offset[3:0] == 2 from an and3_1 and offset[5:4] == 0 from a nor2_2), and a six-bit decode in a third group only where neither exists. A first layout with the six-bit decode in group 22 failed sign-off's electrical check, since the offset registers' outputs were already near their capacitance limit.
     - the edit's summary of the class decode (the two nets, four cells of group 39), sign-off's electrical check, equivalence proof of the ECO netlist: all pass
   * - K4
     - The earlier ECOs' route stage repairs antenna violations with diodes, which adds cells against a cells_added goal of 0 and changes the base layers. After detailed route a diode is the only repair left.
     - minor
     - Antenna violations are repaired with jumpers at global route, and the stage stops instead of inserting a diode.
     - route stage: three jumpers on three nets, no violation left and no cell added; sign-off's antenna and frozen checks pass, with cells added, removed, moved and resized at 0
   * - K5
     - Joining each new register after the nearest scan flop can put a register just west of the middle line on a side B chain, which the floorplan and scan check rejects, or after the last flop of a chain, whose successor is the scan-out gate.
     - minor
     - A register joins after the nearest flop that is not the last of a chain of its own side, preferably one on its own leaf.
     - the edit joins register A to chain 2 after a flop on its own leaf and register B to chain 9 after a flop of ``config_regs`` (no side B flop shares its leaf); the traced chain list, scan shift through all 12 chains of the ECO netlist, and the hand-off read-back pass

Checked and not a fault: bit 1 is free and reads 0 in both link registers; the cycle rule (the link down one cycle after the CRC dword, the next dword dropped and the packet aborted, LinkFail set, the stomp, CrcErr and the counter unchanged), provided every load of go_down takes the flood term, which the equivalence proof checks; the spare types and their sense (mux2 write hold, nand, nor and inv read-back, a21oi and inv flood term); hold at ff on the write path and the scan link, where a 300 um clock stub adds about 6 ps; setup of a repeated 1.6 mm net at 10 ns; the reset of each domain alone; the retraining at every window with the partner's CrcForce set; the four-state start.

Review of revision 2
--------------------

Revision 2 is a new layout of the block with release 1.5's function and less power at full traffic (Block plan, Power recovery (revision 2)). One reviewer read the requirements, the plan of the revision, the released RTL (the SRAM wrapper, the clock gate wrapper, ``buffer_manager``, ``local_port``, ``rx_phy``), the constraints and sign-off configuration, the Block plan's clock tree, power and IR sections, the run records of releases 1.2 and 1.5, the sign-off command's notes on power, gate-level simulation, mutants, timing and the lock, and the typical SRAM view. The review came before the RTL was changed. The last column names the check or run that covers each finding, with its result in the run of commit 26dc027 (run record Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The roll-in takes the CRC flood patch as it is, so the reference model keeps REVISION_ID 8'h01 while the RTL reads 8'h02 at 8'h08. The config and end_of_chain runs compare every read with the model, so both fail on the RTL and both netlists, the mutant check fails with them, and the release can never pass.
     - serious
     - The model's Revision ID moves to 8'h02 with the RTL's, so the released bench runs unchanged. The lock gives up rtl/ and holds the rolled-in tb/.
     - lock 3 of 3; the sign-off bench 20 of 20 and gate-level runs 24 of 24, the config and end_of_chain runs among them, on the RTL and both netlists; ``make bench-sim`` 17 of 17 and ``make gate-sim`` 6 of 6
   * - P2
     - ``command_read = start | issue_second`` follows the forwarding decision. A gate on the command SRAM's read clock needs the enable about 0.7 ns earlier than csb1 did at ss. Left ungated, the two ports cost 3.84 mW instead of about 0.4 mW, which takes the plan's margin under the 135 mW goal.
     - serious
     - Each gate's enable path is read in release 1.5's ss timing first; a late enable is gated only with 0.7 ns to spare, else retimed without a cycle of latency, or left ungated and counted. The banks' share rises to at least 16 mW.
     - every enable read in release 1.5's timing first (Block plan, Power recovery); none was late, the command SRAM's read kept 3.033 and 2.654 ns, so all 16 ports are gated and none retimed; in revision 2's sign-off timing at ss the worst enable keeps 0.777 ns (``make gate-enables``); the banks' share in the power breakdown below
   * - P3
     - Gating each receive FIFO word puts 81% of rxa_clk's registers behind a gate and a buffer, which moves the domain's mean arrival by about 0.5 to 0.7 ns. Sign-off holds the 18 capture registers within 0.5 ns of that mean.
     - serious
     - Only core_clk is gated. ``rx_phy`` and ``tx_phy``, the FIFO words included, keep their clocks as released.
     - the 260 gates stand in ``buffer_manager``, ``fwd_arbiter``, ``tx_link`` and ``local_port`` alone; sign-off's clocks check and the lane report pass, receive clock insertion 1.448 and 1.467 ns at ss
   * - P4
     - Spares placed before routing end up under the router's met1, which covers nearly every free site of the middle channel. A later change with every other net held then cannot land a via or wire on a spare pin, and the spare check fails every such group.
     - serious
     - A met1 routing blockage over each group for other nets, with the group's own ties routed inside. The spare check's revision 2 mode takes its own routed layout as start and fails a group that another net's met1 crosses.
     - ``make spares-check``: no other net's met1 over any of the 48 groups, 144 tie nets routed inside them; ``make spares-check-fault`` fails on a met1 wire moved across group 00. The ECO rounds block met1 over the groups too, since one rerouted net crossed group 09 before they did
   * - P5
     - Release 1.5's record gives only an abbreviated SHA-256 of one of the four final DEFs, so ``make release-1.5`` has nothing full to compare with.
     - minor
     - runs/ records the four full digests of release 1.5's build.
     - ``runs/release_1_5.sha256``; ``make release-1.5`` 4 of 4 equal (583 s and 469 s), ``make release-1.5-fault`` fails on a changed and a missing digest
   * - P6
     - "Gates at the level of the leaf drivers" does not hold: sdlclkp_2 reaches the 150 ps clock slew limit at about 27 fF, less than eight registers and their wire, so each bank gate needs a buffer behind it and the insertion claim needs another basis.
     - minor
     - Each gate drives its bank through at most one buffer level. Insertion (0.278 ns to spare) and skew are judged on the first clock tree, before routing.
     - one leaf level behind each of the 260 gates (``make reports``, with a fault target on a second level); the first revision 2 tree, judged before routing, took five changes to the tree stage (run record Release 2.0); routed, insertion 3.546 ns and skew 0.878 ns at ss on commit 26dc027, and 3.287 and 0.571 ns at commit 1c104d4, where sign-off's clock slew check failed at 37 pins; with gated leaves cut by their estimated load and delay stages ahead of early gates (commit 707fe75), 3.291 ns and 0.561 ns at ss on release 2.0's build, clock pin slew 122.88 ps at tt
   * - P7
     - A spread by the logic's density cannot promise every logic cell a group within 200 um, since release 1.4 needed all 48 groups placed for reach alone.
     - minor
     - Reach first, then density.
     - reach first: all 48 groups serve the reach, none is left for density; ``make spares-check`` puts every logic cell within 200 um of a group centre, the farthest at 191.7 um

Checked and not a fault: the SRAM clock power (30.69 mW, equal whether csb is high or low) and the port activity (0.974 writes and reads per side per cycle, about 7.5 mW gated); 170.3 - 64 = 106.3 mW and the 71 mW left by the goal; every use of the command read data falls in the cycle after the read, so the read register can be gated; the half-cycle read with gates on both the macro clock and the read register stays within the skew term; gate-level simulation with OpenRAM's read 3 ns after the falling edge; the four-state start (gate enables from reset registers); shift mode and scan with scan_en on each gate's test enable; resets of one domain alone; bank gate setup with enables from registers (about 7 ns); IR drop falls with power; utilization with spares placed by the flow (about 46.1 to 46.2%).

Findings of the testbench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With one forwarding UnitID the insertion rule gives one hub packet per forwarded packet, but a hub packet can move into side A's local pool only while the staging buffer is empty. With the staging buffer drained beside the receiver's writes, the rate reaches one to one only about 2,600 cycles after saturated traffic begins, because the receive rate falls only once the partner's credits run out.
     - serious
     - Staged writes drain beside the receiver's writes, which raised the rate from 2 to 118 inserted per 158 forwarded packets in the first window. The Interface specification states the settling time that the credit loop needs (3,000 cycles, 2,600 measured), and the run measures after it.
     - ``insertion``
   * - T2
     - A packet handed to a transmitter's input buffer (at most eight dwords ahead of the pins) but not yet sent is dropped when the far link goes down or tx_rst_n cuts the pins, and its entry is freed. The Interface specification keeps buffered packets across a link reset.
     - serious
     - tx_link reports each packet as started or returned once tx_phy has told whether its first dword left the pins (T3). buffer_manager holds the entry and its credits until the report, and sends returned packets again, first and in their first order, with new far credits after the link is up.
     - ``resets``
   * - T3
     - A packet that had wholly left the transmit pins was sent again after tx_rst_n, because every packet whose first dword was taken fewer than five cycles before tx_down reached the core was reported as returned. A second copy doubles a read or a broadcast, or answers a request twice.
     - serious
     - tx_rst_n and core_rst_n reach each tx_phy through two-stage synchronizers, and the pins change to DOWN at the next dword boundary. tx_phy tells tx_link for each word whether it went to the pins, and a packet is returned only if no byte of it left.
     - ``tx_reset_whole`` (in ``reset_forward``)
   * - T4
     - tx_rst_n between the TXCLK edges of bytes 2 and 3 of a data dword sent DOWN's byte 3 (CTL 0, CAD 0), so the partner took a well-formed data dword with wrong data as the packet's last.
     - serious
     - As T3: no reset clears tx_phy, so a dword is sent whole or cut after byte 0 with CTL 0, 1 and 0 on bytes 1 to 3.
     - ``tx_reset_cut`` (in ``reset_forward``)
   * - T5
     - The link-up release of credits left as soon as the transmitter was in UP, also while the receiver waited for an ALIGN that a partner already in UP does not send again, so the partner's packets on those credits were lost.
     - serious
     - The release in NOPs waits until the side's receiver is in UP too.
     - ``link_up_credits`` (in ``reset_fifo``)
   * - T6
     - core_rst_n in the second half of a core cycle cleared tx_word and tx_phase asynchronously, which inverted tx_phy's mid-cycle detection and sent a wrong, well-formed dword on both links.
     - serious
     - tx_link and the release counts take the core reset synchronously (core_rst_late_n), and tx_phy takes it through its own synchronizer, so no register that tx_phy samples changes on the reset's edge. A zero-delay run shows only the inverted detection.
     - ``core_reset_phase`` (in ``reset_forward``)
   * - T7
     - A request for config_regs, or an end-of-chain answer, passed an earlier posted packet whose last beat waited at loc_out.
     - serious
     - The egress head is taken only while loc_out holds no beat.
     - ``config_wait`` (in ``config``)
   * - T8
     - A kept packet sent again and kept again by a second link down soon after link up went behind a packet first chosen after it.
     - serious
     - A packet sent again keeps its record at the head, so the records give the kept packets back in their first order after any number of link downs.
     - ``replay_order`` (in ``reset_claim``)
   * - T9
     - A downstream link that went down for good while side A's link pool held packets for it left partner A without credits, so EndOfChain could not be set (D7).
     - serious
     - Once the far link has been down for 4,096 core cycles, the link-pool packets buffered for it are taken as at end of chain until it is up again, also past a kept hub packet at the head of the forwarding records.
     - ``far_link_lost`` and ``far_link_lost_hub`` (in ``end_of_chain``)
   * - T10
     - A receiver reset cleared the FIFO's write enable asynchronously ahead of pointer flops that only the core reset clears, so a split update could leave the pointers apart until a core reset (found by reading the RTL).
     - serious
     - The receiver reset acts in the core alone, and the write enable is cleared with the pointers by the core reset. A zero-delay run cannot show the split.
     - ``rx_reset_phase`` (in ``reset_fifo``), which passes on the earlier RTL too
   * - T11
     - A stomp pending from a receive CRC error was spent on a CRC dword that tx_rst_n had cut from the pins.
     - serious
     - A pending stomp is put back unless the CRC dword that carried it left the pins whole.
     - ``tx_reset_stomp`` (in ``config``)
   * - T12
     - Link-pool packets that tx_rst_n kept behind a kept hub packet in the forwarding records were neither answered nor freed while the far link stayed down, also after the EndOfChain write or 4,096 cycles of link down, so requests went unanswered and the upstream partner's credits stayed held.
     - serious
     - Such a hub record starts one lap of the records, in which returned link-pool records are taken as at end of chain at the head and the other kept records move to the tail in their order.
     - ``kept_behind_hub`` (in ``reset_claim``)

Findings of the protocol models
-------------------------------

The protocol models' counterexamples are described with their scenarios in Protocol models. The fix column gives the rule that the models check. Each scenario is a testbench run of its own, which passes on the design and failed on a copy of the RTL without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The rest of a packet cut off by a far link down arrives after the link is up again and lands where a control dword is due.
     - serious
     - The rest is dropped up to the packet's last dword (as D8).
     - message model, ``model_m1``
   * - M2
     - A receiver abort that looks only at the registered started bit frees an entry that the arbiter picks in the same cycle.
     - serious
     - An entry picked in the abort's cycle counts as started and is filled.
     - arbiter model, ``model_m2``
   * - M3
     - The end-of-chain drain frees a posted packet's entry while its data is still arriving.
     - serious
     - The drain takes a far head only once its last dword is stored.
     - message model, ``model_m3``
