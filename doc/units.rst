Units and their interfaces
==========================

The block is flat, with one instance of each unit below per side unless stated. Side X is A or B, and side Y is the other side. All core units run on the core clock behind its test mux and are reset by the synchronized core reset. Names of signals between units are given as the top level wires them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - unit
     - instances
     - contents
   * - clock_reset
     - 1
     - test clock muxes (clock_mux), reset synchronizers (reset_sync), reset status synchronizers (sync_bit)
   * - rx_phy
     - 2
     - capture flops, gather to 36-bit words, write side and storage of the 8-word receive FIFO
   * - rx_link
     - 2
     - FIFO read side, dword alignment, link initialization, CRC check, framing and decode, NOP credit extraction
   * - buffer_manager
     - 2
     - four sram_256x32, entry tags, order queues, staging buffer, read sequencers for forwarding and egress, credit release counters
   * - fwd_arbiter
     - 2
     - one-cycle choice for the direction X to Y, far link credits of side Y, insertion-rate counters
   * - tx_link
     - 2
     - input buffer of the forwarded stream, NOP and CRC insertion, link initialization patterns, the core register beside tx_phy
   * - tx_phy
     - 2
     - handover from core_clk, 2:1 serialization, DDR output cells, forwarded clock cell
   * - local_port
     - 1
     - registered pins, ingress assembly buffers, ingress credit return, egress beat assembly and egress credits, delivery to config_regs
   * - config_regs
     - 1
     - configuration registers, configuration and end-of-chain responses

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - function
   * - sram_256x32
     - sky130_sram_1kbyte_1rw1r_32x256_8, port 0 writes only, port 1 reads only, read data registered beside the macro at the rising edge after the read. From revision 2 each port's clock passes a clock_gate on the port's enable, and the read register's clock a clock_gate on the read enable of the cycle before, all with scan_en on their test enable
   * - clock_mux
     - test clock mux, test_clk when test_mode is 1
   * - clock_gate
     - sky130_fd_sc_hd__sdlclkp with its scan enable on scan_en. In revision 2 it gates the SRAM ports and the core_clk register banks listed in the Block plan (Power recovery), on core_clk alone
   * - sync_bit
     - two-stage synchronizer of a level
   * - reset_sync
     - reset synchronizer, asynchronous assertion and synchronized release, bypassed when test_mode is 1
   * - ddr_out_cell
     - output multiplexer cell of one transmit lane, its select driven by a clock and its pin by an inverter

Clocks and resets of the units
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - signal from clock_reset
     - domain
     - use
   * - core_clk_g, tx_clk_g, rxa_clk_g, rxb_clk_g
     - each clock after its test mux
     - every register of that domain
   * - core_rst_sync_n
     - core_clk, from core_rst_n
     - asynchronous reset of every core register but those of tx_link and the release counts
   * - core_rst_late_n
     - core_clk, core_rst_n synchronized in both directions
     - synchronous reset of both tx_link units and of each buffer_manager's release counts
   * - txX_cut
     - tx_clk, tx_rst_n and core_rst_n synchronized in both directions, two synchronizers per side
     - tx_phy X takes DOWN in place of txX_word while it is high
   * - rxX_fifo_rst_sync_n
     - rxX_clk, from core_rst_n
     - capture and gather registers of rx_phy X, and the write enable and write pointer of its FIFO
   * - rxX_down
     - core_clk, rxX_rst_n synchronized in both directions
     - synchronous clear of side X's receive state in the core
   * - tx_down
     - core_clk, tx_rst_n synchronized in both directions
     - both transmitters' link state in the core

rxX_down, tx_down, txX_cut and core_rst_late_n are plain two-stage synchronizers with no asynchronous reset, so that a receive or transmit reset never reaches a register through an asynchronous pin. tx_phy's registers are reset only by the tester in shift mode (tx_shift_rst_n), and the capture and gather registers of rx_phy are cleared with the FIFO's write side by the core reset. Every register whose output reaches txX_word's next state takes the core reset synchronously, so that the word and tx_phase change only at core_clk edges. In shift mode they follow the reset ports.

Receive path
------------

rx_phy to rx_link (side X)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - rxX_fifo_words
     - 288
     - the eight FIFO words, word i in bits [36 * i + 35 : 36 * i], written in the rx clock domain
   * - rxX_fifo_wr_gray
     - 4
     - Gray-coded write pointer, rx clock domain

