Interface specification
=======================

Frombork-HTT connects two HyperTransport-style links of eight CAD lanes each and a 64-bit local port of the hub. Packets received on one side are buffered and forwarded to the other side, packets for the hub leave on the local port, and the hub's own packets enter there. This document states what is seen at the ports and in the configuration registers. The link format is modelled on the HyperTransport I/O Link Specification and keeps its names, but the encodings below are the ones this block implements.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - bits
     - function
   * - core_clk
     - in
     - 1
     - core clock, 100 MHz
   * - tx_clk
     - in
     - 1
     - transmit clock, 200 MHz, rising edges aligned with core_clk
   * - tx_clk90
     - in
     - 1
     - tx_clk delayed by 1.25 ns, forwarded as txa_clk and txb_clk
   * - test_clk
     - in
     - 1
     - tester clock, 25 MHz, clocks every register when test_mode is 1
   * - core_rst_n
     - in
     - 1
     - core reset, active low
   * - tx_rst_n
     - in
     - 1
     - transmit clock domain reset of both sides, active low
   * - rxa_rst_n, rxb_rst_n
     - in
     - 1
     - receiver reset of side A or B, active low
   * - test_mode
     - in
     - 1
     - 1 selects test_clk for every register and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 12
     - scan chains
   * - rxa_clk
     - in
     - 1
     - forwarded clock of link partner A, 200 MHz
   * - rxa_cad
     - in
     - 8
     - command, address and data lanes, double data rate
   * - rxa_ctl
     - in
     - 1
     - control lane, double data rate
   * - txa_clk
     - out
     - 1
     - forwarded clock to partner A
   * - txa_cad
     - out
     - 8
     - lanes to partner A
   * - txa_ctl
     - out
     - 1
     - control lane to partner A
   * - rxb_*, txb_*
     - 
     - 
     - side B, as side A
   * - loc_in_valid
     - in
     - 1
     - hub to tunnel beat is valid
   * - loc_in_ready
     - out
     - 1
     - tunnel accepts the beat
   * - loc_in_data
     - in
     - 64
     - beat
   * - loc_in_chan
     - in
     - 2
     - channel of the packet: 0 posted (P), 1 non-posted (NP), 2 response (R)
   * - loc_in_side
     - in
     - 1
     - destination side of the packet: 0 A, 1 B
   * - loc_in_eop
     - in
     - 1
     - last beat of the packet
   * - loc_in_cred_valid
     - in
     - 1
     - hub returns one egress credit
   * - loc_in_cred_chan
     - in
     - 2
     - channel of the returned egress credit
   * - loc_out_valid
     - out
     - 1
     - tunnel to hub beat is valid
   * - loc_out_ready
     - in
     - 1
     - hub accepts the beat
   * - loc_out_data
     - out
     - 64
     - beat
   * - loc_out_chan
     - out
     - 2
     - channel of the packet
   * - loc_out_side
     - out
     - 1
     - side on which the packet arrived
   * - loc_out_eop
     - out
     - 1
     - last beat of the packet
   * - loc_out_err
     - out
     - 1
     - the beat holds filler of an aborted packet, or ends such a packet
   * - loc_out_cred_valid
     - out
     - 1
     - tunnel returns one ingress credit
   * - loc_out_cred_chan
     - out
     - 2
     - channel of the returned ingress credit
   * - loc_out_cred_side
     - out
     - 1
     - destination side of the returned ingress credit
   * - loc_out_cred_init
     - out
     - 1
     - credit initialization of the local port
   * - loc_cfg_units
     - in
     - 3
     - strap, number of the hub's UnitIDs above the tunnel's own

All local port signals are sampled and driven by registers at the pins, and are timed against core_clk. loc_cfg_units must be stable while core_rst_n is deasserted.

Link layer
----------

Electrical and bit order
~~~~~~~~~~~~~~~~~~~~~~~~

Each link direction carries one byte per bit time on CAD[7:0] and one CTL bit per bit time, at 400 MT/s, on both edges of a 200 MHz forwarded clock. Data is centred on the clock edges (valid 0.85 ns either side of each edge at the receive pins). A dword takes four bit times and is sent byte 0 first (CAD[7:0] of the dword), so one dword is sent in each core cycle. The transmitter starts each dword with the bit time that is centred on a rising edge of TXCLK. The receiver does not rely on that and finds the dword boundary during link initialization.

In this document a dword on the link is written as a 36-bit word ``{ctl[3:0], cad[31:0]}``, where ``ctl[i]`` is the CTL bit sent with byte ``i``. Every dword has all four CTL bits equal. A control dword (command, NOP or CRC) has CTL 1, a data dword has CTL 0.

Link initialization
~~~~~~~~~~~~~~~~~~~

