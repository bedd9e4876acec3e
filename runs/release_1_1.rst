Release 1.1
===========

Release 1.1 is commit 3fce785. It changes the layout only: the RTL, the testbench, the ports and the pin positions are those of release 1.0. A fresh clone of it, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release -j 8

The first command ran the flow from synthesis through the two ECO rounds (about 6 minutes of stages on 8 threads), the sign-off command in full with --record (21 minutes, most of it the DRC deck), the copy of its timing tables, the project's measurements, the scan shift bench, the simulator runs and the hand-off read-back, 31 minutes in all. The second ran the sign-off command again on the same build with the release bars.

::

    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 20 ports meet logic with no buffer or pad between: txa_cad[0], ... [open: tool: ...]
    PASS  slack        48 of 48 items passed
    SIGNOFF OPEN frombork_htt (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 20 ports meet logic with no buffer or pad between: txa_cad[0], ... [open: tool: ...]
    PASS  slack        48 of 48 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL frombork_htt (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, which turns the first run's OPEN into FAIL; both runs timed the same layout and gave the same slacks. The second run took 20 minutes.

The block is not signed off. Every check passes but one item of the electrical check: the sign-off command asks for a buffer or pad at each switching port, and the 18 transmit data pins and the two forwarded clock pins are driven by their output cells' last gates, as the Block plan requires (Transmit timing, Output cell). The item stands in signoff/pending as a tool row, and the lane report checks those pins' drivers, loads and transitions instead. Slack passes in both modes at every corner, DRC has no marker and LVS is clean.

Transmit window
---------------

The window's four checks per side (setup and hold after the rising edge of tx_clk, then after the falling edge), in ns with the constraints' derates and uncertainties. The flow's figures are on the router's extraction, ``flow/tx_window.tcl`` in a session for each corner; release 1.0's were measured the same way on its final layout. Sign-off gives the worst over both sides.

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.0, side A / side B
     - release 1.1 before the ECO, side A / side B
     - release 1.1 final, side A / side B
     - sign-off, release 1.1, setup / hold
   * - ss
     - -0.002 0.001 -0.001 0.014 / -0.018 0.038 0.030 0.039
     - 0.082 0.042 0.093 0.046 / 0.081 0.057 0.068 0.058
     - 0.062 0.092 0.048 0.068 / 0.081 0.057 0.068 0.058
     - +0.052 / +0.050
   * - tt
     - 0.054 0.107 0.070 0.129 / 0.040 0.119 0.091 0.140
     - 0.100 0.113 0.123 0.156 / 0.075 0.125 0.109 0.187
     - 0.087 0.140 0.098 0.170 / 0.075 0.125 0.109 0.187
     - +0.071 / +0.113
   * - ff
     - 0.085 0.152 0.100 0.171 / 0.075 0.162 0.111 0.175
     - 0.115 0.150 0.129 0.193 / 0.086 0.157 0.124 0.229
     - 0.105 0.169 0.112 0.204 / 0.086 0.157 0.124 0.229
     - +0.082 / +0.141

Release 1.0's sign-off gave -0.002 ns in setup and hold at ss. The final layout is the first ECO round's (worst check 0.048 ns over the three corners, against 0.042 ns for the routed layout and 0.048 ns for the second round). The ECO resized only side A's forwarded clock (inverter inv_16 to inv_12, output gate nand2_8 kept).

Each branch's delay L at ss without derates, from the router's extraction (stage budget in the Block plan, Transmit timing, Branch budget), against the 1.4 ns limit:

.. list-table::
   :header-rows: 1

   * - branch
     - release 1.0
     - release 1.1
   * - tx_clk to side A's lanes, after the rising / falling edge
     - 1.656 / 1.643
     - 1.243 / 1.244
   * - tx_clk to side B's lanes
     - 1.639 / 1.627
     - 1.241 / 1.256
   * - tx_clk90 to txa_clk, rising / falling edge
     - 1.670 / 1.658
     - 1.282 / 1.267
   * - tx_clk90 to txb_clk
     - 1.634 / 1.671
     - 1.299 / 1.301

The spread of a side's transitions at ss without derates is 0.019 ns (A) and 0.022 ns (B), against 0.086 ns in release 1.0 and the 0.05 ns budget.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, placed cells
     - 39,742, 45,516
   * - core, utilization
     - 3,150.08 x 1,430.72 um, 46.4%
   * - setup slack at ss, tt, ff (func)
     - +0.052, +0.071, +0.082 ns (transmit pins); every other endpoint keeps at least 0.251 ns at ss
   * - hold slack at ss, tt, ff (func)
     - +0.050, +0.113, +0.096 ns
   * - setup and hold at ss (shift)
     - +2.986, +0.525 ns
   * - power, of which SRAMs (estimate, typical-only SRAM view)
     - 169.7 mW, 94.8 mW
   * - static drop
     - 17.8 mV (0.99%) on VDD, 18.2 mV (1.01%) on VSS
   * - lines and branches covered, mutants caught
     - 99.2%, 98.9%, 96.7% and 100% in control logic
   * - router violations, DRC markers, LVS
     - 0, 0, clean

The project's measurements in the same run (``make reports``, ``make scan-sim``, ``make bench-sim``, ``make handoff-readback``):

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
     - -0.067 to -0.031 ns
     - -0.023 to +0.005 ns
     - ±0.30 ns
   * - transmit pins: driver, sole load, transition (20)
     - all pass, at most 0.112 ns
     - all pass
     - 0.15 ns
   * - core_clk insertion, skew
     - 3.138, 0.398 ns
     - 1.198, 0.176 ns
     - 3.5, 0.6 ns
   * - tx_clk insertion, late derate
     - 2.090 ns
     - 0.771 ns
     - 
   * - scan shift, simulator runs
     - 12 of 12 chains
     - 17 of 17 runs, with the run from X and the random start
     - 
   * - timing view against the netlist
     - no port group more than 0.010 ns optimistic at ss, tt or ff
     - 
     - 

On the same build, ``make handoff-readback-fault`` passed: each read-back failed on its damaged input, among them an ss timing view with side A's tx_clk arcs 0.05 ns faster (``FAIL transmit pins, side A setup at ss_100C_1v60: the timing view gives 0.094 ns, 0.049 ns more than the netlist's 0.045 ns``) and the model writer's own view without derates (0.124 to 0.128 ns more at the transmit pins). ``make reports-fault`` was run on the build of commit 7d80c05, where the damaged transmit lane failed the lane report's spread check (0.120 ns against 0.050 ns); it was not run on the release build.

Not run: the DRC deck's density check (the sign-off command notes it as not checked), and the SRAMs' insides in DRC and LVS, which the command takes as the kit's black boxes. The sign-off routing check notes that nets with a non-default rule, the four transmit runs, were held to the LEF's spacing and not to that rule's.
