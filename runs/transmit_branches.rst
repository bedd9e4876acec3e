Transmit branches after release 1.0
===================================

Release 1.0 missed the transmit window at ss by 2 ps in setup and 2 ps in hold. Its branches ran 1.7 to 1.8 ns at ss, and a shared port buffer, a trim pair and an output buffer took about 0.7 ns of that without a function that the branch needs. Each run below rebuilt the branches from the placement of commit 167f6a5, went through routing and the ECO rounds, and was judged on the router's extraction at ss (``flow/tx_window.tcl``). The sign-off command's slack and electrical checks ran on a layout only once the flow showed the window closed. A window is given as its four checks at ss: setup and hold of the transitions after the rising edge of tx_clk, then after the falling edge.

Cause
-----

Besides the stages without function, three things limited the share that L leaves. The clock tree stage chose the structures on placement estimates, which priced the 1.55 mm runs as met1 signal wires and put both branches about 0.15 ns later than the extraction of the routed layout. The forwarded clock's sizes were chosen before the structures were legalized, which then moved TXCLK by about 0.03 ns against the lanes. And the drivers at the pin and the chain cells on offer left the lanes' rising and falling transitions up to 0.054 ns apart on side B.

Fix
---

Each side's branch now starts at the clock pin with drivers of its own, and the run is a clock net, routed on met3 and met4 and priced so by the estimates. The trim pairs and the output buffers are gone, and the output cell's last gate drives the pin. The tx_clk register branch keeps a clock buffer of its own at the pin. The clock tree stage chooses the drivers (a clkbuf_16, or clkinv_4 or clkinv_8 followed by clkinv_16) and the chains on estimates that follow the extraction rules, then sizes the lanes' chains again on legal places, with the spread of the transitions held to its 0.05 ns budget, and times every combination of sizes of the forwarded clock's lead, inverter and two gates. After routing, two ECO rounds resize the same cells in place on the router's extraction, and the best of the routed layout and the two rounds is kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - routed layout, before the ECO, side A / side B
     - final layout, side A / side B
     - sign-off slack, ss
   * - clkbuf_16 at each pin, no trims or output buffers, forwarded clock sized one cell at a time on plain estimates (no ECO)
     - 0.009 0.088 0.014 0.081 / 0.029 0.082 0.007 0.084
     - not run
     - not run
   * - runs as clock nets, estimates from the extraction rules, every size combination, two ECO rounds on the router's extraction (commit 50b19ba)
     - 0.047 -0.003 0.099 0.053 / 0.049 0.007 0.073 0.062
     - 0.038 0.062 0.040 0.063 / 0.061 0.046 0.046 0.037
     - setup +0.019, hold +0.054; electrical failed: one net 0.5 fF over its capacitance limit, and the port buffer item
   * - 10% capacitance margin at global route, forwarded clock sized again on legal places
     - 0.055 0.050 0.052 0.047 / 0.040 0.016 0.066 0.070
     - 0.055 0.050 0.052 0.047 / 0.050 0.056 0.037 0.047
     - not run; the lane report failed side B's spread, 0.053 ns against 0.050
   * - inverter pairs among the drivers, wider chain lists, the lanes' chains sized again on legal places with the spread held (commit 4c1d0b8)
     - 0.045 0.101 0.050 0.071 / 0.074 0.055 0.084 0.051
     - 0.066 0.075 0.074 0.048 / 0.059 0.077 0.064 0.068
     - setup +0.049, hold +0.064; electrical open only on the port buffer item
   * - register tree without its root buffer, clkbuf_2 at the pin, window timed at three corners, forwarded clock held to the pin's transition (commit 36a61f8)
     - 0.064 0.064 0.067 0.068 / 0.083 0.082 0.050 0.035
     - 0.064 0.064 0.067 0.068 / 0.053 0.096 0.038 0.068
     - setup +0.035, hold +0.036
   * - runs at three times the spacing (commit 1710a59)
     - 0.082 0.042 0.093 0.046 / 0.081 0.057 0.068 0.058
     - 0.062 0.092 0.048 0.068 / 0.081 0.057 0.068 0.058
     - setup +0.052, hold +0.050

The fourth row's sign-off run (``signoff run signoff/frombork_htt.toml --only slack,electrical``) gave:

::

    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 20 ports meet logic with no buffer or pad between: txa_cad[0], ... [open: tool: ...]
    PASS  slack        48 of 48 items passed
    output_setup/func/ss_100C_1v60 0.049008 ns, tx_clk to txa_cad[3]
    output_hold/func/ss_100C_1v60 0.06438 ns, tx_clk to txb_ctl
    output_setup/func/tt_025C_1v80 0.051719 ns;  output_hold 0.13151 ns
    output_setup/func/ff_n40C_1v95 0.071874 ns;  output_hold 0.16342 ns

In that layout the branches run 1.242 to 1.316 ns at ss without derates, and the spread of a side's transitions is 0.029 ns (A) and 0.020 ns (B). The routed layout already kept at least 0.045 ns on every check before the ECO.

A review of the changed plan (Design review, U1) then found the rise and fall registers settling only 0.049 ns ahead of the earlier selects at ss. The fifth row takes a stage out of the register branch, which brought that check to 0.27 ns on the router's extraction, and times the window at tt and ff as well. Its sign-off run kept 0.035 ns in setup and hold, where the router's extraction had given at least 0.038 ns, side A's hold by 0.064 ns: sign-off's extraction put 0.220 pF on side A's tx_clk90 run against the router's 0.199 pF, while the tx_clk run agreed within 0.002 pF. The sixth row gives the four runs three times their layers' spacing, and the two extractions then agreed on the window within 0.002 ns (0.048 ns in the flow, 0.050 ns in sign-off). The stage budget of the released layout is in the Block plan (Transmit timing, Branch budget).

The inverter pair at the pin drove the 0.3 pF run faster than the clkbuf_16 and brought the edges at the corner closer together (rising and falling arrivals at the lead 0.657 and 0.590 ns against 0.755 and 0.635 ns on estimates). A second driver halfway along the run shortened the path to the lead's output by 0.06 ns on estimates, but loaded the clock pin more, and was not kept. Leads moved halfway along the run, driving the second half themselves, made the branches 0.1 to 0.4 ns longer with the small leads that the matching chose.

Open points
-----------

- The two extractions differ most on the long runs, by up to 0.02 pF on one run before the spacing rule. Their agreement after it was seen on one layout, the sixth row's.
- An ECO round can miss its own estimate by several tens of picoseconds. Resizing a chain's lead moves its pin on the 1.55 mm run, which the router then draws again: in the last row the first round expected 0.054 ns as side B's worst check and routed 0.029 ns. The choice among the three layouts keeps the best.
- The electrical check's port buffer item fails the 20 transmit pins, which the plan has the output cell's last gate drive directly. It stands as a tool row in signoff/pending, and the lane report checks each pin's driver, its load and its transition instead.
