Block plan
==========

The design
----------

Frombork-HTT is the HyperTransport tunnel of an embedded I/O hub, built on sky130 with the sky130_fd_sc_hd cells as one flat level, ``frombork_htt``. It terminates two 8-bit source-synchronous links at 400 MT/s, side A towards the CPU on the west edge and side B towards the downstream chain on the east edge, and it has a 64-bit local port to the hub on the north edge. A 100 MHz core stores each received packet in eight 256 x 32 SRAMs, forwards it to the other side at one dword per core cycle, hands packets for the hub to the local port, inserts the hub's own packets and answers configuration requests for its capability registers. The behaviour at the ports and registers is given in the Interface specification. This plan gives the clocking, the budgets, the floorplan and the power grid that implement it.

The budgets and estimates in this document were derived by calculation from the PDK's Liberty and LEF data and from the assumptions stated beside them, before the first layout was built, and they remain the derivation of the design. Figures that rest on the typical-only SRAM view, and the power figures, are estimates and are marked so. The layout has since been built, and releases 1.2 and 1.3 are signed off. The table below sets the main measured figures beside the plan's estimates and targets, each with the run that measured it, named by its run record. Release 1.3 is release 1.2's layout with the ten cells of the CRC force ECO, and its window checks and worst slacks in both modes equal release 1.2's on the same extraction (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 24 26 32 18

   * - figure
     - plan
     - measured
     - run
   * - cells after synthesis
     - about 38,000
     - 40,092
     - Release 1.2
   * - placed cells
     - not estimated
     - 45,969, and 45,979 with the CRC force ECO
     - Release 1.2, Release 1.3
   * - placed cell area, without fill, taps and macros
     - about 0.55 mm²
     - 0.518 mm²
     - Release 1.2
   * - core
     - 4.5 mm², about 3,150 by 1,430 um
     - 3,150.08 by 1,430.72 um, 4.507 mm²
     - Release 1.2
   * - utilization
     - 46%
     - 46.4%
     - Release 1.2, ``make reports``
   * - forwarding latency, empty buffers
     - 150 ns (15 cycles) at worst
     - 136.9 ns at most in the workload run
     - Release 1.2, sign-off's recorded figures
   * - link_pct
     - at most 97.42, goal 97.0
     - 97.41
     - Release 1.2, sign-off's recorded figures
   * - transmit window at ss, worst check
     - at least 0.03 ns on the flow's timing
     - 0.035 ns on the flow's timing with the cuts' resistance, +0.020 ns setup and +0.024 ns hold in sign-off
     - Release 1.3, Release 1.2
   * - transmit branch delay L at ss, without derates
     - at most 1.4 ns
     - 1.305 to 1.363 ns
     - Release 1.2
   * - spread of a side's transmit transitions at ss
     - at most 0.05 ns
     - 0.023 ns (A), 0.026 ns (B)
     - Release 1.2
   * - setup slack at ss elsewhere (func)
     - about 5 ns on the forwarding path, 2.85 ns on the SRAM read (estimate)
     - at least 0.257 ns at every endpoint other than the transmit pins, with these two paths not read out alone
     - Release 1.2
   * - receive lanes, clock minus data at ss
     - built for 0 to +0.1 ns, accepted from -0.20 to +0.25 ns
     - +0.029 to +0.065 ns
     - Release 1.2, ``make reports``
   * - core_clk insertion and skew at ss
     - at most 3.5 ns and 0.6 ns
     - 3.221 ns and 0.528 ns
     - Release 1.2, ``make reports``
   * - tx_clk branch to the ``tx_phy`` registers at ss
     - 1.2 to 1.9 ns
     - 1.7 to 2.1 ns
     - Release 1.2, ``make reports``
   * - power
     - 114 mW, of which 64 mW in the SRAMs (estimate)
     - 169.7 mW, of which 94.9 mW in the SRAMs (estimate, typical-only SRAM view)
     - Release 1.2, and Release 1.3 for the total
   * - static drop per rail
     - 24 mV (1.3%), 30 mV (1.7%) with the maximum LEF (estimate)
     - 17.9 mV (0.99%) on VDD, 18.9 mV (1.05%) on VSS
     - Release 1.2

The power estimate was 56 mW low. Sign-off puts 94.9 mW in the SRAMs, against 64 mW (8 mW each) in the estimate, and 74.8 mW in the cells, against 50 mW. The tx_clk branch to the ``tx_phy`` registers runs past the 1.9 ns of the clock targets, and its registers still settle ahead of their select edges in sign-off at ss (Transfer from core_clk to tx_clk).

Units
-----

The units, their contents and the signals between them are listed in Units and their interfaces. Each side has an ``rx_phy``, ``rx_link``, ``buffer_manager``, ``tx_link`` and ``tx_phy``, and the ``fwd_arbiter`` of the direction that starts at that side. ``local_port``, ``config_regs`` and ``clock_reset`` are shared. SRAMs, clock gates, synchronizers and the transmit output cells sit behind the wrappers named in that document (section Wrappers).

Clocks and modes
----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - clock
     - period
     - source
     - registers
   * - core_clk
     - 10 ns
     - port, hub PLL
     - the core registers and both ports of the SRAMs
   * - tx_clk
     - 5 ns
     - port, same PLL, rising edges aligned with core_clk
     - ``tx_phy`` of both sides, and the selects of the transmit output cells
   * - tx_clk90
     - 5 ns, edges at 1.25 and 3.75 ns
     - port, tx_clk delayed by 1.25 ns
     - none, selects the TXCLK output cell of each side
   * - txa_clk, txb_clk
     - 5 ns
     - generated on the output ports from tx_clk90
     - the link partners' receivers
   * - rxa_clk, rxb_clk
     - 5 ns
     - ports, link partners, asynchronous to the other clocks
     - ``rx_phy`` of each side
   * - test_clk
     - 40 ns
     - port, tester
     - all registers in shift mode

core_clk, tx_clk, tx_clk90 and the two generated clocks form one family with fixed phases. rxa_clk and rxb_clk are asynchronous to each other and to the family. The crossings between them are the two receive FIFOs, the receive and transmit status synchronizers (rxX_down, tx_down) and the reset synchronizers.

The clock trees and branches have these targets at ss. The first three rows are the specification's limits, and the others are derived in the sections named.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - tree or branch
     - target at ss
     - derived in
   * - core_clk tree
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - specification
   * - rxa_clk and rxb_clk trees
     - insertion at most 3.0 ns
     - specification
   * - spread of one side's receive capture clocks
     - at most 0.5 ns
     - specification
   * - receive capture branch, pin to capture flops
     - at most 1.0 ns
     - Receive timing
   * - tx_clk and tx_clk90 branches, port to TX pin
     - at most 1.4 ns, spread of a side's transitions at most 0.05 ns, each window check at least 0.03 ns
     - Transmit timing
   * - tx_clk branch to the ``tx_phy`` registers
     - 1.2 to 1.9 ns
     - Transfer from core_clk to tx_clk

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk, tx_clk, tx_clk90, txa_clk, txb_clk, rxa_clk, rxb_clk
   * - shift
     - 1
     - free
     - test_clk only

The values in the table are set by case analysis. In shift mode scan_en is left free, so that both shift and capture are timed at 25 MHz.

A test clock mux (``clock_mux``) sits at the root of each clock that has registers: core_clk, tx_clk, rxa_clk and rxb_clk. With test_mode at 1 it selects test_clk. The muxes on rxa_clk and rxb_clk are built from two levels of nand2 gates, so that a rising and a falling clock edge each pass one rising and one falling nand2 transition and arrive with the same delay. Both edges of the receive clocks capture data, and a mux2 cell would shift the falling edge against the rising edge by several hundred picoseconds at ss. tx_clk90 clocks no register and has no mux. The transmit output cells take tx_clk from the port ahead of its mux, and neither transmit branch contains a mux.

Transfer from core_clk to tx_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core hands each 36-bit word (txX_word) and the phase bit tx_phase to ``tx_phy`` once per core cycle. The core's last register is placed beside ``tx_phy``, and ``tx_phy`` takes the word at the tx_clk rising edge in the middle of the core cycle, 5 ns after the launching core edge. The hold check is made against the tx_clk edge that coincides with the launching core edge. The path is a mux-D scan flop (sky130_fd_sc_hd__sdfrtp_1 in the derivation below; the register now takes its reset synchronously, through a gate in front of its D input), a short wire, the select of DOWN during a cut (one gate) and the load-enable multiplexer (mux2_1) in front of the capturing scan flop. On release 2.2's layout the paths from ``tx_link`` into ``tx_phy`` keep at least 1.194 ns of setup at ss in sign-off's timing (side A's rise_next), against the derivation's 0.19 ns at the limits, since the launching registers see the core tree at about 3.1 ns and the tx_clk branch to these registers arrives at about 2.0 ns (run record Release 2.2). Lc is the core tree's insertion at the launching register and Lt the tx_clk insertion at the capturing register. The uncertainty is the capture clock's (0.15 ns setup, 0.05 ns hold).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - term
     - setup, ss
     - hold, ff
   * - clock to Q of sdfrtp_1
     - 0.76 ns
     - 0.24 ns
   * - wire and mux2_1
     - 0.71 ns
     - 0.11 ns
   * - data path with 5% OCV
     - 1.55 ns
     - 0.32 ns
   * - setup or hold of sdfrtp_1
     - 0.67 ns
     - -0.06 ns
   * - slack with Lc - Lt = D
     - 2.63 - D - 0.05 (Lc + Lt)
     - D - 0.05 (Lc + Lt) + 0.33

