diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -47,14 +47,14 @@
       "+test=ordering +seed=1",
       "+test=ordering +seed=5",
       "+test=config",
-      "+test=local",
+      "+test=local +then=crc_flood_rule",
       "+test=insertion",
       "+test=errors +then=crc_force",
-      "+test=end_of_chain",
+      "+test=end_of_chain +then=crc_flood",
       "+test=resets +seed=3 +verilator+rand+reset+2 +then=crc_force_resets",
       "+test=reset_forward",
       "+test=reset_claim",
-      "+test=reset_fifo"
+      "+test=reset_fifo +then=crc_flood_resets"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/htt_model.sv b/model/htt_model.sv
--- a/model/htt_model.sv
+++ b/model/htt_model.sv
@@ -38,6 +38,7 @@
 
   // type-0 configuration space
   localparam logic [15:0] CONFIG_PREFIX = 16'hFDFE;
+  localparam logic [7:0] REVISION_ID = 8'h01;
   localparam logic [31:0] ERROR_DATA = 32'hFFFFFFFF;
 
   function automatic logic [31:0] crc_update(logic [31:0] crc, logic [35:0] word);
@@ -259,6 +260,7 @@
     bit init_complete[2];
     bit end_of_chain[2];
     bit crc_force[2];
+    bit crc_flood[2];
     bit crc_error[2];
     bit protocol_error[2];
     int crc_errors[2];
@@ -278,6 +280,7 @@
         init_complete[s] = 0;
         end_of_chain[s] = 0;
         crc_force[s] = 0;
+        crc_flood[s] = 0;
         crc_error[s] = 0;
         protocol_error[s] = 0;
         crc_errors[s] = 0;
@@ -292,14 +295,14 @@
 
     function logic [31:0] link_register(int side);
       return {8'd0, 8'(crc_errors[side]), 6'd0, protocol_error[side], crc_error[side], 1'b0, end_of_chain[side],
-              init_complete[side], link_fail[side], crc_force[side], 3'd0};
+              init_complete[side], link_fail[side], crc_force[side], 1'b0, crc_flood[side], 1'b0};
     endfunction
 
     function logic [31:0] read(logic [7:0] offset);
       case (offset)
         8'h00: return {16'h7A01, 16'hF0B0};
         8'h04: return 32'h0010_0000;
-        8'h08: return {24'h068000, 8'h00};
+        8'h08: return {24'h068000, REVISION_ID};
         8'h34: return 32'h0000_0040;
         8'h40: return {5'd0, upstream_b, 2'd0, units, base_unitid, 8'd0, 8'h08};
         8'h44: return link_register(SIDE_A);
@@ -325,6 +328,7 @@
             link_fail[side] = 0;
           end_of_chain[side] = value[6];
           crc_force[side] = value[3];
+          crc_flood[side] = value[1];
           if (value[8])
             crc_error[side] = 0;
           if (value[9])
@@ -355,6 +359,11 @@
         crc_errors[side]++;
     endfunction
 
+    // with CrcFlood set, a CRC error takes the side's link down as a protocol error does
+    function bit crc_error_takes_link_down(int side);
+      return crc_flood[side];
+    endfunction
+
     function void record_protocol_error(int side);
       protocol_error[side] = 1;
     endfunction
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -39,7 +39,8 @@
   output logic [19:0] cfg_win0_limit,
   output logic [19:0] cfg_win1_base,
   output logic [19:0] cfg_win1_limit,
-  output logic [1:0] crc_force
+  output logic [1:0] crc_force,
+  output logic [1:0] crc_flood
 );
 
   localparam logic [5:0] OFFSET_ID = 6'h00;
@@ -100,11 +101,11 @@
     case (config_req_offset)
       OFFSET_ID: read_value = {16'h7A01, 16'hF0B0};
       OFFSET_STATUS: read_value = 32'h0010_0000;
-      OFFSET_CLASS: read_value = {24'h068000, 8'h00};
+      OFFSET_CLASS: read_value = {24'h068000, 8'h01};
       OFFSET_CAP_POINTER: read_value = 32'h0000_0040;
       OFFSET_CAPABILITY: read_value = {5'd0, cfg_upstream_b, 2'd0, cfg_units, cfg_base_unitid, 8'h00, 8'h08};
