Release 1.4
===========

Release 1.4 is commit 3db349a. It adds 672 spare cells in 48 groups to release 1.3's final layout as one more ECO (Block plan, Spare cells), so that a later functional change can be made in metal alone. The RTL is the CRC force ECO's patched copy, unchanged, and the ports, pins and every released cell and wire stay as released but the clock leaves that the spare registers join. A fresh clone of the commit, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release
    signoff run signoff/frombork_htt_crc_force.toml --release
    signoff run signoff/frombork_htt_spares.toml --release

The first command ran release 1.2's flow from synthesis through its two ECO rounds, the CRC force ECO on its final layout and the spares ECO on that, the sign-off command in full with --record on the three configurations, the three equivalence proofs, release 1.2's simulator runs, on the CRC force layout the checks of release 1.3, and on the spares layout the window, leaf slew and slack stages, the transmit compare, the spare check, the measurements, the scan shift bench, the gate-level runs and the hand-off read-back, 130.6 minutes in all, and exited 0, which ``make signoff`` now does only when each configuration's run prints its SIGNOFF PASS line. The other three ran the sign-off command again on the same build with the release bars, in 30.4, 33.2 and 28.8 minutes, each while the make run's later steps were still running (the runs overlapped, which made each slower than on an idle machine).

::

    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equivalence: pass, equivalent in 5 s                      (release 1.2's final netlist)
    17 passed, 0 failed                                       (release 1.2's simulator runs)
    SIGNOFF PASS frombork_htt_crc_force: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS window: 0 of 24 checks moved more than 0.005 ns      (the CRC force layout against release 1.2)
    equivalence: pass, equivalent in 5 s                      (the CRC force netlist)
    SIGNOFF PASS frombork_htt_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=5.2318e+05 wire_length_um=2.9096e+06 power_mw=170.28 period_ns=10 setup_slack_ns=0.02036 hold_slack_ns=0.024336 ...
    equivalence: pass, equivalent in 5 s                      (the spares netlist)

::

    SIGNOFF PASS frombork_htt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frombork_htt_crc_force: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS frombork_htt_spares: 31 passed; not applicable: rebuilt, levels, faults

The fresh clone's final DEFs of releases 1.2 and 1.3 are byte for byte those of release 1.3's release build (SHA-256 of release 1.3's ECO layout fb1578f8..., by MD5 compare), so make still builds both released layouts exactly, and the spares layout (SHA-256 953072d775afeaa2...) equals the one built before the release in the working build. The same ``make signoff`` passed every project check on the CRC force layout, as for release 1.3, and on the spares layout: the window and transmit compares, the spare leaves' slew, the spare check, the lane report at ss and ff, the clock trees, utilization (46.5%, held to 45 to 47%), the scan shift through all 12 chains of the spares netlist with the 48 spare registers listed off the chains, the four-state run and the CRC force runs on the spares netlist at the gate level, and the read-back of release 1.4's hand-off set with the spare list. On the release build ``make spares-check-fault`` (now with a register moved onto a local port leaf), ``make spares-leaf-slew-fault``, ``make spares-chain-fault``, ``make spares-reports-fault``, ``make eco-compare-fault``, ``make eco-window-fault`` and ``make eco-edit-fault`` passed: each damaged input failed as it must. CI (``make ci`` through ``.ci/run`` with an empty HOME, in a fresh clone) passed in 14.9 minutes on commit 19d9192, whose files differ from the release commit only in the tools README, with its six steps, the test of ``make signoff``'s verdict lines among them.

The block is signed off at release 1.4.

An earlier release run at commit c428000 also ended in SIGNOFF PASS for all three configurations, on a spares layout whose leaf rule did not leave out the leaves of local port registers. Two spare registers took such leaves there, and their stubs moved the hand-off timing view's latest local output clock to output from 5.169 to 5.283 ns at ss and the worst hold at ff from 0.089 to 0.085 ns. The leaf rule now leaves those leaves out (Block plan, Spare cells). The first plan with that rule put a 299 um stub on a leaf at 0.107 ns of clock pin slew at tt, and a sign-off run on that layout failed its clocks check at 0.155 ns against 0.150 ns (27 pins over). A leaf now takes spare registers only within a slew budget, and the release was made again from commit 3db349a. Release 1.4 is that commit; the layout of c428000 is not handed off.

The ECO
-------

The ECO runs from release 1.3's final database in five stages, each with its checkpoint: the qualifying core_clk leaves with their clock pin slew at tt (``flow/eco/spares_leaves.tcl``), the group places (``flow/eco/spares_plan.py``), the edit (``flow/eco/spares_edit.tcl``: fill removed where the groups go, cells placed as planned with every released cell in place, ties and register clocks connected), the route of the changed nets with every other net's wiring held (``flow/eco/route.tcl``, as for the CRC force ECO, with 10 um obstructions around every transmit cell and wire on every layer) and the splice and final checks. The whole ECO took about two minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - goal
   * - cells added
     - 672: 48 each of sdfrtp_1, mux2_2, a21oi_2 and o21ai_2, 96 each of nand2_2, nor2_2, inv_2, buf_4 and conb_1
     - at most 684
   * - cells removed, moved, resized
     - 0, 0, 0 (735 fill cells removed where the groups go, and the rows filled again)
     - 0
   * - nets rerouted
     - 190: 144 new tie nets and 46 clock leaves
     - at most 192
   * - antenna diodes
     - 0
     - at most 12
   * - spare leaves' worst clock pin slew at tt (router's extraction)
     - 0.1438 ns, at most 0.0040 ns above the plan's estimate
     - 0.147 ns (sign-off's 0.150 ns less its extraction's 0.003 ns)
   * - groups by region (west, middle, east column)
     - north band 0, 2, 2; north memory row 2, 8, 2; middle channel 5, 2, 4; south memory row 2, 5, 4; south band 5, 3, 2
     -
   * - logic cells more than 200 um from a group
     - 1,756 of 45,857, at most 470.7 um
     - about 200 um (Block plan)

The first build of the spares placed them clear of the transmit structures but took each register's nearest leaf by distance alone. Five of those leaves, rerouted from scratch, crossed forwarded clock runs or transmit data wires (the transmit compare's nearby changes, at 0 um on other layers), though the window did not move by more than 0.0001 ns. A leaf is now taken only where one of the two L-shaped paths from its driver to the register stays 10 um clear of the transmit structures, the route keeps 10 um on every layer, and a place whose register finds no such leaf within 300 um is not used. The first sign-off run of that layout then failed its grid check on 4,892 supply pins of new fill and spare cells: the start, read back from DEF, keeps no connection rules, so the edit sets the power grid stage's rules again.

The window and the transmit structures against release 1.3:

::

    PASS window: 0 of 24 checks moved more than 0.005 ns
    PASS transmit branch compare: 22 pins, 210 instances and 182 nets (2691 wiring elements, 1 rules, 4 via types) compared, 0 differences, 0 selection faults, 0 nearby changes

Each of the 24 window checks at ss, tt and ff changed by 0.000000 ns. Both modes meet setup and hold at every corner on the router's extraction, as in release 1.3.

The spare check and the other project checks on the spares layout:

::

    PASS spare cells: 672 of 672 spare cells in 48 groups by name and master, 0 antenna diodes, 144 tie nets, no other spare_* names
    PASS spare ties: 1200 spare inputs tied as planned, conb_1 loads 12 to 13 (limit 13), no spare output loaded, tie nets load their own group alone
    PASS spare clocks: 48 spare registers on 46 core_clk leaves, each buffer-driven, traced through buffers and inverters to _00513_ without a clock gate, driving no gate, clocking no local port register, released wiring at least 10 um from the transmit structures
    PASS spare places: 48 groups on two or three adjacent rows, each within 60 um in x, clear of link_a_region, link_b_region, 8 SRAMs with 5 um halos, the transmit structures by 10 um, both receive capture columns, other cells and 624696 released met1 shapes
    PASS released cells: 85042 released cells besides fill kept with master, place and orientation; fill cells 312244 in the start, 312034 in the spares layout
    worst 0.1438 ns on clknet_leaf_13_core_clk_tap_west3_0_net, limit 0.1470 ns; largest excess over the estimate 0.0040 ns on clknet_leaf_13_core_clk_tap_west3_0_net
    PASS core_clk   9240 sinks, insertion 3.222, skew 0.529 (ss)
    PASS utilization 46.5% (target 45 to 47%)
    12 passed, 0 failed                                       (scan shift, spares netlist)
    xcheck: pass                                              (four-state run, spares netlist)

Failed, left out or weak
------------------------

- The reach of the groups misses the plan's 200 um for 1,756 of 45,857 logic cells, up to 470.7 um (the spare check's straight-line figure; the plan's report counts 1,522 of the 44,231 outside the link regions). 1,388 of those 44,231 have no free place within 200 um that is clear of released met1 and from which a qualifying leaf can be reached clear of the transmit structures and within its slew budget, mostly in the middle channel between the memory rows, where released met1 covers nearly every free site, and along the south band's forwarded clock runs. At commit c428000, without the port leaf rule and the slew budget, 1,319 cells lay beyond 200 um (at most 442.8 um). The 48 groups were spread for reach alone, and none was left for spreading by cell area.
- A spare register's clock leaf may lie up to 300 um from it (median 187.5 um, against 71 um at c428000, before the leaves of local port registers were left out and the slew budget applied), so a spare register used later sees its leaf's clock with a longer stub than the design's registers.
- The leaf slew budget is an estimate from the driver distance at 0.15 ps per um; on this layout the measured slew exceeded it by up to 0.0040 ns, within the 0.010 ns that the plan keeps below sign-off's limit. A leaf's slew at ss and ff is not budgeted, since sign-off holds clock pin slew at tt alone; the project's own clock slew measurement reads no clock-path limit from the constraints and reports N/A.
- The spares' stubs still load the clock tree above the leaves a little: the timing view's latest local output clock to output is 5.175 ns at ss against release 1.3's 5.169 ns, and its local inputs' hold 2.325 ns as in release 1.3.
- The spare check does not check the conb_1 padding (covered by DRC), the new wiring of the tie nets and leaves (covered by the transmit and window compares), nor the DEF sections that it does not use beyond their structure.
- Sign-off's DRC does not check metal density, and the SRAMs are black boxes to its checks, as in earlier releases.