With the core tree at its 3.5 ns limit and the tx_clk branch at 1.3 ns, setup keeps 2.63 - 2.2 - 0.24 = 0.19 ns. At ff the two insertions shrink to about 0.46 of their ss values (the ratio of a clkbuf_16 stage). D is then 0.7 to 1.0 ns, and hold keeps about 1.0 ns. The allowed difference of the two insertions is therefore from -0.2 ns (hold at ff) to +2.4 ns (setup at ss). Because the core tree lies between 2.9 and 3.5 ns, the tx_clk branch to the ``tx_phy`` registers must be at least 1.1 ns at ss.

That branch also feeds the rise and fall registers in front of the output cells. A register must settle before the select edge that picks it and must not change before the select edge that drops it. With the selects S ns from the port at ss, a clock to Q of 0.9 ns and 0.06 ns for the output cell's data inverter, this holds for a register branch R while 2.5 + 1.05 (R + 0.96) + 0.15 stays below 5 + 0.95 S. The selects now arrive at about 0.95 ns (Transmit timing, Branch budget), which bounds R at about 2.1 ns. The branch is built for 1.2 to 2.0 ns: a clkbuf_2 of its own at the pin, which gives tx_clk about the load of tx_clk90, the test mux, two clkbuf_16 stages to each side's corner, and the tree of each side's registers, which starts at the trunk's end without a root buffer of its own. It runs 1.7 to 2.1 ns at ss in release 1.2 (``make reports``), where the registers settle 0.358 ns ahead of their selects in sign-off's setup report at ss (0.27 ns in release 1.1, before the data inverters, on the router's extraction). Built with the tree's root buffer and a clkbuf_16 at the pin, the branch ran 1.9 to 2.3 ns and left that check 0.05 ns (Design review, U1).

Resets
~~~~~~

Four active-low ports reset the block: core_rst_n, tx_rst_n, rxa_rst_n and rxb_rst_n (Units and their interfaces, section Clocks and resets of the units). core_rst_n asserts the core's registers and the receive FIFOs' write side asynchronously and is released by a two-stage synchronizer in each domain. Every other use of a reset passes a two-stage synchronizer for assertion and release alike, so that no reset edge changes a register that another domain samples. The core sees tx_rst_n and the receiver resets as the levels tx_down and rxX_down, which clear both transmitters' link state or the side's receive state synchronously while they are high. Each tx_phy sees tx_rst_n and core_rst_n as txX_cut and sends DOWN from the next dword boundary, and tx_link and the release counts, whose registers reach the transmit word, take core_rst_n synchronously as core_rst_late_n. tx_phy's registers are reset only by the tester in shift mode (tx_shift_rst_n), and the capture and gather registers of rx_phy are cleared with the FIFO's write side by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 32 22 32

   * - port
     - cleared asynchronously
     - cleared synchronously in the core
     - released by
   * - core_rst_n
     - all core registers but tx_link's and the release counts, the write side of both receive FIFOs
     - tx_link and the release counts, through core_rst_late_n; ``tx_phy`` of both sides sends DOWN through txX_cut
     - core_rst_sync_n (core_clk), rxX_fifo_rst_sync_n (rxX_clk), then core_rst_late_n and txX_cut fall
   * - tx_rst_n
     - none
     - both transmitters' link state, through tx_down; ``tx_phy`` of both sides sends DOWN through txX_cut
     - txX_cut falls, then tx_down falls
   * - rxX_rst_n
     - none
     - side X's receive state, through rxX_down
     - rxX_down falls

A two-stage synchronizer passes a release on the second or third edge of its clock. The transmit pins therefore leave DOWN's forced state 5 to 15 ns after their port rises and the core, as well as rxX_down and tx_down, 10 to 30 ns after. An assertion reaches the pins at the first dword boundary after txX_cut rises, within three core cycles. The ports may be released in any order (Interface specification, section Resets), and the design relies on no order between domains. After a receive reset the receiver waits for SYNC, so FIFO words written before rxX_down falls are drained and ignored. After a transmit reset ``tx_phy`` takes the words of tx_link again, and tx_link sends the DOWN pattern until tx_down has fallen and 64 DOWN dwords have gone out. After a core reset the FIFO write pointers and the core restart from empty FIFOs, and the credit initialization of the local port follows. The specification's minimum reset length of 16 core_clk cycles covers three cycles of each functional clock, and it keeps rxX_down and tx_down high for at least 14 core cycles. In shift mode the synchronizers are bypassed, and rxX_down and tx_down follow the inverted reset ports.

Pipeline and latency
--------------------

Forwarding latency is counted from the first bit of a command at the receive pins to the first bit of the same command at the far transmit pins, with empty buffers. The specification's limit is 16 core cycles (160 ns).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - DDR capture and gather of one dword (rx clock)
     - 1
   * - FIFO write, two-stage Gray pointer synchronizer, read
     - 3
   * - alignment, CRC window and dword classification
     - 1
   * - second dword of the 8-byte command
     - 1
   * - decode, claim and allocation, tag and command SRAM write
     - 1
   * - arbiter decision
     - 1
   * - command SRAM read, registered beside the macro
     - 1
   * - crossing register at the far side
     - 1
   * - NOP and CRC multiplexer, CRC update
     - 1
   * - 2:1 serializer and DDR launch (tx clock)
     - 1
   * - phase of the receive clock against core_clk
     - 1
   * - total
     - 13
   * - periodic CRC dword inside the command, one on each link
     - 2
   * - worst case
     - 15 (150 ns)

A CRC dword can fall between the two dwords of the command on the receive link, and another can be due just ahead of it on the transmit link, each costing one cycle. The worst case of 150 ns leaves one cycle (10 ns) against the limit. That cycle is kept as margin and is not spent on staging the forwarding path. The arbiter decides in one cycle from registered state: the source side's tags, the far side's link credits (one cycle late), the insertion-rate counters and the local pool's tags.

Throughput
----------

Link rate
~~~~~~~~~

Under the workload of the Interface specification (section Figures), each link carries 64-byte posted writes of 18 dwords (two command and 16 data dwords). Each forwarded packet frees one P command entry and one P data slot. The release fields reach 3 after three packets, and one NOP goes out for each three packets. One CRC dword is sent for every 128 other dwords.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - packet dwords per 55 dwords without CRC
     - 54
   * - share of packet dwords on the link
     - 54/55 × 128/129 = 97.42%
   * - link time of one packet, with its NOP and CRC share
     - 18 × 55/54 × 129/128 = 18.48 cycles

link_pct can therefore reach 97.4, and the goal is 97.0.

Credit loop
~~~~~~~~~~~

The partner may send a 64-byte posted write only while it holds a P data credit, and each side's link pool has 12 P data slots (Interface specification, section Credits). The link stays at full rate if each credit comes back to the partner before it has used the other eleven. The loop must therefore close within 12 × 18.48 = 222 cycles (2.2 us). With CMD_ENTRIES at 16, the smallest accepted value, the link pool still has 12 command entries, and the data slots set the bound over the whole accepted range.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the loop
     - core cycles
   * - first bit at the receive pins to command stored
     - 8
   * - arbiter, then the 18 reads of the packet, after which the slot is freed
     - 20
   * - wait for the release field to reach 3, at most two more packets
     - 37
   * - NOP through the multiplexer, last register and serializer
     - 3
   * - partner, NOP at its pins to its next packet at its pins (assumed like this block)
     - 14
   * - loop
     - 82

The loop takes 82 cycles, well inside 222. Five slots would cover it, and the other seven absorb a partner that answers more slowly or a far link that is briefly blocked.

Local port writes and the staging buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full receive rate the P data SRAM's write port takes 16 receiver writes per 18.48 cycles, which leaves 2.48 free cycles per packet. A hub packet of 16 data dwords written only in free cycles would take 16 / 2.48 × 18.48 = 119 cycles (Design review, R1). With the staging buffer (16 data dwords and 2 command dwords per side) the local port writes the whole packet in 18 consecutive cycles, and the receiver's dwords for the SRAM being written go to the staging buffer meanwhile, followed by every later write to that SRAM until the buffer is empty, so that each SRAM takes its writes in arrival order. A staged dword is written in any cycle in which the local port is not writing its SRAM, beside the receiver's write to another SRAM, and a dword counts as stored only once written. While the receiver runs at full rate, this leaves about 2.5 drain cycles per packet, so one hub packet fits per 120 cycles or so until the partner runs out of credits. These cycles are supplied by the credit loop. Each inserted packet takes one packet time on the far link. One forwarded packet then leaves later, its slot is freed later, and the partner's next packet arrives one packet time later. That frees about 18 write cycles for each inserted packet, which is what the staging buffer needs to drain. The receive rate thus settles at the far link's forwarding rate, below the write port's capacity. In the insertion run the rate reached one inserted packet per forwarded packet about 1,600 cycles after saturated traffic began, and stayed there.

Receive timing
--------------

The bit time is 2.5 ns, and CAD and CTL are valid from 0.85 ns before to 0.85 ns after each RXCLK edge. Data launched at one edge may therefore change at the pins from 0.85 ns after that edge until 1.65 ns after it, 0.85 ns ahead of the next edge. Against RXCLK at its pin, on both edges, the input delay is 1.65 ns max and 0.85 ns min.

Each lane feeds two capture flops placed side by side, one on the rising and one on the falling edge. The capture flops of a side (18) are plain flops without a scan mux, placed in a column at their pins on one short branch of the receive clock. The offset x of a lane is its clock arrival at the capture flops minus its data delay from the pin to their D inputs. Setup and hold then keep:

* setup side, how far x may fall below 0: 0.85 - 0.15 - OCV - tsu
* hold side, how far x may rise above 0: 0.85 - 0.05 - OCV - th

OCV is 5% of the clock branch plus 5% of the data path. With the capture branch planned at 1.0 ns at ss, and the data path built to the same delay, OCV is 0.10 ns at ss and 0.05 ns at ff. Setup and hold of the flops are read from the sky130_fd_sc_hd Liberty data at ss_100C_1v60 and ff_n40C_1v95, with 0.1 ns transitions on clock and data.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 16 16

   * - flop
     - corner
     - setup
     - hold
     - window
     - x down to
     - x up to
   * - dfrtp_1 (rising)
     - ss
     - 0.28
     - -0.08
     - 0.20
     - -0.32
     - +0.78
   * - dfrtn_1 (falling)
     - ss
     - 0.38
     - 0.15
     - 0.53
     - -0.22
     - +0.55
   * - dfrtp_1 (rising)
     - ff
     - 0.09
     - -0.02
     - 0.07
     - -0.56
     - +0.77
   * - dfrtn_1 (falling)
     - ff
     - 0.09
     - 0.07
     - 0.16
     - -0.57
     - +0.68
   * - sdfrtp_1 (scan, rising)
     - ss
     - 0.67
     - -0.21
     - 0.46
     - +0.07
     - +0.91
   * - sdfrtn_1 (scan, falling)
     - ss
     - 0.71
     - -0.02
     - 0.69
     - +0.11
     - +0.72

All values are in ns. The specification allows each lane an offset within ±250 ps. The plain flops accept all of it except offsets below -0.22 ns at ss, where the falling-edge flop's setup of 0.38 ns leaves no room. Each lane's data delay is therefore built for an offset of 0 to +0.1 ns, and the per-lane report must show each lane between -0.20 and +0.25 ns at ss. A scan flop would need x of at least +0.11 ns at ss, so only 0.14 ns of the 0.5 ns target would remain. This is why the capture flops carry no scan mux and are left off the chains.

The spread of 0.5 ns across a side's capture clocks is spent on the half-cycle path from a falling-edge capture flop to its gather register. That path has 2.5 ns, less the flop's clock to Q with OCV (0.88 ns), the gather register's setup (0.67 ns), uncertainty (0.15 ns) and clock OCV (0.10 ns), which leaves 0.70 ns at zero skew and 0.20 ns with the full spread.

Each lane's data delay is built from the cell types of the clock branch, so that the two track over corners. The clock branch is the pin, the nand2 test mux and the clock buffers that drive the column. Each data lane repeats it stage by stage: the same nand2 pair, held transparent in both modes, and the same clock buffer types, with each stage loaded as closely to its counterpart as the library's sizes allow. The column and the delay cells are placed by script at the pins, with equal wire lengths from each pin. The per-lane report measures the remaining offset at ss and ff.

Transmit timing
---------------

Window and output delay
~~~~~~~~~~~~~~~~~~~~~~~

Each CAD and CTL transition must lie within 0.30 ns of the midpoint between TXCLK edges, which is 1.25 ns from either edge. Data must therefore be stable from 0.95 ns before each TXCLK edge until 0.95 ns after it, which gives an output delay of 0.95 ns max and -0.95 ns min against txa_clk or txb_clk at the pin, on both edges.

Each lane's output cell selects between a rise register and a fall register with tx_clk itself, and TXCLK passes through the same cell type with tx_clk90 as select. Let L be the branch delay from either port to its TX pin, output cell included, and d a deliberate extra delay of TXCLK against the data. A transition launched at a tx_clk edge reaches the pin at L, and the next TXCLK edge arrives at 1.25 + L + d. tx_clk and tx_clk90 enter on separate ports, so the two branches share no path and each is derated by 5% in full:

* setup: 1.25 + 0.95 (L + d) - 0.95 - 0.15 - 1.05 L, about 0.15 + d - 0.1 L
* hold: 0.95 L + 1.25 - 1.05 (L + d) - 0.95 - 0.05, about 0.25 - d - 0.1 L

With d = 0.05 ns both keep 0.2 - 0.1 L, which is 0.07 ns at L = 1.3 ns. That remainder must cover the rise and fall differences of the output cell and the mismatch between lanes.

Output cell
~~~~~~~~~~~

For one select edge, whether the lane's output rises or falls depends on the data. The difference between those two delays therefore adds directly to the window. TXCLK takes the output cell's delays of a rising output on its rising edge and of a falling output on its falling edge. The select delays below are read from the Liberty data at ss, with a 0.15 ns select transition and 20 fF on the output. The last two columns give the worst of the four setup and hold checks at ss, with d chosen for each cell.

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 10 15 15

   * - output cell
     - rising select, output rise / fall
     - falling select, output rise / fall
     - best d
     - worst slack, L = 1.0 ns
     - worst slack, L = 1.3 ns
   * - mux2_4
     - 0.40 / 0.65
     - 0.49 / 0.64
     - 0.05
     - -0.14
     - -0.17
   * - mux2i_4
     - 0.51 / 0.20
     - 0.40 / 0.42
     - -0.05
     - 0.00
     - -0.03
   * - nand2 selector
     - 0.28 / 0.41
     - 0.38 / 0.28
     - 0.12
     - +0.03
     - 0.00

All values are in ns. The library's multiplexers, of which mux2_4 and mux2i_4 are the best, differ by 0.25 ns or more between the two output directions on one of the select edges, and none of them keeps the window at L = 1.3 ns. ``ddr_out_cell`` is therefore built as a nand2 selector, which works on the registers' inverted data. An inv_1 inverts each register's output, the inverted rise data and tx_clk meet in one nand2_2, the inverted fall data and the inverted select in another, a nand2_2 combines them, and a clkinv_4 drives the pin and restores the register's value. Both output directions then pass one rising and one falling nand2 transition and one clock inverter. In the RTL the inverted select is a clkinv_1 in the cell, whose 0.10 to 0.13 ns at ss would separate the two directions. In the layout it is taken out, and the inverted select comes from a complement chain of the branch (see Structure). When both registers hold 0 across a select edge, the pin can pulse high for up to about 100 ps at ss, as one gate opens a little after the other shuts, and with both at 1 it stays steady. In the DOWN and SYNC patterns every CAD lane of a side holds 0, so the pulse can come at every select edge during training. It falls at the lane's transition time, 1.1 ns or more from the TXCLK edges at which the partner samples. The paths from the rise and fall registers through the gates to the pins are false paths in the constraints, because each register changes only while its gate is shut, which the data checks at the gates hold (see Transfer from core_clk to tx_clk).

With this cell, the setup and hold checks of one launch edge sum to 0.4 - 0.1 (Ld + Lc) ns at ss, where Ld is the lanes' branch and Lc = Ld + d TXCLK's, less the spread of the lanes' transitions, and d divides the sum between them. The branches are held to L of at most 1.4 ns at ss, and the spread of a side's transitions, rising and falling outputs after both tx_clk edges of all nine lanes, to at most 0.05 ns at ss without derates. At those limits the sum is about 0.07 ns, which leaves each check 0.035 ns only if d divides it exactly, so the layout keeps well inside them (Branch budget). Each of the four checks must keep at least 0.03 ns at ss with derates on the flow's own timing, since sign-off's extraction moved a check by up to 0.03 ns against the router's before the runs were spaced apart, and by 0.013 ns on the layout of release 1.1 (run records Transmit branches after release 1.0 and Release 1.1), and an ECO step is 2 ps. On the layout of release 1.2 it moved them by up to 0.033 ns (run record Release 1.2), for two causes found by reading both extractions of side A's tx_clk90 run segment by segment (run record Release 1.3). The technology LEF gives the cut layers no resistance, so the flow's extraction takes the vias as shorts, where sign-off sets a resistance per cut; that is up to 0.008 ns on a check. Sign-off's extraction also adds the coupling of a met3 wire to long met1 wires two layers below on top of its capacitance to ground, where the router's lets that coupling take the place of part of it. Side A's run passes over about 750 um of such met1 wiring, most of it the tx_rst_n tree, and takes 0.245 pF at ss in sign-off's extraction against 0.222 pF in the router's. The ECO stages of release 1.3 time the window with the cuts' resistance set, and the 0.03 ns margin then stands on that capacitance alone: on release 1.2's layout the flow's worst check at ss becomes 0.047 ns on side A and 0.035 ns on side B, against about 0.025 and 0.024 ns on sign-off's parasitics, a difference of 0.022 and 0.011 ns. Keeping met1 and met2 signal wires out of the runs' corridor would remove the rest, which takes a new layout rather than an ECO. TXCLK's cells differ from the lanes' in size, so d changes with the corner. The window is therefore timed at ss, tt and ff after routing. At ff, where L shrinks to about 0.38 of its ss value, the checks keep about 0.08 ns or more. This is the tightest budget of the block.