-      OFFSET_LINK_A: read_value = {8'd0, crc_count[0], 6'd0, prot_err[0], crc_err[0], 1'b0, cfg_eoc[0], link_up[0], link_fail[0], crc_force[0], 3'd0};
-      OFFSET_LINK_B: read_value = {8'd0, crc_count[1], 6'd0, prot_err[1], crc_err[1], 1'b0, cfg_eoc[1], link_up[1], link_fail[1], crc_force[1], 3'd0};
+      OFFSET_LINK_A: read_value = {8'd0, crc_count[0], 6'd0, prot_err[0], crc_err[0], 1'b0, cfg_eoc[0], link_up[0], link_fail[0], crc_force[0], 1'b0, crc_flood[0], 1'b0};
+      OFFSET_LINK_B: read_value = {8'd0, crc_count[1], 6'd0, prot_err[1], crc_err[1], 1'b0, cfg_eoc[1], link_up[1], link_fail[1], crc_force[1], 1'b0, crc_flood[1], 1'b0};
       OFFSET_WIN0_BASE: read_value = {12'd0, cfg_win0_base};
       OFFSET_WIN0_LIMIT: read_value = {12'd0, cfg_win0_limit};
       OFFSET_WIN1_BASE: read_value = {12'd0, cfg_win1_base};
@@ -130,12 +131,14 @@
       crc_count[0] <= 8'd0;
       crc_count[1] <= 8'd0;
       crc_force <= 2'b00;
+      crc_flood <= 2'b00;
     end else begin
       link_up_q <= link_up;
       for (int s = 0; s < 2; s++) begin
         if (link_write[s]) begin
           cfg_eoc[s] <= config_req_data[6];
           crc_force[s] <= config_req_data[3];
+          crc_flood[s] <= config_req_data[1];
         end
         link_fail[s] <= (link_up_q[s] && !link_up[s]) || (link_fail[s] && !(link_write[s] && config_req_data[4]));
         crc_err[s] <= crc_event[s] || (crc_err[s] && !(link_write[s] && config_req_data[8]));
diff -ruN a/rtl/frombork_htt.sv b/rtl/frombork_htt.sv
--- a/rtl/frombork_htt.sv
+++ b/rtl/frombork_htt.sv
@@ -137,6 +137,7 @@
   logic stompa;
   logic stompb;
   logic [1:0] crc_force;
+  logic [1:0] crc_flood;
   logic [35:0] txa_word;
   logic [35:0] txb_word;
   logic txa_phase;
@@ -294,6 +295,7 @@
     .core_clk_g(core_clk_g),
     .core_rst_sync_n(core_rst_sync_n),
     .rx_down(rxa_down),
+    .crc_flood(crc_flood[0]),
     .rx_fifo_words(rxa_fifo_words),
     .rx_fifo_wr_gray(rxa_fifo_wr_gray),
     .tx_up(txa_up),
@@ -330,6 +332,7 @@
     .core_clk_g(core_clk_g),
     .core_rst_sync_n(core_rst_sync_n),
     .rx_down(rxb_down),
+    .crc_flood(crc_flood[1]),
     .rx_fifo_words(rxb_fifo_words),
     .rx_fifo_wr_gray(rxb_fifo_wr_gray),
     .tx_up(txb_up),
@@ -728,7 +731,8 @@
     .cfg_win0_limit(cfg_win0_limit),
     .cfg_win1_base(cfg_win1_base),
     .cfg_win1_limit(cfg_win1_limit),
-    .crc_force(crc_force)
+    .crc_force(crc_force),
+    .crc_flood(crc_flood)
   );
 
 endmodule
diff -ruN a/rtl/rx_link.sv b/rtl/rx_link.sv
--- a/rtl/rx_link.sv
+++ b/rtl/rx_link.sv
@@ -4,6 +4,7 @@
   input  logic core_clk_g,
   input  logic core_rst_sync_n,
   input  logic rx_down,
+  input  logic crc_flood,
   input  logic [287:0] rx_fifo_words,
   input  logic [3:0] rx_fifo_wr_gray,
   input  logic tx_up,
@@ -261,7 +262,10 @@
   end
 
   assign mid_packet = rx_up && frame != FRAME_IDLE;
-  assign go_down = rx_down || (tx_up_q && !tx_up) || (rx_up && (prot_error || link_fail || fill_error || rx_overflow));
+  // A CRC error takes the link down only while CrcFlood is set. rx_crc_error is set only for a dword taken while
+  // the link was up, so the term needs no rx_up gate.
+  assign go_down = rx_down || (tx_up_q && !tx_up) || (rx_up && (prot_error || link_fail || fill_error || rx_overflow))
+                   || (crc_flood && rx_crc_error);
 
   // link initialization
   always_ff @(posedge core_clk_g or negedge core_rst_sync_n) begin
diff -ruN a/tb/frombork_htt_tb.sv b/tb/frombork_htt_tb.sv
--- a/tb/frombork_htt_tb.sv
+++ b/tb/frombork_htt_tb.sv
@@ -169,6 +169,8 @@
     board = new(UNITS);
     partners[SIDE_A] = new(SIDE_A, random.below(10000) / 1000.0);
     partners[SIDE_B] = new(SIDE_B, random.below(10000) / 1000.0);
+    partners[SIDE_A].other = partners[SIDE_B];
+    partners[SIDE_B].other = partners[SIDE_A];
     hub = new();
   end
 
@@ -878,7 +880,7 @@
     void'(cfg_write(SIDE_A, 8'h00, 32'h0));
     void'(cfg_write(SIDE_A, 8'h08, 32'hFFFF_FFFF));
     void'(cfg_write(SIDE_A, 8'h60, 32'hFFFF_FFFF));
-    void'(cfg_write(SIDE_A, 8'h44, 32'hFFFF_FFB7));
+    void'(cfg_write(SIDE_A, 8'h44, 32'hFFFF_FFB5));
     wait_quiet();
     foreach (offsets[i])
       void'(cfg_read(SIDE_A, offsets[i]));
@@ -1772,7 +1774,7 @@
         void'(cfg_read(board.cfg.upstream(), offset));
         p = write_crc_force(side, 1, 32'h0000_0100);
       end else begin
-        p = write_crc_force(side, 0, 32'hFFFF_FFB7);
+        p = write_crc_force(side, 0, 32'hFFFF_FFB5);
       end
       wait_answered(p);
       void'(cfg_read(board.cfg.upstream(), offset));
@@ -1835,6 +1837,508 @@
     check_force_off(SIDE_A);
   endtask
 
+  // CrcFlood of one side, written from the upstream side with the register's other bits as given
+  function automatic packet write_crc_flood(int side, bit value, logic [31:0] others = 32'h0);
+    return cfg_write(board.cfg.upstream(), link_offset(side), others & ~32'h2 | 32'(value) << 1);
+  endfunction
+
+  function automatic logic [7:0] link_offset(int side);
+    return side == SIDE_A ? 8'h44 : 8'h48;
+  endfunction
+
+  task automatic set_crc_flood(int side, bit value);
+    packet p;
+    p = write_crc_flood(side, value);
+    wait_answered(p);
+    wait_quiet();
+  endtask
+
+  task automatic wait_bad_crc(int side, int sent);
+    for (int i = 0; i < 3 * (CRC_WINDOW + 1) && partners[side].bad_crcs_sent == sent; i++)
+      cycles(1);
+    if (partners[side].bad_crcs_sent == sent)
+      fail($sformatf("partner %s sent no bad CRC dword", side_name(side)));
+  endtask
+
+  task automatic wait_far_stomp(int side, bit merged);
+    for (int i = 0; i < 420 && partners[1 - side].stomp_tokens > 0; i++)
+      cycles(1);
+    if (partners[1 - side].stomp_tokens != 0 && !merged)
+      fail($sformatf("no stomped CRC on side %s after a CRC error on side %s", side_name(1 - side), side_name(side)));
+    partners[1 - side].stomp_tokens = 0;
+  endtask
+
+  // A bad CRC dword from the side's partner between two packets: the first ends just ahead of it and the second, of
+  // one dword and with a UnitID that no other packet uses, follows it. While CrcFlood is 0 both are taken whole. While
+  // it is 1 the link goes down, the first is taken whole and the second is dropped. With `across`, one packet has ten
+  // dwords ahead of the CRC dword and eight after it, and it is taken whole only while the bit is 0.
+  task automatic crc_error_between(int side, bit across = 0);
+    packet earlier;
+    packet later;
+    bit down = board.cfg.crc_error_takes_link_down(side);
+    int downs = partners[side].downs;
+    int sent = partners[side].bad_crcs_sent;
+    earlier = write(side, PLAIN_PAGE, across ? 16 : 8);
+    later = response(CMD_TDONE, side, 5'd17, 1, 0);
+    partners[1 - side].stomp_tokens++;
+    partners[side].aligned_start = CRC_SLOT - (across ? 10 : earlier.total_dwords());
+    partners[side].aligned_bad_crc = 1;
+    void'(send(side, earlier));
+    if (!across)
+      void'(send(side, later));
+    wait_bad_crc(side, sent);
+    board.cfg.record_crc_error(side);
+    if (!across && partners[side].aligned_end_at != partners[side].bad_crc_at)
+      fail($sformatf("partner %s did not end a packet just ahead of the bad CRC dword", side_name(side)));
+    if (down)
+      wait_link_cycle(side);
+    else
+      cycles(2 * FLOOD_DOWN_CYCLES);
+    if (partners[side].downs != downs + int'(down))
+      fail($sformatf("side %s link went down %0d times at one CRC error with CrcFlood %0d", side_name(side),
+                     partners[side].downs - downs, down));
+    wait_quiet();
+    if ((!across || !down) && !board.departed_whole(earlier))
+      fail($sformatf("%s, ahead of a bad CRC dword on side %s with CrcFlood %0d, was not taken whole", earlier.describe(),
+                     side_name(side), down));
+    if (across && down && board.departed_whole(earlier))
+      fail($sformatf("%s, around the bad CRC dword that took side %s down, left whole", earlier.describe(),
+                     side_name(side)));
+    if (!across && board.departed_packet(later) == down)
+      fail($sformatf("%s, just after a bad CRC dword on side %s with CrcFlood %0d, was %s", later.describe(),
+                     side_name(side), down, down ? "taken" : "dropped"));
+    wait_far_stomp(side, across && down);
+    void'(cfg_read(board.cfg.upstream(), link_offset(side)));
+    wait_quiet();
+  endtask
+
+  // Clears of the RW1C bits as software of release 1.3 and of release 1.5 writes them, each followed by a CRC error.
+  // B5 leaves CrcFlood at 0 and the link up; B7 sets it, and the link goes down at the error.
+  task automatic flood_status_clear(int side);
+    packet p;
+    logic [31:0] clears[3] = '{32'hFFFF_FFB5, 32'hFFFF_FFB7, 32'hFFFF_FFB5};
+    foreach (clears[i]) begin
+      p = cfg_write(board.cfg.upstream(), link_offset(side), clears[i]);
+      wait_answered(p);
+      void'(cfg_read(board.cfg.upstream(), link_offset(side)));
+      wait_quiet();
+      if (board.cfg.crc_error_takes_link_down(side) != clears[i][1])
+        fail($sformatf("the model takes CrcFlood %0d from a write of %h", board.cfg.crc_flood[side], clears[i]));
+      if (i < 2)
+        crc_error_between(side);
+    end
+  endtask
+
+  // a link down of another cause, after which the bit still reads as written
+  task automatic flood_across_link_down(int side);
+    partners[side].held_down = 1;
+    partners[side].expect_down = 1;
+    partners[side].go_down("taken down by the partner");
+    cycles(LINK_GUARD_CYCLES + 20);
+    partners[side].held_down = 0;
+    wait_links_up();
+    wait_quiet();
+    void'(cfg_read(board.cfg.upstream(), link_offset(side)));
+    wait_quiet();
+  endtask
+
+  // The partner's own CrcForce makes every window's CRC bad, so with CrcFlood set the link goes down at the first CRC
+  // dword after every link up and trains again. Each error still stomps a CRC dword of the far side.
+  task automatic flood_partner_force(int side);
+    int downs = partners[side].downs;
+    int first = partners[side].bad_crcs_sent;
+    int sent = first;
+    int waited;
+    partners[side].force_own_crc = 1;
+    for (waited = 0; waited < 4000 && partners[side].downs < downs + 5; waited++) begin
+      cycles(1);
+      if (partners[side].bad_crcs_sent != sent) begin
+        if (sent != first && partners[side].crcs_since_up != 1)
+          fail($sformatf("side %s link was up for %0d CRC dwords while its partner stomped every one",
+                         side_name(side), partners[side].crcs_since_up));
+        sent = partners[side].bad_crcs_sent;
+      end
+    end
+    partners[side].force_own_crc = 0;
+    if (partners[side].downs < downs + 5)
+      fail($sformatf("side %s link went down %0d times in %0d cycles while its partner stomped every CRC dword",
+                     side_name(side), partners[side].downs - downs, waited));
+    if (sent - first != partners[side].downs - downs && sent - first != partners[side].downs - downs + 1)
+      fail($sformatf("side %s link went down %0d times at %0d bad CRC dwords", side_name(side),
+                     partners[side].downs - downs, sent - first));
+    note($sformatf("side %s: %0d link downs in %0d cycles while the partner stomped every CRC dword", side_name(side),
+                   partners[side].downs - downs, waited));
+    while (partners[side].flood_down_by > 0)
+      cycles(1);
+    wait_links_up();
+    wait_quiet();
+    for (int i = 0; i < 420 && partners[1 - side].stomp_tokens > 0; i++)
+      cycles(1);
+    if (partners[1 - side].stomp_tokens != 0)
+      fail($sformatf("side %s sent %0d fewer stomped CRC dwords than side %s had CRC errors", side_name(1 - side),
+                     partners[1 - side].stomp_tokens, side_name(side)));
+    partners[1 - side].stomp_tokens = 0;
+    void'(cfg_read(board.cfg.upstream(), link_offset(side)));
+    wait_quiet();
+  endtask
+
+  task automatic test_crc_flood();
+    int upstream = board.cfg.upstream();
+    responders(1);
+    void'(cfg_read(upstream, 8'h08));
+    void'(cfg_read(upstream, 8'h44));
+    void'(cfg_read(upstream, 8'h48));
+    wait_quiet();
+
+    // writes of other registers leave both bits as they are
+    void'(write_crc_flood(SIDE_A, 1));
+    void'(write_crc_flood(SIDE_B, 1));
+    void'(cfg_write(upstream, 8'h00, 32'h0));
+    void'(cfg_write(upstream, 8'h08, 32'h0));
+    void'(cfg_write(upstream, 8'h40, 32'(board.cfg.base_unitid) << 16 | 32'(board.cfg.upstream_b) << 26));
+    void'(cfg_write(upstream, 8'h60, 32'h0));
+    void'(cfg_read(upstream, 8'h44));
+    void'(cfg_read(upstream, 8'h48));
+    wait_quiet();
+    void'(write_crc_flood(SIDE_A, 0));
+    void'(write_crc_flood(SIDE_B, 0));
+    wait_quiet();
+
+    // each side alone: the other side's register and link keep as they are
+    for (int side = 0; side < 2; side++) begin
+      flood_status_clear(side);
+      for (int step = 0; step < 4; step++) begin
+        set_crc_flood(side, 1);
+        void'(cfg_read(board.cfg.upstream(), link_offset(1 - side)));
+        wait_quiet();
+        if (step == 2)
+          flood_across_link_down(side);
+        if (step < 3)
+          crc_error_between(step == 0 ? 1 - side : side, step == 1);
+        else
+          flood_partner_force(side);
+      end
+      set_crc_flood(side, 0);
+      void'(cfg_read(board.cfg.upstream(), link_offset(side)));
+      wait_quiet();
+    end
+  endtask
+
+  // One reset alone in mid-traffic with the bit set on both sides, then a CRC error on each side, which takes the link
+  // down unless core_rst_n has cleared the bit.
+  task automatic flood_across_reset(bit core, bit tx, bit rxa, bit rxb);
+    for (int s = 0; s < 2; s++)
+      void'(write_crc_flood(s, 1));
+    wait_quiet();
+    start_traffic(1, 30);
+    cycles(150 + random.below(150));
+    pulse_resets(core, tx, rxa, rxb, RESET_CYCLES, 1);
+    wait_links_up();
+    traffic = 0;
+    wait_quiet();
+    void'(cfg_read(board.cfg.upstream(), 8'h44));
+    void'(cfg_read(board.cfg.upstream(), 8'h48));
+    wait_quiet();
+    for (int s = 0; s < 2; s++) begin
+      if (board.cfg.crc_error_takes_link_down(s) == core)
+        fail($sformatf("the model keeps CrcFlood %s at %0d after the reset", side_name(s), board.cfg.crc_flood[s]));
+      crc_error_between(s);
+    end
+  endtask
+
+  task automatic test_crc_flood_resets();
+    responders(1);
+    for (int k = 0; k < 4; k++)
+      flood_across_reset(k == 3, k == 2, k == 0, k == 1);
+  endtask
+
+  localparam int NO_DISTANCE = -1000;
+
+  // A request of the upstream partner behind a hub packet that loc_out_ready holds back, released so that the hub
+  // takes the packet's last beat about `lead` cycles ahead of the next CRC dword of the side's partner, which is bad.
+  // Returns the whole cycles from that beat to the bad CRC dword at the receive pins.
+  task automatic flood_timed_request(int side, packet request, int lead, output int distance);
+    int upstream = board.cfg.upstream();
+    realtime window = (CRC_WINDOW + 1) * 4 * BYTE_TIME;
+    realtime due;
+    realtime released;
+    int sent = partners[side].bad_crcs_sent;
+    int waited;
+    distance = NO_DISTANCE;
+
+    // the CRC dwords of this link up give the time of the next one
+    for (waited = 0; waited < 3 * (CRC_WINDOW + 1) && partners[side].crc_sent_at < partners[side].up_at; waited++)
+      cycles(1);
+
+    // the hub packet first, then the request behind it
+    hub.ready_percent = 0;
+    cycles(2);
+    void'(cfg_write(upstream, 8'h10, 32'h0, 1, 1, 5'(board.cfg.base_unitid + 1)));
+    void'(send(upstream, request));
+    for (waited = 0; waited < 200 && partners[upstream].ended_packet != request; waited++)
+      cycles(1);
+    if (partners[upstream].ended_packet != request) begin
+      fail($sformatf("partner %s did not send %s", side_name(upstream), request.describe()));
+      hub.ready_percent = 100;
+      return;
+    end
+    cycles(40);
+
+    // the partner's next CRC dword is the bad one
+    for (waited = 0; waited < 2 * (CRC_WINDOW + 1); waited++) begin
+      due = partners[side].crc_sent_at + window;
+      if (due - (lead > 0 ? lead : 0) * period_ns > $realtime + 2 * period_ns)
+        break;
+      cycles(1);
+    end
+    partners[side].inject_crc = 1;
+    if (due - lead * period_ns > $realtime)
+      #(due - lead * period_ns - $realtime);
+    cycles(1);
+    #(period_ns / 2);
+    released = $realtime;
+    hub.ready_percent = 100;
+    for (waited = 0; waited < 20 && hub.last_end_taken < released; waited++)
+      cycles(1);
+    if (hub.last_end_taken < released) begin
+      fail("the hub packet ahead of a timed request did not leave on loc_out");
+      return;
+    end
+    wait_bad_crc(side, sent);
+    if (partners[side].bad_crcs_sent != sent)
+      distance = int'($floor((partners[side].bad_crc_at - hub.last_end_taken) / period_ns));
+  endtask
+
+  // CrcErr as the tunnel returns it, where the model leaves it open
+  task automatic read_crc_error(int side, output bit crc_error);
+    logic [31:0] value = board.cfg.link_register(side);
+    logic [31:0] seen;
+    packet p;
+    board.read_choices = '{value & ~32'h100, value | 32'h100};
+    board.read_choices_offset = link_offset(side);
+    p = cfg_read(board.cfg.upstream(), link_offset(side));
+    wait_answered(p);
+    seen = board.read_result(p);
+    crc_error = seen[8];
+    board.cfg.crc_error[side] = crc_error;
+    wait_quiet();
+  endtask
+
+  // A write of CrcFlood (value) from the other value, which also clears CrcErr, against a CRC error `wanted` cycles
+  // after the write's reference beat. The model leaves the link and CrcErr open, and the partner sees what the
+  // tunnel does.
+  task automatic flood_write_trial(int side, bit value, int wanted, inout int shift, output int distance,
+                                   output bit down, output bit crc_error);
+    packet p;
+    int downs;
+    int lead = wanted - shift;
+    p = write_crc_flood(side, !value, 32'h0000_0110);
+    wait_answered(p);
+    wait_quiet();
+    downs = partners[side].downs;
+    partners[side].flood_open = 1;
+    partners[side].expect_down = 1;
+    partners[1 - side].stomp_tokens++;
+    p = config_request(CMD_WRN, board.cfg.base_unitid, 0, link_offset(side), 32'h0000_0100 | 32'(value) << 1, 1);
+    flood_timed_request(side, p, lead, distance);
+    board.cfg.record_crc_error(side);
+    wait_answered(p);
+    cycles(FLOOD_DOWN_CYCLES);
+    partners[side].flood_open = 0;
+    down = partners[side].downs != downs;
+    if (down)
+      wait_links_up();
+    partners[side].expect_down = 0;
+    wait_quiet();
+    wait_far_stomp(side, 0);
+    read_crc_error(side, crc_error);
+    if (distance != NO_DISTANCE)
+      shift = distance - lead;
+  endtask
+
+  // A read of the register against a CRC error with CrcFlood set. It returns the register as before the error, with
+  // CrcErr set and InitComplete clear, or with LinkFail set as well; any other response is unexpected.
+  task automatic flood_read_trial(int side, int wanted, inout int shift, output int distance, output int state);
+    packet p;
+    logic [31:0] unchanged;
+    logic [31:0] recorded;
+    logic [31:0] seen;
+    int lead = wanted - shift;
+    p = write_crc_flood(side, 1, 32'h0000_0110);
+    wait_answered(p);
+    wait_quiet();
+    unchanged = board.cfg.link_register(side);
+    recorded = unchanged & ~32'h0000_0020 | 32'h0000_0100;
+    if (unchanged[23:16] != 8'hFF)
+      recorded[23:16] = unchanged[23:16] + 8'd1;
+    board.read_choices = '{unchanged, recorded, recorded | 32'h0000_0010};
+    board.read_choices_offset = link_offset(side);
+    partners[1 - side].stomp_tokens++;
+    p = config_request(CMD_RD, board.cfg.base_unitid, 0, link_offset(side), 32'h0, 1);
+    flood_timed_request(side, p, lead, distance);
+    board.cfg.record_crc_error(side);
+    wait_answered(p);
+    seen = board.read_result(p);
+    state = seen == unchanged ? 0 : seen == recorded ? 1 : 2;
+    while (partners[side].flood_down_by > 0)
+      cycles(1);
+    wait_links_up();
+    wait_quiet();
+    wait_far_stomp(side, 0);
+    if (distance != NO_DISTANCE)
+      shift = distance - lead;
+  endtask
+
+  // The cycle rule of CrcFlood on one side, judged at the pins. Requests are dated against the local port, and a CRC
+  // error is recorded a fixed number of cycles after its CRC dword reaches the receive pins, so the distance d from
+  // the reference beat to the bad CRC dword moves R against the request's cycle by whole cycles.
+  //
+  // Writes: a write in W clears CrcErr unless the error is recorded in W or later, and sets the new value for errors
+  // recorded in W + 1 or later. Writes of 1 bisect the step of CrcErr (step: the least d that leaves it set). Then
+  // writes of 1 and of 0 at step - 1, step and step + 1 must give the old value, the old value with CrcErr set, and
+  // the new value.
+  //
+  // Reads: CrcErr and InitComplete change from R + 1 and LinkFail from R + 2, so the read returns the register before
+  // the error for d at the step or above, with CrcErr set and InitComplete clear one cycle below, and with LinkFail set
+  // too further below.
+  task automatic flood_cycle_rule(int side);
+    int shift;
+    int distance;
+    int low;
+    int high;
+    int wanted;
+    int state;
+    bit down;
+    bit crc_error;
+    bit value;
+    bit below;
+    int trial_value[$];
+    int trial_distance[$];
+    bit trial_down[$];
+    bit trial_error[$];
+    bit placed[2][3];
+
+    // writes of 1: the step of CrcErr
+    low = NO_DISTANCE;
+    high = NO_DISTANCE;
+    for (int trial = 0; trial < 16; trial++) begin
+      if (high == NO_DISTANCE)
+        wanted = 40;
+      else if (low == NO_DISTANCE)
+        wanted = -40;
+      else if (high - low > 1)
+        wanted = (low + high) / 2;
+      else
+        break;
+      flood_write_trial(side, 1, wanted, shift, distance, down, crc_error);
+      if (distance == NO_DISTANCE)
+        return;
+      trial_value.push_back(1);
+      trial_distance.push_back(distance);
+      trial_down.push_back(down);
+      trial_error.push_back(crc_error);
+      if (crc_error && (high == NO_DISTANCE || distance < high))
+        high = distance;
+      if (!crc_error && (low == NO_DISTANCE || distance > low))
+        low = distance;
+    end
+    if (low == NO_DISTANCE || high == NO_DISTANCE || high - low != 1) begin
+      fail($sformatf("side %s: writes of CrcFlood left CrcErr clear up to %0d and set from %0d cycles", side_name(side),
+                     low, high));
+      return;
+    end
+
+    // both values at the three distances around the step
+    foreach (trial_distance[i])
+      if (trial_distance[i] >= high - 1 && trial_distance[i] <= high + 1)
+        placed[1][trial_distance[i] - high + 1] = 1;
+    for (int trial = 0; trial < 24; trial++) begin
+      value = trial % 2 == 0;
+      wanted = high - 1 + (trial / 2) % 3;
+      if (placed[value][wanted - high + 1])
+        continue;
+      flood_write_trial(side, value, wanted, shift, distance, down, crc_error);
+      if (distance == NO_DISTANCE)
+        return;
+      trial_value.push_back(value);
+      trial_distance.push_back(distance);
+      trial_down.push_back(down);
+      trial_error.push_back(crc_error);
+      if (distance >= high - 1 && distance <= high + 1)
+        placed[value][distance - high + 1] = 1;
+    end
+    for (int v = 0; v < 2; v++)
+      for (int k = 0; k < 3; k++)
+        if (!placed[v][k])
+          fail($sformatf("side %s: no write of %0d to CrcFlood placed %0d cycles from the step", side_name(side), v,
+                         k - 1));
+    foreach (trial_value[i])
+      if (trial_error[i] != (trial_distance[i] >= high) ||
+          trial_down[i] != (trial_distance[i] >= high + 1 ? trial_value[i] == 1 : trial_value[i] == 0))
+        fail($sformatf("side %s: a write of %0d to CrcFlood %0d cycles from the step left the link %s and CrcErr %0d",
+                       side_name(side), trial_value[i], trial_distance[i] - high, trial_down[i] ? "down" : "up",
+                       trial_error[i]));
+    note($sformatf("side %s: %0d writes of CrcFlood, the step of CrcErr at %0d cycles from the beat", side_name(side),
+                   trial_value.size(), high));
+
+    // reads: the step from the register before the error, and one read two cycles below it
+    low = NO_DISTANCE;
+    high = NO_DISTANCE;
+    below = 0;
+    trial_distance.delete();
+    trial_value.delete();
+    for (int trial = 0; trial < 20; trial++) begin
+      if (high == NO_DISTANCE)
+        wanted = 40;
+      else if (low == NO_DISTANCE)
+        wanted = -40;
+      else if (high - low > 1)
+        wanted = (low + high) / 2;
+      else if (!below)
+        wanted = high - 2;
+      else
+        break;
+      flood_read_trial(side, wanted, shift, distance, state);
+      if (distance == NO_DISTANCE)
+        return;
+      trial_distance.push_back(distance);
+      trial_value.push_back(state);
+      if (state == 0 && (high == NO_DISTANCE || distance < high))
+        high = distance;
+      if (state != 0 && (low == NO_DISTANCE || distance > low))
+        low = distance;
+      below = 0;
+      foreach (trial_distance[i])
+        below |= high != NO_DISTANCE && trial_distance[i] == high - 2;
+    end
+    if (low == NO_DISTANCE || high == NO_DISTANCE || high - low != 1 || !below) begin
+      fail($sformatf("side %s: reads against a CRC error found no step (%0d and %0d cycles)", side_name(side), low,
+                     high));
+      return;
+    end
+    foreach (trial_value[i])
+      if (trial_value[i] != (trial_distance[i] >= high ? 0 : trial_distance[i] == high - 1 ? 1 : 2))
+        fail($sformatf("side %s: a read %0d cycles from the step returned the register %s", side_name(side),
+                       trial_distance[i] - high, trial_value[i] == 0 ? "before the error" :
+                       trial_value[i] == 1 ? "with CrcErr set and InitComplete clear" : "with LinkFail set as well"));
+    note($sformatf("side %s: %0d reads, the step of the register at %0d cycles from the beat", side_name(side),
+                   trial_value.size(), high));
+  endtask
+
+  task automatic test_crc_flood_rule();
+    responders(1);
+    flood_cycle_rule(SIDE_B);
+
+    // side A's requests come from side B, so that its link going down loses none of them
+    void'(cfg_write(SIDE_A, 8'h40, 32'(board.cfg.base_unitid) << 16 | 32'h1 << 26));
+    wait_quiet();
+    flood_cycle_rule(SIDE_A);
+    void'(cfg_write(SIDE_B, 8'h40, 32'(board.cfg.base_unitid) << 16));
+    wait_quiet();
+    set_crc_flood(SIDE_A, 0);
+    set_crc_flood(SIDE_B, 0);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1855,11 +2359,14 @@
     endcase
   endtask
 
-  // CRC force runs start from the state that another run leaves
+  // CRC force and CRC flood runs start from the state that another run leaves
   task automatic run_next(string name);
     case (name)
       "crc_force": test_crc_force();
       "crc_force_resets": test_crc_force_resets();
+      "crc_flood": test_crc_flood();
+      "crc_flood_resets": test_crc_flood_resets();
+      "crc_flood_rule": test_crc_flood_rule();
       default: fail($sformatf("unknown run %s to follow", name));
     endcase
   endtask
diff -ruN a/tb/htt_bench.sv b/tb/htt_bench.sv
--- a/tb/htt_bench.sv
+++ b/tb/htt_bench.sv
@@ -13,6 +13,10 @@
   localparam int LINK_GUARD_CYCLES = 48;
   localparam int LOSS_WAIT_CYCLES = 1000;
 
+  // bound from a bad CRC dword at the receive pins, with CrcFlood set, to the first DOWN dword at the partner (about
+  // ten cycles in the RTL)
+  localparam int FLOOD_DOWN_CYCLES = 24;
+
   // reporting
   int errors;
   bit x_checking;
@@ -150,6 +154,10 @@
     int order_sources[$];
     expect_item recent[$];
 
+    // values that the next read of one register may return, where the bench leaves its state open
+    logic [31:0] read_choices[$];
+    logic [7:0] read_choices_offset;
+
     function new(logic [2:0] units);
       cfg = new(units);
       link_change[0] = -1.0e9;
@@ -227,8 +235,18 @@
         add_item(o, pkt, PORT_LOCAL, STREAM_LOCAL + side, group++, 0);
       if (route.config_regs && !o.forbidden) begin
         response = config_access(pkt, cfg);
-        if (response != null)
+        if (response != null && pkt.cmd() == CMD_RD && pkt.count() == 0 && read_choices.size() > 0 &&
+            pkt.config_offset() == read_choices_offset) begin
+          foreach (read_choices[i]) begin
+            response = make_response(CMD_RDR, pkt.unitid(), pkt.srctag(), 0, 0, 0, 0);
+            response.data.push_back(read_choices[i]);
+            add_item(o, response, side, STREAM_CONFIG + side, group, 0);
+          end
+          group++;
+          read_choices.delete();
+        end else if (response != null) begin
           add_item(o, response, side, STREAM_CONFIG + side, group++, 0);
+        end
       end
       o.groups = group;
       return o;
@@ -508,6 +526,16 @@
             pending[s][i].in_doubt = 1;
     endfunction
 
+    // the receiver takes no dword from here on, so packets of the side that have not ended may be lost or aborted
+    function void receive_cut(int side);
+      foreach (open[i])
+        if (open[i].source == side && !open[i].ended) begin
+          open[i].may_lose = 1;
+          open[i].may_abort = 1;
+        end
+      receive_blocked[side] = 1;
+    endfunction
+
     // everything in the core is gone
     function void core_lost();
       core_lost_at = $realtime;
@@ -527,6 +555,29 @@
       return 0;
     endfunction
 
+    function bit departed_whole(packet p);
+      for (int i = history.size() - 1; i >= 0; i--)
+        if (history[i].pkt == p) begin
+          foreach (history[i].items[k])
+            if (history[i].items[k].departed && !history[i].items[k].aborted)
+              return 1;
+          return 0;
+        end
+      return 0;
+    endfunction
+
+    // the data of the response that left for a read of the tunnel's registers, X while none has left
+    function logic [31:0] read_result(packet request);
+      for (int i = history.size() - 1; i >= 0; i--)
+        if (history[i].pkt == request) begin
+          foreach (history[i].items[k])
+            if (history[i].items[k].departed && history[i].items[k].pkt.data.size() > 0)
+              return history[i].items[k].pkt.data[0];
+          return 'x;
+        end
+      return 'x;
+    endfunction
+
     // the tunnel's side of the link goes down before the partner can see it
     function void tunnel_link_down(int side);
       link_change[side] = now_ns;
@@ -786,6 +837,24 @@
     packet ended_packet;
     realtime ended_at;
 
+    // bad CRC dwords sent to the tunnel, and the link downs that CrcFlood makes of them
+    link_partner other;
+    bit force_own_crc;
+    bit flood_open;
+    int bad_crcs_sent;
+    realtime bad_crc_at;
+    realtime crc_sent_at;
+    realtime up_at;
+    int crcs_since_up;
+    int downs;
+    realtime flood_down_by;
+
+    // the next packet starts at this place of the window, so that a CRC dword follows a set number of its dwords
+    int aligned_start = -1;
+    bit aligned_bad_crc;
+    packet aligned_packet;
+    realtime aligned_end_at;
+
     function new(int side, realtime phase);
       this.side = side;
       this.phase = phase;
@@ -839,8 +908,10 @@
       rx.go_down();
       rx.frame = link_receiver::FRAME_IDLE;
       sync_sent = 0;
+      flood_down_by = 0;
       if (link_is_up) begin
         link_is_up = 0;
+        downs++;
         board.partner_link(side, 0);
       end
       clear_link_state();
@@ -850,6 +921,8 @@
       if (link_is_up || !up())
         return;
       link_is_up = 1;
+      up_at = now;
+      crcs_since_up = 0;
       if (force_state == FORCE_FREE)
         force_state = FORCE_OFF;
       if (verbose)
@@ -905,6 +978,14 @@
       c = p.chan();
       if (!inject_overflow && (held_cmd[c] == 0 || (p.has_data() && held_data[c] == 0)))
         return;
+      if (aligned_start >= 0 && !(tx.crc_pending && tx.window_count == aligned_start))
+        return;
+      if (aligned_start >= 0) begin
+        aligned_start = -1;
+        aligned_packet = p;
+        inject_crc |= aligned_bad_crc;
+        aligned_bad_crc = 0;
+      end
       if (held_cmd[c] > 0)
         held_cmd[c]--;
       if (p.has_data() && held_data[c] > 0)
@@ -931,8 +1012,16 @@
         go_down("receiver not up 255 dwords after the transmitter");
         return tx.training_word(held_down, rx.sync_seen);
       end
+      if (flood_down_by > 0 && now > flood_down_by) begin
+        fail($sformatf("side %s link stayed up after a CRC error with CrcFlood set", side_name(side)));
+        flood_down_by = 0;
+      end
       if (tx.crc_due()) begin
-        word = tx.crc_word(0, inject_crc);
+        word = tx.crc_word(force_own_crc, inject_crc);
+        crc_sent_at = now;
+        crcs_since_up++;
+        if (force_own_crc || inject_crc)
+          bad_crc_sent();
         inject_crc = 0;
         return word;
       end
@@ -990,6 +1079,8 @@
         board.packet_end(sending_origin, now + 4 * BYTE_TIME);
         ended_packet = sending;
         ended_at = now + 4 * BYTE_TIME;
+        if (sending == aligned_packet)
+          aligned_end_at = ended_at;
         sending = null;
         sending_origin = null;
       end
@@ -1198,6 +1289,30 @@
         judge_window(window - 1);
     endfunction
 
+    // The partner's own CrcForce records an error at the tunnel for every window and stomps the far side's next CRC
+    // dword. Unless the bench leaves CrcFlood open, the model decides whether the link goes down.
+    function void bad_crc_sent();
+      bad_crcs_sent++;
+      bad_crc_at = now;
+      if (force_own_crc) begin
+        board.cfg.record_crc_error(side);
+        other.stomp_tokens++;
+      end
+      if (!flood_open && board.cfg.crc_error_takes_link_down(side))
+        flood_point();
+    endfunction
+
+    // the tunnel takes no dword after the bad CRC dword, and its link goes down
+    function void flood_point();
+      if (verbose)
+        note($sformatf("side %s bad CRC dword with CrcFlood set", side_name(side)));
+      expect_down = 1;
+      flood_down_by = now + FLOOD_DOWN_CYCLES * core_period;
+      board.receive_cut(side);
+      board.tunnel_link_down(side);
+      board.transmit_lost(side, 0);
+    endfunction
+
     // a write of CrcForce: a change takes effect between the write's arrival and its TDONE
     function void force_written(bit value, packet write);
       if (value == force_bit)
