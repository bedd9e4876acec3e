Bench closure after RTL freeze
==============================

The final sign-off left two simulator runs failing outside the sign-off bench, the protocol models' three counterexamples without bench runs of their own, and mutant 10 of the sign-off draw surviving. This record covers the bench and assertion work on the frozen RTL of commit a365657 that closed them, up to commit fc9545e for the bench and the run record's own commit. The only RTL change is in assertion code (commit 84f03fc), and synthesis gives a byte-identical netlist for it, so the final sign-off's layout is not affected.

The runs were made with ``make bench-sim`` (the simulator, four-state, plus the run from X and the run from a random two-state start), with Verilator builds of the bench as the sign-off command makes them, and with ``signoff run signoff/frombork_htt.toml --only bench,coverage`` and ``--only mutants``, each on 3 cores.

Order error of test=resets seed 3
---------------------------------

The simulator reported four order errors on side A from 51.9 us on, all against one hub write:

::

    51851.25 ns check: order: on A, WRN unit 1 tag 29 count 0 seq 0 passpw 0 addr 1000000cf4 data0 a2033d00 passed earlier WRN unit 2 tag 11 count 0 seq 0 passpw 1 addr 1000000cac data0 a2032b00
    ...
    BENCH FAIL (4 errors)

The hub's last beat of that write was accepted at the core_clk edge at 50672.50 ns, the same edge at which the reset task pulled core_rst_n low for a reset of every port in mid-traffic. Both the hub's edge process and the reset task wait on that edge, and the language leaves their order free. The simulator ran the reset task first, so the scoreboard marked every open packet as lost with the core and then took the hub write in as a new packet that must leave. Verilator ran the hub first, and the write was marked as lost. The write was cleared with the core in both simulators, which is correct, and every later packet of its stream was reported as passing it. The RTL was not at fault.

The scoreboard now notes the time of each core reset, and a packet that arrives in the same time step may be lost, whichever process runs first (commit 4200e84). The same fault made Verilator's run of test=resets seed 8 fail (12 errors, order errors against a hub write and the write reported as never leaving).

Probing other seeds showed two more differences between the simulators, both in the scoreboard. Identical packets of two streams (a hub response and a forwarded response with the same UnitID and tag) cannot be told apart at the pins, and the scoreboard matched a departure to the wrong stream, which it then reported as an order error (the simulator's test=resets seed 8, Verilator's test=ordering seed 2 and test=resets seed 1). The scoreboard now exchanges the two when the first match breaks an order rule and the other breaks none (commits f245570, 20c526e and 9b8de09). Verilator's test=resets seed 1 also received a one-dword response twice on A. It reached partner A whole 1.25 ns before tx_rst_n was asserted, counted as not sent because it started fewer than five core cycles before the core saw the reset, and was sent again after link up, as the Interface specification, section Aborted packets, states. The scoreboard now expects such a copy as optional (commit 9b8de09). A copy of the RTL that reports packets 12 cycles after their first dword instead of 5 still fails test=resets seeds 1 and 2 with unexpected packets, and a copy without the PassPW wait still fails test=ordering seed 1 with the same 215 errors as before these changes.

Assertions from a random start
------------------------------

From a random two-state start, the simulator reported five failed immediate assertions at 2.5 ns, the first core_clk edge, in both buffer managers and in two order queues. The assertions were qualified by the synchronized core reset alone. Its synchronizer starts at a random value, and core_rst_n, low from time 0, gives no falling edge, so the synchronizer is cleared only at the first clock edge and the assertions sampled random state there. From start seed 11, tx_link's property on the second command dword, which had no qualifier, failed the same way.

Each module with such checks (buffer_manager, order_queue, fwd_arbiter, tx_link) now keeps a flag that the first low level of its reset sets, and its checks need both the flag and the reset released (commit 84f03fc). The flag is read only by assertions. Synthesis of the changed RTL gives a netlist equal byte for byte to that of the frozen RTL and to the final sign-off's, and Yosys, with the read options of the sign-off command's mutant run, keeps no latch for it. A scratch copy with an assertion that fails on every queue push still failed in the random-start run from 1442.5 ns on, so the checks act after reset.

