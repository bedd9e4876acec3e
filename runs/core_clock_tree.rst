Core clock tree
===============

The project's clock measurement on the layout of the final sign-off (Final sign-off and RTL freeze) put core_clk over the specification's insertion limit at ss:

::

    FAIL core_clk   9190 sinks, insertion 3.951, skew 0.465 (earliest u_buffer_manager_a.data_store[2].u_data_sram.u_macro/clk0,
         latest u_buffer_manager_a.channel[0].want_far[8]$_DFF_PP0_/CLK), insertion limit 3.5, skew limit 0.6

Cause
-----

The core tree is a trunk of clock inverters from the test mux to the middle of the die, one inverter a strip of three columns, and a clock buffer (tap) amid each patch of at most 700 sinks, under which the tree builder makes the rest. Each tap then takes clkbuf_2 stages ahead of it until its latest register lies within 0.1 ns of the latest tap's, so the latest tap sets the insertion of the whole tree. On the final layout 10 of the 14 taps carried 4 to 8 such stages (up to 1.3 ns), and the latest registers of the measurement sit behind them.

Two kinds of tap came late. Patches were bands across a whole column, so a tap of a memory column had sinks over about 1,200 by 470 um, and the builder spent six levels on the distance (core_clk_tap_west0_2, 2.2 to 2.5 ns from its input to its registers at ss). The 28 clock gates of ``local_port`` were sinks of two middle patches, each behind two levels of the patch's tree, and the tree behind each gate added two more, so their 1,482 registers were the latest of those patches.

Fix
---

In ``flow/cts.tcl`` the patches of a strip are now cut in halves across their longer side until each holds at most 500 sinks, so that every tap's tree covers a compact area. The clock gates are taken off the patches: each group of gates within 150 um gets a tap of its own beside it, which drives the gates directly and is left out of the builder's roots, and the tree behind each gate is built as before. These gate taps are balanced like the others. Memory clock pins that join the register tree after the builder no longer take a leaf behind a clock gate or a net that drives gates.

Two further trials were made and dropped. With at most 350 sinks a patch the strips became seven, the root inverter drove seven strip inverters across the die, and the latest tap came out at 4.80 ns (placement estimate). A clock buffer amid each memory column's strip, between its inverter at the middle of the die and its taps, made those taps later still (4.13 ns).

Results
-------

Both columns come from ``make reports`` (flow/measure_clocks.tcl, extracted parasitics, late derate), the first on the layout of commit ed71683, which is that of the final sign-off, and the second on that of commit b7602bd, each built with ``make views`` from synthesis. The tap figures come from the clock tree stage's summary, on placement parasitics, and the hold and setup rows from the timing sessions described in Reset distribution tree.

.. list-table::
   :header-rows: 1

   * - figure
     - commit ed71683
     - commit b7602bd
   * - core_clk insertion, skew at ss_100C_1v60
     - 3.951, 0.465 ns
     - 3.696, 0.469 ns
   * - core_clk insertion, skew at ff_n40C_1v95
     - 1.465, 0.154 ns
     - 1.379, 0.173 ns
   * - taps, of them for clock gates
     - 14, 0
     - 27, 3
   * - latest tap at ss before balancing (placement parasitics)
     - 4.002 ns
     - 3.759 ns
   * - tx_clk insertion at ss
     - 2.412 ns
     - 2.363 ns
   * - hold, func ss, func ff, shift ss, shift ff
     - +0.040, +0.089, +0.354, +0.050 ns
     - +0.008, +0.066, +0.343, +0.055 ns
   * - worst func setup at ss
     - -0.277 ns (reset path)
     - -0.120 ns (txb_cad[0], transmit window)

Skew stays within the 0.6 ns limit and hold is met at ss and ff in both modes. The transfer from core_clk to tx_clk meets setup and hold. The worst func setup path at ss is on the transmit pins. The clock slew measurement reports N/A at both corners and modes, as before, because the constraints set no clock-path transition limit.

Trunk restructure
-----------------

After the patch change above, core_clk insertion at ss was still 0.196 ns over the specification's 3.5 ns. The clock tree stage's arrivals at ss on placement parasitics showed where the latest tap, core_clk_tap_west0_1, lost its time:

::

    core_clk_trunk_root_inverter/A   0.620      core_clk_tap_west0_1_buffer/A   1.646 (slew 0.654)
    core_clk_trunk_west0_inverter/A  0.990      core_clk_tap_west0_1_buffer/X   2.186
    core_clk_trunk_west0_inverter/Y  1.379      latest register of the patch    3.736 (five levels)

Two causes added up. The strip inverter of each memory column stood at the middle of the die and drove four taps up to 1,500 um away, so the taps saw edges of 0.65 ns and took 0.54 ns each. The patches of a memory column were cut at the median of their sinks, which fell inside the band of registers between the two memory rows, so every south patch held registers from below a memory and from above it. The builder spanned the memory with a chain of buffers, five levels against two in the middle column. A third, smaller cost lay under every tap: the builder put a root buffer of its own beside the tap, which drove nothing else, a full stage of about 0.23 ns.

