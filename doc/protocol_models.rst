Protocol models
===============

Two Murphi models check the credit and ordering rules of the link protocol against the Interface specification before the buffer_manager and fwd_arbiter RTL is relied on. model/messages.m is a model of the messages that pass between link partner A, side A's buffer manager, the far link B with its partner, config_regs and the hub. A message that its receiver does not expect in its present state is an error. model/arbiter.m is a cycle-by-cycle model of fwd_arbiter and its forward reader, in which one firing of its rule is one core cycle. Both cover the direction from side A to side B. The direction from B to A uses the same logic.

Running the models
------------------

``make model`` (the fragment model/model.mk) generates C with rumur, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs each verifier on 4 threads with a limit of 300 s. It installs nothing. If rumur (Debian package rumur) is missing, it stops with a message that names the package. A model passes only if its verifier exits with status 0 and reports no error. An error, a crash or the time limit fails the target, and the trace is left in build/model/NAME.log. ``make model-messages`` and ``make model-arbiter`` run one model. The models are not part of CI.

The figures below are from ``make -f model/model.mk model`` with rumur 2025.02.02, on a 15-core machine that was running other jobs (load average between 4 and 9). Generation, compilation and both runs took 3 min 46 s.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - states
     - rules fired
     - verifier time
     - result
   * - messages
     - 852,888
     - 5,606,464
     - 89 s
     - no error
   * - arbiter
     - 632,236
     - 3,195,181
     - 102 s
     - no error

Most of the arbiter model's time is spent after the search, proving the drain property, which rumur does on one thread.

Message model
-------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - as modelled
   * - partner A
     - holds command and data credits per channel, sends a command only while it holds the credits, then its data dword at any later time
   * - side A buffer manager
     - link pool of 2 command entries and 1 data slot per channel, local pool of 1 entry per channel, release counters, order queues of the far stream, the egress stream and the inserted stream
   * - decode
     - WRP sequenced to the far side, WRP to a hub window, BCAST, RD sequenced to the far side, WRN type-0 write to config_regs, each decoded once when its command is complete, with end of chain applied at decode
   * - far link B
     - up and down, far credits cleared at link down, partner B with 1 buffer per channel that returns credits in NOPs and advertises its free buffers in the first NOP after link up
   * - EndOfChain B
     - set by software at any time, after which the far stream is taken in its order without far credits and a non-posted request joins the egress stream behind the packets already there
   * - aborted packets
     - link A down while a packet's data dword is still due, filled and ended by each destination that has started it, freed if none has
   * - local port
     - egress credits per channel with a hub of 1 buffer per channel, config_regs with its reserved response entry, hub posted writes into the local pool, loc_out_cred_init with both ends advertising their free buffers after it falls

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - how
   * - no credit used twice or lost
     - invariants: partner A's credits + release counters + occupied entries (and data slots) = pool, far credits + partner B's pending releases + partner B's occupied buffers = buffers, the same for the ingress and egress credits of the local port, in every state, across link resets and core resets
   * - no entry or slot allocated twice
     - a command without a free entry or a data packet without a free slot is an error, each data slot is owned by exactly one entry, the order queues hold every entry once, and no entry is freed while its data is still arriving
   * - ordering
     - each packet that starts on B, on loc_out or at config_regs is checked against every earlier packet still waiting in its stream for O1, O2 and O3, and an invariant checks O4 on every posted head
   * - broadcast
     - an entry's reference count equals its destinations still to read it, and freeing an entry that a destination still has to read is an error
   * - unexpected messages
     - partner B and the hub report a command inside a packet, a data dword where a control dword is due, a packet without a free buffer, and credits beyond their buffers
   * - deadlock
     - liveness: from every reachable state a state with every queue empty and no configuration response pending can be reached

Left out
~~~~~~~~

- Partner A sends no responses, so the R channel carries no traffic. A response follows the rules of a non-posted request with passpw 0 in every table that the model checks, and the posted write covers its discard at end of chain. Without EndOfChain and with an unsequenced read on the far stream, adding responses took the model from 0.8 to 14 million states and 1,496 s.
- Every packet has passpw 0, and there is one UnitID with one nonzero SeqID. The far stream has no unsequenced read, so the case of a sequenced posted write behind a sequenced read that is not the non-posted head is covered by the arbiter model only.
- A packet and a NOP are delivered in the step in which they are sent, and a freed entry is released at once while its link is up. A packet or NOP lost on a link that goes down cannot be told from one not yet sent, because the release counters are set again at link down. With pools of 2 no NOP field reaches 3, so a count carried over into a second NOP is not exercised.
- Partner B's buffer holds a packet with its data, and one far credit stands for both. Separate far data credits are in the arbiter model.
- The hub sends only posted writes into the local pool, in one step. The staging buffer and the move into the pool are not modelled.
- A core reset is taken only while no packet waits in a queue, so that the drain check cannot pass through a reset. EndOfChain B is set at most once between core resets and is not cleared.
- A packet has at most one data dword. The direction from B to A, side B's receiver and tx_rst_n are not modelled, except as the two links going down one after the other.

