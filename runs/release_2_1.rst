Release 2.1
===========

Release 2.1 is revision 2 of the block with nine function repairs, at commit 7b8fdf1. The repairs mend faults that release 2.0 (commit ab6e43a) showed at its ports for inputs that the Interface specification allows, and one reset-domain crossing read in the RTL. Ports, Revision ID 8'h02, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 2.0's. The layout is new, from the same flow.

Repairs
-------

Each repair has a test in the bench, a follow-on test of a sign-off run (``+then=``), that passes on release 2.1's RTL. Each failed on release 2.0's RTL (commit c2be275, which adds to it only the bench's list of follow-on tests), but ``rx_reset_phase``, which passes there too, and ``far_link_lost_hub``, which was run on the RTL with the 4,096-cycle rule and without a903b9c and failed there. The Design review lists the faults as T3 to T11.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - fault of release 2.0
     - repair
     - test, run
   * - a packet that had wholly left the transmit pins was sent again after tx_rst_n
     - tx_rst_n and core_rst_n reach each tx_phy through two-stage synchronizers, the pins change to DOWN at a dword boundary, and tx_phy tells tx_link for each word whether it went to the pins (34d2a9a)
     - ``tx_reset_whole``, ``reset_forward``
   * - tx_rst_n between bytes 2 and 3 of a data dword sent a well-formed dword with wrong data
     - as above: a dword is sent whole or cut after byte 0 with CTL 0, 1, 0 on bytes 1 to 3
     - ``tx_reset_cut``, ``reset_forward``
   * - the link-up release of credits left before the receiver was up
     - the release waits for the receiver's UP state (871b0f8)
     - ``link_up_credits``, ``reset_fifo``
   * - core_rst_n in the second half of a core cycle sent a wrong, well-formed dword
     - tx_link and the release counts take core_rst_n synchronously (core_rst_late_n), tx_phy takes it through its own synchronizer (34d2a9a)
     - ``core_reset_phase``, ``reset_forward``
   * - a request for config_regs passed a posted packet whose last beat waited at loc_out
     - the egress head is taken only while loc_out holds no beat (2e13c6c)
     - ``config_wait``, ``config``
   * - kept packets were sent again out of their first order after two link downs
     - a packet sent again keeps its record at the head (d52772d)
     - ``replay_order``, ``reset_claim``
   * - a far link down for good with a full link pool left no way to set EndOfChain
     - after 4,096 cycles with the far link down its link-pool packets are taken as at end of chain (5dd0dbb), also past a kept hub packet (a903b9c)
     - ``far_link_lost`` and ``far_link_lost_hub``, ``end_of_chain``
   * - a receiver reset cleared the FIFO's write enable ahead of pointers that it does not clear
     - the receiver reset acts in the core alone (34d2a9a, 061033d)
     - ``rx_reset_phase``, ``reset_fifo`` (passes on release 2.0's RTL too: a zero-delay run cannot show a split update)
   * - a stomp was spent on a CRC dword that tx_rst_n had cut
     - a stomp is put back unless its CRC dword left whole (34d2a9a, f8f25e7)
     - ``tx_reset_stomp``, ``config``

The bench's rules changed with the specification: the pins must send DOWN from three core cycles after tx_rst_n or core_rst_n, a cut dword is accepted only in the form after byte 0, and no second copy of a packet is accepted after tx_rst_n. ``early_free`` (in ``insertion``) was added for a mutant that the first sign-off run of the repairs left alive (below).

Layout runs
-----------

The first layout of the repairs (commit afcffab, a fresh clone) failed three sign-off checks and one project check:

- crossings: the reset entry still listed tx_rst_n and the receiver resets, which now reach only synchronizer inputs (aa2ad81 lists core_rst_n alone);
- clocks: clock pin slew 252.24 ps at tt at ``u_rx_phy_b.capture_fall_reg[0]``, 18 pins over 150 ps, and the lane check at ss, 18 items over. With no reset pin, synthesis mapped each falling-edge register to a rising-edge flop behind an inverter of its own, which put an inverter into the receive capture branch (061033d gives the capture and gather registers the FIFO's core reset and tx_phy a reset in shift mode only, so each is one dfrtn cell again);
- record: figures moved beyond 2% of release 2.0's.

Commit c6aaede was taken through the flow on the working build, and ``make signoff`` passed there with every project check (SIGNOFF PASS, 30 passed). The layout of the release comes from the same RTL, flow and constraints.

The transfers that the repairs changed were read on that layout at ss with the hand-off extraction and the constraints' derates, in the layout tool with the functional constraints: the paths from tx_link into tx_phy's word and rise registers, now through the DOWN select, keep at least 0.616 ns of setup (side B's rise_next, from tx_word[1]), and the new paths from tx_phy's word_sent and the cut synchronizers into tx_link keep at least 1.704 ns of setup and 1.120 ns of hold.

Release run
-----------

A fresh clone of commit 7b8fdf1 with an empty build folder was built and signed off with ``make signoff SIGNOFF_ARGS=--record``.

``make signoff`` exited 0 after 54.2 minutes: SIGNOFF PASS with 29 passed and record not applicable (the run wrote runs/signoff.csv), then every project check of the same layout passed (timing tables, clock gate enables, equivalence of the final netlist, the simulator's 17 runs, the gate-level runs, scan shift through the 12 chains, reports and lanes, hand-off read-back, timing view compare and power breakdown). The final DEF's SHA-256 begins 8bfbb5f1ae621a8d, as on the working build of commit c6aaede. ``signoff run signoff/frombork_htt.toml --release`` on the same build then ended in SIGNOFF PASS, 30 passed with record 18 of 18, in 33.1 minutes. CI (``make ci`` through ``.ci/run`` with an empty HOME) passed 4 of 4 in another fresh clone of 7b8fdf1, in 18.3 minutes beside the sign-off run.

From the sign-off run::

    PASS  clocks       16 of 16 items passed, 1316 s
    PASS  crossings    11 of 11 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 2042 s
            note: survivor 13 (all): rtl/reset_sync.sv:11: u_clock_reset.u_rxb_fifo_rst_sync.first_stage is never reset
    figures: bench_link_pct=97.41 bench_latency_ns=136.9 synth_cells=37500 ... power_mw=123.16 period_ns=10
             setup_slack_ns=0.038059 hold_slack_ns=0.031516
    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On the working build the mutants check had left a second survivor, the read-end term of the forwarding records' done_record inverted, which frees a forwarded packet's entry when it is reported rather than when its read ends. ``early_free`` catches it by the credits that come back early, and the release run's draw has only survivor 13, which dates from release 1.2.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0 (ab6e43a)
     - release 2.1 (7b8fdf1)
   * - cells after synthesis
     - 37,137
     - 37,500
   * - power on the workload at tt
     - 123.72 mW
     - 123.16 mW
   * - setup and hold at the transmit pins, ss
     - +0.041 and +0.048 ns
     - +0.038 and +0.060 ns
   * - worst hold, every mode and corner
     - +0.048 ns
     - +0.032 ns (shift mode at ff, a local port input)
   * - core_clk insertion and skew at ss
     - 3.291 and 0.561 ns
     - 3.449 and 0.592 ns
   * - clock pin slew at tt
     - 122.88 ps
     - 122.78 ps
   * - worst transmit window check at ss, flow's timing
     - 0.055 ns
     - 0.050 ns
   * - clock gate enables, worst at ss
     - 0.836 ns
     - 0.858 ns
   * - utilization
     - 46.4%
     - 46.4%
   * - lines and branches covered
     - 99.2% and 98.9%
     - 99.6% and 99.1%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - bench runs in Verilator, all together (rtl_simulation_s)
     - 41.9 s (commit c2be275, on a loaded machine)
     - 36.3 s

Not checked, or open
--------------------

- A kept hub packet at the head of the forwarding records no longer holds the far stream's link-pool packets at end of chain, but link-pool records that stand behind it (at most 15) are freed only once it has been sent again. No bench run reaches that case.
- ``core_reset_phase`` and ``rx_reset_phase`` are zero-delay runs. The first shows the inverted mid-cycle detection of the core reset's crossing, not a metastable sample; the second passes on release 2.0's RTL as well. The structural reasons that both crossings are gone are given in commit 34d2a9a.
- The bench asserts tx_rst_n and core_rst_n on core_clk edges only, so the third of the three core cycles that the specification allows before DOWN is not exercised.
- ``early_free`` sees an early free by the credits, not by wrong data, since at one dword per cycle the next packet always arrives behind the earlier packet's own data. Writes sent at full rate, without NOPs in their data, are not judged by it.
- The largest forwarding latency into empty buffers, with a CRC dword inside the command on both links, was not measured; the Block plan counts at most 150 ns, and seeds 1 to 320 of the workload run in the simulator gave at most 141.24 ns (seed 154) on release 2.1's RTL.
- core_clk's skew at ss is 0.592 ns against the plan's 0.6 ns.
- ``make release-1.5`` was not run for this release.