In ``flow/cts.tcl`` the sinks of each column are now cut at the widest gap between neighbouring sinks on either axis, or at the middle where no gap is wider than 100 um, until a patch holds at most 500 sinks and spans at most 400 um. The taps are gathered the same way in groups of at most four within 400 um, under a clkbuf_16 hub amid each group. Every hub gets a run of its own, a clkbuf_16 beside one of two inverters that the root inverter drives, at the middle of the die or beside the test mux, whichever is nearer to the hub. The gate taps take runs of their own in the same way. A memory clock pin that keeps no register leaf near it, eight of the sixteen, gets a tap and a run of its own, and the taps are balanced against the latest as before. The builder's root buffer under each patch tap is taken out, and the tap drives the first level. The balancing had sampled memory pins through a Liberty property that the memory's view does not set, so a memory tap got the full count of delay stages; it now recognizes them by their cell. The limit on delay stages went from 8 to 10, because a memory tap takes up to nine.

The chain to the latest tap is now, at ss on placement parasitics:

::

    core_clk_trunk_root_inverter/A    0.609     core_clk_gate_tap_0_buffer/A    1.626
    core_clk_trunk_center_inverter/A  0.906     core_clk_gate_tap_0_buffer/X    2.001
    core_clk_trunk_center_inverter/Y  1.209     latest gated register           3.182
    core_clk_gate_run_0_buffer/X      1.596

Trials dropped
~~~~~~~~~~~~~~

Each trial was judged at the clock tree stage by the latest tap before balancing (placement parasitics, ss).

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - trial
     - latest tap
     - why it was dropped
   * - Patches cut at gaps, hubs amid groups of taps, one inverter for each column at the middle of the die driving its hubs
     - 3.748 ns
     - the west inverter drove three runs of up to 1,400 um, and the hubs saw edges of 0.68 ns. A patch of 32 sinks along the north edge, a memory pin among them, spanned 1,000 um and took four levels.
   * - As above, with the 400 um span limit and a run for every hub from the middle of the die
     - 3.769 ns
     - the south-east hub lay 1,750 um from the middle (edge of 0.62 ns at the hub), and a patch of 29 sinks with a memory pin spanned 750 um
   * - Gate taps and memory taps on the nearest hub
     - 3.572 ns
     - the gated registers stood a stage below the patches
   * - Gate taps on runs of their own, memory taps on the nearest hub, hubs within 400 um
     - 3.267 ns
     - hubs that drove memory taps up to 1,100 um away took 0.58 ns

Results
~~~~~~~

The before column is the layout of commit b7602bd (the results above) and the after column that of commit 94f859f, each built with ``make views`` from synthesis. Insertion and skew come from ``make reports`` (flow/measure_clocks.tcl, extracted parasitics, late derate), the tap figures from the clock tree stage's summary, and slacks from ``signoff run signoff/frombork_htt.toml --only slack,electrical`` on each layout (worst over the listed corner and mode; setup and hold exclude the transmit pins' output checks). The transfer row was timed on the hand-off parasitics of the after layout, one corner a session, with the func constraints, by a script outside the repository.

.. list-table::
   :header-rows: 1

   * - figure
     - commit b7602bd
     - commit 94f859f
   * - core_clk insertion, skew at ss_100C_1v60
     - 3.696, 0.469 ns
     - 3.148, 0.405 ns
   * - core_clk insertion, skew at ff_n40C_1v95
     - 1.379, 0.173 ns
     - 1.201, 0.177 ns
   * - latest tap at ss before balancing
     - 3.759 ns
     - 3.183 ns
   * - taps (of them for clock gates, for memory pins), delay stages
     - 27 (3, 0), 138
     - 42 (3, 8), 107
   * - hold func ss, func ff, shift ss, shift ff
     - +0.341, +0.055, +0.333, +0.053 ns
     - +0.505, +0.108, +0.564, +0.108 ns
   * - setup func ss, shift ss
     - +0.245, +2.813 ns
     - +0.183, +4.956 ns
   * - recovery, removal func ss
     - +0.571, +0.602 ns
     - +0.217, +0.595 ns
   * - core_clk to tx_clk, setup at ss, hold at ff
     - not timed
     - +1.318, +0.470 ns
   * - tx_clk insertion at ss
     - 2.363 ns
     - 2.427 ns
   * - electrical check
     - pass
     - pass

Insertion at ss is 0.35 ns inside the specification's limit and skew stays within 0.6 ns. Hold is met at ss and ff in both modes. The worst func setup at ss outside the transmit pins is +0.183 ns, at u_tx_phy_a.g_out[4].u_out.high_gate/A. The recovery margin at ss fell to +0.217 ns, on the side B receive reset synchronizer to capture_fall_reg[0]. With the core tree 0.55 ns shorter, the difference Lc - Lt of Transfer from core_clk to tx_clk is now about 0.7 ns at ss and 0.3 ns at ff, inside its -0.2 to +2.4 ns range. The clock slew measurement reports N/A at both corners and modes, as before.

Not run and open
~~~~~~~~~~~~~~~~

The transmit pins still fail output setup (-0.101 ns at txb_cad[0]) and output hold (-0.064 ns at txa_ctl) at ss, as on the layout before. They are left to the ECO stage and were not changed here. The full sign-off, the bench and the scan shift simulation were not run on the new layout. The plan's statement in Transfer from core_clk to tx_clk that the core tree lies between 2.9 and 3.5 ns still holds at 3.148 ns.