Arbiter model
-------------

Contents
~~~~~~~~

In each cycle the arbiter decides from registered state only: the tags and order queues of the link pool (1 posted and 2 non-posted entries) and of the local pool (1 entry per channel), the far credit counters, and the insertion-rate counters. A decision takes the far credits and pops the head, and the next cycle's decision sees both. Far credits returned in a NOP reach the counter one cycle after the NOP (the registered return). The forward reader sends a packet's command dword in the cycle after the decision, then its data dword, or a NOP while that dword is not yet stored, or filler once the packet is aborted. The next decision may be made in the cycle of the last dword. The insertion-rate counters are kept for 2 UnitIDs, with a restart after every 2 forwarded packets instead of 64. A packet chosen while link B goes down follows the Interface specification, section Aborted packets: if its command had not been sent while the link was up it is kept, takes a new far credit and is sent first.

In each cycle, at most one of these changes: the receiver of side A (a command, a data dword, link down or up), the local port (a hub packet), or link B (partner B frees a buffer and sends a NOP, link down or up). They write disjoint tables, so their changes in one cycle commute. The choice among eligible heads is free, as the Interface specification allows.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - how
   * - no entry used twice
     - a decision of an entry that is free or already started, a reader holding an entry that is free or not started, and an allocation of an entry that the reader holds are errors
   * - no credit used twice
     - an invariant: far credits + registered returns + the decided packet whose command is not yet sent + partner B's occupied buffers = buffers, for commands and data, while link B is up, and partner B reports a command without a free buffer
   * - passpw and SeqID order
     - each decision is checked against every earlier packet still waiting in its stream for O1, O2 and O3
   * - insertion rate
     - an invariant: the local-pool packets chosen while a link-pool packet could start, since the last restart, never exceed max
   * - deadlock
     - liveness: from every reachable state a state with both pools empty and the reader idle can be reached

Left out
~~~~~~~~

- The R channel, responses, and config_regs' responses in the local pool.
- The second command dword of a request, more than one data dword, the command SRAM read stage, and tx_link's four-dword buffer with its NOP and CRC slots, which delay the reader as a data dword not yet stored does.
- EndOfChain, the egress stream and partner A's credit loop (the receiver sends a command only while an entry is free), which the message model covers.
- The rule that a packet sent fewer than five core cycles before the core sees tx_rst_n counts as not sent.
- Fairness of the RTL's choice among eligible heads. The drain check shows that some choice drains every queue.

Findings
--------

Each of the first three rules was found as a counterexample. Each of the others was a choice that the models had to make where the specification left it open. Each is phrased as a rule for the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - id
     - rule
     - found by
   * - M1
     - When the far link goes down while a packet is being sent, tx_link drops the rest of the packet up to its last dword, even if the link is up again before that dword arrives. Dropping by the link state alone puts the late data dword on the new link, where a control dword is due. The Interface specification, section Aborted packets, states this rule.
     - message model, counterexample
   * - M2
     - The receiver's abort treats an entry that the arbiter picks in the same cycle as started, so the entry is filled and ended by the reader, not freed. An abort that reads only the registered started bit frees the entry that the reader starts in the next cycle.
     - arbiter model, counterexample
   * - M3
     - With EndOfChain set, the far stream's head is taken only once its last dword is stored. Taken earlier, a posted packet loses its only destination and its entry is freed while the receiver is still writing its data.
     - message model, counterexample
   * - M4
     - At link down each release counter is set to the free entries (or slots) of its pool, and it also counts every entry freed while the link is down. The first NOPs after link up advertise exactly these. "Released once when it is freed" in the Interface specification, section Credits, must include entries freed while the link is down, or their credits are lost.
     - message model, decision
   * - M5
     - A sequenced posted request is held behind the oldest waiting sequenced non-posted request of its stream, which need not be the non-posted head. The buffer manager tracks that request for each stream. Comparing with the non-posted head lets the posted request pass.
     - arbiter model, decision
   * - M6
     - fwd_arbiter keeps the far credit counters. A decision subtracts its credits in its own cycle, and credits from rx B's NOPs are added one cycle later, so the counters never exceed the credits held. A copy of rx B's counter that is one cycle late lets two decisions use one credit.
     - arbiter model, decision
   * - M7
     - ins saturates at its largest value (64). A wrapping counter gives the hub preference again after a long run of insertions with no forwarded traffic.
     - arbiter model, decision
   * - M8
     - An aborted packet with two destinations (a broadcast) is dropped by the destination that has not started it, and its entry is freed when the destination that has started it has ended it.
     - message model, decision
   * - M9
     - config_regs performs a request only if its last dword arrives without filler. A request ended by filler is not performed, gets no response, and frees its reservation of the response entry (ownX_free).
     - message model, decision
   * - M10
     - A posted request or response that loses its last destination at end of chain releases its credits at decode, and the receiver stays in the packet and drops its data dwords.
     - message model, decision
   * - M11
     - Link-pool entries are allocated from a free list, not a ring, because the far side and the egress stream free entries out of order.
     - message model, decision