A buffer or an inverter drives each pin, since the sign-off command's electrical check asks for one at every switching port. An inverter alone costs the least: it inverts the pin, so the selector takes the inverted data, and the inverters that do that stand on the register side, where the data checks at the gates keep 0.358 ns at ss in release 1.2 (Transfer from core_clk to tx_clk). The figures below are from the Liberty data at ss with a 0.12 ns transition at the first cell's input and the pin's 15 fF with about 3 fF of wire (``tests/liberty/output_stage.tcl``, in OpenSTA). The last two rows are the whole selector from its select input, as in release 1.1 and as built now.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stages
     - rising output
     - falling output
     - transition, rising / falling
   * - nand2_4
     - 0.146
     - 0.135
     - 0.118 / 0.102
   * - nand2_2, buf_8
     - 0.312
     - 0.345
     - 0.070 / 0.051
   * - nand2_4, clkbuf_8
     - 0.326
     - 0.330
     - 0.082 / 0.066
   * - nand2_2, inv_2, inv_4
     - 0.286
     - 0.282
     - 0.091 / 0.049
   * - nand2_2, clkinv_2
     - 0.229
     - 0.275
     - 0.109 / 0.139
   * - nand2_2, clkinv_4
     - 0.248
     - 0.272
     - 0.072 / 0.080
   * - nand2_2, inv_4
     - 0.256
     - 0.230
     - 0.093 / 0.054
   * - selector as in release 1.1: nand2_2, nand2_4
     - 0.266
     - 0.265
     - 0.118 / 0.101
   * - selector with the pin inverter: nand2_2, nand2_2, clkinv_4
     - 0.339
     - 0.352
     - 0.072 / 0.080

All values are in ns. A buffer stage behind the nand2_4 adds 0.14 to 0.21 ns to every transmit branch and would bring TXCLK's branch past 1.4 ns. The whole selector with the clkinv_4 is 0.073 ns slower than the released one on a rising pin and 0.087 ns on a falling pin.

What the pin stage adds to the spread of a lane's transitions is how far the select and the complement paths part after each tx_clk edge, since one output direction follows each. A chain's sizes can take out the part that is common to both edges, but not the rest. The same script builds each selector whole and times both paths, with 0.12 ns on both selects:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - pin stage
     - select minus complement, rising tx_clk
     - select minus complement, falling tx_clk
   * - nand2_4 output gate (release 1.1)
     - -0.017
     - -0.014
   * - nand2_2 and clkinv_4
     - -0.003
     - -0.023
   * - nand2_2 and inv_4
     - -0.054
     - +0.027
   * - nand2_2 and clkinv_8
     - -0.004
     - -0.020

All values are in ns. The clkinv_4 leaves about 0.02 ns between the two edges that no chain size removes, against 0.08 ns for the inv_4, and it is the smallest clock inverter whose transition at the pin keeps margin to 0.15 ns at ss (0.080 ns). The clkinv_2, at 0.139 ns with 18 fF and 0.152 ns with 20 fF, is left out. The data inverters delay the registers' data at the gates by about 0.06 ns at ss, which the data checks at the gates carry (Transfer from core_clk to tx_clk). The lane report checks at ss and ff that each transmit pin is driven by its output cell's pin inverter alone and that its transition stays within 0.15 ns, and the forwarded clock's sizes are chosen within that limit too.

Structure
~~~~~~~~~

Each side's link pins and its ``tx_phy`` sit at the southern end of its edge, and the tx_clk and tx_clk90 pins sit side by side in the middle of the south edge. From there each side has two branches of about 1.55 mm, one from tx_clk to the selects of its nine lanes and one from tx_clk90 to its TXCLK cell, and none contains a mux or a cell shared with the other side. A branch starts with drivers of its own at the clock pin, which drive a met3 run to the side's corner (met4 is vertical in this kit and carries the straps). The run is a clock net, routed on met3 and met4 only, at three times the layers' spacing, so that neighbouring wires add little capacitance and about the same to each run. Without it, sign-off's extraction put 0.02 pF more on one of side A's runs than the router's, which moved the window by 0.03 ns between the two. At the corner it splits into two local chains. The select chain, an inverter lead and an inverter, drives the nine high gates. The complement chain, a buffer lead and an inverter, drives the nine low gates. Both output directions of a lane therefore follow the same run. The TXCLK branch has the lanes' stages, with cells of other sizes where they set d, and dummy gates that give its chains the lanes' load. TXCLK passes its cell's low gate, on the complement chain: the cell's data inverters are taken out in the layout, and the tie holds the high gate's data input low and the low gate's high, so that TXCLK leaves the pin inverter with tx_clk90's sense. The TXCLK cell's fixed inputs take a tie cell beside it, because on the design's shared constant net, which repair buffers across the die, their slow edges counted in the cell's output transition and delayed TXCLK by 0.07 ns in the late analysis. The tx_clk register branch takes its own small clock buffer at the pin, ahead of its test mux (Transfer from core_clk to tx_clk).

The drivers at the pin are chosen at the clock tree for each side from a clkbuf_16 and two inverter pairs, clkinv_4 or clkinv_8 followed by clkinv_16. An inverter pair drives the 0.3 pF run faster than the clkbuf_16, whose own first stage is small for that load, and it keeps the rising and falling edges at the corner closer together. A second driver halfway along the run was timed and not kept: it shortened the run by about 0.06 ns, and its load on the clock pin gave back about half of that.

The leads and inverters of the chains are chosen from clock and plain cells, whose rise and fall delays differ in different ways, so that the two chains meet after both edges of tx_clk and not on one alone. They are chosen with the drivers for the widest window once d is set, and chosen again once the structures stand on legal places, with the spread of the transitions held to its budget. What spread remains counts against the window.

The deliberate delay d is set by the sizes of TXCLK's complement lead, its inverter, its low and output gates and its pin inverter. Every combination of the listed sizes is timed at the clock tree on the legal placement, and the one whose worst check is best is kept. The sizes move TXCLK's rising and falling edges unequally, which the lanes' two launch edges need. These choices are made on placement estimates that follow the extraction rules, since the plain estimates put the branches about 0.15 ns later than the extraction of the routed layout.

After routing, the window is timed on the router's extraction at ss, tt and ff, in a session for each corner. An ECO stage of two rounds resizes, in place, the lanes' chains and TXCLK's cells where that widens the window by more than 2 ps, and legalizes and routes the touched nets again. Each round works from the extraction at ss. The routed layout and the two rounds are each timed the same way at the three corners, and the one whose worst check over the corners is best becomes the final layout. No stage of the flow calls the sign-off command. A resized lead changes its pin on the run, which the router then draws again, so a round's result can differ from its estimate by several tens of picoseconds. The choice among the three layouts guards against that.

Branch budget
~~~~~~~~~~~~~

The stages of each side's branches at ss, without derates, from the router's extraction of the final layout of release 1.2 (run record Release 1.2). The lanes' figures are for the latest pin after each tx_clk edge, which passes the complement chain (buf_12 lead, clkinv_16) on side A and the select chain (inv_2 lead, inv_16) on side B. TXCLK's figures are for each of its edges, with its complement chain, gates and pin inverter at the sizes that set d: buf_6, clkinv_8, nand2_2, nand2_2 and clkinv_4 on side A, buf_6, clkinv_8, nand2_2, nand2_4 and clkinv_8 on side B. The first stage includes the delay of the clock pin's driver in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - stage
     - lanes A, after rising / falling tx_clk
     - lanes B, after rising / falling tx_clk
     - TXCLK A, rising / falling
     - TXCLK B, rising / falling
   * - clock pin and first driver (clkinv_4)
     - 0.284 / 0.225
     - 0.285 / 0.225
     - 0.275 / 0.219
     - 0.278 / 0.221
   * - run driver (clkinv_16)
     - 0.216 / 0.232
     - 0.224 / 0.242
     - 0.218 / 0.235
     - 0.217 / 0.233
   * - chain lead, with the run's wire
     - 0.334 / 0.388
     - 0.298 / 0.394
     - 0.335 / 0.382
     - 0.327 / 0.373
   * - chain inverter
     - 0.118 / 0.097
     - 0.161 / 0.139
     - 0.141 / 0.119
     - 0.140 / 0.119
   * - first gate of the output cell
     - 0.111 / 0.107
     - 0.114 / 0.109
     - 0.131 / 0.123
     - 0.156 / 0.147
   * - output gate
     - 0.137 / 0.139
     - 0.124 / 0.122
     - 0.141 / 0.142
     - 0.149 / 0.166
   * - pin inverter and pin
     - 0.104 / 0.120
     - 0.119 / 0.104
     - 0.105 / 0.121
     - 0.091 / 0.103
   * - L
     - 1.305 / 1.307
     - 1.325 / 1.335
     - 1.345 / 1.341
     - 1.357 / 1.363

All values are in ns. The pin inverter added 0.06 to 0.08 ns to the lanes' branches against release 1.1 (1.241 to 1.256 ns) and 0.06 to 0.07 ns to TXCLK's (1.267 to 1.301 ns). Without derates, the lanes' transitions of a side at ss lie within 0.023 ns (A) and 0.026 ns (B) of each other, against the 0.05 ns budget.

The rise and fall registers that feed the output cells are clocked from the tx_clk branch behind the test mux (see Transfer from core_clk to tx_clk).

SRAM read
---------

All eight memories are sky130_sram_1kbyte_1rw1r_32x256_8, which has a typical view only (TT, 1.8 V, 25 C). Its paths are derated by 10%, and the margins below are estimates. Port 1 samples its address at the rising edge of clk1, and its read data is valid after the falling edge, so the read path has half a core cycle. The read data is registered beside the macro at the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - term
     - ns
   * - falling edge of clk1
     - 5.00
   * - clk1 to dout1, largest entry of the typical table (0.484) with 10% derate
     - 0.53
   * - wire to the register beside the macro
     - 0.05
   * - setup of sdfrtp_1 at ss
     - 0.67
   * - uncertainty of core_clk
     - 0.30
   * - full core_clk skew, taken as the clock term
     - 0.60
   * - slack against the rising edge at 10.00 ns (estimate)
     - 2.85

