Release 1.2
===========

Release 1.2 is commit 4e9b59b. It changes the transmit output cell, ``ddr_out_cell``, and the layout; the testbench, the ports and the pin positions are those of release 1.1. A fresh clone of it, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release

The first command ran the flow from synthesis through the two ECO rounds, the sign-off command in full with --record, the copy of its timing tables, the project's measurements, the scan shift bench, the simulator runs and the hand-off read-back, 31.5 minutes in all. The second ran the sign-off command again on the same build with the release bars, in 20 minutes.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    PASS  slack        48 of 48 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=40092 ... power_mw=169.73 period_ns=10 setup_slack_ns=0.02036 hold_slack_ns=0.024336 ...
    SIGNOFF PASS frombork_htt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is signed off. The same ``make signoff`` passed every measurement of the project: the lane report at ss and ff, the clock trees, utilization, the scan shift through all 12 chains, all 17 simulator runs and the hand-off read-back.

Cause and change
----------------

Release 1.1 failed one item at the release bars, the electrical check's demand for a buffer or pad at each switching port: the 18 transmit data pins and the two forwarded clock pins were driven by the selector's output nand2. The check passes an inverter (tx_clk90's pin, which meets an inverter pair, always passed). A buffer stage behind the nand2 would have added 0.14 to 0.21 ns to every branch at ss and taken TXCLK's branch past 1.4 ns, but a single clkinv_4 behind a nand2_2 adds 0.073 ns on a rising and 0.087 ns on a falling pin (``tests/liberty/output_stage.tcl``). The inverter inverts the pin, so the selector now takes each register's data through an inv_1, on the register side of the gates, where the data checks keep 0.358 ns at ss in sign-off. In the layout the forwarded clock cell's data inverters are taken out and its tie holds the high gate low and the low gate high, so that TXCLK passes the low gate on the complement chain and keeps tx_clk90's sense. Equivalence, the bench on RTL and netlist and the gate-level runs passed with the change.

The first layout with the pin inverter passed sign-off's slack and electrical checks (+0.023 ns of setup, +0.028 ns of hold at the transmit pins at ss), but TXCLK's branch on side B ran 1.415 and 1.439 ns, over the plan's 1.4 ns, and the flow's worst window check was 0.033 ns. That build was not committed. The review of the change (Design review, V1 to V9) then found that the clock tree stage still timed each chain on the other chain's pairs of edge and pin direction, which the pin inverter had swapped, so that the sizes of the chains' inverters changed nothing in its figures. With the pairs swapped, the forwarded clock read from the complement chain, and the searches charging a lane over 1.35 ns and a forwarded clock over 1.4 ns, the clock tree chose the clkinv_4 and clkinv_16 drivers on both sides, and the branches came to 1.305 to 1.363 ns.

Transmit window
---------------

The window's four checks per side (setup and hold after the rising edge of tx_clk, then after the falling edge), in ns with the constraints' derates and uncertainties, on the router's extraction (``flow/tx_window.tcl``, a session for each corner). Sign-off gives the worst over both sides.

.. list-table::
   :header-rows: 1

   * - corner
     - routed layout, side A / side B
     - first ECO round, side A / side B (final)
     - second ECO round, side A / side B
     - sign-off, release 1.2, setup / hold
     - sign-off, release 1.1, setup / hold
   * - ss
     - 0.076 0.043 0.082 0.037 / 0.059 0.041 0.070 0.060
     - 0.058 0.076 0.052 0.057 / 0.047 0.062 0.043 0.076
     - 0.058 0.076 0.052 0.057 / 0.078 0.037 0.066 0.042
     - +0.020 / +0.024
     - +0.052 / +0.050
   * - tt
     - 0.107 0.127 0.105 0.138 / 0.100 0.136 0.094 0.156
     - 0.094 0.141 0.093 0.153 / 0.088 0.144 0.086 0.170
     - 0.094 0.141 0.093 0.153 / 0.118 0.121 0.106 0.137
     - +0.063 / +0.099
     - +0.071 / +0.113
   * - ff
     - 0.118 0.160 0.117 0.181 / 0.115 0.170 0.109 0.196
     - 0.108 0.169 0.110 0.192 / 0.108 0.172 0.105 0.203
     - 0.108 0.169 0.110 0.192 / 0.130 0.158 0.118 0.178
     - +0.091 / +0.134
     - +0.082 / +0.141

The final layout is the first ECO round's (worst check 0.043 ns over the three corners, against 0.037 ns for the routed layout and the second round). That round gave side B's complement chain a clkinv_16 in place of a clkinv_8 and resized both forwarded clocks.

Sign-off's slack at ss is 0.023 ns below the flow's in setup (side B) and 0.033 ns below it in hold (side A). The flow's window procedures, run once by hand on this layout with sign-off's SPEF in place of the router's, gave 0.024 and 0.025 ns, so the difference is the extraction's, not the analysis's. Of the transmit nets, sign-off's extraction puts the most extra capacitance on side A's tx_clk90 run (0.245 pF against 0.222 pF), which delays TXCLK A by about 0.046 ns against 0.02 ns for the lanes. On release 1.1 the two extractions differed by at most 0.013 ns, from which the plan's 0.03 ns margin on the flow's timing was derived, so that margin no longer covers the difference in full. The other three runs' totals agree within 0.004 pF between the two extractions. Why sign-off's extraction finds more on this run alone was not traced, and the layout was not changed for it.

Each branch's delay L at ss without derates, from the router's extraction (stage budget in the Block plan, Transmit timing, Branch budget), against the 1.4 ns limit:

.. list-table::
   :header-rows: 1

   * - branch
     - release 1.1
     - release 1.2
   * - tx_clk to side A's lanes, after the rising / falling edge
     - 1.243 / 1.244
     - 1.305 / 1.307
   * - tx_clk to side B's lanes
     - 1.241 / 1.256
     - 1.325 / 1.335
   * - tx_clk90 to txa_clk, rising / falling edge
     - 1.282 / 1.267
     - 1.345 / 1.341
   * - tx_clk90 to txb_clk
     - 1.299 / 1.301
     - 1.357 / 1.363

The spread of a side's transitions at ss without derates is 0.023 ns (A) and 0.026 ns (B), against 0.019 and 0.022 ns in release 1.1 and the 0.05 ns budget.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, placed cells
     - 40,092, 45,969
   * - core, utilization
     - 3,150.08 x 1,430.72 um, 46.4%
   * - setup slack at ss, tt, ff (func)
     - +0.020, +0.063, +0.091 ns (transmit pins); every other endpoint keeps at least 0.257 ns at ss
   * - hold slack at ss, tt, ff (func)
     - +0.024 ns (transmit pins), +0.099 ns (transmit pins), +0.089 ns
   * - setup and hold at ss (shift)
     - +3.862, +0.459 ns
   * - power, of which SRAMs (estimate, typical-only SRAM view)
     - 169.7 mW, 94.9 mW
   * - static drop
     - 17.9 mV (0.99%) on VDD, 18.9 mV (1.05%) on VSS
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
     - +0.029 to +0.065 ns
     - +0.009 to +0.045 ns
     - ±0.25 ns
   * - capture clock spread, side A and B
     - 0.007, 0.015 ns
     - 0.008, 0.003 ns
     - 0.5 ns
   * - transmit lanes against the window's middle (18, no derate)
     - -0.060 to -0.025 ns
     - -0.023 to 0.000 ns
     - ±0.30 ns
   * - transmit pins: pin inverter as driver, sole load, transition (20)
     - all pass, at most 0.073 ns
     - all pass
     - 0.15 ns
   * - core_clk insertion, skew
     - 3.221, 0.528 ns
     - 1.225, 0.214 ns
     - 3.5, 0.6 ns
   * - tx_clk insertion, late derate
     - 2.066 ns
     - 0.758 ns
     - 
   * - scan shift, simulator runs
     - 12 of 12 chains
     - 17 of 17 runs, with the run from X and the random start
     - 
   * - timing view against the netlist
     - no port group more than 0.010 ns optimistic at ss, tt or ff
     - 
     - 

On the same build, ``make reports-fault`` passed: each measurement failed on its damaged layout, among them a clkinv_1 as one lane's pin inverter (spread of side A's transitions 0.102 ns against 0.050 ns) and a buf_4 between a lane's pin inverter and its pin (``txa_cad[5]`` fails its driver row). ``make handoff-readback-fault`` passed too, with an ss timing view whose side A tx_clk arcs are 0.05 ns faster failing (``FAIL transmit pins, side A setup at ss_100C_1v60: the timing view gives 0.098 ns, 0.050 ns more than the netlist's 0.048 ns``).

Not run: the DRC deck's density check (the sign-off command notes it as not checked), and the SRAMs' insides in DRC and LVS, which the command takes as the kit's black boxes. The sign-off routing check notes that nets with a non-default rule, the four transmit runs, were held to the LEF's spacing and not to that rule's. The equivalence check notes that 233 of 30,720 compare points, bits of the receive CRC registers, rest on 20,000 random cycles and not on a proof.
