Release 2.2
===========

Release 2.2 is release 2.1 with one more function repair, at commit 1e6fa96. Ports, Revision ID 8'h02, constraints, outline, floorplan, pins, macros, power grid and the transmit and receive structures are release 2.1's. The layout is new, from the same flow.

Repair
------

At end of chain with the far link down, a hub packet kept by a link down stood at the head of the forwarding records and let the far stream pass beside it, but returned link-pool records behind it were reached only once it had been sent again, after the far link was up. With tx_rst_n asserted while side B's transmitter chose among a hub write and link-pool reads for B, and partner B in DOWN from then on, reads kept behind the hub write got no answer after the EndOfChain B write or after 4,096 cycles of link down, a later read of the same stream was answered ahead of them, and their entries, data slots and partner A's credits stayed held for as long as side B stayed down. This broke the rules of End of chain and Aborted packets in the Interface specification.

Commit 67af40e changes ``buffer_manager``. Such a hub record now starts a lap of the records. Each record that comes to the head is freed, taken as at end of chain if it is a returned link-pool packet, or moved to the tail, until every record that stood there at the first move has been at the head. The records left keep their first order, no other packet starts during the lap, and the far stream is offered beside the hub record once no link-pool record is left. The change acts in both sides' buffers and on every channel. It adds 627 cells after synthesis (37,500 to 38,127 in sign-off's count), of which the mask of the records that are in use takes about 240, and 12 registers.

``kept_behind_hub`` (in ``reset_claim``, commits 2b215ed and 3194e20) asserts tx_rst_n in half-cycle steps across the window in which the tunnel chooses the next packets for the far side, from both sides, with reads, non-posted writes and posted writes from the partner and one-dword hub writes, and keeps the far partner in DOWN. After the EndOfChain write, and at one placement per side after 4,096 cycles of link down, every request that had not started at the far pins must be answered with error and nxa within 1,000 cycles, in stream order and not before the rule applies, the partner must hold every credit again, and only the hub's writes may reach the far partner once its link is up, in the hub's order. It fails where no placement leaves link-pool packets behind a hub packet. On the RTL of d9f7f80 it failed at 27 of 30 placements with the write and at both with the 4,096-cycle rule (``BENCH FAIL (264 errors)``, the first at 227012.50 ns, a read of UnitID 25 kept for side B not answered within 1,000 cycles of the write). With 67af40e it passes, and all 32 placements left link-pool packets behind a hub packet. The scoreboard now also moves an answer that was expected for a decode at either side of the far link's change behind the other requests when the far link is taken as lost, since such a packet joins the stream to config_regs when it is taken. Without that, the mended RTL failed the order check falsely with a TDONE ahead of an RDR.

Release run
-----------

A fresh clone of commit 1e6fa96 with an empty build folder was built and signed off with ``make signoff SIGNOFF_ARGS=--record``.

``make signoff`` exited 0 after 41 minutes: SIGNOFF PASS with 29 passed and record not applicable (the run wrote runs/signoff.csv), then every project check of the same layout passed (timing tables, clock gate enables, equivalence of the final netlist, the simulator's 17 runs, the gate-level runs, scan shift through the 12 chains, reports and lanes, hand-off read-back, timing view compare and power breakdown). The final DEF's SHA-256 begins 1750a9e17d168b1f, as on the working build of commit 67af40e. ``signoff run signoff/frombork_htt.toml --release`` on the same build then ended in SIGNOFF PASS, 30 passed with record 18 of 18, in 22 minutes. CI (``make ci`` through ``.ci/run`` with an empty HOME) passed 4 of 4 in another fresh clone of 1e6fa96, in 17.9 minutes beside the sign-off run.

From the sign-off run::

    PASS  coverage     3 of 3 items passed, 1031 s
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1518 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): rtl/reset_sync.sv:11: u_clock_reset.u_rxb_fifo_rst_sync.first_stage is never reset
    figures: bench_link_pct=97.41 bench_latency_ns=136.9 synth_cells=38127 ... power_mw=124.05 period_ns=10
             setup_slack_ns=0.034062 hold_slack_ns=0.039401
    SIGNOFF PASS frombork_htt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The transfers from tx_link into tx_phy keep at least 1.194 ns of setup at ss in sign-off's timing (side A's rise_next[0]), against 0.676 ns in release 2.1's table. The local port's latest clock to output in the timing view moved from 5.562 to 6.320 ns at ss. The path is loc_out_data[53], whose register (sdfrtp_1) drives 0.070 pF with a 0.91 ns transition into two inverters and the port buffer that the flow's repair placed, and sign-off gives it 2.532 ns of slack against the 4.0 ns output budget.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.1 (7b8fdf1)
     - release 2.2 (1e6fa96)
   * - cells after synthesis
     - 37,500
     - 38,127
   * - power on the workload at tt
     - 123.16 mW
     - 124.05 mW
   * - setup and hold at the transmit pins, ss
     - +0.038 and +0.060 ns
     - +0.034 and +0.054 ns
   * - worst hold, every mode and corner
     - +0.032 ns (shift mode at ff, a local port input)
     - +0.039 ns (shift mode at ff, a local port input)
   * - core_clk insertion and skew at ss
     - 3.449 and 0.592 ns
     - 3.464 and 0.497 ns
   * - clock pin slew at tt
     - 122.78 ps
     - 128.11 ps
   * - worst transmit window check at ss, flow's timing
     - 0.050 ns
     - 0.047 ns
   * - clock gate enables, worst at ss
     - 0.858 ns
     - 0.842 ns
   * - local port timing view, latest clock to output at ss
     - 5.562 ns
     - 6.320 ns
   * - utilization
     - 46.4%
     - 46.5%
   * - lines and branches covered
     - 99.6% and 99.1%
     - 99.6% and 99.1%
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - bench runs in Verilator, all together (rtl_simulation_s)
     - 36.3 s
     - 31.1 s

Not checked, or open
--------------------

- ``kept_behind_hub`` cannot see at the pins which packets the tunnel had chosen at the reset. A placement counts as reaching the case when link-pool packets that had not started stood behind a hub write that had not started either and were due at the far pins within 8 cycles of the reset, a window set from the failures on the earlier RTL. 3 of the 30 placements so counted passed on the earlier RTL.
- The placements are aimed at the measured choice window and step half a cycle. Every trial starts from a full reset, so seeds change nothing, and the case is not reached from long-running traffic.
- The 4,096-cycle rule runs at one placement per side, so a kept non-posted write is judged only with the EndOfChain write. The mirrored direction runs with UpstreamB set only, and the partners' responders are off during the test.
- Answer times and order are judged only for requests that arrived at least 16 cycles before tx_rst_n, which the test takes as decoded with the far link up. The 1,000-cycle bound on an answer is the test's own, not a figure of the specification. The checks of early answers, answer order, hub write order, the reference trial and the cut byte did not fail on the earlier RTL and were seen to fail only on temporary edits of the test.
- The bench asserts tx_rst_n and core_rst_n on core_clk edges only, and ``core_reset_phase`` and ``rx_reset_phase`` remain zero-delay runs (run record Release 2.1).
- The largest forwarding latency into empty buffers, with a CRC dword inside the command on both links, was not measured. The Block plan counts at most 150 ns, and seeds 1 to 320 of the workload run in the simulator all passed on release 2.2's RTL and gave at most 141.24 ns (seed 154), as on release 2.1's.
- ``make release-1.5`` was not run for this release.