With 2.85 ns of slack the read still closes if the derated clock to dout1 at ss reaches 3.4 ns, about seven times the typical figure. Address, data, mask and select setup at the rising edge is 0.103 ns in the typical view, 0.113 ns with the derate, and hold is -0.056 ns.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

At about 12 um² a cell, 38,000 cells take 0.46 mm², and scan flops, the clock trees and timing repair bring them to about 0.55 mm². The eight SRAMs take 8 × 479.78 × 397.5 um = 1.53 mm². At 46% utilization the core is (0.55 + 1.53) / 0.46 = 4.5 mm², and at 2.2:1 that is about 3,150 by 1,430 um. The outline is fixed from the first placed area at RTL freeze. The final layout is held to 45 to 47% utilization. The placed design is held to that band less the 0.49 points that the clock tree, repair and routing added to release 1.2's layout (45.93% placed, 46.42% final, each measured on that release's databases as make builds them), and each end moves in by a further 0.1 point, which gives 44.61 to 46.41%.

Macro placement
~~~~~~~~~~~~~~~

Each side's four SRAMs form a 2 by 2 group, side A's in the west half and side B's in the east half. In R0 the macro has port 0's data, clock, mask and addr0[0] on its bottom edge and the rest of port 0's address and selects on its left edge. Port 1 has its read data, clock and addr1[0] on the top edge, addr1[1:3] and csb1 on the right edge, and addr1[4:7] at the right end of the bottom edge. The lower row is placed R0 and the upper row MX. Each read data bus then faces the middle channel, each write port faces the band along the north or south edge, and each macro's right edge faces a vertical channel for its read address. The lower row of each group holds the command SRAM (in the inner column, nearer the middle) and the P data SRAM, which take the most receiver writes, and the upper row holds the NP and R data SRAMs. The macros block met1 to met4. The placement script finds them by query and places them from these rules.

Channels and bands
~~~~~~~~~~~~~~~~~~

The core is 6,848 sites of 0.46 um by 526 rows of 2.72 um, 3,150.08 by 1,430.72 um. From west to east it is made up of these columns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - column
     - width (um)
     - contents
   * - west channel
     - 185.48
     - port 0 address of side A's outer macros
   * - side A, outer macros
     - 479.78
     -
   * - side A, inner channel
     - 80.00
     - read address of the outer macros, write address of the inner macros
   * - side A, inner macros
     - 479.78
     -
   * - middle column
     - 700.00
     - ``local_port``, ``config_regs``, read address of side A's inner macros, write address of side B's inner macros
   * - side B, inner macros
     - 479.78
     -
   * - side B, inner channel
     - 80.00
     - read address of the inner macros, write address of the outer macros
   * - side B, outer macros
     - 479.78
     -
   * - east channel
     - 185.48
     - read address of side B's outer macros
   * - total
     - 3,150.08
     - 2 × 185.48 + 2 × 80 + 700 + 4 × 479.78

From south to north it is made up of these rows. Each macro row is moved by less than 6.9 um from its nominal place, so that the macros' top edges stand 0.8 um above a multiple of 6.9 um, an offset at which these memories route clean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - row
     - height (um)
     - contents
   * - south band
     - 199.62
     - ``rx_phy`` and ``tx_phy`` at each side's corner, lower row write ports, ``clock_reset`` at the middle
   * - lower macro row (R0)
     - 397.50
     -
   * - middle channel
     - 237.30
     - read registers of both rows, forwarding datapath of both directions, egress to ``local_port``
   * - upper macro row (MX)
     - 397.50
     -
   * - north band
     - 198.80
     - upper row write ports, local port registers at the pins
   * - total
     - 1,430.72
     - 199.62 + 2 × 397.5 + 237.30 + 198.80

All channels between SRAMs are at least 80 um, against the required 60 um. The middle channel is the tallest row outside the macros, because it holds the read registers of both rows and both forwarding directions. The area outside the macros is 4.51 - 1.53 = 2.98 mm², of which the cells fill about 18% on average.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

``rx_phy`` and ``tx_phy`` of each side sit in the south band at that side's corner, next to the link pins, with the receive capture column at the receive pins. ``rx_link``, ``buffer_manager``, ``fwd_arbiter`` and ``tx_link`` of a side are placed in and around its macro group. The arbiter sits with its source side's tags, because it reads them every cycle. ``local_port`` sits in the middle column at the north band, and ``config_regs`` below it in the middle column. ``clock_reset`` sits at the middle of the south band beside the clock pins, except each side's receive clock mux and receive reset synchronizers, which are placed at that side's receive pins so that the capture branch stays under 1.0 ns (Design review, D4).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - edge
     - pins
     - placement
   * - west
     - side A link (20)
     - from 40 um above the south edge at a pitch of 6.8 um, txa_* nearest the corner with txa_clk in the middle of its lanes, rxa_* above them
   * - east
     - side B link (20)
     - as side A, mirrored
   * - north
     - loc_in_*, loc_out_*, loc_cfg_units (152)
     - centred on the edge at a pitch of 9.2 um
   * - south
     - clocks, resets, test_mode, scan_en, scan_in, scan_out (34)
     - clock pins side by side in the middle at a pitch of 13.8 um, tx_clk next to tx_clk90, the other pins beside them at 6.9 um with side A's chains to the west

Forwarding path
~~~~~~~~~~~~~~~

The forwarded stream runs from the read registers beside the source side's SRAMs along the middle channel to the crossing register of the far ``tx_link``, placed at the far end of the middle channel above that side's corner. From the read register of side A's outer column to side B's crossing register it is about 2.8 mm. With a buf_12 every 1 mm and 0.2 fF/um of routed met3 or met4, a stage takes about 0.54 ns at ss, so the wire takes about 1.5 ns. The path then uses 1.05 × (0.76 + 1.5) = 2.4 ns for clock to Q and wire, 0.67 ns for setup, 0.30 ns for uncertainty and 0.60 ns for skew, which leaves about 6 ns of the cycle, or about 5 ns with a write-enable multiplexer in front of the crossing register. The path fits in the single cycle that the latency table gives it.

Power grid and IR drop
----------------------

The cells draw from met1 rails, which are tied to met4 vertical straps in the channels and bands, and the met4 straps are tied to met5 horizontal straps. The met5 straps are the hub's and are the block's supply pins. The plan assumes straps 3.2 um wide on a 100 um pitch for each supply, which the integration notes state as a requirement on the hub. The supply is fed only at the straps' ends on the east and west edges. Signals route on met1 to met4 only. The macros connect to the met5 straps that cross them through their met3 and met4 rings. The drop from the hub's supply to the straps' ends belongs to the hub's share of the IR budget, and the block's 3% per rail is counted from there.

The block's power is estimated from its cell count and activity at 100 MHz and 1.8 V. The flip-flop figure of 0.08 pJ per clock cycle is the clock pin energy of sdfrtp_1 in the typical library (0.048 pJ), plus its pin and wire capacitance and its share of the tree's buffers.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - part
     - basis
     - mW
   * - flip-flops clocked in each core cycle
     - 3,000 × 0.08 pJ × 100 MHz
     - 24
   * - flip-flops behind clock gates (tags, staging and assembly buffers)
     - 7,000, clocked one cycle in ten
     - 6
   * - rx and tx domains
     - 200 flip-flops at 200 MHz, FIFO words written one in eight
     - 4
   * - logic
     - 27,000 cells, 0.15 transitions a cycle, 20 fJ each
     - 8
   * - register outputs
     - 10,000 × 0.1 transitions × 30 fJ
     - 3
   * - forwarding and egress buses
     - 80 wires of 2.8 mm at 0.2 fF/um, 0.5 transitions a cycle
     - 5
   * - SRAMs
     - 8 × 8 mW, as the specification counts them
     - 64
   * - block (estimate)
     -
     - 114

Sign-off's power figure for the layout stands beside this estimate in The design.

Each met5 strap of one supply carries the current of a 100 um wide band, along the full 3,150 um width. The sheet resistance of met5 is 0.0285 ohm/sq in the nominal technology LEF and 0.0358 ohm/sq in the maximum one. One strap therefore has 0.0285 × 3,150 / 3.2 = 28.1 ohm end to end (35.2 ohm at maximum). A strap fed from both ends with its current spread along it drops I × R / 8 at its middle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - worst band, across a macro row
     - value
   * - four macros, each 100 / 397.5 of 8 mW
     - 8.05 mW
   * - cells in the channels of that band, at twice the average density of 17 mW/mm²
     - 4.1 mW
   * - band current at 1.8 V
     - 6.8 mA
   * - drop at the middle, nominal LEF (estimate)
     - 24 mV, 1.3%
   * - drop at the middle, maximum LEF (estimate)
     - 30 mV, 1.7%
   * - limit per rail
     - 54 mV, 3%

A band through the middle channel, with cells at twice the average density, carries 5.9 mA and drops 21 mV. The met4 straps (1.6 um wide on a 54.4 um pitch) and the met1 rails add under 1 mV by the same arithmetic. The vias and the placement's local peaks have at least 24 mV of the limit left. The same drop appears on the ground rail. Sign-off's static IR analysis replaces these figures.

Test
----

