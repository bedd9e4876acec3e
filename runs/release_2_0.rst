Release 2.0
===========

Release 2.0 is revision 2 of the block, at commit ab6e43a: release 1.5's function in the RTL itself, Revision ID 8'h02, and a new layout that draws less power at full traffic (Block plan, Power recovery (revision 2)). Ports, clocks, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 1.5's. The 48 spare groups are placed by the flow before the clock tree. Its first candidate, commit 26dc027, was signed off but missed the Block plan's core clock tree targets, and the release was made again from commit ab6e43a (The core clock tree, below).

Roll-in
-------

The CRC force and CRC flood patches of releases 1.3 and 1.5 were applied to ``rtl/``, ``model/``, ``tb/`` and ``design.json`` as they are, and the Revision ID moved to 8'h02 in the RTL and the reference model together (Design review, P1). The bench after the roll-in equals the locked one. ``signoff run --only lock,design,bench`` passed on the rolled-in sources at commit 83a12ff (bench 20 of 20, link 97.41%, latency 136.9 ns, as release 1.5).

Clock gates
-----------

260 clock gates stand in revision 2 (28 of release 1.5 in ``local_port`` and 232 new): each SRAM port, each SRAM wrapper's read register, and the core_clk banks of the Block plan's table. Every enable was read in release 1.5's ss timing first; the least was the entry tags' 0.890 ns, and the command SRAM's read kept 3.033 and 2.654 ns, so no port was retimed or left ungated (P2). Synthesis gave 37,137 cells with the gates (sign-off's synth_cells) against 39,952 without them in a synthesis of the rolled-in sources alone, since the banks that load whenever their gate opens lost their hold multiplexers.

The first clock tree put the gated banks behind trees of the builder's own, two levels deep, and the core tree's latency ran from 2.49 ns (a read port behind its gate) to 3.65 ns (a gated queue slot) at ss, 1.16 ns of skew. The tree stage was changed in five runs, each judged on the tree stage's own report before routing (P6):

.. list-table::
   :header-rows: 1
   :widths: 56 16 14 14

   * - tree of the gated banks
     - latest tap (ns)
     - latency (ns)
     - skew (ns)
   * - release 1.5, for comparison
     - 3.221
     - 2.54 to 3.30
     - 0.76
   * - the builder's trees behind each gate, gate taps with runs of their own
     - 3.558
     - 2.49 to 3.65
     - 1.16
   * - one leaf level of clkbuf_8 behind each gate
     - 4.262
     - 2.70 to 4.40
     - 1.70
   * - gate taps on the nearest hub's output
     - 4.462
     - 2.85 to 4.60
     - 1.75
   * - gates moved amid their banks
     - 3.882
     - 2.99 to 3.98
     - 0.99
   * - clkbuf_16 leaves of 32 pins and 150 um, gate taps on the hub's run
     - 3.413
     - 2.70 to 3.51
     - 0.81
   * - gate taps beside the hub on its run
     - 3.175
     - 2.56 to 3.24
     - 0.68

The causes, read from the tree stage's paths at ss: a run of its own for each of 38 gate taps loaded the middle source with 45 runs (0.39 ns edges); a write port's gate left where placement put it drove 155 fF to its memory at a 1.2 ns edge; a beat gate of ``local_port`` with eleven clkbuf_8 leaves drove 141 fF at 0.65 ns; and gate taps placed amid their gates on the hub's run gave the run 0.41 pF. Each gate now moves amid the pins that it clocks, drives them through one level of clkbuf_16 leaves, and its tap stands beside the nearest hub on the hub's run, so that a gated register lies as deep as a patch's register. The measurement of ``make reports`` counts the buffer levels behind every gate (limit 1).

In release 1.5 the beat gates of ``local_port`` drove their 64 registers through two levels (a clkbuf_16 root and clkbuf_16 leaves); only its header and data gates had one. The plan's "as local_port's gates do" therefore held for two of its 28 gates. Revision 2's tree gives all 260 gates one level.

First layout
------------