Each transmitter has four states.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - state
     - sent on the pins
     - left when
   * - DOWN
     - CTL 1 on bytes 0 and 2 and 0 on bytes 1 and 3, CAD 8'h00
     - 64 dwords have been sent in DOWN since the last of tx_rst_n, core_rst_n and the side's receiver reset was released
   * - SYNC
     - CTL 1, CAD 8'h00
     - at least 16 dwords have been sent in SYNC and the side's own receiver has seen the partner's SYNC
   * - ALIGN
     - CTL 0, CAD 8'hFF, one dword
     - after that dword
   * - UP
     - packets, NOP and CRC dwords
     - the side's link goes down

The receiver of a side sees the partner's SYNC once it has received 16 consecutive SYNC bytes. It then waits for the first byte with CTL 0 and CAD 8'hFF. That byte is byte 0 of the ALIGN dword, and the dword boundary follows from its position. Any other byte (neither SYNC nor ALIGN) in between starts the search for SYNC again. A partner that is still up and sends only NOPs without credits looks like one in SYNC, and the time-out below ends that case. The receiver is up from the first dword after ALIGN.

A side's link is up when its transmitter and its receiver are both in UP. A side's link goes down when any of these happens: its receiver's reset, tx_rst_n or core_rst_n is asserted, its receiver detects a protocol error, its receiver finds a CRC error while the side's CrcFlood bit is set (from release 1.5), its receiver sees a DOWN dword or a dword with CTL 0 where a control dword is due (the partner has gone down), or its transmitter has been in UP for 255 cycles while its receiver was not. When the link goes down, the receiver returns to waiting for SYNC and the transmitter returns to DOWN, so that both partners train again. The DOWN dword has unequal CTL bits, so a receiver inside a data packet takes the first one as the end of the link and aborts the packet instead of storing it as data. The time-out ends the case of two partners of which one entered UP while the other restarted its training.

The windows of the periodic CRC and the credit state (below) start again at each link up.

Periodic CRC
~~~~~~~~~~~~

From the first dword after ALIGN, the dwords of a link direction are counted in windows of 128, leaving out the CRC dwords themselves. The CRC of window n is sent as a separate control dword after the 16th dword of window n + 1, so that the wire carries 16 dwords of window n + 1, the CRC dword of window n, and the other 112 dwords of window n + 1. No CRC dword follows the window that is open when the link goes down.

The CRC is CRC-32 with the polynomial 32'h04C11DB7, preset to all ones at the start of each window, not reflected. Each dword of the window is fed as the 36-bit vector ``{ctl[3:0], cad[31:0]}``, most significant bit first. For each bit b the register is updated as ``feedback = crc[31] ^ b`` and ``crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0)``. The CRC dword carries the bitwise complement of the register after the 128th dword. A CRC dword that carries the register itself, not its complement, is called stomped. A receiver that finds a CRC dword different from the complement of its own register reports a CRC error.

Commands
~~~~~~~~

Command dword 0 of every control packet holds the command code in bits [5:0]. A request is 8 bytes (two control dwords), a response and a NOP are 4 bytes. Data dwords, if any, follow the command.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 54

   * - command
     - code
     - channel
     - bytes
     - data
   * - NOP
     - 6'b000000
     - none
     - 4
     - none
   * - WRP (sized write, posted)
     - 6'b101100
     - P
     - 8
     - count + 1 dwords
   * - WRN (sized write, non-posted)
     - 6'b001100
     - NP
     - 8
     - count + 1 dwords
   * - RD (sized read)
     - 6'b010100
     - NP
     - 8
     - none, count + 1 dwords are requested
   * - BCAST (broadcast)
     - 6'b111010
     - P
     - 8
     - none
   * - RDR (read response)
     - 6'b110000
     - R
     - 4
     - count + 1 dwords
   * - TDONE (target done)
     - 6'b110011
     - R
     - 4
     - none

Any other code is a protocol error.

.. list-table:: Request, dwords 0 and 1
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - d0[5:0]
     - cmd
     - command code
   * - d0[9:6]
     - seqid
     - sequence ID, 0 for an unordered request
   * - d0[14:10]
     - unitid
     - UnitID of the requester
   * - d0[15]
     - passpw
     - 1 allows the request to pass posted requests
   * - d0[20:16]
     - srctag
     - source tag
   * - d0[24:21]
     - count
     - dwords of data or of the read, minus one
   * - d0[25]
     - reserved
     - sent 0, ignored
   * - d0[31:26]
     - addr[7:2]
     - address
   * - d1[31:0]
     - addr[39:8]
     - address

