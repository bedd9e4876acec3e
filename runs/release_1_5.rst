Release 1.5
===========

Release 1.5 is commit 0f086fe. It adds CrcFlood (bit 1 of 8'h44 and 8'h48) and Revision ID 8'h01 to release 1.4's layout in metal alone, with release 1.4's spare cells (Block plan, CRC flood in metal alone; Interface specification, CRC flood). No cell is added, removed, moved or resized, the fill stays, and only mcon, met1 to met4 and via to via3 change. A fresh clone of the commit, with an empty build folder, was built and signed off with

::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/frombork_htt.toml --release
    signoff run signoff/frombork_htt_crc_force.toml --release
    signoff run signoff/frombork_htt_spares.toml --release
    signoff run signoff/frombork_htt_crc_flood.toml --release

The first command ran release 1.2's flow from synthesis through its two ECO rounds, the CRC force ECO on its final layout, the spares ECO on that and the CRC flood ECO on that, the sign-off command in full with --record on the four configurations, two at a time with 7 threads each, the four equivalence proofs, release 1.2's simulator runs, the checks of release 1.3 on the CRC force layout and of release 1.4 on the spares layout, and on the CRC flood layout the window, slack and new paths' stages, the transmit compare, the mask compare, the spare check, the measurements, the scan shift bench, the gate-level runs and the hand-off read-back, in 81.3 minutes. It exited 2, because the spares configuration's run ended in SIGNOFF FAIL on one item of its routing check: the router's rule check of one tile was killed by the system for want of memory (``openroad exited with -9``), while a ``--release`` run of the first configuration had been started beside the two record runs of the second pair. That release run was stopped, and the spares configuration's record run was made again on the same build (``signoff run signoff/frombork_htt_spares.toml --record -j 7``, 23.7 minutes, with only the first release run beside it). Every other item of the make run passed.