With the assertions quiet, start seeds 4 and 10 showed the hub model counting a credit returned for channel 3 at 2.5 ns, sampled before the reset had acted. The hub model now judges the local port from the edge after the first one that finds core_rst_n asserted (commit b433755). The random-start run passes for start seeds 1 to 12, and test=reset_forward, reset_claim, reset_fifo, workload and config pass from start seed 7.

Protocol model counterexamples
------------------------------

Each counterexample is a run of its own, ``+test=model_m1`` to ``model_m3`` (commit 1b5fa69), with the scenario of Protocol models, section Testbench cases. The bench's own list in design.json already holds twelve runs, the most that the sign-off command takes (``fail bench/runs: 15 runs (at most 12)`` when the three were added there). They stand as a second list of the same bench under ``[[extra_bench]]`` in the sign-off configuration (commit 05a29fc) and in tools/sim.mk (commit cebf756). The sign-off command runs a second list in its coverage and mutants checks, not in its bench check, and not at a release.

Each run was seen to fail once on a copy of the RTL without its fix, in a scratch folder of the build, with the simulator:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - run
     - change in the copy
     - first failure
   * - model_m1
     - tx_link drops the rest of a cut packet only while the link is down (``dropping = !tx_up``, and ``send_head`` without ``!draining``)
     - ``3121.25 ns check: side B link went down unexpectedly: ctl 0 where a control dword is due (a0000100)``, then partner B's credits held back, BENCH FAIL (7 errors)
   * - model_m2
     - the receiver's abort frees the entry by the registered started bit alone (``abort_free = abort_now & !rx_started``)
     - the buffer manager's free-list assertions at 10452.5 ns, then ``11281.25 ns check: side A released 13 P data credits, more than its 12 slots``
   * - model_m3
     - at end of chain the far head is read without waiting for its data (``start_follow & !start_silent`` selects the limit)
     - ``3522.50 ns check: M3: side A released the write's credits while its data was still held back``, BENCH FAIL (1 errors)

On the M1 copy of the whole project, the sign-off command failed as well:

::

    PASS  bench        20 of 20 items passed, 174 s
    ERROR coverage     1 of 2 items passed, 174 s
            error run: run test=model_m1 of frombork_htt_tb does not pass: BENCH FAIL (7 errors), after: 3121.25 ns check: side B link went down unexpectedly: ctl 0 where a control dword is due (a0000100)

Of the existing runs, test=reset_forward also caught the M2 copy. test=reset_forward and test=resets seed 3 passed on the M1 copy, and test=end_of_chain and test=resets seed 3 on the M3 copy, so none of the runs tried held the RTL to M1 or M3 before.

The first model_m3 passed on the M3 copy. A posted write freed early at end of chain changes nothing at the pins but the time of its credit return, because partner A cannot start another packet while that write's data is still due. The run now checks that the credits do not return while the data is held back, which is the model's error condition at the pins.

Mutants
-------