Commit d682d81, without the spare groups, was taken through the flow and signed off (``make signoff`` on the working build). Every item passed except ``record``, whose figures were release 1.5's: power_mw 121.12, setup +0.035 ns, hold +0.046 ns, 37,137 cells after synthesis. Every project check passed on it, core_clk insertion 3.207 ns and skew 0.513 ns at ss, utilization 46.2%.

Spare groups
------------

Stage ``7_spares`` places the 48 groups of fourteen cells after global placement and resizing, as firm cells on three rows, reach first: every logic cell of the placed design within 200 um of a group centre, aimed at 185 um because the clock tree, repair and legalisation move and add cells afterwards. All 48 groups were needed for reach, so none was left to spread by density (P7). The groups keep 90 um from the south edge, over the transmit runs, and 10 um from the link regions. Each register stays off the chains. A register with an ungated core register within 100 um joins that register's leaf after the tree is built; one with none takes a tap of its own beside the nearest hub, on the hub's run. With the spare registers on the tree builder's patches, one patch spread over 800 um and the insertion came to 3.727 ns; on the nearest leaf alone, stubs of up to 900 um gave clock edges of 0.37 ns at ss. A far register's tap beside the hub with a long wire to the register failed sign-off's clocks check at tt (256 ps at 20 spare clock pins, limit 150 ps) on the working build at commit 3d1ee96.

The route stage puts a met1 obstruction over each group, with a window over the register's clock pin that the leaf reaches from met2, and holds the groups' tie nets as special nets while the other nets route. The obstructions are then taken out and the 144 tie nets are routed alone (P4). The final layout keeps no obstruction, and the spare check's revision 2 mode, which takes the routed layout as its own start, fails a group that another net's met1 crosses.

Release run
-----------

A fresh clone of commit ab6e43a, with an empty build folder, ran

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release -j 8 --out build/signoff_release

The first command built the layout from synthesis through its two ECO rounds, signed it off with ``--record``, and ran every project check on it, in 49.9 minutes, and exited 0. CI (``make ci`` through ``.ci/run`` with an empty HOME, in another fresh clone of the same commit) passed its four steps in 11.7 minutes beside the second command.

::

    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  clocks       16 of 16 items passed      (clock pin slew at tt 122.88 ps, 0 of 10,044 pins over)
    PASS  power        8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_link_pct=97.41 bench_latency_ns=136.9 synth_cells=37137 ... cell_area_um2=5.1686e+05
             wire_length_um=2.9304e+06 power_mw=123.72 period_ns=10 setup_slack_ns=0.041376 hold_slack_ns=0.048293
    PASS clock gate enables: 260 gates, worst setup slack 0.836 ns
    equivalence: pass, equivalent in 5 s
    17 passed, 0 failed                                  (make bench-sim)
    xcheck and the five CRC runs: pass                   (make gate-sim)
    12 passed, 0 failed                                  (scan shift, final netlist)
    PASS core_clk   9250 sinks, insertion 3.291, skew 0.561 (earliest u_buffer_manager_b.channel[2].entry[8].entry_ahead[2]$_DFF_P_/CLK,
                    latest u_fwd_arbiter_ba.unit_pair[6].unit[1].count[3]$_DFFE_PP0P_/CLK), insertion limit 3.5, skew limit 0.6
    PASS clock gates: 260, at most 1 buffer levels behind a gate
    PASS utilization 46.4% (target 45 to 47%)
    PASS lanes at ss_100C_1v60, PASS lanes at ff_n40C_1v95
    PASS spare cell check: 7 items                       (farthest logic cell 191.7 um from a group centre)
    PASS readback of the timing view in the wrapper at ss, tt and ff
    PASS timing view compare: 18 figures at 3 corners read and set beside the reference
    PASS power breakdown

The second command ran the sign-off command again on the same build with the release bars, in 29.4 minutes:

::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS frombork_htt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit 26dc027 was the first candidate, run the same way from a fresh clone: SIGNOFF PASS with ``--record`` (power_mw 121.91, setup +0.044 ns, hold +0.029 ns) and with ``--release`` (record 18 of 18, 33.9 minutes), CI passed in 11.9 minutes, and every project check passed but the core clock tree's measurement, so ``make signoff`` exited 2 (51.1 minutes, 3,067 s).

Power
-----

Sign-off's power on the workload at tt is 123.72 mW against 170.29 mW in release 1.5 and the goal of 135 mW. ``make power-breakdown`` sums the instance report by class (mW), here with the first candidate's figures beside:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - release 1.5
     - 26dc027
     - release 2.0
     - change from 1.5
   * - SRAM own power
     - 30.857
     - 5.961
     - 5.996
     - -24.861
   * - SRAM allowance (8 mW each)
     - 64.000
     - 64.000
     - 64.000
     - 0
   * - clock gates
     - 0.076
     - 0.765
     - 0.769
     - +0.693
   * - gated registers
     - 0.013
     - 0.458
     - 0.459
     - +0.446
   * - ungated registers
     - 40.912
     - 22.169
     - 22.170
     - -18.742
   * - clock buffers
     - 25.380
     - 19.453
     - 21.167
     - -4.213
   * - other logic
     - 9.051
     - 9.100
     - 9.156
     - +0.105
   * - total
     - 170.289
     - 121.907
     - 123.717
     - -46.572

The SRAM clocks fell as planned (about 7.5 mW planned, 6.00 mW signed off). The registers and their clock buffers gave 23.5 mW, more than the plan's 17.4 mW for the banks and read registers, since the plan left the clock buffers' share uncounted. The 6,108 gated registers draw 0.46 mW and the gates 0.77 mW. The final tree's clock buffers draw 1.71 mW more than the first candidate's: 1,266 clock cells against 1,018, from smaller gated leaves and the delay stages ahead of 67 gates (below).

The core clock tree
-------------------

The measurement reads the hand-off set's extraction of the final layout. On commit 26dc027 core_clk's insertion is 3.546 ns and its skew 0.878 ns at ss, against the Block plan's 3.5 and 0.6 ns. The earliest registers are a gated order queue bank of side A (2.668 ns), and the latest are far spare registers (up to 3.546 ns); without the spare registers the latest is 3.380 ns. Revision 2's first layout, without the spare groups, kept 3.207 and 0.513 ns on the same measurement. Sign-off times every path with the real arrivals, and its setup and hold slacks pass at every corner, so the miss is of the plan's targets, which keep margin for the port budgets and later changes, and not of timing.

The tree was changed four times between the first layout and commit 26dc027, to place the spare registers. Each change was judged with ``measure_clocks.tcl`` on the working build, which read the hand-off set's extraction of an earlier layout, since the views had not been written again. Its figures for those layouts are therefore not valid, and the figures and reasons given for far spare registers in the message of commit c676230 rest on them. Commit 1c104d4 undoes that commit's tree. The first candidate's release build was the first measurement of its tree with its own extraction. Since then every measurement of a layout on the working build follows ``make views``.

Commit 1c104d4 restores the tree of commit 320a432: a far spare register takes a tap beside the nearest hub, on the hub's run, and a clkbuf_4 leaf beside the register. On the working build, with the views written again from that layout, core_clk's insertion is 3.287 ns and its skew 0.571 ns at ss (1.202 and 0.203 ns at ff), the earliest pin a read port of side A's third data SRAM and the latest an entry tag register; the spare check passes (farthest logic cell 191.7 um, met1 clear over all 48 groups) and the window checks keep at least 0.053 ns at ss on the flow's timing. A sign-off run of that layout on the working build (``signoff run signoff/frombork_htt.toml -j 8``, stopped at the landing after 1,217 s with drc, gate-level simulation and mutants not yet run) failed the clocks check: 37 of 10,044 clock pins over the 150 ps slew limit at tt, the worst 152.17 ps at a register of a local_port beat bank behind its clkbuf_16 leaf. Its other items so far passed. The gated banks' leaves (32 pins within 150 um each) left no slew margin there.

