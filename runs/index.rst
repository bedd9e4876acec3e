Runs
====

Each row is a run that decided something. Slacks are at ss_100C_1v60 with 5% derates and the specification's uncertainties; hold is the worst of ss and ff. Areas are the placed cells without fill, taps or macros.

The releases, with their commits and what each changed, are listed in `Releases <releases.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - Sizing of the command queues
     - accdd3d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - First placement at full size
     - c9dafc8
     - detailed placement
     - +0.009
     - 0
     - -1.985 (ideal clocks)
     - 9 edges
     - 
     - 0.582
   * - First back-end pass and trial sign-off
     - daf5cd9
     - GDS, trial sign-off
     - -0.176
     - -2.5
     - -0.450 (shift)
     - 0
     - 4 (npc.2)
     - 0.605
   * - First full sign-off
     - 8e4eb5d
     - GDS, full sign-off
     - -0.189
     - -2.3
     - -0.011
     - 0
     - 5 (npc.2)
     - 0.518
   * - Final sign-off and RTL freeze
     - 25f3309
     - GDS, full sign-off
     - -0.277
     - -2.6
     - +0.001
     - 0
     - 0
     - 0.521
   * - Reset distribution tree
     - b7602bd
     - GDS, sign-off slack and electrical
     - -0.095 (transmit pins)
     - -1.7
     - -0.075 (transmit pins)
     - 95 edges, all with free tracks
     - 0 router violations, deck not run
     - 0.519
   * - Core clock trunk
     - 94f859f
     - GDS, sign-off slack and electrical, make reports
     - -0.101 (transmit pins)
     - 
     - -0.064 (transmit pins)
     - 
     - 0 router violations, deck not run
     - 
   * - Bench closure after RTL freeze
     - c95c84e
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - Transmit window with complement chains and two ECO rounds
     - d2175c7
     - GDS, sign-off slack and electrical
     - +0.003
     - 0
     - +0.003
     - 
     - 0 router violations, deck not run
     - 
   * - Release 1.0
     - 167f6a5
     - GDS, full sign-off with --record and --release
     - -0.002 (transmit pins)
     - -0.008
     - -0.002 (transmit pins)
     - 
     - 0
     - 0.519
   * - Transmit branches after release 1.0, six structures on the router's extraction
     - 1710a59
     - GDS, sign-off slack and electrical
     - +0.052 (transmit pins)
     - 0
     - +0.050 (transmit pins)
     - 
     - 0 router violations, deck not run
     - 
   * - Release 1.1
     - 3fce785
     - GDS, full sign-off with --record and --release
     - +0.052 (transmit pins)
     - 0
     - +0.050 (transmit pins)
     - 
     - 0
     - 0.515
   * - Transmit pin inverter, first layout, searches not yet holding L (not committed)
     - 
     - GDS, sign-off slack and electrical
     - +0.023 (transmit pins)
     - 0
     - +0.028 (transmit pins)
     - 
     - 0 router violations, deck not run
     - 
   * - Release 1.2
     - 4e9b59b
     - GDS, full sign-off with --record and --release
     - +0.020 (transmit pins)
     - 0
     - +0.024 (transmit pins)
     - 
     - 0
     - 0.518
   * - Release 1.3, CRC force ECO on release 1.2's layout
     - 39fde1a
     - ECO to GDS, full sign-off of both configurations with --record and --release
     - +0.020 (transmit pins)
     - 0
     - +0.024 (transmit pins)
     - 
     - 0
     - 0.518
   * - Release 1.4's first run, spare registers on two local port leaves, not handed off (record Release 1.4)
     - c428000
     - ECO to GDS, full sign-off of the three configurations with --record and --release
     - +0.020 (transmit pins)
     - 0
     - +0.024 (transmit pins)
     - 
     - 0
     - 0.523
   * - Release 1.4, spare cells on release 1.3's layout (record Release 1.4)
     - 3db349a
     - ECO to GDS, full sign-off of the three configurations with --record and --release
     - +0.020 (transmit pins)
     - 0
     - +0.024 (transmit pins)
     - 
     - 0
     - 0.523
   * - CRC flood ECO's first layout, six-bit revision decode in group 22, sign-off electrical check failed at ss (record Release 1.5)
     - 6e88f9e
     - ECO to GDS, sign-off of the CRC flood configuration stopped after its electrical check failed (bench not yet patched)
     - met (slack check passed)
     - 0
     - met
     - 
     - not run
     - 0.523
   * - Release 1.5, CrcFlood and revision 1 in metal alone on release 1.4's layout (record Release 1.5)
     - 0f086fe
     - ECO to GDS, full sign-off of the four configurations with --record and --release
     - +0.020 (transmit pins)
     - 0
     - +0.024 (transmit pins)
     - 
     - 0
     - 0.523
   * - Revision 2's first layout, clock gates without the spare groups, full sign-off on the working build, record not renewed (record Release 2.0)
     - d682d81
     - GDS, full sign-off: every item but record passed, power_mw 121.12
     - +0.035
     - 0
     - +0.046
     - 
     - 0
     - 0.508
   * - Release 2.0 candidate, revision 2 with its spare groups, from a fresh clone (record Release 2.0)
     - 26dc027
     - GDS, full sign-off with --record and --release; core_clk insertion and skew miss the plan's targets
     - +0.044 (transmit pins)
     - 0
     - +0.029 (transmit pins)
     - 
     - 0
     - 0.514
   * - Gated leaves cut by estimated load, early gates delayed, from a fresh clone (record Release 2.0, The core clock tree)
     - 707fe75
     - GDS, full sign-off with --record: SIGNOFF PASS; every project check passed but the timing view's read-back (hold at the local port's inputs 0.011 ns more than the netlist's at ss)
     - +0.041 (transmit pins)
     - 0
     - +0.048 (transmit pins)
     - 
     - 0
     - 0.517
   * - Release 2.0, timing view checks 0.030 ns tighter, from a fresh clone (record Release 2.0)
     - ab6e43a
     - GDS, full sign-off with --record and --release, every project check passed
     - +0.041 (transmit pins)
     - 0
     - +0.048 (transmit pins)
     - 
     - 0
     - 0.517
   * - Function repairs of revision 2, first layout, from a fresh clone (record Release 2.1, Layout runs)
     - afcffab
     - GDS, full sign-off: crossings (reset entry), clock pin slew at the receive capture (252.24 ps at tt), lanes at ss and record failed
     - +0.035 (transmit pins)
     - 0
     - +0.053 (transmit pins)
     - 
     - 0
     - 0.510
   * - Function repairs, falling-edge registers with reset pins, on the working build (record Release 2.1)
     - c6aaede
     - GDS, full sign-off: SIGNOFF PASS, every project check passed
     - +0.038 (transmit pins)
     - 0
     - +0.032 (shift mode, local port input at ff)
     - 
     - 0
     - 0.518
   * - Release 2.1, from a fresh clone (record Release 2.1)
     - 7b8fdf1
     - GDS, full sign-off with --record and --release, every project check passed
     - +0.038 (transmit pins)
     - 0
     - +0.032 (shift mode, local port input at ff)
     - 
     - 0
     - 0.518
   * - Release 2.2, from a fresh clone (record Release 2.2)
     - 1e6fa96
     - GDS, full sign-off with --record and --release, every project check passed
     - +0.034 (transmit pins)
     - 0
     - +0.039 (shift mode, local port input at ff)
     - 
     - 0
     - 0.520
