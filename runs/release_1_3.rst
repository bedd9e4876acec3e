Release 1.3
===========

Release 1.3 is commit 39fde1a. It adds the CrcForce bit of each link register (Interface specification, CRC force) as a functional ECO on release 1.2's final layout (Block plan, CRC force ECO). Release 1.2's RTL, testbench, constraints and flow are unchanged, so make still builds release 1.2's layout, and the ports, pins and every released cell and wire stay as released. A fresh clone of the commit, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release
    signoff run signoff/frombork_htt_crc_force.toml --release

The first command ran release 1.2's flow from synthesis through its two ECO rounds, the CRC force ECO on its final layout, the sign-off command in full with --record on both configurations, the equivalence proofs of both final netlists, release 1.2's simulator runs, and on the ECO layout the window and slack stages, the transmit compare, the measurements, the scan shift bench, the ECO's simulator runs and the hand-off read-back, 55.4 minutes in all, and exited 0. The other two ran the sign-off command again on the same build with the release bars, in 19 and 20 minutes.

::

    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equivalence: pass, equivalent in 3 s                      (release 1.2's final netlist)
    17 passed, 0 failed                                       (release 1.2's simulator runs)
    PASS  frozen       7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    figures: ... synth_cells=40047 ... power_mw=169.75 period_ns=10 setup_slack_ns=0.02036 hold_slack_ns=0.024336 ...
    SIGNOFF PASS frombork_htt_crc_force: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS window: 0 of 24 checks moved more than 0.005 ns
    PASS transmit branch compare: 22 pins, 210 instances and 182 nets (2691 wiring elements, 1 rules, 4 via types) compared, 0 differences, 0 selection faults, 0 nearby changes
    equivalence: pass, equivalent in 4 s                      (the ECO's final netlist)
    scan-sim: pass                                            (12 chains)
    17 passed, 0 failed                                       (the ECO's simulator runs)

::

    SIGNOFF PASS frombork_htt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS frombork_htt_crc_force: 31 passed; not applicable: rebuilt, levels, faults

The fresh clone's release 1.2 final DEF is byte for byte the one of release 1.2's own release build (SHA-256 ca26ddcab155...), so make still builds the released layout exactly. Its GDS file differs from release 1.2's from byte 18 on, in the library header's dates, and KLayout's layout compare (``LayoutDiff``) finds the layout data of the two files equal. The block is signed off at release 1.3. The same ``make signoff`` passed every measurement of the project on the ECO layout (lane report at ss and ff, clock trees, utilization), the scan shift through all 12 chains of the ECO netlist by its traced chain list, all 17 simulator runs of the patched copy and the read-back of release 1.3's hand-off set. CI (``make ci`` through ``.ci/run`` with an empty HOME, in a fresh clone) passed in 10.6 minutes on commit 0fc5244, which differs from the release commit only in ``tools/README.rst``, and in 10.2 minutes on commit 909c557, which adds this record, with the ECO configuration's lock, design, bench, coverage and mutant checks beside the released ones. On the release build ``make eco-compare-fault``, ``make eco-window-fault``, ``make eco-edit-fault`` and ``make eco-reports-fault`` passed: each damaged input failed as it must. The equivalence fault targets were run only before the release, on release 1.2's final netlist and on the patched copy's synthesized netlist (Failed, left out or weak).

The ECO
-------

The patch sets the bit from data bit 3 of a write to 8'h44 or 8'h48, returns it in bit 3 of reads, and ORs it into stomp_pending's next state in the side's ``tx_link``. Synthesis of the patched copy took 6 s and gave 40,055 cells against 40,092, so its netlist is used as the reference of the proofs and not as a source of cells: synthesis restructures around any change. The edit finds the nets that the new logic reads by register names and the structure around them, evaluates each offset decode over the 64 offsets, adds the cells and reconnects three released pins (each side's stomp_pending D and the read value input of the response register's and-or cell).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - goal
   * - cells added
     - 10: 2 sdfrtp_1, 2 mux2_1, 3 or2_1, an a22o_1, a buf_4 and a buf_6 from repair
     - at most 20
   * - cells removed, moved, resized
     - 0, 0, 0 (fill cells are not counted)
     - 0
   * - nets rerouted
     - 25: 10 new, 15 whose pins changed
     - at most 40
   * - force nets
     - 1.15 mm to side A's stomp_pending, 1.72 mm to side B's, each with one repair buffer
     - slew and capacitance limits
   * - chains
     - chain 2 from 1,181 to 1,183 flops, the others as released
     - every flop on a chain
   * - antenna diodes, router violations on the routed nets
     - 0, 0
     - 0

The 15 released nets whose pins changed are the two stomp_pending D nets, the read value of bit 3, the two offset decodes and the two write enables (one load more each), data bit 3 of the request register, the two clock leaves and the reset net that take the new registers, the two scan enable nets, and the two chain links into which the registers were put. Routing the 25 nets took 8 s in a session in which the 46,265 other routed nets were held as special wiring, and the splice left those nets' wiring byte for byte as released. The whole ECO, from the released layout to the final checks, runs in about half a minute.

Transmit window and timing
--------------------------

The transmit compare (``make eco-compare``) read 22 pins, 210 instances and 182 nets with 2,691 wiring elements of the transmit structures in both layouts and found no difference, and no new or rerouted cell or net within 10 um of them. The window's arrivals are the same as the start's to the last digit at every corner, so every change in the table below is 0.000000 ns, against the 0.005 ns allowed. Checks in ns on the router's extraction with the cuts' resistance set, setup and hold after the rising edge, then after the falling edge:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.2, side A / side B
     - release 1.3, side A / side B
   * - ss
     - 0.051 0.072 0.047 0.057 / 0.035 0.060 0.036 0.079
     - 0.051 0.072 0.047 0.057 / 0.035 0.060 0.036 0.079
   * - tt
     - 0.089 0.134 0.088 0.158 / 0.074 0.138 0.076 0.181
     - 0.089 0.134 0.088 0.158 / 0.074 0.138 0.076 0.181
   * - ff
     - 0.106 0.159 0.105 0.202 / 0.098 0.161 0.097 0.217
     - 0.106 0.159 0.105 0.202 / 0.098 0.161 0.097 0.217

On the same parasitics the worst setup and hold slack of both modes at each corner are the start's to the picosecond: at ss 0.035 and 0.057 ns (func), 3.820 and 0.357 ns (shift), and at ff 0.097 and 0.100 ns (func), 7.643 and 0.037 ns (shift) (``make eco-timing``, reports ``*_timing_*.txt``). No path of the new logic is the worst of its mode and corner.

The extraction difference
-------------------------

Release 1.2 left untraced why sign-off's extraction puts more capacitance on side A's tx_clk90 run than the router's. Both extractions of the net were read segment by segment, and the router's extraction was run again with other settings (context depth 1, 2 and 5, coupling reach of 1 to 12 tracks, coupling thresholds of 0 and 0.1 fF, each older engine version, high effort) and with single neighbours deleted. At ss:

.. list-table::
   :header-rows: 1

   * - tx_clk90_a_run_net
     - router's extraction
     - sign-off's extraction
   * - total capacitance
     - 222.4 fF
     - 245.3 fF
   * - to ground, coupling
     - 201.0 fF, 21.4 fF
     - 191.1 fF, 54.2 fF
   * - resistance
     - 514 ohm
     - 859 ohm

The run is 1,565 um of met3 on the tx_run rule with 116 vias to met4. Sign-off's extraction finds couplings of 1.6 to 13.6 fF to met1 wires under or beside the second half of the run (net5967, net3710, the four stages of the tx_rst_n tree's branch 0, ``u_tx_link_a.tx_word[18]``), which the router's gives 0 to 9.4 fF. The router's extraction sees those wires but lets their coupling take the place of part of the run's capacitance to ground: deleting net5967 lowers the run's total by 2.0 fF, although the router lists 7.0 fF to it. Over the whole design sign-off's excess grows with a net's coupling as the upper wire over met1 or met2, about 0.27 fF per fF, so the run shows it because it passes over about 750 um of such met1 wiring, against 180 um in release 1.1. No setting of the router's extraction changed the run's total, so this part lies in how the two extractions count that coupling, not in the flow's set-up.

The flow's set-up does leave out the cuts' resistance: the technology LEF gives them none, and sign-off sets 9.3 ohm for mcon, 4.5 for via, 3.41 for via2 and via3 and 0.38 for via4. With these set the router's extraction gives the run 845 ohm, and the worst window check at ss falls from 0.052 to 0.047 ns on side A and from 0.043 to 0.035 ns on side B; on sign-off's parasitics the flow's procedures give 0.025 and 0.024 ns. The ECO's timing uses the corrected set-up (``flow/eco/window.tcl``), and the released flow stays as it is. The 0.03 ns margin of the flow's timing now stands on the capacitance difference alone, 0.022 ns on side A and 0.011 ns on side B (Block plan, Output cell). Keeping met1 and met2 signal wires out of the runs' corridor would remove it, which a new layout would have to do.

Review
------

The plan's review (Design review, E1 to E7) shaped the flow before it was written. The review of the built ECO (F1 to F6) found that ``make signoff`` named four targets that did not yet exist, two new cells legalized under long released met1 wires, the specification's account of a write of 0 at the pins, the window compare's rounding and the unproved offset decodes. Each was mended before this run.

Failed, left out or weak
------------------------

- The mutant list of the new logic (``make eco-mutants``) catches 13 of 14. The survivor stops the pending stomp from being armed again when the clearing write falls in the cycle of a CRC dword, which changes only which of two CRC dwords around the write is stomped, and the pins show only the write's arrival and its TDONE. It stays in the list as a listed miss. The cycle rules of the specification (W + 1 and W + 2) are likewise not seen at the pins, and the bench checks only the rules that follow at the pins.
- Sign-off's mutants survivor ``reset_sync.sv`` line 11 (``u_rxb_fifo_rst_sync.first_stage`` never reset) is the same as release 1.2's and within the bars.
- The equivalence proofs fail on a swapped gate with exit 2, no answer, after about 470 s, naming the gate and the registers behind it; they give no trace.
- The extraction difference of up to 0.022 ns remains in the layout (above).
- As in release 1.2: the sign-off command does not check metal density, the SRAMs are black boxes to the checks and their power and drop are estimates, and ``make signoff`` exits 0 on an OPEN verdict.