Every flip-flop is a mux-D scan flop on a chain, except the 36 receive capture flops and the first stages of the synchronizers. A chain stays within one clock domain and one side. A core or tx_clk flop belongs to the side of the die's middle line on which it is placed, which also shares the middle units' flops between the sides. Each side has six of the 12 chains, shared out among its domains by flop count with at least one chain a domain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - domain, per side
     - chains
     - contents
   * - core_clk
     - 4
     - ``rx_link``, ``buffer_manager``, ``fwd_arbiter`` and ``tx_link`` of the side, and the shared units in its half
   * - rxX_clk
     - 1
     - gather registers, FIFO words and write pointer of the side's ``rx_phy``
   * - tx_clk
     - 1
     - ``tx_phy`` of the side

With about 10,000 core flip-flops the core chains hold about 1,250 each, which takes about 50 us to load at 25 MHz. The rx chains hold about 360 flip-flops and the tx chains under 100.

Shift and capture run from test_clk at 25 MHz through the four test clock muxes. In shift mode the reset synchronizers are bypassed, so the tester controls the reset of each register. Clock gates are sky130_fd_sc_hd__sdlclkp behind ``clock_gate``, with the test enable tied to scan_en. While scan_en is 1 all gates pass the clock, and during capture each gate follows its functional enable.

CRC force ECO
-------------

Release 1.3 adds the CrcForce bit of each link register (Interface specification, CRC force) as a functional ECO on release 1.2's routed layout. The released RTL, testbench, constraints and flow stay as they are, so that make still builds release 1.2's layout, and the change is a patch under ``eco/crc_force`` that make applies to a copy of the sources under ``build/eco/crc_force/src``. The ECO stages start from release 1.2's final layout and its chain list.

Logic
~~~~~

The bit acts on stomp_pending's next state, which keeps the new logic to a few gates beside nets that the released netlist already has. Acting on the CRC dword's select instead would change tx_word's next state, whose cone through the buffer read, the bypass and the NOP and training words is 200 to 350 cells a side. The price is the one extra stomped CRC dword after the bit is cleared, which the specification states.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - new logic
     - cells
     - joins the released netlist at
   * - CrcForce registers
     - 2 sdfrtp_1
     - the reset net of the side's EndOfChain register
   * - write
     - 2 mux2_1
     - the link register's write enable, which the EndOfChain register's and-or cell pairs with data bit 6, and data bit 3 of the request register
   * - read-back
     - a22o_1, or2_1
     - the two offset decodes behind the write enables, and the read value of bit 3 ahead of the response register's and-or cell
   * - stomp term
     - 2 or2_1
     - the D pin of each side's stomp_pending

The edit finds each of these by its register names and the structure that synthesis left around them, and stops on anything else. No released cell is removed, moved or resized. The synthesis of the patched copy is the reference of the equivalence proof and shows where the new logic lies; its own netlist is not used, because synthesis restructures the whole design around any change.

Place, clock and scan
~~~~~~~~~~~~~~~~~~~~~

New cells are placed beside their loads and legalized with every released cell locked. Placement blockages keep them 5 um from every cell of the transmit structures, and off the met1 wiring of other nets within 40 um, where their pins could not be reached without moving released wires. Repair works on the new nets alone, with released cells and nets held, and buffers the force net of each side, which runs about 1.0 mm to side A's stomp_pending and 1.6 mm to side B's. Each register is clocked by the nearest leaf driver that already clocks the link registers, and enters the nearest core_clk chain after the nearest flop on that leaf, which adds one flop to chain 2 for each register. The chain list is traced again from scan_in to scan_out in the ECO layout.

Route
~~~~~

The router also moves wires of nets that it is not asked to route, so the nets whose pins changed are routed in a session in which every other routed net is held as special wiring. Held nets with a non-default rule grow by that rule's extra spacing, and obstructions keep new wires 1.5 um from the transmit structures' wiring on its layer and the layers next to it. Antennas are judged on the routed wires, and fill follows. The routed nets are then spliced into the edited layout, whose other nets keep their released wiring exactly.

Timing and checks
~~~~~~~~~~~~~~~~~

The start and the ECO layout are timed on the router's extraction, with the cuts' resistance set as in sign-off's extraction (Transmit timing, Output cell), at ss, tt and ff, each corner in a session of its own, in both modes. About 5 fF on a forwarded clock run moves the window by 0.005 ns, so each of the window's four checks per side must stay within 0.005 ns of the start's at every corner. A compare of the transmit structures' cells and wiring between the two layouts fails on any difference.

Spare cells
-----------

Release 1.4 adds spare cells to release 1.3's layout, which is the layout that the hub tapes out, so that a later functional change can be made in metal alone. Such a change keeps the cells, the fill and every layer up to li1, and changes only the wiring on met1 to met4 and its vias. The spares serve no function of release 1.4. There are 672 of them in 48 groups, about 5,800 um², or 1.5% of the 45,979 placed cells, and they raise the utilization from 46.4% to about 46.5%. They are added as one more ECO on the CRC force ECO's final layout, with the same rules, so that every released cell and wire stays in place and make still builds releases 1.2 and 1.3 and signs them off. The RTL is the CRC force ECO's patched copy, unchanged.

Group
~~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - inputs
     - use
   * - 1 sdfrtp_1
     - D, SCD and SCE low, RESET_B high
     - a register of the design's own type
   * - 2 nand2_2, 2 nor2_2, 2 inv_2
     - low
     - small functions
   * - 1 mux2_2, 1 a21oi_2, 1 o21ai_2
     - low
     - selects and and-or terms, as in the register write paths
   * - 2 buf_4
     - low
     - repair of a long new net
   * - 2 conb_1
     -
     - ties, 24 low inputs and one high, at most 13 on each

The cells of a group measure 42.3 um. The placement keeps a free site on each side of a conb_1 for the npc.2 rule beside some cells, so a group takes 44.2 um of row, in three adjacent rows within 60 um: the register and the multiplexer in the lowest, the first tie with the nand, nor and inverter cells in the next, and the second tie with the and-or cells and buffers in the top one. The first tie holds the register's four inputs, the multiplexer and the nand and nor gates of the first pair, twelve low inputs and RESET_B. The second holds the other twelve. Outputs are left open. Cells and tie nets are named ``spare_NN_*`` for group NN, and antenna diodes that the route adds on a changed net ``spare_diode_*``.

Clock and scan
~~~~~~~~~~~~~~

Each spare register is clocked by a core_clk leaf, so that a change that uses it touches no clock net, and it is constrained and timed like any other register. Only ungated leaves qualify, with the exclusion that the clock tree script applies to the memories' clock pins: a buffer drives the leaf, it lies behind no clock gate and it drives none. A register on a gated leaf would miss writes while its gate is closed, and one on a gate's tap net would clock about 1.2 ns early against the gated registers, a hold fault for any short path into them. A leaf that clocks a local port register is left out too. Those are the registers, latches and memories that a local port input reaches through logic alone, and those that reach a local port output through logic alone (152 in release 1.3's layout, on 24 leaves). Their clock arrival sets the local port's timing against its budgets and in the hand-off timing view, and a spare register's clock stub would delay it: an earlier run of this ECO, before the rule, put two spare registers on such leaves and moved the view's latest local output by 0.114 ns at ss. Of the remaining 323 leaves in release 1.3's layout, the 11 whose released wiring comes within 10 um of a transmit structure are left out, because the ECO routes a changed leaf again from scratch. A register takes the nearest remaining leaf, by its driver, to which one of the two L-shaped paths stays 10 um clear of every transmit cell and wire, and only a leaf whose driver lies within 300 um, so that no spare register hangs on a long stub. Each stub also slows the leaf's clock edges, and sign-off holds every clock pin to 0.150 ns of slew at tt. A leaf therefore takes registers only while its worst clock pin slew at tt in release 1.3's layout, on the router's extraction, plus 0.15 ps for each um of driver-to-register distance of the registers that it takes stays within 0.140 ns. The rate is the largest seen on a plan without this rule, where stubs of up to 316 um added up to 45 ps (0.143 ps per um) and one leaf reached 0.155 ns in sign-off, which reads about 3 ps more than the router's extraction; the other 7 ps cover the spread of the rate, whose largest excess on the final plan was 4 ps (run record Release 1.4). The spare registers stay off the scan chains until a change uses one. The ECO's final stage lists them by name as off the chains, the scan shift run prints that list, and any other scan flop off a chain stops the stage.

Places
~~~~~~

A group goes only on sites that hold fill in release 1.3's layout and lie under no met1 wire of another net, outside the link regions (which are taken to reach the die's side edge, over the strip where the link pins' capture flops and output cells stand), off the memories and their 5 um halo, 10 um clear of every transmit cell and wire (the transmit compare's reach) and 10 um clear of the receive capture columns. Those rules leave no place in most of the middle channel between the memory rows, where the released met1 wiring covers nearly all free sites, nor in the south band along the forwarded clock runs, from which no qualifying leaf can be reached clear of the runs.

The groups are spread so that every logic cell has a group within 200 um, or where no free place lies within 200 um of a cell, a group as near as the nearest free place. The logic cells are gathered on a 10 um grid. The first group takes the free place nearest the centre of the placed cell area, and each next one the free place nearest the cell least served. Thirty rounds then move each group, among the 40 free places nearest the middle of its cells' extent, to the one that serves them best. Any group left after that would go by placed cell area over bins of about 200 by 240 um, but the reach takes all 48. Groups choose their places in the order of the cell area that they serve, so the densest parts choose first. In release 1.4's run, 1,388 of the 44,231 logic cells outside the link corners had no free place within 200 um from which a register reaches a leaf within its slew budget, and the spare check found 1,756 of all 45,857 logic cells more than 200 um from a group centre, at most 470.7 um, against the plan's 200 um. The groups stand 14 in the west column, 20 in the middle and 14 in the east, 10 in the south band and 11 in the middle channel.