The leaves of that layout were read on the hand-off extraction at tt: a beat leaf of 32 registers over 137 by 103 um carried 0.145 pF (0.059 pF of pins and 0.089 pF of wire), and a clkbuf_16 gives about 0.87 ns/pF of output transition there, so its registers saw 0.162 ns on this reading (sign-off read 152 ps). A first trial cut every gated leaf to at most 24 registers within 110 um. It met the slew (worst 0.131 ns on the same reading), but it cut scattered banks into up to ten leaves, whose gates then drove 0.46 ns edges and came latest, while the beat banks with four light leaves came earliest: core_clk insertion 3.444 ns and skew 0.751 ns at ss. The arrivals of that trial, traced to their taps, showed the cause of the early side: a gate tap is balanced on its latest register, and the gates below one tap differ by up to 0.6 ns (the beat gates of local_port against a neighbouring queue's).

Commit 707fe75 makes two changes to the tree stage. A gate's leaf is cut while its estimated load is over 0.115 pF, besides the 32 registers and 150 um: the pins, and wire from a fit to the trial's 453 leaf nets (1.0e-4 pF times the square root of the register count times the area, and 8.0e-5 pF per um of half perimeter, within 0.013 pF). Scattered banks then keep their leaves, and only the dense heavy ones are cut. After the taps are balanced, each gate whose registers come earlier than the latest tap by more than the taps' tolerance (0.1 ns) takes clkbuf_2 delay stages ahead of its clock pin, one round at a time, so that no level is added behind a gate: 86 stages ahead of 67 of the 260 gates, and 404 gated leaves. On the release build core_clk's insertion is 3.291 ns and its skew 0.561 ns at ss (1.201 and 0.194 ns at ff), the earliest pin an entry register of side B's buffer manager and the latest a unit count register of the B to A arbiter, behind its gate, and sign-off's clock pin slew at tt is 122.88 ps at worst, 0 of 10,044 pins over 150 ps.

Hand-off timing view
--------------------

On the layout of commit 707fe75 the hand-off read-back failed at one port group: with the view's checks made 0.020 ns tighter, the view gave the local port's inputs 0.604 ns of hold slack at ss in the wrapper against the netlist's 0.593 ns, 0.011 ns more than the netlist where 0.010 ns is allowed. The worst path ends at an ungated register of local_port whose input path holds three hold buffers, and the view's check at the pin was about 0.03 ns short of the netlist's clock, hold and data delays. Commit ab6e43a makes the checks 0.030 ns tighter; the layout is unchanged, and the read-back passes at ss, tt and ff (0.594 against 0.593 ns at ss). The view's latest local clock to output is 5.658 ns at ss against release 1.5's 5.175 ns (``make view-compare``).

What failed or went unchecked
-----------------------------

- Commit 26dc027 missed the Block plan's core_clk insertion and skew targets at ss (above), and ``make signoff`` exited 2 on that measurement alone. Commit 1c104d4 met them on the working build, but its sign-off run there failed the clock slew limit at 37 pins by up to 2.2 ps; no release run of it was made. Neither layout is handed off.
- core_clk's skew at ss is 0.561 ns against 0.6 ns on the release build, with 0.039 ns to spare.
- The local port timing view's latest clock to output is 5.658 ns at ss, against 5.175 ns in release 1.5 (``make view-compare``); the wrapper read-back against the 4.0 ns output budget passes at every corner.
- The sign-off command does not check metal density, and the SRAMs are black boxes to its checks. The SRAM power comes from the typical view's clock pin energy.
- ``make equiv-final-fault`` and the fault targets of the measurements, the spare check, the mask and transmit compares, the window compare, the read-back, the view compare, the gate enables and scan shift were run on the working build at commits 707fe75 and ab6e43a, whose final DEF equals the release build's (SHA-256 e86085839d3289a2...); each damaged input failed as it must. ``make power-breakdown-fault`` was last run on the first candidate's release build, and its script has not changed since. ``make release-1.5`` and its fault target build and read release 1.5's layouts from commit 0f086fe and were not run again.