.. list-table:: Response, dword 0
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [5:0]
     - cmd
     - RDR or TDONE
   * - [9:6]
     - reserved
     - sent 0, ignored
   * - [14:10]
     - unitid
     - UnitID of the requester that the response returns to
   * - [15]
     - passpw
     - 1 allows the response to pass posted requests
   * - [20:16]
     - srctag
     - source tag of the request
   * - [24:21]
     - count
     - RDR data dwords minus one, 0 for TDONE
   * - [25]
     - error
     - the request failed
   * - [26]
     - nxa
     - with error, no device took the request
   * - [31:27]
     - reserved
     - sent 0, ignored

.. list-table:: NOP, dword 0
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - credits released, 0 to 3
   * - [7:6]
     - pcmd
     - P command
   * - [9:8]
     - pdata
     - P data
   * - [11:10]
     - npcmd
     - NP command
   * - [13:12]
     - npdata
     - NP data
   * - [15:14]
     - rcmd
     - R command
   * - [17:16]
     - rdata
     - R data
   * - [31:18]
     - reserved
     - sent 0, ignored

Framing
~~~~~~~

After link up the receiver expects a control dword. A request takes two control dwords, and a packet with data is followed by its data dwords, each with CTL 0. A NOP may stand after a command with data and between two data dwords of a packet, and is then a complete packet of its own. It never stands between the two dwords of a request. A CRC dword stands at its fixed position, whatever the framing state. These are protocol errors: a control dword other than a NOP between the data dwords of a packet, a dword whose four CTL bits differ (also at the CRC position), an unknown command code, a packet for whose channel no link-pool entry (or, with data, no data slot) is free, and a receive FIFO that holds 7 or more words. They count only while the receiver is up. A protocol error is recorded and takes the link down. The control dword that follows dword 0 of a request is taken as its dword 1. A dword with CTL 0 where a control dword is due takes the link down and is recorded as a link failure, not as a protocol error. A DOWN dword is recorded as a link failure, not as a protocol error. Both abort a partly received packet.

Credits
~~~~~~~

The partner may send a packet only while it holds a command credit of the packet's channel and, for a packet with data, a data credit of the same channel. A data credit covers one packet's data of up to 16 dwords. Credits are released to the partner in NOP dwords. The block holds the credits that each partner has released to it, and clears them when that side's link goes down. A partner may have at most 63 credits of one field released to the block at a time.