.. image:: spares.svg
   :width: 100%

The picture (generated by ``flow/eco/spares_picture.py`` from the spares layout) shows the 48 group places in red, each with its 200 um reach, over the outline, the memories and the link regions. Release 1.3's change, mapped onto spares, would take the two groups nearest config_regs in the middle column for its registers and gates, and one buffer of a group along each force net.

Route, timing and checks
~~~~~~~~~~~~~~~~~~~~~~~~

The 144 tie nets and the changed clock leaves are routed in a session in which every other routed net is held as special wiring, as in the CRC force ECO, and spliced back. Obstructions keep the new wiring 10 um from every transmit cell and wire on every routing layer, which is the transmit compare's reach. Fill then closes the rows. The window compare (each of the window's 24 checks at ss, tt and ff within 0.005 ns of release 1.3's) and the transmit compare (no difference, and no new or rerouted wiring within 10 um) run against release 1.3's layout. The project's spare check reads the final layout and holds every group to these rules: each input tied as planned, no output loaded, each register on a qualifying leaf, and each place clear of the exclusions. It writes the spare list, which joins the hand-off set.


CRC flood in metal alone
------------------------

Release 1.5 adds the CrcFlood bit of each link register and revision 1 (Interface specification, CRC flood) to release 1.4's layout, the layout that the hub tapes out, in metal alone. The change uses only the spare cells of release 1.4. The cells, the fill, every layer below li1, the li1 shapes as merged, and met5 with via4 stay as they are, and only mcon, met1 to met4 and via to via3 change. The outputs of sky130_fd_sc_hd cells are li1 pins, so each spare output that the change uses takes a new mcon, whose li1 enclosure must lie inside the pin's li1. The RTL change is a patch under ``eco/crc_flood``, which make applies after the CRC force patch to a copy of the sources under ``build/eco/crc_flood/src``. The ECO starts from release 1.4's final layout, so that make still builds releases 1.2, 1.3 and 1.4 and signs them off.

Function
~~~~~~~~

Bit 1 of 8'h44 (side A) and of 8'h48 (side B) is CrcFlood, RW, reset 0, and cleared by core_rst_n alone, like CrcForce. While a side's bit is 1, a CRC error that the side's receiver finds also takes the side's link down, as a protocol error does. While it is 0 nothing changes. Every metal change of the part also moves its revision, so that software can tell the parts apart, and the Revision ID (8'h08, bits [7:0]) reads 8'h01 from release 1.5. The Interface specification gives the cycle rule, and the integration notes give the status clear that keeps bit 1 at 0.

Logic
~~~~~

The flood term joins the receiver's link-down term (go_down in ``rx_link``), gated by the registered CRC error, so the new logic stays a few gates beside nets that the released netlist already has. In release 1.4's netlist go_down is not one net: synthesis joins its terms of the transmitter leaving UP and of rx_down in one and-or cell (an a21oi_4 on side A, an a21o_1 of the true sense on side B) whose output reaches exactly the 24 registers that go_down loads, and the flood term joins that output. The response register's bits 0 and 1 each take an a21o that holds the register's own value while the response strobe is low and takes the strobed read value otherwise. A term gated by the strobe joins that a21o's output, which drives up to 112.6 fF at ss. The strobed read value itself comes from an a31oi_1, whose limit of 40.3 fF does not reach a spare group. No net of the offset decode selects 8'h08 alone, but two do together: offset[3:0] == 2 (an and3_1) and offset[5:4] == 0 (a nor2_2). The edit found these junctions, and release 1.4's spares carry the new logic as below (24 cells in 9 groups).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - new logic
     - spare cells
     - joins the released netlist at
   * - CrcFlood registers
     - sdfrtp_1 of groups 34 (side A) and 39 (side B), the two groups nearest ``config_regs``, each with its own group's mux2_2 as write hold
     - the link register's write enable (the select of the CrcForce write), data bit 1 of the request register, and RESET_B on the reset net of the CrcForce registers
   * - read-back of bit 1
     - nand2_2 of each register's group (decode and CrcFlood), then a nand2_2, an a21oi_2 (with the response strobe) and an inv_2 of group 34
     - the two offset decodes behind the write enables, the response strobe, and the output of response bit 1's a21o, ahead of the register
   * - revision bit
     - a nand2_2 and an inv_2 (the two decode nets), an a21oi_2 (with the response strobe) and an inv_2 of group 39, the register group nearer the decode nets
     - the two decode nets, the response strobe, and the output of response bit 0's a21o, ahead of the register
   * - flood term
     - a21oi_2 and inv_2 of group 17 (side A) and of group 03 (side B), the groups nearest the junctions
     - the link-down and-or cell's output, whose loads keep their net, and the side's registered CRC error
   * - long nets
     - buf_4 of groups 34, 24 and 26 (side A) and of groups 39, 19, 01 and 05 (side B), each within 600 um of the last
     - CrcFlood to each side's receiver, about 1.2 mm (A) and 1.9 mm (B)

.. image:: crc_flood.svg
   :width: 100%

The picture (generated by ``flow/eco/flood_picture.py`` from the CRC flood layout) shows the nine groups that the change uses in red, with their numbers, the other groups in grey, and the wiring of the 24 new nets by layer (met1 blue, met2 red, met3 green, met4 ochre), over the outline, the memories and the link regions.

The first layout of the change (run record Release 1.5) decoded 8'h08 from the six offset bits in a third group, 490 um from the offset registers, and joined the strobed read values. Sign-off's electrical check failed on it at ss, with the offset registers' outputs at up to 115.8 fF against 102.5 fF and the a31oi_1 of bit 0 at 55.0 fF and 1.98 ns. The edit takes the six-bit decode from a third group only where no single net or pair of nets selects 8'h08.

The edit changes 54 nets (24 new, and 30 released nets whose pins change, among them 11 tie nets) and removes the two tie nets of the registers' RESET_B, which are left without loads, so the goal bounds nets rerouted at 56.

The edit finds each junction by its register names and the structure that synthesis left around it, as the CRC force ECO's edit does, and stops on anything else. A spare input that the edit uses leaves its tie net, and the unused inputs of a used cell stay tied. The synthesis of the patched copy is the reference of the equivalence proof, and its netlist is not used. The two registers keep their spare names, and the equivalence proofs map them to the RTL's registers.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

A spare register keeps the core_clk leaf that release 1.4 gave it, so no clock net changes. Its RESET_B leaves the tie for the core reset net. Each register joins a core_clk chain of its own side after the nearest scan flop that is not the last of its chain, preferably one on its own leaf. SCE goes to the nearest branch of scan_en, SCD comes from that flop, and the old successor of that flop takes its SCD from the new register. The new function is then covered by scan, and the chains keep the side rule of the floorplan and scan check. The chain list is traced again in the ECO layout, and the list of spare registers off the chains loses the two.

Route and timing
~~~~~~~~~~~~~~~~

The changed nets are routed in a session in which every other routed net is held as special wiring, as in the earlier ECOs, with the same 10 um obstructions around the transmit structures, and spliced back. No cell is added, so the antenna rules must be met by the route alone. The route stage of the earlier ECOs repairs antenna violations with diodes, which are cells. Here violations are repaired with jumpers at global route, and the stage stops instead of inserting a diode. A long net is repeated only with spare buf_4 cells.

A spare register's clock stub is up to 300 um long (median 187.5 um, run record Release 1.4), so its clock arrives late against the ``config_regs`` registers that feed its write hold. The hold of the write path at ff is therefore checked first, and a miss is mended with a spare buffer in the path. The flow's timing runs at ss, tt and ff in both modes on the router's extraction, as for the earlier ECOs.

Checks
~~~~~~

The ECO has its own sign-off configuration, ``frombork_htt_crc_flood``, with the same locked limits, and the copy with both patches as its design. Its frozen start is release 1.4's final DEF, of which it keeps the ports, pins, pin order, outline, placement, base layers and clock tree. Its layers entry holds met5 and via4 alone, since the new mcons carry li1 enclosures. Its goals hold cells added, removed, moved and resized at 0, and nets rerouted at the edit's count of 56, set before the route of this layout (66 for the first). The project's own checks of the ECO layout are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - passes when
   * - transmit compare and window compare, against release 1.4
     - the transmit structures show no difference and no change within 10 um, and each of the window's 24 checks at ss, tt and ff stays within 0.005 ns
   * - mask compare of the GDS
     - every layer below li1, li1 drawing, via4 and met5, each named by layer and datatype and merged, is equal to release 1.4's by XOR. mcon (67/44) shares li1's layer number (67/20) and is left out. The compare must pass with the new mcons and be seen to fail once on a copy with an li1 edit.
   * - spare check
     - every cell, fill and spares included, is as in release 1.4, the spare cells in use are exactly those of the edit's list and are listed by function, each input of a used cell is on its release 1.4 tie net or on a driven net, each used register keeps its leaf, and the others are still tied, open and clocked as planned
   * - equivalence proof
     - the final netlist equals the patched RTL
   * - ECO bench
     - the cycle rule and the revision hold, a status clear with 32'hFFFFFFB5 leaves the link up at a CRC error and one with 32'hFFFFFFB7 takes it down, the bench's other clears keep bit 1 at 0, and every mutant of the new logic is caught
   * - gate-level runs
     - the CrcFlood runs and the four-state run pass on the ECO netlist
   * - scan shift
     - every chain of the ECO netlist shifts, by its traced chain list
   * - measurements
     - lanes, clock trees, utilization and IR drop meet their targets

