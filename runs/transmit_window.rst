Transmit window
===============

The final sign-off (Final sign-off and RTL freeze) missed the transmit pins' output setup at ss by 0.131 ns and at tt by 0.018 ns, while hold kept 0.001 ns. Each run below changed the transmit branches on the placement of commit ed71683, went through the back end with ``make gds views``, and was judged by ``signoff run signoff/frombork_htt.toml --only slack`` (1.5 minutes). A window is given as its four checks at ss: setup and hold of the transitions after the rising edge of tx_clk, then after the falling edge.

::

    Startpoint: tx_clk (clock source 'tx_clk')
    Endpoint: txb_cad[6] (output port clocked by txb_clk)
      0.7767 v tx_clk_b_root_buffer/Y (sky130_fd_sc_hd__clkinv_16)
      1.0875 ^ tx_clk_b_local0_buffer/Y (sky130_fd_sc_hd__clkinv_16)
      1.2463 v u_tx_phy_b.g_out[6].u_out.select_inverter/Y (sky130_fd_sc_hd__clkinv_1)
      1.3996 ^ u_tx_phy_b.g_out[6].u_out.low_gate/Y (sky130_fd_sc_hd__nand2_2)
      1.7427 v txb_cad[6] (out)
     -0.1312   slack (VIOLATED)

Cause
-----

Setup and hold at one TXCLK edge share 0.4 - 0.2 L ns with branches of L ns, less the spread of the lanes' transitions. The final layout spent that share three times over. The select inverter in every output cell put 0.15 ns at ss between the two output directions of a lane. The forwarded clock cell's fixed inputs hung on the design's shared constant net, which repair had buffered across the die, and their slow edges counted in the cell's output transition, so TXCLK came 0.07 ns late in the hold analysis. The trims that set the forwarded clock's delay were chosen at the clock tree on placement estimates, which miss the difference between a side's two runs as routed by up to 0.12 ns.

Fix
---

The per-lane inverters are taken out at the clock tree. The run of each branch splits at the side's corner into a select chain and a complement chain, each a lead and a clkinv_16, so that both output directions follow the same run. The leads are chosen from clock and plain buffers and inverters for the smaller spread after the worse tx_clk edge. The forwarded clock cell takes a tie cell of its own. The trims moved to an ECO stage of two rounds: each runs sign-off's slack check on its input layout for the extracted parasitics, measures both sides' windows at ss in a session with that corner alone, and chooses trims at the clock pins and sizes of the forwarded clock's lead, output gate and output buffer. The best 40 combinations of the added shifts are timed with all their changes together. The second round corrects what the first one's estimates missed. The changed plan was reviewed (Design review, W1 to W5).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - window before the ECO, side a and b
     - sign-off at ss, setup and hold, side a and b
   * - final sign-off, commit 25f3309: select inverter in each cell, trims at the clock tree
     - 
     - -0.130, +0.001 and -0.131, +0.002
   * - a complement run of its own for each side, from an odd trim at the pins
     - 
     - -0.148, +0.015 and -0.048, +0.009
   * - one run, select and complement chains at the corner, trims at the clock tree
     - 
     - +0.112, -0.176 and +0.035, -0.087
   * - the same without trims
     - 
     - -0.006, -0.038 and -0.079, +0.058
   * - the forwarded clock cell's own tie, one ECO round with trims
     - -0.009, +0.043, +0.025, +0.040 and -0.073, +0.109, -0.034, +0.104
     - -0.019, +0.014 and -0.023, +0.010
   * - an inverter halfway along each run, clkinv_8 at the end of the chains
     - -0.061, +0.206, -0.058, -0.020 and similar on b
     - not run
   * - clkinv_8 at the end of the chains
     - -0.049, +0.103, -0.068, +0.113 and -0.041, +0.080, -0.070, +0.097
     - not run
   * - one ECO round with sizes as well, chosen by added shifts
     - as the tie run
     - +0.021, -0.003 and -0.011, -0.016
   * - the same, chosen by joint timing of the best 40
     - as the tie run
     - +0.005, +0.047 and -0.012, +0.001
   * - leads from plain cells as well (buf_12 and clkinv_4), one ECO round
     - -0.047, +0.172, -0.026, +0.050 and -0.040, +0.159, -0.014, +0.044
     - -0.013, +0.003 and +0.002, +0.006
   * - the same with two ECO rounds (commit d2175c7)
     - as above, and after the first round +0.004, +0.036, +0.015, +0.007 and +0.003, +0.033, +0.018, +0.011
     - +0.004, +0.003 and +0.003, +0.007

A complement chain of a clock buffer from the run's end, without a lead of its own, was timed at the clock tree only: the complement came 0.26 ns after the select at ss, and the lanes' spread grew. The separate runs of the second row were routed with 278 and 222 fF on side a, which put the complement 0.15 ns ahead of the select where the estimates had them equal, so the complement was brought back onto the select's run. The inverter halfway along the run and the smaller inverters at the end of the chains lengthened the branches or parted the two edges, and were dropped.

With two ECO rounds the transmit pins kept +0.003 ns of setup and +0.003 ns of hold at ss, +0.051 and +0.119 ns at tt, and +0.081 and +0.162 ns at ff (slack check of commit d2175c7's layout). The ECO's second round made no change.

On the layout with the reset tree and the core clock trunk
----------------------------------------------------------

The reset distribution tree and the core clock trunk changed the placement at the south edge, and the same flow left the windows there near zero. There the ECO's estimates also failed: where it inserted trims among the crowded cells at the clock pins, its first round missed its own prediction by up to 0.06 ns, and a second round by 0.05 ns. Three changes followed. Every branch carries a pair of clock inverters at the pins from the clock tree on, and the ECO only resizes cells in place, so that the routed nets and sign-off's parasitics of them stand while the choices are timed with those parasitics. The ECO also resizes the lanes' select and complement chains for the widest window. Up to three rounds run, each measured by sign-off's extraction, and the best layout is the final one. With the estimates gone, a round's prediction matched the next measurement within 0.005 ns, except where many cells changed at once and legalization moved them, which a charge of 0.004 ns for each change now holds back.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - balanced window before the ECO, side a and b
     - worst transmit check after the ECO
   * - trims inserted by the ECO on estimates (commit 1c01c76)
     - 
     - -0.008 (setup), -0.004 (hold)
   * - pairs at the pins, chains chosen at the tree, ECO on estimates (commit 047d2ed)
     - 
     - -0.054 (setup), -0.040 (hold)
   * - chains chosen at the tree for the balanced window, ECO timed with sign-off's parasitics
     - 
     - -0.017 (hold)
   * - chains resized by the ECO as well
     - -0.014, -0.012
     - -0.004 (setup), -0.019 (hold)
   * - weak leads left out, pairs of clkinv_16, three rounds
     - -0.019, -0.009
     - -0.001 (setup), -0.003 (hold)
   * - runs at twice the width and spacing, two rounds, the better kept
     - -0.024, -0.015
     - -0.033 (setup)
   * - a small first inverter in each pair, normal runs, two rounds, the better kept
     - -0.014, -0.005
     - -0.001 (setup)
   * - three rounds, the best kept
     - as above
     - -0.001 (the third round's many changes came to -0.020)

The doubled runs carried more capacitance (264 against 213 fF on the root) and made the branches longer, so they were dropped. A window is the mean of the worst setup and the worst hold at ss, which the forwarded clock's delay can share out: it falls by about 0.01 ns for every 0.1 ns of branch length, and the branches are 1.7 to 1.8 ns at ss.
