Make targets
============

The Makefile builds release 1.2's layout from the checkout, the CRC force ECO on its final database, the spares ECO on that and the CRC flood ECO on that, and checks, measures and hands off each layout. Every target reads committed files and the installed tools alone and writes under ``build/``, which may be a link to a cache folder. The design tools, and the steps that each of them runs, are listed in Tools.

Checks of a landing
-------------------

``make ci`` is the test command, which CI runs through ``.ci/run``. It runs the steps below in this order, goes on after a failed step, and ends with a line of passed and failed steps.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - what it runs
   * - ``signoff-verdict-fault``
     - the test of ``make signoff``'s reading of verdict lines, on made-up verdicts
   * - ``ci-function``
     - the sign-off command's lock, design, bench, coverage and mutant checks on the released sources
   * - ``ci-eco-function``
     - the lock, design and bench checks on the CRC force ECO's patched copy
   * - ``ci-flood-function``
     - the lock, design, bench, coverage and mutant checks on the CRC flood copy, which holds the CRC force patch with all its logic and runs, so its coverage and mutants stand for both
   * - ``ci-spares-design``
     - the lock and design checks of the spares configuration, which shares the CRC force ECO's design and bench
   * - ``ci-flow``
     - the flow through placement (``make place``), the floorplan and scan check, its failure on a copy of the placed design with one memory turned upside down, and the early constraint check of the sign-off command on the placed design
   * - ``equiv``
     - the equivalence proof of the placed netlist against the RTL

Sign-off
--------

``make signoff`` rebuilds everything from the checkout: release 1.2's layout with the ECO rounds that correct the transmit window, the CRC force ECO on it, the spares ECO on that and the CRC flood ECO on that. It runs the sign-off command on all four configurations, two at a time with ``SIGNOFF_THREADS`` (7) threads each, since one run holds up to about 15 GB, the four equivalence proofs, release 1.2's simulator runs, and the project's own checks and the hand-off read-back on the three ECO layouts. ``SIGNOFF_ARGS`` passes options to the sign-off command, for example ``--record``.

The sign-off command exits 0 on an OPEN verdict, so ``make signoff`` fails unless each configuration's run prints its SIGNOFF PASS line. The run's output stays in ``build/signoff_verdict_LEVEL.log``. ``make signoff-verdict-fault``, a CI step, shows that test failing on made-up OPEN and FAIL lines, on output without a verdict and on another level's PASS.

Release 1.2's layout
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``place``
     - the flow from synthesis through detailed placement, with the timing and congestion reports
   * - ``gds``
     - the final layout with the standard cells and the SRAMs merged in
   * - ``views``
     - the hand-off views
   * - ``handoff``
     - release 1.2's hand-off set in ``build/handoff``, failing afterwards when a lane misses its budget
   * - ``handoff-readback``
     - each view of the set read back by the kind of tool that takes it in
   * - ``reports``
     - per-lane skew, clock trees, utilization and clock slew
   * - ``scan-sim``
     - the scan shift bench through every chain
   * - ``bench-sim``
     - every bench run, a four-state run from X and a run from a random start, in the simulator
   * - ``equiv-final``
     - the equivalence proof of the final netlist against the RTL
   * - ``model``
     - the protocol models, outside CI

CRC force ECO
-------------

The ECO runs from release 1.2's final layout on a copy of the sources with the patch in ``eco/crc_force`` applied (Block plan, CRC force ECO).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``eco-layout``
     - the ECO from release 1.2's final layout
   * - ``eco-timing``
     - the flow's timing of the start and the ECO layout at ss, tt and ff in both modes, with the window compare
   * - ``eco-compare``
     - the compare of the transmit structures between the start and the ECO layout
   * - ``eco-equiv``
     - the equivalence proof of the ECO's final netlist against the patched RTL
   * - ``eco-bench-sim``
     - the simulator runs of the patched copy
   * - ``eco-mutants``
     - changes of the new logic, each run through the CRC force runs of the patched copy
   * - ``eco-scan-sim``
     - scan shift through every chain of the ECO netlist, by its own chain list
   * - ``eco-reports``
     - the measurements of ``reports`` on the ECO layout
   * - ``eco-handoff``
     - release 1.3's hand-off set in ``build/eco/handoff``
   * - ``eco-handoff-readback``
     - the read-back of release 1.3's set

