Make targets
============

The Makefile builds revision 2's layout from the checkout, with its spare cell groups, and checks, measures and hands it off. Release 1.5's four layouts are rebuilt from their own commit by ``make release-1.5``. Every target reads committed files and the installed tools alone and writes under ``build/``, which may be a link to a cache folder. The design tools, and the steps that each of them runs, are listed in Tools.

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
     - the sign-off command's lock, design, bench, coverage and mutant checks on the sources
   * - ``ci-flow``
     - the flow through placement (``make place``) with the spare groups, the floorplan and scan check, its failure on a copy of the placed design with one memory turned upside down, and the early constraint check of the sign-off command on the placed design
   * - ``equiv``
     - the equivalence proof of the placed netlist against the RTL

Sign-off
--------

``make signoff`` rebuilds the layout from the checkout, with the ECO rounds that correct the transmit window, and runs the sign-off command on ``frombork_htt`` with ``SIGNOFF_THREADS`` (8) threads. It then runs the project's own checks on the same layout, each whatever the others gave: the copy of sign-off's timing tables, the equivalence proof of the final netlist, the simulator runs on the RTL and at the gate level, scan shift through every chain, the measurements, the hand-off read-back with the spare check, the timing view compare and the power breakdown. ``SIGNOFF_ARGS`` passes options to the sign-off command, for example ``--record``. One sign-off run holds up to about 15 GB, so no other sign-off run should share the machine.

The sign-off command exits 0 on an OPEN verdict, so ``make signoff`` fails unless the run prints its SIGNOFF PASS line. The run's output stays in ``build/signoff_verdict_frombork_htt.log``. ``make signoff-verdict-fault``, a CI step, shows that test failing on made-up OPEN and FAIL lines, on output without a verdict and on another level's PASS.

Layout, checks and hand-off
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it does
   * - ``place``
     - the flow from synthesis through detailed placement, with the spare groups placed after global placement, and the timing and congestion reports
   * - ``cts``, ``route``, ``finish``, ``eco``
     - the clock trees, routing with met1 blocked over the spare groups and their ties routed afterwards, the finishing stage, and the ECO rounds of the transmit window, whose best layout is ``build/flow/final.odb``
   * - ``gds``
     - the final layout with the standard cells and the SRAMs merged in
   * - ``views``
     - the hand-off views, each in a session of its own
   * - ``handoff``
     - the hand-off set in ``build/handoff``, with the spare list, failing afterwards when a lane misses its budget
   * - ``handoff-readback``
     - each view of the set read back by the kind of tool that takes it in
   * - ``view-compare``
     - the timing view's local port and transmit figures at ss, tt and ff beside release 1.5's
   * - ``reports``
     - per-lane skew, clock trees with the buffer levels behind each clock gate, utilization and clock slew
   * - ``spares-check``
     - the spare check's revision 2 mode on the routed layout, which is its own start, and the spare list
   * - ``power-breakdown``
     - sign-off's power report summed by unit and by class beside release 1.5's (``runs/power_release_1_5.csv``)
   * - ``scan-sim``, ``final-scan-sim``
     - the scan shift bench through every chain of the placed and of the final netlist
   * - ``bench-sim``
     - every bench run, a four-state run from X and a run from a random start, in the simulator
   * - ``gate-sim``
     - the four-state run and the CRC force and CRC flood runs on the final netlist
   * - ``equiv-final``
     - the equivalence proof of the final netlist against the RTL
   * - ``model``
     - the protocol models, outside CI

Changes in metal
----------------

``flow/metal_eco.mk`` keeps the stages of a change in metal alone on the final layout, as releases 1.3 to 1.5 used them. An edit script, named by ``METAL_EDIT``, writes the edited database and the list of changed nets into ``build/metal``. ``metal-layout`` then routes those nets with every other net held, splices their wiring into the edited layout and writes the final stage, and ``metal-timing`` times the window and both modes of start and change at ss, tt and ff and compares the windows. ``transmit-compare`` and ``masks`` compare the changed layout's transmit structures and GDS with the start's. No change in metal has been made on revision 2, so these run only in their fault targets.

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
   * - ``reports-fault``
     - a damaged layout or a tighter constraint for each measurement, and a second buffer level behind a clock gate
   * - ``handoff-readback-fault``
     - an abstract with one pin on another layer, one with a pin moved inside the block, parasitics without one loaded net, timing views whose clock to output does not fall from ss to ff, an ss view whose arcs from tx_clk to side A's lanes are 0.05 ns faster, and the ss view without derates
   * - ``view-compare-fault``
     - a timing view table with a line that cannot be read
   * - ``power-breakdown-fault``
     - a power report with a missing column, and one with a line that cannot be read
   * - ``spares-check-fault``
     - a met1 wire moved across a group, a spare input on a live net, a spare output on a loaded net, a group in link_a_region, a spare register on a gated leaf, a component line that cannot be read, a chain list with a spare register, and a reach limit of 100 um
   * - ``scan-sim-fault``
     - a netlist with scan_in[0] and scan_in[1] swapped and chain 11 one flop short
   * - ``equiv-final-fault``
     - a netlist with one gate swapped
   * - ``transmit-compare-fault``
     - on the final layout against itself (passes), one segment of side A's forwarded clock run moved by a met3 track, one pin inverter of another size, one output cell moved by a site, one more pin on a select net, and one wiring line that cannot be read
   * - ``window-fault``
     - a window whose side A lanes rise 0.0051 ns later at ss than the final layout's
   * - ``masks-fault``, ``masks-mcon``
     - on the final GDS against itself (passes), a GDS with an li1 square, with a poly square, a layer that the table does not hold and a second label, with another top cell name, a missing and a cut-off file; and the final GDS with new mcons on spare outputs (passes), with one more that sticks out of li1 and one that lies on no pin
   * - ``release-1.5-fault``
     - on the built DEFs of ``release-1.5``, a digest file with the CRC flood layout's digest changed in its first digit, and one without the spares layout's line
   * - ``signoff-verdict-fault``
     - OPEN and FAIL verdict lines, output without a verdict, and another level's PASS