The first mutants check of this work passed with survivor 10 in the whole draw and a new survivor, 106, among the control mutants (29 of 30 and 19 of 20). Mutant 106 (bit 3 of the B-to-A arbiter's forwarded count inverted at its adder) had been caught by chance in test=resets seed 3, whose traffic changed with the scoreboard and hub fixes. It makes the insertion counts restart after 56 forwarded packets instead of 64. test=insertion now forwards 66 packets from one UnitID in each direction, queues four hub and four forwarded packets behind a full far partner, and checks that two hub packets leave first and then a forwarded one (commit 8b96fb8). On a copy of the RTL with that change, both sides failed:

::

    7852.50 ns check: after 66 forwarded packets the packets leaving on B came from '{'h2, 'h2, 'h2, 'h2, 'h0, 'h0, 'h0, 'h0}, not two hub packets and then a forwarded one

In the last mutants check, test=insertion catches mutant 106, and every control mutant is caught.

Mutant 10 leaves the first stage of side B's FIFO reset synchronizer (u_clock_reset.u_rxb_fifo_rst_sync) without its reset. No port can see it. The stage's input is 1, so it holds 1 after the first rxb_clk edge, and the second stage, which keeps its reset, still clears the write pointer for as long as core_rst_n is low. The only change is that the write side leaves the reset one rxb_clk edge early, so that after each core reset the FIFO holds at most one more word at the head of the stream, written about 10 ns before the first word of the design. The byte pairing is set by rxb_rst_n, not by this reset, so the words are the same, and both pointers move by one, so the fill and the time at which each later word is read are the same. rx_link_b, cleared by the same core reset, is not up when it reads that word, so the word only enters the search for SYNC. It cannot move the link's start either. The tunnel's transmitter sends DOWN for the whole reset and for 64 dwords after it, and only then reads rx_sync_seen, and a partner sends ALIGN only after it has seen the tunnel's SYNC. By then every SYNC run that the extra word could lengthen has reached the 16 bytes at which the count stops, and a run that it cannot reach is counted alike with and without it. In shift mode the synchronizer is bypassed. No test was added for it.

Review rows
-----------

Design review rows R9 and R10 now name what the final sign-off ran for them: the per-lane skew report of ``make reports`` for the transmit and receive lanes, sign-off's slack check of the receive ports, which no receive endpoint misses, and sign-off's transmit window, which still misses setup at ss and tt (D1, open). The M1 to M3 rows name their runs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - ``make bench-sim`` (the final sign-off's runs)
     - 12 passed, 2 failed (resets, random)
     - 17 passed, 0 failed, with model_m1 to model_m3
   * - test=resets seeds 1 to 30, simulator and Verilator
     - seeds 3 and 8 failed in the simulator (only these two tried), seeds 1 and 8 of 1 to 12 in Verilator
     - all pass
   * - every other test, seeds 1 to 6, both simulators
     - not run before, ordering seed 2 failed in Verilator on the way
     - all pass
   * - random two-state start, start seeds 1 to 12
     - start seed 7 (the listed run) failed at 2.5 ns
     - all pass
   * - ``--only bench,coverage``
     - PASS in 94 s, 12 runs, lines 99.2%, branches 98.9%
     - PASS in 159 s (mostly Verilator's build, on a machine shared with other jobs), the 12 runs take 4.2 s, plus 3 in the second list, lines 99.2%, branches 98.9%
   * - ``--only mutants``
     - PASS, 90% and 80% in control logic at the final sign-off, before the bench cases of commit a5581bd
     - PASS in 256 s, 29 of 30 (96.7%) and 20 of 20 in control logic, survivor 10

Open and unchecked
------------------

- The three model runs count in the sign-off command's coverage and mutants checks but not in its bench check, and not at a release, whose bars read the design's own bench alone.
- ``make bench`` runs the simulator's list, as ``make bench-sim`` does. The Verilator bench is run only by the sign-off command.
- The duplicate that test=resets seed 1 showed is what the Interface specification asks for: a packet that reached the partner whole within the last core cycles before tx_rst_n is sent again. Whether a link partner may receive a response or a write twice is not decided by this record.
- sram_256x32's assertion that a word is never read and written in one cycle has no reset to qualify it, so it can still fire at the first edge of a random start when both enables and both addresses start equal. It did not in start seeds 1 to 12.
- The gate-level check ran once, on the final sign-off's synthesized and routed netlists with the bench of commit 9b8de09, and passed (``PASS  gatesim      24 of 24 items passed, 583 s``). It does not run the second list, and it was not repeated after the last bench commit, which changed only comments and line lengths.
