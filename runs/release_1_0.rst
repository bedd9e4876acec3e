Release 1.0
===========

Release 1.0 is commit 167f6a5. A fresh clone of it, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release -j 8

The first command ran the flow from synthesis through the three ECO rounds (about 17 minutes on 8 threads), the sign-off command in full with --record (28 minutes, most of it the DRC deck), the project's measurements, the scan shift bench and the simulator runs. The second ran the sign-off command again on the same build with the release bars. The figures below come from these two runs; both timed the same layout and gave the same slacks.

::

    OPEN  slack        46 of 48 items passed
          fail output_setup/func/ss_100C_1v60: -0.002034 ns, tx_clk to txa_cad[6]; 4 of 94 endpoints miss
          fail output_hold/func/ss_100C_1v60: -0.002376 ns, tx_clk to txa_cad[4]; 5 of 94 endpoints miss
    SIGNOFF OPEN frombork_htt (not signed off): 28 passed; open: slack

    PASS  record       18 of 18 items passed
    SIGNOFF FAIL frombork_htt (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The block is not signed off. Every check but slack passes, DRC with no marker and LVS clean. Slack misses only the transmit window at ss, by 2 ps in setup and 2 ps in hold, both listed in signoff/pending. At a release an open item fails, which turns the first run's OPEN into FAIL.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, placed cells
     - 39,742, 45,594
   * - core, utilization
     - 3,150.08 x 1,430.72 um, 46.5%
   * - setup slack at ss, tt, ff (func)
     - -0.002, +0.051, +0.083 ns (transmit pins); every other endpoint meets
   * - hold slack at ss, tt, ff (func)
     - -0.002, +0.102, +0.112 ns
   * - setup and hold at ss (shift)
     - +4.472, +0.496 ns
   * - power, of which SRAMs (estimate, typical-only SRAM view)
     - 170.3 mW, 94.9 mW
   * - static drop
     - 18.3 mV (1.01%)
   * - lines and branches covered, mutants caught
     - 99.2%, 98.9%, 96.7% and 100% in control logic
   * - router violations, DRC markers
     - 0, 0

The project's measurements in the same run (``make reports``, ``make scan-sim``, ``make bench-sim``):

.. list-table::
   :header-rows: 1

   * - item
     - ss_100C_1v60
     - ff_n40C_1v95
     - budget
   * - receive lanes, clock minus data (18)
     - +0.026 to +0.061 ns
     - +0.008 to +0.037 ns
     - ±0.25 ns
   * - capture clock spread, side A and B
     - 0.010, 0.012 ns
     - 0.003, 0.001 ns
     - 0.5 ns
   * - transmit lanes against the window's middle (18, no derate)
     - -0.094 to -0.008 ns
     - -0.032 to 0.000 ns
     - ±0.30 ns
   * - core_clk insertion, skew
     - 3.139, 0.405 ns
     - 1.198, 0.177 ns
     - 3.5, 0.6 ns
   * - rxa_clk, rxb_clk insertion
     - 1.488, 1.491 ns
     - 0.553, 0.555 ns
     - 3.0 ns
   * - scan shift, simulator runs
     - 12 of 12 chains
     - 17 of 17 runs, with the run from X and the random start
     - 

Against the final sign-off of the frozen RTL, the reset assertion bound (-0.277 ns), the tt window (-0.018 ns), core_clk insertion (3.951 ns) and the two failing simulator runs are closed (run records Reset distribution tree, Core clock tree, Bench closure), and the transmit window at ss went from -0.131 to -0.002 ns (Transmit window).

What limits the window: setup and hold at one TXCLK edge share 0.4 - 0.1 (Ld + Lc) ns, less the spread of the lanes' transitions, and both branches run 1.5 to 1.8 ns at ss. On this layout the share left after the spread is about zero on side A. The ECO's three rounds came to -0.007, -0.007 and -0.003 ns by their own measure, and the best was kept. The ECO's measure of TXCLK's early edge came out 5 ps later than sign-off's path on the same parasitics, so its +0.003 ns of setup on side A was -0.002 ns in sign-off. The two sides also share the clocks' port buffers, so a change on one side moved the other side's window by up to 0.01 ns.

Not run: the DRC deck's density check (the sign-off command notes it as not checked), and the SRAMs' insides in DRC and LVS, which the command takes as the kit's black boxes. The hand-off set was built and read back on this build (``make handoff-readback``), and doc/integration.rst holds its figures, except the shift-mode row of the read-back table, which ran after the release run had emptied the sign-off folder.