Each FIFO word is ``{ctl[3:0], cad[31:0]}`` of four consecutive received bytes, byte i in cad[8 * i + 7 : 8 * i], at an arbitrary byte offset from the dword boundary. rx_phy writes one word every two rx clock cycles. The first byte of each pair is the one captured on the rising edge. rx_link synchronizes the write pointer with sync_bit instances, reads one word per cycle while words are available, and treats a fill level of 7 as a protocol error (the partner's clock is derived from the same reference, so the level stays constant while the link runs).

rx_link to buffer_manager (side X)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - rxX_valid
     - 1
     - a packet dword for storage this cycle (never a NOP or CRC dword)
   * - rxX_dword
     - 32
     - the dword
   * - rxX_kind
     - 2
     - 0 command dword 0, 1 command dword 1, 2 data dword
   * - rxX_last
     - 1
     - last dword of the packet
   * - rxX_chan
     - 2
     - channel, with kind 0
   * - rxX_has_data
     - 1
     - packet has data, with kind 0
   * - rxX_count
     - 4
     - data dwords minus one, with kind 0
   * - rxX_abort
     - 1
     - the packet that is being received is abandoned (one-cycle pulse)
   * - rxX_overflow
     - 1
     - from buffer_manager: a command arrived for which no link-pool entry or data slot is free (pulse); rx_link records a protocol error and takes the link down
   * - rxX_nop_valid
     - 1
     - a NOP was received
   * - rxX_nop
     - 12
     - its six credit fields, pcmd in [1:0] up to rdata in [11:10]
   * - rxX_up
     - 1
     - the receiver is in UP
   * - rxX_sync_seen
     - 1
     - the receiver has seen the partner's SYNC (to tx_link X)
   * - rxX_crc_error, rxX_prot_error, rxX_link_fail
     - 1 each
     - one-cycle events for config_regs

Forward and transmit path
-------------------------

buffer_manager X to tx_link Y (forwarded stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - fwdXY_valid
     - 1
     - a dword of the forwarded packet, from the register beside the SRAM
   * - fwdXY_dword
     - 32
     - the dword
   * - fwdXY_ctl
     - 1
     - 1 for a command dword
   * - fwdXY_last
     - 1
     - last dword of the packet
   * - fwdXY_fill
     - 1
     - filler dword of an aborted packet
   * - fwdXY_taken
     - 1
     - from tx_link Y: one dword left its eight-dword input buffer
   * - fwdXY_started
     - 1
     - from tx_link Y: the next packet of the stream has been sent, its first dword left while in UP (one-cycle pulse)
   * - fwdXY_returned
     - 1
     - from tx_link Y: the next packet of the stream was dropped before it was sent (one-cycle pulse)

The sender keeps at most eight dwords outstanding, counting fwdXY_taken, which covers the round trip from the read address to fwdXY_taken so that the stream can run at one dword per cycle. It starts a request only with room for both command dwords, and dword 1 then follows dword 0 in the next cycle, because no NOP may stand between them. tx_link sends a filler dword as CTL 0 and 32'h0 whatever fwdXY_dword holds, and does not use fwdXY_last. tx_link registers the stream in its crossing register at the far side. While it is not in UP, tx_link takes and drops every dword, so that a packet that was being sent when the link went down is drained and its entry freed. It drops the rest of a packet whose first dword it dropped, also after the link is up again.

tx_link reports each packet once, two cycles after its first dword, on fwdXY_started or fwdXY_returned, when tx_phy has told on txX_word_sent whether that dword went to the pins. A packet whose first dword did not go to the pins is reported as returned. buffer_manager keeps a record (hub or link pool, channel, entry, slot, data flag) of each packet it sends, up to 16, in the order it read them. An entry and its credits are freed only once its read has ended and its packet is reported started, or returned after an aborted read. A returned packet whose read was whole stays at the head of the records and is offered to fwd_arbiter alone, in place of the stream heads, once every earlier packet has been reported. When it is chosen again it keeps its record, which takes its next report and the end of its next read, and no other packet starts until the record is freed or the packet is returned again. Its order counts were settled when it was first chosen, so the records give the packets back in their first order after any number of link downs. While the far link is down and records are open, no other packet starts. Once linkY_up has been low for 4,096 cycles in a row, buffer_manager X takes its far stream and its link-pool records as with EndOfChain Y set, until linkY_up is high again. A 12-bit counter counts those cycles from every link down. A returned hub packet waits for linkY_up. While linkY_up is low and EndOfChain Y is set or the 4,096 cycles have passed, a returned hub packet at the head of the records that has link-pool records behind it starts a lap of the records. Each record that comes to the head is freed, or taken as at end of chain if it is a returned link-pool packet, or else moved to the tail, until every record that stood in the records at the first move has been at the head. The records left keep their order, and during the lap no packet starts except a link-pool record that is taken. Once no link-pool record is left, the far stream is offered beside the hub record at the head, and its packets are taken as at end of chain. The hub's stream stays behind the record. A forwarded broadcast keeps its far mark until it is started, and its entry is freed by whichever of the two reads ends last.

buffer_manager X to tx_link X (credit release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - relX_avail
     - 12
     - for each of the six fields, the smaller of 3 and the credits waiting to be released, combinational from the release counters
   * - relX_take
     - 1
     - from tx_link X: a NOP carrying relX_avail is sent this cycle, and the counters are reduced by exactly those values

While txX_up is low, buffer_manager holds each release counter at the number of free link-pool entries or slots, which are released again once the transmitter is up. The transmitter can be up before the receiver, and the counters then already count down with relX_take.

Link state and errors
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - txX_up
     - 1
     - tx_link X is in UP
   * - linkX_up
     - 1
     - rxX_up and txX_up, used by buffer_manager, fwd_arbiter and config_regs
   * - stompX
     - 1
     - to tx_link X: stomp the next CRC dword (a CRC error was found on side Y)

tx_link X leaves UP when rxX_up falls, and rx_link X leaves UP when txX_up falls. tx_link stays in DOWN while tx_down, rxX_down or the core reset is asserted.

tx_link X to tx_phy X
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - txX_word
     - 36
     - ``{ctl[3:0], cad[31:0]}`` for the next dword, from a core register placed beside tx_phy, reset to the DOWN pattern
   * - txX_phase
     - 1
     - core register of tx_link X that toggles every core cycle, so that tx_phy X finds the tx_clk edge in the middle of the core cycle (one per side, to keep the half-cycle path short); it stands at 0 while core_rst_late_n is low
   * - txX_word_sent
     - 1
     - from tx_phy X: the word taken at the last mid-cycle edge went to the pins, as opposed to DOWN in its place; read by tx_link at the next core edge, together with txX_cut, which cuts that word after byte 0 when it is high there

tx_phy registers txX_word at the tx_clk rising edge in the middle of the core cycle, then sends byte 0 in the high phase and byte 1 in the low phase of the next tx_clk cycle, and bytes 2 and 3 in the cycle after. While txX_cut is high it takes DOWN at each such edge and loads DOWN's bytes at the others, so a dword already on the way is sent whole, or cut after byte 0.

Local port and configuration
----------------------------

Local-pool writes, local_port to buffer_manager X
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hub packet for side Y and a configuration response to be sent on side Y are both written into buffer_manager X. local_port assembles the whole packet first, then moves it one dword per cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - lwX_req
     - 1
     - a whole packet waits for buffer_manager X
   * - lwX_chan
     - 2
     - its channel
   * - lwX_own
     - 1
     - it is a configuration response, for the reserved R entry
   * - lwX_start
     - 1
     - from buffer_manager X: the move starts, dwords follow from the next cycle (granted only while the staging buffer is empty)
   * - lwX_valid
     - 1
     - a dword of the packet, one per cycle without gaps, command dword 0 first
   * - lwX_dword
     - 32
     - the dword
   * - lwX_last
     - 1
     - last dword
   * - lfX_valid
     - 1
     - from buffer_manager X: a hub entry of the local pool was freed (one-cycle pulse, at most one per cycle)
   * - lfX_chan
     - 2
     - its channel
   * - ownX_free
     - 1
     - from buffer_manager X: the reserved R entry is free

The hub's credits guarantee a free local-pool entry for every hub packet, so buffer_manager never refuses one. A configuration response waits for ownX_free before config_regs builds it.

Egress, buffer_manager X to local_port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - egX_turn
     - 1
     - from local_port: side X may start an egress packet in this cycle
   * - eg_ready
     - 4
     - from local_port: bit c (0 to 2) the hub holds an egress credit of channel c, bit 3 config_regs can take a request from side X (egX_ready[3] per side)
   * - egX_start
     - 1
     - from buffer_manager X: an egress packet starts, chosen under the ordering rules among heads whose eg_ready bit is set
   * - egX_valid
     - 1
     - a dword of the packet, from the register beside the SRAM
   * - egX_dword
     - 32
     - the dword
   * - egX_ctl
     - 1
     - 1 for a command dword
   * - egX_last
     - 1
     - last dword
   * - egX_fill
     - 1
     - filler dword of an aborted packet
   * - egX_chan
     - 2
     - channel, held through the packet
   * - egX_config
     - 1
     - the packet is for config_regs
   * - egX_nxa
     - 1
     - with egX_config, the packet is to be answered with an end-of-chain error
   * - egX_taken
     - 1
     - from local_port: one dword left its four-dword input buffer

local_port gives the turn to one side at a time, round-robin at packet boundaries, takes the hub credit when the packet starts, and keeps the turn until its last dword. eg_ready is per side where bit 3 differs (egX_ready), since a request's response goes into the other side's reserved entry.

Configuration values, config_regs to the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - function
   * - cfg_base_unitid
     - 5
     - BaseUnitID
   * - cfg_units
     - 3
     - loc_cfg_units, registered
   * - cfg_upstream_b
     - 1
     - UpstreamB
   * - cfg_eoc
     - 2
     - EndOfChain of side A in bit 0, side B in bit 1
   * - cfg_win0_base, cfg_win0_limit, cfg_win1_base, cfg_win1_limit
     - 20 each
     - hub windows, addr[39:20]

config_regs also takes linkX_up, rxX_crc_error and rxX_prot_error of both sides. It sets LinkFail when linkX_up falls, so rxX_link_fail and rxX_count have no reader in the core.
