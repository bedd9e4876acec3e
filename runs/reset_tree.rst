Reset distribution tree
=======================

The final sign-off (Final sign-off and RTL freeze) missed setup in func mode at ss on one reset path, against the 5 ns assertion bound that the constraints set on every reset port:

::

    setup/func/ss_100C_1v60: -0.2769 ns (at least 0), core_rst_n to _53848_/A0; 1 of 20387 endpoints miss

_53848_ is the test bypass mux of the side A receive FIFO reset synchronizer. The path held 24 cells between the pin and the mux. Repair had built the core_rst_n net as one chain of buf_6 and buf_12 cells about 80 um apart, which served the core synchronizer in clock_reset, 450 um west of the pin, on its way to both receive corners. One cell ahead of that split was a dlygate4sd1_1 (load_slew7134, 0.53 ns at ss), put in by hold repair at global routing.

Cause
-----

In func mode the constraints waive hold from the reset ports, since every domain is released through its synchronizer. In shift mode the synchronizers are bypassed, and each reset port is a tester input with the specification's tester timing (earliest change 0 ns after test_clk at the registers' mean arrival). The port then takes part in the removal checks of the synchronizers' own flops, which it reaches directly, and of every register of its domains, which it reaches through the bypass muxes. The tightest of these is at the core synchronizer's two flops, which lie close to the pin on a core leaf later than the mean, and whose removal time is 0.70 ns (dfrtp_1) at ss and 0.21 ns at ff. Replayed on the layout of the final sign-off, this check stood at +0.22 ns at ff before hold repair at global routing, above the 0.05 ns margin, and the repair still padded it by turning load_slew7134 into the delay cell. The input delay and the test clock are as the specification's tester timing gives them, so neither was changed. The fault lay in the net: the near group and the far groups shared one unplanned chain, so a hold fix for the near group landed on the part that every functional path to the corners passes.

Fix
---

``flow/reset_tree.tcl`` runs in the resize stage, after the port buffers and before repair. For each reset port it removes the buffers that earlier stages put on the net, groups the loads by place, and gives each group a branch of its own from the port buffer, with a buf_8 beside the port buffer and then one at most 450 um apart up to the group. The pin's net and the branches are held against repair. Only the last net of each branch stays free, so that a hold fix for one group lands on that group alone. A first trial left the pin's net free, and hold repair put a 0.83 ns clkdlybuf4s50_1 between core_rst_n and its port buffer, ahead of every branch. The stage writes the branches and their arrivals to ``reports/reset_tree.txt``.

.. list-table:: Branches (placement of the run below)
   :header-rows: 1

   * - port
     - group
     - distance from the port buffer
     - buffers
   * - core_rst_n
     - side A FIFO synchronizer and its bypass mux; core synchronizer; core bypass mux; side B FIFO synchronizer and its bypass mux
     - 1,547; 596; 133; 1,598 um
     - 5; 3; 1; 5
   * - tx_rst_n
     - side A transmit synchronizer; tx_down; tx_down bypass; side B transmit synchronizer
     - 1,371; 588; 132; 1,340 um
     - 5; 3; 1; 4
   * - rxa_rst_n
     - side A receive synchronizer; rxa_down and its bypass
     - 1,638; 585 um
     - 5; 3
   * - rxb_rst_n
     - rxb_down bypass; rxb_down; side B receive synchronizer
     - 4; 406; 1,635 um
     - 1; 1; 5

Results
-------

The layout before is that of the final sign-off, read from its DEF and sign-off parasitics. The layout after is that of commit b7602bd, built with ``make views`` from synthesis (about 6 minutes on 8 threads), read from ``build/flow/final.odb`` and the hand-off SPEF of each corner. Both were timed with the mode's constraints, one corner a session, by a script outside the repository. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - check
     - final sign-off layout
     - commit b7602bd
   * - func, ss: assertion bound from core_rst_n
     - -0.277 (_53848_/A0)
     - +2.640 (_53837_/A0)
   * - func, ss: from tx_rst_n, rxa_rst_n, rxb_rst_n
     - +1.365, +1.179, +1.151
     - +3.149, +3.059, +2.980
   * - func, ff: worst of the four ports
     - +3.145
     - +4.163
   * - shift, ss: worst hold or removal from the four ports
     - +0.723 (rxb_down_sync D)
     - +0.512 (txb_rst_sync first stage)
   * - shift, ff: worst hold or removal from the four ports
     - +0.210 (rxb_down_sync D)
     - +0.173 (rxb_down_sync D)
   * - shift, ss: worst setup from the four ports
     - +5.052
     - +6.565
   * - hold of the whole design, func ss, func ff, shift ss, shift ff
     - +0.040, +0.089, +0.354, +0.050
     - +0.008, +0.066, +0.343, +0.055
   * - cells from core_rst_n to _53848_/A0
     - 24, one of them a 0.53 ns delay cell
     - 8, with no delay cell

On the new layout the only hold fix on a reset branch is a clkdlybuf4s50_1 (hold8290, 0.89 ns at ss) on the last net of the core synchronizer's branch, in front of its two flops. The assertion path to those flops is 1.94 ns at ss against the 5 ns bound. No path to a receive or transmit corner carries a delay cell.

What was not run: the full sign-off, the bench and the scan shift simulation on the new layout. ``signoff run --only slack,electrical`` on it passed electrical and failed slack on the transmit pins alone:

::

    fail output_hold/func/ss_100C_1v60: -0.075048 ns (at least 0), tx_clk to txa_ctl; 18 of 94 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.094531 ns (at least 0), tx_clk to txb_cad[0]; 18 of 94 endpoints miss
    fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row (the reset path)

The transmit hold at ss passed at +0.001 ns in the final sign-off. Its trims are chosen at the clock tree stage on placement parasitics, and the changed placement moved them, so this miss is new and open. The worst func-mode setup at ss is now the transmit window (-0.120 ns at txb_cad[0]), which this change does not touch. The shift-mode margins at ff are smaller than before on the status synchronizers' first stages (+0.173 ns), since these loads now sit on short branches of their own.