``make signoff`` builds all four layouts and signs off all four configurations. Release 1.5 is the ECO layout, and its hand-off set comes from it, with the spare list marking the cells now in use.

Power recovery (revision 2)
---------------------------

Revision 2 keeps release 1.5's function, ports, constraints, floorplan and clock structures, and draws less power at full traffic. Release 1.5's sign-off power on the workload at tt is 170.29 mW. Of that, 64 mW is the 8 mW per SRAM that the specification counts, which no design change moves, 30.86 mW is the SRAMs' own clock power and 75.43 mW is the cells. The goal is at most 135 mW, so the cells and the SRAM clocks together must fall from 106.29 mW to at most 71 mW.

The typical SRAM view charges 9.59 pJ for every edge at each port's clock pin, whether the port is selected or not, and in release 1.5 every core_clk register is clocked in every cycle except local_port's buffers. Revision 2 therefore puts each SRAM port and the core_clk register banks that keep their value in most cycles behind clock gates. Every gate is a ``clock_gate`` with scan_en on its test enable, so every register still shifts in shift mode. Only core_clk is gated. ``rx_phy`` and ``tx_phy`` (the receive FIFO words included) and ``clock_reset`` with its muxes and synchronizers keep their clocks, because sign-off holds each receive domain's port registers near the domain's mean clock arrival.

Gates
~~~~~

Counts are for both sides. The slack is the worst setup slack at ss of the bank's register D pins, or of the macros' csb pins, in release 1.5's final layout with its sign-off extraction, read with OpenSTA against the functional constraints. The enable's own path ends at those pins, so its slack is at least the figure given. The saving is the bank's register power in release 1.5's sign-off power report times the fraction of cycles in which its gate stays closed.

.. list-table::
   :header-rows: 1
   :widths: 17 19 16 22 12 14

   * - gate family
     - instances
     - clocks
     - enable (source)
     - slack at ss, release 1.5 (ns)
     - saving (mW)
   * - SRAM write ports
     - ``u_write_gate`` in each ``sram_256x32``, 8
     - clk0 of 8 macros
     - command_write, data_write (staging state, receive stream, local port write)
     - 3.280 (csb0)
     - 23.4, with the read ports
   * - SRAM read ports
     - ``u_read_gate`` in each ``sram_256x32``, 8
     - clk1 of 8 macros
     - command_read, data_read (forwarding decision, read sequencer)
     - 1.393 (csb1, data); 3.033 and 2.654 (csb1, command, A and B)
     -
   * - SRAM read registers
     - ``u_data_gate`` in each ``sram_256x32``, 8
     - 256 (read_data, 32 each)
     - read_done, the read enable registered
     - a register, new path
     - 0.90
   * - data staging buffer
     - ``data_entry[i].u_entry_gate``, 32
     - 1,280 (40 each)
     - data_stage_place or data_pop (staging state, receive stream)
     - 1.565
     - 5.09
   * - command staging buffer
     - ``command_entry[i].u_entry_gate``, 4
     - 160 (40 each)
     - command_stage_place or command_pop
     - 1.421
     - 0.64
   * - entry tags
     - ``channel[c].entry[e].u_tag_gate``, 70
     - 794 (11 or 12 each: count, slot, flags, SeqID flag)
     - tag_write, move_write, or the entry's count above zero
     - 0.890
     - 3.14
   * - local pool tags
     - ``channel[c].u_hub_tag_gate``, 6
     - 112 (16 to 20 each)
     - a pool write, or any count above zero
     - 3.418
     - 0.44
   * - order queue slots
     - ``u_far_queue`` and ``u_egress_queue`` ``gated.u_rest_gate``, 12, and the response channel's ``u_hub_queue``, 2
     - 536 (slots 1 and up, 12 to 44 each)
     - filled[0], a register
     - 1.464
     - 2.04
   * - forwarding records
     - ``record[r].u_record_gate``, 32
     - 384 (12 each)
     - record_push, the move of a record to the tail and record_write, registers
     - 4.592
     - 1.52
   * - window copy
     - ``u_window_gate``, 2
     - 160 (80 each)
     - configuration windows differ from the copy, registers
     - 7.530
     - 0.71
   * - unit counts
     - ``unit_pair[p].u_unit_gate`` in each ``fwd_arbiter``, 32
     - 384 (12 each)
     - counted with counted_unit[4:1], or a restart, registers
     - 1.692
     - 1.73
   * - transmit input buffer
     - ``buffer_entry[k].u_entry_gate`` in each ``tx_link``, 16
     - 560 (35 each)
     - push and buffer_write
     - 1.791
     - 2.11
   * - the gates' own clock pins
     - 232
     -
     -
     -
     - -0.7
   * - total
     -
     - 4,626 registers, 16 macro clock pins
     -
     -
     - 41.0

The SRAM clocks fall from 30.86 mW to about 7.5 mW, since at full traffic each side writes and reads 0.974 dword per core cycle and so about 3.9 of the 16 ports are selected in a cycle. The banks give 17.4 mW of the total, and the read registers 0.9 mW. The cells and SRAM clocks then come to about 106.3 - 41.0 = 65.3 mW, and sign-off power to about 129.3 mW, 5.7 mW under the goal (estimate).

Each gate's closed fraction is taken from the activity of release 1.5's sign-off power run. Over the workload the data SRAM of the posted channel is selected in 67.4% of cycles on each port, the command SRAM in 8.6% and the other two not at all, so the read registers behind data SRAM 0 stay clocked in 67.4% of cycles. The workload forwards 600 packets each way in 13,960 cycles and has no local port writes. Each side's far queue of the posted channel holds an entry in 4.2% of cycles, a record is pushed and a unit is counted in 4.3%, the transmit buffer takes 0.466 writes a cycle over its eight entries, and both staging buffers stay empty. These fractions hold for this workload alone.

The clock buffers add to the saving, but that part is not counted above. In release 1.5 the 557 buffers that drive register clock pins draw 18.1 mW, and 8.6 mW of it falls to the gated registers by their share of each buffer's loads. Each gated bank still needs a buffer level behind its gate, so perhaps half of that is saved (estimate).

Enable timing
~~~~~~~~~~~~~

A gate samples its enable ahead of its own clock pin, and that pin sees the clock earlier than the registers or macro behind it by the gate's delay and its buffer level. The enable therefore has less time than the same signal had at a D or csb pin: about 0.7 ns for a gate that drives its load directly, from the cell library. In release 1.5 local_port's gates see core_clk at 1.90 ns at ss, and the registers at 3.02 to 3.25 ns, so a gate behind one buffer level takes about 1.2 ns. Every enable in the table keeps at least 1.39 ns except the entry tags, whose worst D slack (0.890 ns, side B) is the count's own decrement through the claim's count. The tag gate's enable does not pass through that path. The first timing run of revision 2 reports each gate's enable directly.

The command SRAM's read, ``command_read = start | issue_second``, follows the forwarding decision (fwd_pick). Its csb1 kept 3.033 ns (side A) and 2.654 ns (side B) at ss, so it is gated like the other ports, and no read is retimed.

Where a gate opens exactly when its bank loads (staging entries, records, transmit buffer entries, window copy and the read registers), the registers load in every cycle of their gated clock and carry no hold path. Where a gate covers several loads (entry and pool tags, order queue slots, unit counts), the registers keep their own selection and hold.

An order queue's empty state loads slot 0 alone, so slot 0 stays on core_clk and slots 1 and up take the gate. The queues of the local pool's posted and non-posted channels keep 6 registers in slots 1 and up, fewer than the eight that a gate must serve, and are not gated.

Clock tree of the gated banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate moves amid the pins that it clocks, or beside its memory's clock pin, and drives them through one level of clkbuf_16 leaves, each serving at most 32 pins within 150 um and an estimated load of at most 0.115 pF, its registers' pins and a wire estimate from their number and extent. A clkbuf_16 gives 0.87 ns/pF of output transition at tt, so the leaf stays near 0.13 ns against sign-off's 0.15 ns clock slew limit. A gate with more than one leaf is an sdlclkp_4. The gates within 150 um of each other share a tap, which stands beside the nearest hub on the hub's run, so that a gated register lies as deep below the run as a patch's register does (hub, tap, leaf against tap, gate, leaf). The taps' delay stages then balance each tap's latest registers against the latest tap's, and a gate whose registers still come earlier than that by more than the taps' tolerance (0.1 ns) takes clkbuf_2 delay stages ahead of its clock pin, which adds no level behind the gate. The clock measurement holds every gate to one buffer level, and core_clk's insertion and skew to 3.5 and 0.6 ns at ss (run record Release 2.0, Clock gates).

Spare cells of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~

The 48 groups of release 1.4's composition are placed by the flow after global placement, reach first: every logic cell, and every memory pin beside which later stages put cells, lies within 185 um of a group centre in the plan, so that the cells that the clock tree, repair and legalisation add or move stay within 200 um. All 48 groups serve the reach, and none is left to spread by density. Groups keep 90 um from the south edge, over the transmit runs, and 10 um from the link regions. Their registers stay off the chains. A spare register with an ungated core register within 100 um joins that register's leaf once the tree is built. One without takes a tap of its own beside the nearest hub, on the hub's run, and a clkbuf_4 leaf beside the register. The route stage blocks met1 over each group, but for a window over the register's clock pin, while the other nets route, and then routes the groups' tie nets alone, so that a later change in metal can reach every spare pin with every other net held.