::

    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frombork_htt_crc_force: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL frombork_htt_spares (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 219 STEP 6614 ;; see .../frombork_htt_spares/routing/tile46.log
    SIGNOFF PASS frombork_htt_crc_flood: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed                    (CRC flood: ports, pins, pin order, outline, placement, base layers, clock tree, met5, via4)
    PASS  goals        9 of 9 items passed                    (cells added, removed, moved, resized 0; nets rerouted 56 of at most 56)
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    figures: ... synth_cells=40136 ... cell_area_um2=5.2318e+05 wire_length_um=2.9156e+06 power_mw=170.29 period_ns=10 setup_slack_ns=0.02036 hold_slack_ns=0.024336 ...
    equivalence: pass, equivalent in 5 s                      (the CRC flood netlist)

::

    SIGNOFF PASS frombork_htt_spares: 30 passed; not applicable: rebuilt, levels, faults, record   (run again alone)
    PASS  routing      6 of 6 items passed

``make signoff SIGNOFF_ARGS=--record`` was then run once more in the same clone, with every stage kept and no other run beside it. It gave SIGNOFF PASS for all four configurations and passed every project check, and exited 0 in 74.9 minutes, with the same sign-off figures and generated tables:

::

    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frombork_htt_crc_force: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS frombork_htt_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS frombork_htt_crc_flood: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff exit 0 after 4496 s

The other four commands of the list ran the sign-off command again on the same build with the release bars, before that second make run:

::

    SIGNOFF PASS frombork_htt: 30 passed; not applicable: frozen, rebuilt, levels, faults                (21.5 min)
    SIGNOFF PASS frombork_htt_crc_force: 31 passed; not applicable: rebuilt, levels, faults              (25.2 min)
    SIGNOFF PASS frombork_htt_crc_flood: 31 passed; not applicable: rebuilt, levels, faults              (24.9 min)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS frombork_htt_spares: 31 passed; not applicable: rebuilt, levels, faults                 (23.6 min)

The release runs went two at a time: the first beside the spares configuration's second record run, the CRC force and CRC flood runs together, and the spares run alone.

The fresh clone's final DEFs of releases 1.2, 1.3 and 1.4 are byte for byte those of release 1.4's release build, so make still builds the three released layouts exactly, and the CRC flood layout (SHA-256 a69729f7b9995860...) equals the one built before the release in the working build. The same ``make signoff`` passed every project check on the CRC flood layout: the window compare, the new paths' timing, the transmit compare, the mask compare, the spare check, the lane report at ss and ff, the clock trees, utilization (46.5%), the scan shift through all 12 chains of the ECO netlist, the four-state run and the three CrcFlood runs on the ECO netlist at the gate level, and the read-back of release 1.5's hand-off set with the spare list. On the release build ``make flood-edit-fault``, ``make flood-paths-fault``, ``make flood-check-fault``, ``make flood-masks-fault``, ``make flood-masks-mcon``, ``make spares-check-fault``, ``make spares-leaf-slew-fault``, ``make spares-chain-fault``, ``make eco-compare-fault``, ``make eco-window-fault`` and ``make eco-edit-fault`` passed, each damaged input failing as it must, and ``make flood-mutants`` caught 30 of 30 changes of the new logic in 138 s. CI (``make ci`` through ``.ci/run`` with an empty HOME, in a fresh clone of the release commit) passed its seven steps in 15.0 minutes, while the release's build ran beside it.

The block is signed off at release 1.5.

The ECO
-------

The ECO runs from release 1.4's final database in four stages, each with its checkpoint (``flow/eco_crc_flood.mk``): the edit (``flow/eco/flood_edit.tcl``), the route of the changed nets with every other net's wiring held and 10 um obstructions around every transmit cell and wire on every layer (``flow/eco/route.tcl``, with jumper repair of antennas and no diode), the splice (``flow/eco/splice.py``) and the final checks (``flow/eco/final.tcl``), which trace the chain list again. In the release build the edit took 4.1 s, the route 12.2 s, the splice 6.8 s and the final stage 2.2 s.

The edit finds each junction by register names and the structure that synthesis left, and stops on anything else (``make flood-edit-fault`` shows it stopping on a start whose side A link-down cell takes tx_up_q in place of rx_down):

::

    side 0: write enable _12139_, offset decode _07611_ of 8'h44 alone, reset net4557
    side 1: write enable _12144_, offset decode _07614_ of 8'h48 alone, reset net4557
    read-back of bit 0: cell _37642_, next value _07594_, strobe _07574_
    read-back of bit 1: cell _37647_, next value _07599_, strobe _07574_
    class decode: _07612_ and _07617_
    side 0: link-down term _13081_ of a21oi_4 _43082_ (inverted), reaches the 24 registers that go_down loads, CRC error u_rx_link_a.rx_crc_error
    side 1: link-down term _14629_ of a21o_1 _44628_ (true), reaches the 24 registers that go_down loads, CRC error u_rx_link_b.rx_crc_error
    side 0: scan chain 2 after u_buffer_manager_a.record_returned\[8\]$_DFFE_PP_ (4.6 um, the same leaf), before u_buffer_manager_a.record_returned\[11\]$_DFFE_PP_
    side 1: scan chain 9 after u_config_regs.crc_count\[0\]\[4\]$_DFFE_PP0P_ (36.7 um, another leaf), before u_config_regs.rsp_nxa$_DFFE_PP0P_

go_down is not one net in release 1.4's netlist. On each side synthesis joined its transmitter and rx_down terms in one and-or cell, of the inverted sense on side A and the true sense on side B, whose output reaches exactly the 24 registers that go_down loads; the edit checks both, and the flood term (an a21oi_2 and an inv_2 of the group nearest the cell) joins that output while its loads keep their net.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - goal
   * - spare cells used, by type
     - 24: 2 sdfrtp_1, 2 mux2_2, 4 nand2_2, 5 inv_2, 4 a21oi_2, 7 buf_4; no nor2_2 or o21ai_2
     -
   * - spare cells used, by group
     - 34: register A, write hold, read-back, bit 1's join and repeater 1 (7 cells); 39: register B, write hold, read-back, revision decode and join, repeater 1 (8); 17 and 03: flood terms (2 each); 24, 26, 19, 01, 05: repeaters (1 each)
     -
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (fill unchanged)
     - 0
   * - nets rerouted
     - 56: 24 new, 30 whose pins changed (11 of them tie nets), and the two tie nets of RESET_B left without loads and removed
     - at most 56, set before the route
   * - new mcons
     - 65 (49 on spare cells, the others on released pins of rerouted nets), 43 mcons gone with the old wiring of rerouted nets; li1 merged unchanged
     -
   * - longest new net
     - 570.4 um (CrcFlood B between the buf_4 of groups 01 and 05); CrcFlood A 1.31 mm through three buf_4 (groups 34, 24, 26), CrcFlood B 1.97 mm through four (groups 39, 19, 01, 05)
     - segments within 600 um (Block plan)
   * - antennas
     - 3 found by the jumper repair after global route (the global router's own estimate listed 468), 3 jumpers on 3 nets, 0 violations after the detailed route and in sign-off, 0 diodes
     - no cell
   * - new logic, worst setup at ss and hold at ff
     - +3.192 ns (read-back of bit 1), +0.266 ns (register A to its loads); write path hold at ff +0.351 ns (A) and +0.379 ns (B); scan link hold at ff +0.309 and +0.314 ns
     - met; the write path's hold checked first

The first layout of the change decoded 8'h08 from the six offset bits in group 22, 490 um from the offset registers, and joined both read-back terms at the strobed read values. Its sign-off run (commit 6e88f9e, stopped after the check) failed the electrical check at ss: the offset registers' outputs at up to 115.8 fF against 102.5 fF, since they already drove about 100 fF, and the a31oi_1 that drives bit 0's strobed read value at 55.0 fF against 40.3 fF and 1.98 ns against 1.49 ns. The edit now looks within four cells of the offset registers for a net, or two nets, that select 8'h08 alone, and found offset[3:0] == 2 (an and3_1) and offset[5:4] == 0 (a nor2_2); both terms join the response bits' a21o outputs, which drive up to 112.6 fF. That second layout took 24 cells instead of 28, changed 54 nets instead of 64 (the goal went from 66 to 56 before its route), and passed the electrical check and every other check of sign-off.

The window and the transmit structures against release 1.4, and the mask compare of the GDS:

::

    PASS window: 0 of 24 checks moved more than 0.005 ns
    PASS transmit branch compare: 22 pins, 210 instances and 182 nets (2691 wiring elements, 1 rules, 4 via types) compared, 0 differences, 0 selection faults, 0 nearby changes
    li1.drawing           67/20     3990226    3990248       0.0000      0  PASS
    mcon.drawing          67/44     6684904    6684926       3.0838         free, changed
    via4.drawing          71/44        2236       2236       0.0000      0  PASS
    met5.drawing          72/20        1230       1230       0.0000      0  PASS
    mcon: 65 new, 43 removed; li1 enclosure of mcon 0.000 um (periphery rule ct.4)
    new mcons on spare cells: 49 of 65
    mask compare: PASS

Each of the 24 window checks at ss, tt and ff changed by 0.000000 ns. The mask compare held 38 layers and datatypes equal by merged XOR (the 31 below li1 with the layout's marker, boundary and text layers, li1 drawing, pin and label, via4, and met5 drawing, pin and label), left the 16 of mcon, met1 to met4 and via to via3 free, and each of the 65 new mcons lies inside the start's li1 on one cell pin. li1 drawing holds 22 more shapes, the li1 pads of the new mcons' vias, which merge into the pins' li1 with no XOR.

The spare check and the other project checks on the CRC flood layout:

::

    PASS used spares: 24 cells in the used list and 24 spare cells in use in the ECO layout (an input off its net of the start or an output that drives a net), each used cell listed once; listed by function in the summary
    PASS spare ties: 1154 spare inputs on their tie nets of the start and 46 inputs of the 24 used cells on driven nets, conb_1 loads 2 to 13 (limit 13), no output of an unused cell loaded and every used cell's output loaded, 2 tie nets removed with no load left (spare_34_high, spare_39_high), tie nets load their own group alone
    new logic: worst setup 3.192 ns at ss (spare_34_a21oi/Y), worst hold 0.266 ns at ff (spare_34_reg/Q)
    PASS core_clk   9240 sinks, insertion 3.222, skew 0.528 (ss)
    PASS utilization 46.5% (target 45 to 47%)
    12 passed, 0 failed                                       (scan shift, CRC flood netlist)
    xcheck: pass                                              (four-state run, CRC flood netlist)
    local_crc_flood_rule: pass
    end_of_chain_crc_flood: pass
    reset_fifo_crc_flood_resets: pass

The lanes, the clock trees and the local port's timing view are release 1.4's to the picosecond: the timing view's latest local output is 5.175 ns at ss (release 1.4: 5.175 ns) and the local inputs' hold 2.326 ns (2.325 ns). The worst hold at ff in sign-off is 0.088 ns (release 1.4: 0.089 ns), the static IR drop 1.05% (18.9 mV) and the power 170.29 mW (170.28 mW).

Final layouts
-------------

The release build's four final DEFs, as ``sha256sum`` gave them in the root of the fresh clone. ``runs/release_1_5.sha256`` holds the same four lines in the form that ``sha256sum -c`` reads, with the paths taken from the root of a checkout of commit 0f086fe.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - layout
     - final DEF
     - SHA-256
   * - release 1.2's flow
     - ``build/flow/final.def``
     - ca26ddcab155aba0e1e694b1b4e17c0f29bdda5771eb45dceb614ffa3f5ff34f
   * - CRC force ECO (release 1.3)
     - ``build/eco/crc_force/final.def``
     - 3535b49c4c470c38a47dd9c16fb349256bd66992f5022705e55bda94341c5965
   * - spares ECO (release 1.4)
     - ``build/eco/spares/final.def``
     - 953072d775afeaa2cce7f20ecdf801fd820cefb38fb17891e5fe78fc0a4a2ed9
   * - CRC flood ECO (release 1.5)
     - ``build/eco/crc_flood/final.def``
     - a69729f7b9995860aacf10cf131c87de7401a6a86ef5976bea2a0863abc55ede

The MD5 of the same files begin with 5e38698d, fb1578f8, 68045ef7 and 90666ed5. The shortened SHA-256 in the earlier records (ca26ddcab155 in release 1.3's, 953072d775afeaa2 in release 1.4's and a69729f7b9995860 above) are those of these files. The fb1578f8 that release 1.4's record gives for release 1.3's ECO layout is the start of that file's MD5, not of its SHA-256.

``make release-1.5`` rebuilds the four layouts from the repository and compares them with these digests. It makes a work tree of commit 0f086fe in ``build/release_1_5/src`` (``git worktree add --detach``), points the tree's build link at an emptied ``build/release_1_5/build`` beside it, and runs the release's own make there as ``nice -n 10 make -j 1 eco eco-layout spares-layout flood-layout``, with FLOW_BUILD and make's own variables cleared. Each stage keeps the 8 threads that the release's settings give it. The work tree is kept for a later run only while it is exactly commit 0f086fe with no change and no extra file.

The target was run twice as committed, with other jobs on the machine (load average 8 to 10 on 15 cores). Both runs compared equal on all four layouts:

::

    PASS flow       build/flow/final.def  ca26ddcab155aba0e1e694b1b4e17c0f29bdda5771eb45dceb614ffa3f5ff34f
    PASS crc_force  build/eco/crc_force/final.def  3535b49c4c470c38a47dd9c16fb349256bd66992f5022705e55bda94341c5965
    PASS spares     build/eco/spares/final.def  953072d775afeaa2cce7f20ecdf801fd820cefb38fb17891e5fe78fc0a4a2ed9
    PASS crc_flood  build/eco/crc_flood/final.def  a69729f7b9995860aacf10cf131c87de7401a6a86ef5976bea2a0863abc55ede
    4 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - time
     - stages
   * - first, new work tree, under a trace of file calls (strace)
     - 583 s
     - flow 403 s (clock tree 201 s), CRC force 26 s, spares 86 s, CRC flood 34 s
   * - second, work tree kept
     - 469 s
     - flow 336 s (clock tree 160 s), CRC force 22 s, spares 68 s, CRC flood 24 s

The release build's clock tree stage took 162 s. The trace of the first run shows that the release's make opened files in its work tree, its build folder, the installed tools and the PDK alone. Outside those, only ``git worktree add`` read the repository's own git store. Nothing was read from the build folder of the checkout that started it.

``make release-1.5-fault`` runs the compare alone on the built DEFs. The recorded digests pass first, then a copy with the CRC flood digest's first digit changed fails on that layout alone, and so does a copy without the spares layout's line:

::

    FAIL crc_flood  build/eco/crc_flood/final.def  a69729f7b9995860aacf10cf131c87de7401a6a86ef5976bea2a0863abc55ede, recorded 069729f7b9995860aacf10cf131c87de7401a6a86ef5976bea2a0863abc55ede
    3 passed, 1 failed
    FAIL spares     build/eco/spares/final.def  no recorded digest
    3 passed, 1 failed

Failed, left out or weak
------------------------

- The first make run's sign-off of the spares configuration failed on a tool process killed for want of memory, with three sign-off runs side by side. It passed when run again, and a second ``make signoff`` on the same build passed in full. The release runs were then kept to two at a time. The first make run from an empty build is therefore not a clean pass by itself.
- The spare check cannot tell an unused input of a used cell moved onto a driven net from a use, because the used list names no pins. Every input of the 24 used cells is used in this layout, so no such input exists, but no fault target shows the case, and only the equivalence proof would see it.
- The edit's revision decode rests on two nets that synthesis left (offset[3:0] == 2 and offset[5:4] == 0); the six-bit decode from a third group, which the plan named, was given up after it failed the electrical check. A later change that needs another offset decode may find the offset registers near their capacitance limit.
- The mask compare reads labels by place and text only, compares merged shapes (a split or doubled shape is not a change), and does not judge the layers that may change beyond the new mcons' enclosure.
- The CrcFlood bench checks the cycle rule relative to the CrcErr, InitComplete and LinkFail steps, and the delay from the CRC dword at the pins to the recorded error only as an upper bound (24 cycles).
- The reach of the spare groups still misses the plan's 200 um for 1,756 of 45,857 logic cells (release 1.4), and 552 spare cells are left.
- Sign-off's DRC does not check metal density, and the SRAMs are black boxes to its checks, as in earlier releases.
- ``make release-1.5`` compares the four final DEFs alone. The GDS files, netlists and hand-off views of the rebuild are not compared, and the GDS files carry the dates of their writing. A tool of another version that moves a layout shows as a FAIL, and the stage logs in ``build/release_1_5/build`` must then be read to find the stage.
- The work tree is registered in the repository's git store. A work tree whose folder was deleted is taken over by the next ``make release-1.5``, and ``git worktree prune`` clears its entry otherwise. A shallow clone without commit 0f086fe cannot run the target.
