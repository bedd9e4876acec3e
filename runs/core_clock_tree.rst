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

Open
----

core_clk insertion at ss is still 0.196 ns over the specification's 3.5 ns. The latest taps are now those of the memory columns (core_clk_tap_west0_1 at 3.759 ns before balancing), which are driven over about a millimetre from their strip inverter at the middle of the die, and every middle tap carries six to eight delay stages to match them. The next step is a trunk that reaches the memory columns without a long unbuffered run and without a further stage on the way. The two trials above, more strips and a buffer amid each column's strip, both made those taps later, so this is not yet found.