Each side's buffers per channel are split into a link pool, advertised to the link partner of that side, and a local pool for the hub's packets that leave on the far side. With the sizing parameter CMD_ENTRIES (command entries per channel and side) the pools are:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - channel
     - link pool command entries
     - link pool data slots
     - local pool entries, each with a data slot
   * - P
     - CMD_ENTRIES - 4
     - 12
     - 4
   * - NP
     - CMD_ENTRIES - 4
     - 12
     - 4
   * - R
     - CMD_ENTRIES - 5
     - 11
     - 5 (4 for the hub, 1 for the tunnel's own responses)

At each link up, every free link-pool entry and data slot is released to the partner again, in NOPs of up to three credits a field. A transmitter in UP sends NOPs without credits until its side's receiver is in UP too. While the link is up, each entry and slot is released once when it is freed.

The transmitter sends a NOP when any field that it has to release has reached 3, or when it has no packet dword to send. Otherwise it sends packet dwords. If a packet's next data dword is not yet stored in the tunnel, the transmitter sends a NOP in its place. Under a sustained stream of 64-byte posted writes this gives one NOP for every three packets and one CRC dword in 129, so that at most 97.4 of 100 dwords on a link carry packets.

Routing and claiming
--------------------

The upstream side is A after reset and B when the UpstreamB bit is set (see Configuration registers). Each packet is decoded once, when its command is complete, to a set of destinations, using the configuration registers as they stood two core cycles earlier, because each side's buffers keep a registered copy of them. A write to BaseUnitID, UpstreamB, a window or an EndOfChain bit therefore applies to packets decoded from the second core cycle after the write is performed. At the pins, a packet whose command completes at the receive pins after the first bit of the write's TDONE has left the transmit pins is decoded with the new value. For a packet that arrives earlier, and for any packet after a WRP, either value may apply.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - packet, as it arrives
     - destination
   * - request from the upstream side whose address is in a hub window (WRP, WRN, RD)
     - local port
   * - type-0 configuration request from the upstream side for device BaseUnitID, function 0
     - config_regs
   * - other type-0 configuration request from the upstream side for a device from BaseUnitID to BaseUnitID + loc_cfg_units
     - local port
   * - response from the upstream side whose UnitID is from BaseUnitID to BaseUnitID + loc_cfg_units
     - local port
   * - BCAST from the upstream side
     - far side and local port
   * - any packet from the downstream side
     - far side
   * - any other packet
     - far side

A type-0 configuration request is a request whose addr[39:24] is 16'hFDFE. It selects device addr[15:11], function addr[10:8] and the register at byte offset addr[7:2] * 4. A hub window covers the addresses from its base * 2^20 to its limit * 2^20 + 2^20 - 1, and is empty while its limit is below its base. A UnitID range that passes 31 ends at 31. A BCAST is routed by its own row, whatever its address. A type-0 configuration request is routed by the configuration rows alone, never by a hub window.

End of chain
~~~~~~~~~~~~

When a packet's destination includes the far side and, at its decode, the far side's link is not up or its EndOfChain bit is set, the packet is not forwarded. A non-posted request is then passed to config_regs, which answers it on the side it arrived on with an error response with error and nxa set: TDONE for WRN, and RDR with count + 1 dwords of 32'hFFFFFFFF for RD. A posted request or response loses the far side from its destinations, and is freed at once if it has no other destination. Software brings both links up before it scans the chain, as for any HyperTransport chain. Packets already buffered for the far side are kept while its link is down, until the link is up again, its EndOfChain bit is set, or the link has been down for 4,096 consecutive core cycles. Once the bit is set, and while the far link has been down for that long, the far stream's packets are taken in their stream order without far credits and are not sent, so that a posted request or response loses the far side from its destinations and a non-posted request joins the stream to the local port and config_regs behind the packets already in it, waits for every posted packet there, and is answered as above.

The bit takes effect for the choice of the next packet from the second core cycle after the write is performed. The count of 4,096 cycles starts again at every link down, and the rule takes effect for the choice of the next packet from the second core cycle after the 4,096th. When the far link is up again, packets still buffered for the far side are sent with far credits. A packet whose first dword was chosen for the far side before that is sent whole while the far link stays up. When the bit is cleared again, packets decoded from then on are forwarded and the packets still buffered for the far side are sent with far credits. A packet that lost the far side from its destinations while the bit was set does not regain it.

Neither the EndOfChain bit nor the 4,096-cycle rule applies to the hub's packets or to the tunnel's own responses. A hub packet that a link down kept does not hold the far stream's link-pool packets while the link is down. It is sent again, ahead of the hub's later packets for that side, once the link is up. A hub packet for a side whose EndOfChain bit is set is sent while that side's link is up, with far credits, and waits in its local pool while the link is down, holding the hub's ingress credit.

Ordering
--------

Each side's buffers feed two ordered streams: to the far side, and to the local port together with config_regs. The hub's packets in the local pool form a third stream towards the far side. Within each stream:

- O1: packets of one channel leave in the order in which they arrived.
- O2: an NP or R packet with passpw 0 never leaves before a P packet that arrived earlier.
- O3: a request with a nonzero seqid never leaves before an earlier request (P or NP) with the same unitid and seqid. The tunnel is stricter: it holds such an NP request behind every earlier P packet, and such a P request behind every earlier NP request with a nonzero seqid. A BCAST from the upstream side is in both streams, and a sequenced one waits under O3 for the earlier sequenced requests of both.
- O4: a P packet never waits for an NP or R packet except under O3.

Packets of different streams are not ordered against each other. The choice among packets that these rules and the credits allow is free, and a testbench must accept any such order. A packet that arrived before another on the same side and channel and goes to the same destination is never overtaken by it.

Forwarding and insertion
------------------------

Each direction's arbiter chooses, in one core cycle, the next packet to start on the far side from the heads of the source side's link-pool and local-pool streams. A link-pool packet may start as soon as its command is stored, before its data has arrived (cut-through). A local-pool packet may start only when its last dword is stored. A packet starts only while the far link is up and the tunnel holds a far command credit of its channel (and a data credit if it has data).

The hub's own packets are inserted at a rate tracked per UnitID. The arbiter counts forwarded packets per UnitID (``cnt[u]``), inserted packets (``ins``) and the largest ``cnt[u]`` (``max``). A local-pool packet is preferred while ``ins < max``, and is otherwise sent only when no link-pool packet can start. The counts restart after every 64 forwarded packets. A tunnel's own configuration response counts as inserted. A hub packet can move into its pool only while the receive staging buffer of that side is empty, so when hub packets for a side meet a receiver of the other side that runs at full rate, the insertion rate reaches the rule's value only after the partner's credits have run out and its receive rate has fallen, within 3,000 core cycles of the start of such traffic.

With empty buffers, the first bit of a command appears at the far transmit pins at most 160 ns after its first bit arrived at the receive pins.

Aborted packets
~~~~~~~~~~~~~~~

A packet is aborted when its receiver goes down before all its dwords have arrived (a receiver reset, a protocol error or a link failure). An aborted packet that no destination has started is freed. For a destination that has started it:

- far side: the missing dwords are sent as 32'h00000000 data dwords, and the CRC dword of every window that contains such a filler dword is stomped;
- local port: the missing beats are sent with data 0, and loc_out_err is 1 on each of them and on the last beat.

The entry, its data slot and the read port are then freed and the credits released. If the far link goes down while a packet is being sent, the rest of that packet is dropped and its entry is freed, because the partner discards a partial packet when its link goes down. The rest is dropped also when it arrives after the far link is up again. A packet chosen for the far side whose first dword has not left the pins is kept instead, and is sent again ahead of any other packet of that direction, in the order in which such packets were first chosen, also when one that is sent again is kept again by a further link down, once the far link is up and a new far credit is held (or, for a link-pool packet, is taken as at end of chain once the far side's EndOfChain bit is set or its link has been down for 4,096 cycles). A packet counts as sent once its first dword has left the transmit pins, since each transmitter tells the core for every dword whether it went to the pins.

Receive errors
~~~~~~~~~~~~~~

A CRC error is recorded in the side's link register. The window has then already been forwarded, so the next CRC dword that the far side sends after the error is found is stomped, which makes the far partner report an error too. A stomp waits for the next CRC dword that the far side sends, also across a link down. A CRC dword that a reset keeps from the pins, or cuts, does not take the stomp. Dwords of the bad window that were sent in an earlier far window are not marked. The link stays up, unless the side's CrcFlood bit is set (see CRC flood).

CRC force
~~~~~~~~~

From release 1.3, the CrcForce bit of a side's link register (bit 3 of 8'h44 for side A, of 8'h48 for side B) lets software test the partner's CRC error logging. While the bit is 1, every CRC dword that the side sends is stomped, so the partner reports a CRC error for every window. Nothing else changes: the link stays up, the dwords of the windows are sent as without the bit, and forwarding, credits, ordering and both receivers work as before. The bit is cleared by core_rst_n alone, not by a link going down, tx_rst_n or a receiver reset.

The bit acts through the same pending stomp as a receive error (see Receive errors). Take W as the core cycle in which config_regs performs a write to the register, and a CRC dword as chosen in cycle c when it is the dword that the side's transmit register takes at the end of cycle c.

- A write that sets the bit: the first CRC dword that it stomps is the first one chosen in cycle W + 2 or later. A CRC dword chosen in cycle W + 1 is sent as without the write.
- While the bit is 1: every CRC dword is stomped, also the first one after the link comes up again.
- A write that clears the bit: the first CRC dword chosen in cycle W + 1 or later that leaves the pins whole is still stomped, also when the link goes down before it is chosen, and the bit stomps none after it.
- A write that leaves the bit as it is changes nothing.

At the pins this means that every CRC dword that a side sends after the TDONE of a non-posted write of 1 has left the block is stomped while the bit stays 1. After a write of 0, the bit still stomps a CRC dword chosen in cycle W and the first one after it that leaves the pins whole, so at most one such dword leaves the block after the TDONE of a non-posted write of 0, and every later CRC dword is good unless a receive error stomps it.

W can be dated at the pins against the local port. A write whose dwords have all arrived while the packet to the hub ahead of it in its side's stream waits for loc_out_ready, in an otherwise idle tunnel, is performed a fixed number of cycles after the last beat of that packet is accepted, whatever value it writes. A read in the same place is performed one cycle earlier, since it has no data beat.

CRC flood
~~~~~~~~~

From release 1.5 (revision 1), the CrcFlood bit of a side's link register (bit 1 of 8'h44 for side A, of 8'h48 for side B) makes a CRC error fatal to the side's link. While the bit is 1, a CRC error that the side's receiver finds also takes the side's link down, as a protocol error does: a partly received packet is aborted, LinkFail is set, and both partners train again. CrcErr, the CRC error counter and the stomp of the far side's next CRC dword act as without the bit. While the bit is 0 nothing changes. The bit is cleared by core_rst_n alone, not by a link going down, tx_rst_n or a receiver reset. On revision 0 parts bit 1 reads 0 and ignores writes, so software reads the Revision ID before it sets the bit. A write that clears the RW1C bits of the register writes CrcFlood too: from revision 1 such a write uses 32'hFFFFFFB5, or reads the register, changes the wanted bits and writes it back. The value 32'hFFFFFFB7, which serves on revision 0, sets CrcFlood on revision 1, so that the next CRC error takes the link down. Revision 2 (release 2.0) has the same registers and function as revision 1.

Take R as the core cycle in which the receiver records a CRC error, which is the cycle after the one in which it takes the CRC dword. CrcErr and the counter read the error from cycle R + 1, with or without the bit. Take W as the core cycle in which config_regs performs a write to the register.

- The bit as it stands in cycle R decides. A write performed in cycle W applies to errors recorded in cycle W + 1 or later, and an error recorded in cycle W or earlier is judged by the old value.
- With the bit set, the link goes down in cycle R. No dword after the CRC dword is taken: a dword that the receiver would take in cycle R or later is dropped, and the packet in progress is aborted as at any link down. The dwords before the CRC dword, among them the first 16 of the next window, stay taken.
- InitComplete reads 0 from cycle R + 1, and LinkFail reads 1 from cycle R + 2.
- A write that leaves the bit as it is changes nothing.

At the pins this means that a CRC error in a CRC dword that arrives at the receive pins after the TDONE of a non-posted write has left the transmit pins is judged by the written value. For a CRC dword that arrives earlier, either value may apply.

A partner that stomps every CRC dword, because its CrcForce bit is set or because it stomps after its own receive errors, makes the receiver find an error at every window. With CrcFlood set, the link then goes down at the first CRC dword after every link up (the CRC of window 0, after the 16th dword of window 1) and trains again, for as long as the partner stomps.

Local port
----------

Beats
~~~~~

Both directions carry a packet as one command beat followed by data beats. The command beat holds dword 0 in data[31:0] and dword 1 in data[63:32] (0 for a 4-byte command). Each data beat holds two data dwords, the earlier one in data[31:0]. A packet with an odd number of data dwords leaves data[63:32] of its last beat at 0 on egress, and the tunnel ignores it on ingress. chan and side are held for all beats of a packet, and eop marks its last beat. A transfer takes place in a cycle in which valid and ready are both 1. valid and the other signals do not change until the transfer.

Ingress
~~~~~~~

A hub packet for side s is stored in the local pool of the opposite side's buffers, because it leaves on side s. The hub holds six credit counters, one for each channel and destination side. It sends a packet of channel c to side s only while it holds a credit of (c, s), and one credit covers one packet of up to 16 data dwords. The tunnel returns one credit per cycle on loc_out_cred_valid with its channel and side, after the pool entry is freed. The hub must send exactly 1 + ceil((count + 1) / 2) beats for a packet with data and 1 beat without, and the channel must be the command's. loc_in_ready depends on no input of the same cycle. It is 0 while the tunnel cannot take a beat (during credit initialization, and while an earlier packet is being moved into its buffer).

Egress
~~~~~~

Packets whose destination is the local port leave on loc_out. The hub advertises its receive buffers by returning egress credits on loc_in_cred_valid, one per cycle, each for one packet of its channel, and at most 63 per channel. The tunnel starts a packet of channel c only while it holds an egress credit of c. The tunnel may leave cycles without a beat inside a packet, and sends at most one beat every two cycles. Packets from side A and side B are never interleaved beat by beat. The choice between the sides is round-robin, and the order between them is free. A packet that waits at loc_out keeps its side's SRAM read port, so forwarding from that side waits too. The hub must take every beat of a packet that it gave a credit for without waiting for traffic of its own.

Credit initialization
~~~~~~~~~~~~~~~~~~~~~

loc_out_cred_init is 1 while core_rst_n is asserted and for 16 core_clk cycles after the core leaves reset. While it is 1, loc_in_ready and loc_out_valid are 0, no credit is returned, and loc_in_cred_valid is ignored. On its rise the hub drops any partial packet of either direction and clears its ingress and egress credit counters. After its fall the tunnel returns four credits of each of the six ingress pools (24 cycles), and the hub returns one egress credit for each free receive buffer. A buffer that the hub still holds is advertised when it is freed.

Configuration registers
-----------------------

The tunnel's own function (device BaseUnitID, function 0) answers type-0 configuration requests. A read (RD with count 0) returns RDR with one dword. A non-posted write (WRN with count 0) writes the dword and returns TDONE after the write. A posted write (WRP with count 0) writes the dword with no response. A request with a count other than 0 changes nothing and is answered with error set and nxa clear (RDR with count + 1 dwords of 32'hFFFFFFFF, or TDONE), and a posted one is dropped. A configuration request whose packet was aborted is dropped with no response. The response copies unitid and srctag of the request, with passpw 0, and is sent on the side on which the request arrived. Undefined offsets read as 0 and ignore writes. Requests are performed one at a time in the order in which the local port's egress turn delivers them from the two sides (see Shared resources), so a write and a read of the same register never meet in one cycle, and a read that follows a write in that order returns the written value. A read returns each field as it stands before the events of the cycle in which it is performed, except InitComplete, which shows the link state of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - bits
     - access
     - reset
     - field
   * - 8'h00
     - [15:0], [31:16]
     - RO
     - 16'hF0B0, 16'h7A01
     - vendor ID, device ID
   * - 8'h04
     - [20]
     - RO
     - 1
     - capabilities list present, other bits 0
   * - 8'h08
     - [31:8]
     - RO
     - 24'h068000
     - class code (other bridge)
   * - 8'h08
     - [7:0]
     - RO
     - 8'h02
     - Revision ID: 2 from release 2.0, 1 in release 1.5, 0 in earlier releases
   * - 8'h34
     - [7:0]
     - RO
     - 8'h40
     - capabilities pointer
   * - 8'h40
     - [7:0]
     - RO
     - 8'h08
     - capability ID (HyperTransport)
   * - 8'h40
     - [20:16]
     - RW
     - 0
     - BaseUnitID
   * - 8'h40
     - [23:21]
     - RO
     - loc_cfg_units
     - UnitCount
   * - 8'h40
     - [26]
     - RW
     - 0
     - UpstreamB, 1 makes side B the upstream side
   * - 8'h44
     - [1]
     - RW
     - 0
     - CrcFlood A, from release 1.5: 1 takes side A's link down at a CRC error (see CRC flood)
   * - 8'h44
     - [3]
     - RW
     - 0
     - CrcForce A, from release 1.3: 1 stomps every CRC dword that side A sends (see CRC force)
   * - 8'h44
     - [4]
     - RW1C
     - 0
     - LinkFail A, set when side A's link goes down after having been up
   * - 8'h44
     - [5]
     - RO
     - 0
     - InitComplete A, side A's link is up
   * - 8'h44
     - [6]
     - RW
     - 0
     - EndOfChain A
   * - 8'h44
     - [8]
     - RW1C
     - 0
     - CrcErr A
   * - 8'h44
     - [9]
     - RW1C
     - 0
     - ProtErr A
   * - 8'h44
     - [23:16]
     - RO
     - 0
     - CRC errors on side A, saturating at 255
   * - 8'h48
     - as 8'h44
     - 
     - 
     - the same fields for side B
   * - 8'h50
     - [19:0]
     - RW
     - 20'hFFFFF
     - window 0 base, addr[39:20]
   * - 8'h54
     - [19:0]
     - RW
     - 20'h00000
     - window 0 limit, addr[39:20]
   * - 8'h58
     - [19:0]
     - RW
     - 20'hFFFFF
     - window 1 base
   * - 8'h5C
     - [19:0]
     - RW
     - 20'h00000
     - window 1 limit

Unlisted bits of a listed register read as 0. A write of 1 to a RW1C bit in the same cycle as the event that sets it leaves the bit set. InitComplete follows the link state, and the CRC error counters are cleared only by core_rst_n.

Shared resources
----------------

Where requests meet on one resource, the block resolves them as below. Where the table says the order is free, a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests that meet
     - outcome
   * - side Y's transmit pins, one dword per core cycle
     - the CRC dword, a NOP that releases side Y's receive credits, and the next dword of the packet in progress from the direction X to Y
     - The CRC dword takes its fixed slot. In the other cycles a NOP is sent as given in Credits, but never between the two dwords of a request, and otherwise the packet's next dword.
   * - the next packet to start on side Y
     - side X's link-pool packets (P, NP, R), the hub's packets for side Y, and the tunnel's configuration and end-of-chain responses to side Y's requests
     - A replayed packet goes first (see Aborted packets). Otherwise the insertion rule of Forwarding and insertion chooses between the link pool and the local pool, where the tunnel's responses count as the hub's packets. Within each pool the channels that may start are served round robin.
   * - side Y's far credits, one command and one data counter per channel
     - packets of the link pool and of the local pool of that channel, NOPs received on side Y, side Y's link going down
     - Both pools draw on the same counter. A release and a start in the same cycle both count, and no credit is used twice. A link down clears the counters, also of a release in the same cycle, and the partner releases its buffers again at the next link up.
   * - side X's receive credits released in NOPs
     - link-pool entries and data slots freed, a NOP sent on side X
     - An entry or slot freed in the cycle in which a NOP is sent is released in a later NOP. Each is released exactly once, at most three per field and NOP.
   * - side X's SRAM read port
     - the next packet to the far side (link pool or local pool) and the next packet to the local port or config_regs
     - One packet is read at a time. A waiting packet of the stream to the local port starts at the first packet boundary after each packet to the far side, once the local port's turn is with that side, so the two alternate while both wait.
   * - a memory's write port
     - a received dword and a dword of a hub packet or tunnel response
     - The local pool's write takes the port, and received dwords for that memory wait in the staging buffer in arrival order. A dword counts as stored, for cut-through and for the local port, only once written.
   * - local port egress
     - the streams to the local port of side A and side B, including requests for config_regs
     - The turn alternates between the sides and passes at once to the other side when the side holding it cannot start a packet. A packet keeps the turn until its last dword has reached the local port, so packets are never interleaved. The order between the sides is free.
   * - egress credits of one channel
     - a packet of either side starting on loc_out, a credit returned on loc_in_cred_valid
     - Neither is lost when they meet in one cycle. Requests for config_regs use no egress credit. A credit returned while loc_out_cred_init is 1 is ignored.
   * - config_regs
     - requests from both sides, link and error events
     - One request at a time, in egress order. A request waits at the head of its side's stream to the local port, and the hub's packets behind it wait too, while loc_out holds a beat, while config_regs holds an earlier request or response, or while the reserved response entry of the direction that will answer it still holds an earlier response. Events and writes in the same cycle are given in Configuration registers.
   * - a packet's decode
     - a write to BaseUnitID, UpstreamB, a window or EndOfChain
     - As stated in Routing and claiming: the new value applies from the second core cycle after the write.
   * - local-pool write path of one side's buffers
     - a hub packet in its assembly buffer and a tunnel response for the same direction
     - The response moves first. The hub packet waits in its assembly buffer.
   * - local port ingress pin register
     - beats of packets for side A and side B
     - Beats are taken in the order in which they arrive. The first beat of a packet waits in the pin register, with loc_in_ready at 0, until the assembly buffer for its side is empty, and packets behind it for either side wait too.
   * - ingress credit return
     - entries freed in the six pools
     - One credit per cycle, round robin over the pools, starting after the pool served last. The order between pools is free.

Resets
------

core_rst_n asserts the core and the write side of both receive FIFOs asynchronously and is released by a synchronizer in each of these domains. The transmitters and the core's view of tx_rst_n and of the receiver resets take each reset through a two-stage synchronizer, for assertion and release alike. In shift mode (test_mode 1) the synchronizers are bypassed and each register sees its reset port directly. Every reset must be held for at least 16 core_clk cycles with core_clk running. That covers three cycles of every functional clock for the two-stage synchronizers and keeps rxX_down and tx_down high for at least 14 core cycles. The credit initialization of the local port follows the release of core_rst_n and needs no longer reset. Resets may be asserted and released in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect when asserted alone
   * - core_rst_n
     - Clears every core register, all buffers (every entry and slot free), all credits and the configuration registers, and the write side of both receive FIFOs. Both transmitters change to the DOWN pattern as for tx_rst_n. loc_out_cred_init is 1. After release, both links train again and the local port goes through credit initialization.
   * - tx_rst_n
     - Each transmitter sees the reset through a two-stage synchronizer on tx_clk and changes its pins to the DOWN pattern at the first dword boundary after that, within three core cycles of the assertion. The dword on the pins is sent whole, or cut after byte 0 with CTL 0, 1 and 0 on bytes 1 to 3, which the partner records as a protocol error. The pins send DOWN until the release has passed the synchronizer. TXCLK keeps running. The core sees the reset through a synchronizer and takes both links down. Packets that were partly sent are dropped, packets of which no dword left the pins are kept with the buffered packets (see Aborted packets), a packet that left whole is not sent again, and credits held from both partners are cleared.
   * - rxa_rst_n
     - Acts in the core alone. The core sees the reset through a synchronizer and clears side A's receive state synchronously, so that no register is changed by the asynchronous edge. Side A's link goes down, a partly received packet is aborted, credits held from partner A are cleared, and buffered packets are kept. After the link is up again its free buffers are advertised. The receive FIFO goes on taking what arrives at the pins, its pointers are not cleared by this reset, and the words written up to the end of the reset are drained and ignored before training.
   * - rxb_rst_n
     - As rxa_rst_n, for side B.

A packet whose last dword reaches the receive pins fewer than five core cycles before a reset that takes its link down may be lost.

While core_rst_n is asserted the local port accepts and offers nothing. While a side's link is down its receiver accepts no packet. No port accepts a transfer while the logic behind it is in reset.

Figures
-------

The forwarding throughput is measured as link_pct, the lower of the two directions' count of packet dwords (command and data dwords, not NOP or CRC dwords) sent on the transmit pins per 100 core cycles. It is taken over at least 10,000 core cycles in which both link partners send back-to-back 64-byte posted writes addressed past the hub whenever they hold credits, return credits at once, and the local port is idle. The goal is at least 97.0 of the 97.4 that CRC and NOP dwords leave. The forwarding latency latency_ns is the largest time from the first bit of a command at the receive pins to the first bit of the same command at the far transmit pins, for a command sent into empty buffers. Its limit is 160 ns.