Spares ECO
----------

The ECO runs from release 1.3's final layout, the CRC force ECO's, in the stages of ``flow/eco`` driven by ``flow/eco_spares.mk`` (Block plan, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``spares-layout``
     - the ECO from release 1.3's final layout
   * - ``spares-timing``
     - the window, leaf slew and slack stages on the spares layout
   * - ``spares-compare``
     - the compare of the transmit structures against release 1.3's
   * - ``spares-check``
     - holds every group to the plan (ties, open outputs, qualifying leaves, and places clear of the link regions, the memories, the transmit structures, the capture columns and released met1) and writes the spare list, which joins the hand-off set
   * - ``spares-equiv``
     - the equivalence proof of the spares netlist against the CRC force ECO's patched RTL
   * - ``spares-gate-sim``
     - the four-state run and the CRC force runs on the spares netlist at the gate level
   * - ``spares-scan-sim``
     - scan shift through every chain of the spares netlist, by its own chain list
   * - ``spares-reports``
     - the measurements of ``reports`` on the spares layout
   * - ``spares-handoff``
     - release 1.4's hand-off set in ``build/eco/spares_handoff``, with the spare list
   * - ``spares-handoff-readback``
     - the read-back of release 1.4's set

CRC flood ECO
-------------

The ECO runs from release 1.4's final layout, the spares ECO's, in the stages of ``flow/eco`` driven by ``flow/eco_crc_flood.mk`` (Block plan, CRC flood in metal alone). Its sources are the patched copy (``flood-patch``, the CRC force patch and then the one in ``eco/crc_flood``), whose synthesis (``flood-synth``) is the reference of the equivalence proof and is not used in the layout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``flood-edit``
     - the edit, which finds the junctions, wires the spare cells to them and counts the changed nets
   * - ``flood-layout``
     - the edit, the route of the changed nets with every other net held, the splice and the final stage
   * - ``flood-timing``
     - the window and slack stages on the ECO layout, and the window compare against release 1.4
   * - ``flood-paths``
     - the worst setup and hold through each used spare cell, at ss, tt and ff in both modes
   * - ``flood-compare``
     - the compare of the transmit structures against release 1.4's
   * - ``flood-masks``
     - the mask compare of the ECO's GDS against release 1.4's (every layer below li1, li1, via4 and met5 by XOR, and each new mcon inside its pin's li1)
   * - ``flood-check``
     - the spare check against release 1.4's layout with the edit's list of used cells, and the spare list that marks them
   * - ``flood-equiv``
     - the equivalence proof of the ECO netlist against the copy with both patches
   * - ``flood-bench-sim``, ``flood-mutants``
     - every bench run of the copy, and the mutants of the new logic through the CRC flood runs
   * - ``flood-gate-sim``
     - the four-state run and the CRC flood runs on the ECO netlist at the gate level
   * - ``flood-scan-sim``
     - scan shift through every chain of the ECO netlist, by its own chain list
   * - ``flood-reports``
     - the measurements of ``reports`` on the ECO layout
   * - ``flood-handoff``, ``flood-handoff-readback``
     - release 1.5's hand-off set in ``build/eco/crc_flood_handoff``, with the spare list, and its read-back
   * - ``flood-plan-picture``, ``flood-layout-picture``
     - the Block plan's picture of the used groups and new nets, and the README's picture

``flood-check`` cannot tell an unused input of a used cell moved onto a driven net from a use, since the list names no pins. Every input of each of the 24 used cells is used, so no such input exists in release 1.5, and only the equivalence proof would see such a change. No fault target shows it.

Release 1.5
-----------

Release 1.5 (commit 0f086fe) is the database that the hub tapes out. Its four layouts are rebuilt from that commit, outside CI, and held to the SHA-256 of each final DEF of release 1.5's own build, which ``runs/release_1_5.sha256`` records with paths from the root of a checkout of the release. The checkout must hold that commit, so a shallow clone cannot run ``release-1.5``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``release-1.5``
     - a work tree of commit 0f086fe in ``build/release_1_5/src`` (kept only when it is exactly that commit with no change), whose build link points to an emptied ``build/release_1_5/build``; its make builds release 1.2's layout, the CRC force, spares and CRC flood layouts one target at a time under ``nice -n 10``, and the four final DEFs are then compared with the recorded digests, a PASS or FAIL line each, failing on any difference or missing file
   * - ``release-1.5-compare``
     - the compare alone, on the DEFs of the last ``release-1.5``

Fault targets
-------------

Each of the project's checks is seen to fail on a damaged input by a target of its own. A fault target passes when every damaged input fails as it must.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - damaged inputs
   * - ``check-floorplan-fault``
     - the placed design with one memory turned upside down
   * - ``reports-fault``, ``eco-reports-fault``, ``spares-reports-fault``
     - a damaged layout or a tighter constraint for each measurement, on each layout
   * - ``handoff-readback-fault``
     - an abstract with one pin on another layer, one with a pin moved inside the block, parasitics without one loaded net, timing views whose clock to output does not fall from ss to ff, an ss view whose arcs from tx_clk to side A's lanes are 0.05 ns faster, and the ss view without derates
   * - ``scan-sim-fault``
     - a netlist with scan_in[0] and scan_in[1] swapped and chain 11 one flop short
   * - ``equiv-final-fault``, ``eco-equiv-fault``
     - a netlist with one gate swapped
   * - ``eco-compare-fault``
     - one segment of side A's forwarded clock run moved by a met3 track, one pin inverter of another size, one output cell moved by a site, one more pin on a select net, and one wiring line that cannot be read
   * - ``eco-window-fault``
     - an ECO window whose side A lanes rise 0.0051 ns later at ss than the start's
   * - ``eco-edit-fault``
     - a start layout whose side A write enable decodes only part of its offset
   * - ``spares-check-fault``
     - a spare input on a live net, a spare output on a loaded net, a group in link_a_region, a spare register on a gated leaf and one on a leaf of local port registers, a spare cell under released met1, a released cell moved by a site, and a component line that cannot be read
   * - ``flood-check-fault``
     - an input of a used spare taken off its net, a used register moved to another leaf, an unused spare output on a loaded net, and used lists without one used cell and with one unused cell
   * - ``flood-edit-fault``
     - a start layout whose side A link-down cell takes tx_up_q in place of rx_down
   * - ``flood-paths-fault``
     - a report of the new paths with one negative hold slack, and one with a line that cannot be read
   * - ``flood-masks-fault``, ``flood-masks-mcon``
     - a GDS with an li1 square, with a poly square, a layer that the table does not hold and a second label, with another top cell name, a missing and a cut-off file; and release 1.4's GDS with new mcons on spare outputs (passes), with one more that sticks out of li1 and one that lies on no pin
   * - ``spares-chain-fault``
     - a spares layout whose spare registers are not named as off the chains
   * - ``spares-leaf-slew-fault``
     - a leaf slew limit below the spare leaves' slew
   * - ``release-1.5-fault``
     - on the built DEFs of ``release-1.5``, a digest file with the CRC flood layout's digest changed in its first digit, and one without the spares layout's line
   * - ``signoff-verdict-fault``
     - OPEN and FAIL verdict lines, output without a verdict, and another level's PASS