One question is left open in the specification. The Interface specification, section End of chain, drains only the far stream of the link pool when EndOfChain is set. The hub's packets for that side, in the local pool, are still sent while the link is up, and they wait while it is down. The message model follows that text, and the specification should state it, or state that they are drained as well.

Testbench cases
---------------

Each counterexample is a testbench run of its own, named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - rule, run
     - scenario
     - expected
   * - M1, ``model_m1``
     - Partner A sends a 64-byte WRP for the far side and holds its data back with NOPs after the command. Once the command has left on txb, rxb_rst_n is asserted for its minimum length and released. Link B trains again before partner A sends the data.
     - txb carries no data dword before the next command after training, the write is not delivered on B, partner A gets its credits back, and later packets are forwarded.
   * - M2, ``model_m2``
     - With link B up and credits held, partner A sends a WRP with data for the far side. rxa_rst_n is asserted once per core cycle from the write's first bit on A to its first bit on B, as measured on a first write, one write per cycle.
     - Each write is ended on B with zero filler and a stomped CRC, or not sent at all. No dword of a later packet appears inside it, and every entry and credit is released.
   * - M3, ``model_m3``
     - Partner B holds its posted buffers, so that posted writes for B wait in the far stream. Partner A sends a WRN type-0 write that sets EndOfChain B, followed at once by a 64-byte WRP for the far side whose data it holds back with NOPs until config_regs has performed the write.
     - The WRP is not sent on B, and its credits do not return while its data is held back. Its data is stored and dropped, its credits are released once, and the next packets on A and their credits are correct.

Checks seen to fail
-------------------

Each check was seen to fire on a bad input. One rule at a time was broken in a copy of a model outside the repository, and the copy was run with the same rumur and cc commands as model/model.mk.

.. list-table::
   :header-rows: 1
   :widths: 12 44 32 12

   * - model
     - rule broken
     - check that fired
     - states
   * - messages
     - entries freed while link A is down are not counted in the release counters
     - link A credits conserved
     - 151
   * - messages
     - a broadcast is given one reference
     - references count the destinations
     - 108
   * - messages
     - every posted head is held behind an earlier non-posted head
     - O4: posted head not blocked by NP or R
     - 42
   * - messages
     - the rest of a packet is dropped only while link B is down (M1)
     - partner B: data dword where a control dword is due
     - 9,579
   * - messages
     - EndOfChain takes a head whose data is not yet stored (M3)
     - entry freed while its data is still arriving
     - 187
   * - messages
     - tx B sends no filler for an aborted packet
     - every buffered packet leaves (liveness)
     - 852,888
   * - messages
     - a sequenced posted request is compared with the non-posted head (M5)
     - none, the model has no unsequenced read on the far stream
     - 852,888
   * - arbiter
     - the abort reads only the registered started bit (M2)
     - reader holds a started entry
     - 312
   * - arbiter
     - a decision's credits are subtracted one cycle late (M6)
     - far credits conserved while link B is up
     - 149
   * - arbiter
     - ins wraps instead of saturating (M7)
     - insertion rate bound
     - 379,258
   * - arbiter
     - a sequenced posted request is compared with the non-posted head (M5)
     - O3: sequenced request passes an earlier one of its sequence
     - 945
   * - arbiter
     - the reader waits for an aborted packet's data instead of sending filler
     - every buffered packet leaves (liveness)
     - 639,916

The rule broken in the seventh row was not caught by the message model, which has no unsequenced read on the far stream. The arbiter model catches it.
