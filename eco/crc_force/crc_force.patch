diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -38,7 +38,8 @@
   output logic [19:0] cfg_win0_base,
   output logic [19:0] cfg_win0_limit,
   output logic [19:0] cfg_win1_base,
-  output logic [19:0] cfg_win1_limit
+  output logic [19:0] cfg_win1_limit,
+  output logic [1:0] crc_force
 );
 
   localparam logic [5:0] OFFSET_ID = 6'h00;
@@ -102,8 +103,8 @@
       OFFSET_CLASS: read_value = {24'h068000, 8'h00};
       OFFSET_CAP_POINTER: read_value = 32'h0000_0040;
       OFFSET_CAPABILITY: read_value = {5'd0, cfg_upstream_b, 2'd0, cfg_units, cfg_base_unitid, 8'h00, 8'h08};
-      OFFSET_LINK_A: read_value = {8'd0, crc_count[0], 6'd0, prot_err[0], crc_err[0], 1'b0, cfg_eoc[0], link_up[0], link_fail[0], 4'd0};
-      OFFSET_LINK_B: read_value = {8'd0, crc_count[1], 6'd0, prot_err[1], crc_err[1], 1'b0, cfg_eoc[1], link_up[1], link_fail[1], 4'd0};
+      OFFSET_LINK_A: read_value = {8'd0, crc_count[0], 6'd0, prot_err[0], crc_err[0], 1'b0, cfg_eoc[0], link_up[0], link_fail[0], crc_force[0], 3'd0};
+      OFFSET_LINK_B: read_value = {8'd0, crc_count[1], 6'd0, prot_err[1], crc_err[1], 1'b0, cfg_eoc[1], link_up[1], link_fail[1], crc_force[1], 3'd0};
       OFFSET_WIN0_BASE: read_value = {12'd0, cfg_win0_base};
       OFFSET_WIN0_LIMIT: read_value = {12'd0, cfg_win0_limit};
       OFFSET_WIN1_BASE: read_value = {12'd0, cfg_win1_base};
@@ -128,11 +129,14 @@
       prot_err <= 2'b00;
       crc_count[0] <= 8'd0;
       crc_count[1] <= 8'd0;
+      crc_force <= 2'b00;
     end else begin
       link_up_q <= link_up;
       for (int s = 0; s < 2; s++) begin
-        if (link_write[s])
+        if (link_write[s]) begin
           cfg_eoc[s] <= config_req_data[6];
+          crc_force[s] <= config_req_data[3];
+        end
         link_fail[s] <= (link_up_q[s] && !link_up[s]) || (link_fail[s] && !(link_write[s] && config_req_data[4]));
         crc_err[s] <= crc_event[s] || (crc_err[s] && !(link_write[s] && config_req_data[8]));
         prot_err[s] <= prot_event[s] || (prot_err[s] && !(link_write[s] && config_req_data[9]));
diff -ruN a/rtl/frombork_htt.sv b/rtl/frombork_htt.sv
--- a/rtl/frombork_htt.sv
+++ b/rtl/frombork_htt.sv
@@ -136,6 +136,7 @@
   logic linkb_up;
   logic stompa;
   logic stompb;
+  logic [1:0] crc_force;
   logic [35:0] txa_word;
   logic [35:0] txb_word;
   logic txa_phase;
@@ -552,6 +553,7 @@
     .rx_up(rxa_up),
     .rx_sync_seen(rxa_sync_seen),
     .stomp(stompa),
+    .crc_force(crc_force[0]),
     .tx_up(txa_up),
     .tx_word(txa_word),
     .tx_phase(txa_phase)
@@ -588,6 +590,7 @@
     .rx_up(rxb_up),
     .rx_sync_seen(rxb_sync_seen),
     .stomp(stompb),
+    .crc_force(crc_force[1]),
     .tx_up(txb_up),
     .tx_word(txb_word),
     .tx_phase(txb_phase)
@@ -724,7 +727,8 @@
     .cfg_win0_base(cfg_win0_base),
     .cfg_win0_limit(cfg_win0_limit),
     .cfg_win1_base(cfg_win1_base),
-    .cfg_win1_limit(cfg_win1_limit)
+    .cfg_win1_limit(cfg_win1_limit),
+    .crc_force(crc_force)
   );
 
 endmodule
diff -ruN a/rtl/tx_link.sv b/rtl/tx_link.sv
--- a/rtl/tx_link.sv
+++ b/rtl/tx_link.sv
@@ -20,6 +20,7 @@
   input  logic rx_up,
   input  logic rx_sync_seen,
   input  logic stomp,
+  input  logic crc_force,
   output logic tx_up,
   output logic [35:0] tx_word,
   output logic tx_phase
@@ -264,7 +265,7 @@
       crc_slot <= 1'b0;
       stomp_pending <= 1'b0;
     end else begin
-      stomp_pending <= stomp || (stomp_pending && !send_crc);
+      stomp_pending <= stomp || crc_force || (stomp_pending && !send_crc);
       if (!tx_up) begin
         window_position <= '0;
         first_window <= 1'b1;
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,9 +49,9 @@
       "+test=config",
       "+test=local",
       "+test=insertion",
-      "+test=errors",
+      "+test=errors +then=crc_force",
       "+test=end_of_chain",
-      "+test=resets +seed=3 +verilator+rand+reset+2",
+      "+test=resets +seed=3 +verilator+rand+reset+2 +then=crc_force_resets",
       "+test=reset_forward",
       "+test=reset_claim",
       "+test=reset_fifo"
diff -ruN a/model/htt_model.sv b/model/htt_model.sv
--- a/model/htt_model.sv
+++ b/model/htt_model.sv
@@ -258,6 +258,7 @@
     bit link_fail[2];
     bit init_complete[2];
     bit end_of_chain[2];
+    bit crc_force[2];
     bit crc_error[2];
     bit protocol_error[2];
     int crc_errors[2];
@@ -276,6 +277,7 @@
         link_fail[s] = 0;
         init_complete[s] = 0;
         end_of_chain[s] = 0;
+        crc_force[s] = 0;
         crc_error[s] = 0;
         protocol_error[s] = 0;
         crc_errors[s] = 0;
@@ -290,7 +292,7 @@
 
     function logic [31:0] link_register(int side);
       return {8'd0, 8'(crc_errors[side]), 6'd0, protocol_error[side], crc_error[side], 1'b0, end_of_chain[side],
-              init_complete[side], link_fail[side], 4'd0};
+              init_complete[side], link_fail[side], crc_force[side], 3'd0};
     endfunction
 
     function logic [31:0] read(logic [7:0] offset);
@@ -322,6 +324,7 @@
           if (value[4])
             link_fail[side] = 0;
           end_of_chain[side] = value[6];
+          crc_force[side] = value[3];
           if (value[8])
             crc_error[side] = 0;
           if (value[9])
diff -ruN a/tb/htt_bench.sv b/tb/htt_bench.sv
--- a/tb/htt_bench.sv
+++ b/tb/htt_bench.sv
@@ -770,6 +770,22 @@
     bit window_fill[int];
     bit window_explained[int];
 
+    // CrcForce of the tunnel's transmitter on this side, as the bench wrote it
+    typedef enum int {FORCE_OFF, FORCE_SETTING, FORCE_ON, FORCE_CLEARING, FORCE_FREE} force_e;
+    force_e force_state;
+    bit force_bit;
+    packet force_write;
+    int force_stomps;
+    int force_after_answer;
+    int crc_dwords;
+    int crc_errors_seen;
+
+    // the last CRC dwords at the pins and the end of the last packet sent, for the cycle rule of CrcForce
+    realtime crc_times[$];
+    bit crc_stomps[$];
+    packet ended_packet;
+    realtime ended_at;
+
     function new(int side, realtime phase);
       this.side = side;
       this.phase = phase;
@@ -799,6 +815,8 @@
       window_crc.delete();
       window_fill.delete();
       window_explained.delete();
+      crc_times.delete();
+      crc_stomps.delete();
     endfunction
 
     // link down as seen or caused by this partner
@@ -832,6 +850,8 @@
       if (link_is_up || !up())
         return;
       link_is_up = 1;
+      if (force_state == FORCE_FREE)
+        force_state = FORCE_OFF;
       if (verbose)
         note($sformatf("side %s link up", side_name(side)));
       for (int c = 0; c < 3; c++) begin
@@ -968,6 +988,8 @@
       end
       if (send_index == sending.total_dwords()) begin
         board.packet_end(sending_origin, now + 4 * BYTE_TIME);
+        ended_packet = sending;
+        ended_at = now + 4 * BYTE_TIME;
         sending = null;
         sending_origin = null;
       end
@@ -1148,21 +1170,92 @@
 
     function void crc_checked(rx_event_e event_kind);
       int window = rx.checked_window;
+      bit forced;
+      crc_dwords++;
+      if (event_kind != RX_CRC_GOOD)
+        crc_errors_seen++;
+      crc_times.push_back(now);
+      crc_stomps.push_back(event_kind == RX_CRC_STOMPED);
+      if (crc_times.size() > 8) begin
+        crc_times.pop_front();
+        crc_stomps.pop_front();
+      end
       if (event_kind == RX_CRC_BAD) begin
         fail($sformatf("side %s sent a wrong CRC for window %0d", side_name(side), window));
         return;
       end
+      forced = force_check(event_kind == RX_CRC_STOMPED, window);
       window_crc[window] = event_kind == RX_CRC_STOMPED ? 2 : 1;
       if (event_kind == RX_CRC_STOMPED) begin
         if (!window_fill.exists(window) && stomp_tokens > 0) begin
           stomp_tokens--;
           window_explained[window] = 1;
         end
+        if (forced)
+          window_explained[window] = 1;
       end
       if (window > 0)
         judge_window(window - 1);
     endfunction
 
+    // a write of CrcForce: a change takes effect between the write's arrival and its TDONE
+    function void force_written(bit value, packet write);
+      if (value == force_bit)
+        return;
+      force_bit = value;
+      force_write = write;
+      force_state = value ? FORCE_SETTING : FORCE_CLEARING;
+      force_stomps = 0;
+      force_after_answer = 0;
+    endfunction
+
+    // core_rst_n clears the bit, and a CRC dword may still be on its way out
+    function void force_reset();
+      force_bit = 0;
+      if (force_state != FORCE_OFF)
+        force_state = FORCE_FREE;
+    endfunction
+
+    // while the bit is 1 every CRC dword is stomped; once the bit is cleared, the first CRC dword after the write is
+    // still stomped, at most one after its TDONE, and none after a good one. Returns 1 where the bit explains a stomp.
+    function bit force_check(bit stomped, int window);
+      if (force_state == FORCE_SETTING && board.departed_packet(force_write))
+        force_state = FORCE_ON;
+      case (force_state)
+        FORCE_OFF: return 0;
+        FORCE_FREE: return stomped;
+        FORCE_ON: begin
+          if (!stomped)
+            fail($sformatf("side %s sent a good CRC for window %0d while CrcForce was set", side_name(side), window));
+          return stomped;
+        end
+        FORCE_SETTING: begin
+          if (force_stomps > 0 && !stomped)
+            fail($sformatf("side %s sent a good CRC for window %0d after a stomped one while CrcForce was being set",
+                           side_name(side), window));
+          if (stomped)
+            force_stomps++;
+          return stomped;
+        end
+        default: begin
+          if (!stomped) begin
+            if (force_stomps == 0)
+              fail($sformatf("side %s sent a good CRC for window %0d, the first after the write that cleared CrcForce",
+                             side_name(side), window));
+            force_state = FORCE_OFF;
+            return 0;
+          end
+          force_stomps++;
+          if (board.departed_packet(force_write))
+            force_after_answer++;
+          if (force_after_answer > 1)
+            fail($sformatf("side %s stomped the CRC of window %0d, the second after the TDONE that cleared CrcForce",
+                           side_name(side), window));
+          return 1;
+        end
+      endcase
+    endfunction
+
     function void judge_window(int window);
       if (!window_crc.exists(window))
         return;
@@ -1261,6 +1354,7 @@
     bit hold[3];
     int held[3];
     int ready_percent;
+    realtime last_end_taken;
     bit responder;
     bit spurious_credits;
     packet receiving;
@@ -1438,8 +1532,11 @@
       // stable until accepted
       if (last_valid && !last_ready && !cred_init && (!out_valid || beat != last_beat))
         fail("loc_out beat changed before it was accepted");
-      if (out_valid && out_ready && !cred_init)
+      if (out_valid && out_ready && !cred_init) begin
         take_beat();
+        if (out_eop)
+          last_end_taken = now_ns;
+      end
       last_valid = out_valid;
       last_beat = beat;
       last_ready = out_ready;
diff -ruN a/tb/frombork_htt_tb.sv b/tb/frombork_htt_tb.sv
--- a/tb/frombork_htt_tb.sv
+++ b/tb/frombork_htt_tb.sv
@@ -61,6 +61,7 @@
 
   real period_ns;
   string test_name;
+  string then_name;
   int seed;
   bit traffic;
   bit filling;
@@ -403,6 +404,9 @@
     if (core)
       board.core_lost();
     for (int s = 0; s < 2; s++)
+      if (core)
+        partners[s].force_reset();
+    for (int s = 0; s < 2; s++)
       if (affected[s]) begin
         board.receive_lost(s, $realtime);
         board.receive_blocked[s] = 1;
@@ -874,7 +878,7 @@
     void'(cfg_write(SIDE_A, 8'h00, 32'h0));
     void'(cfg_write(SIDE_A, 8'h08, 32'hFFFF_FFFF));
     void'(cfg_write(SIDE_A, 8'h60, 32'hFFFF_FFFF));
-    void'(cfg_write(SIDE_A, 8'h44, 32'hFFFF_FFBF));
+    void'(cfg_write(SIDE_A, 8'h44, 32'hFFFF_FFB7));
     wait_quiet();
     foreach (offsets[i])
       void'(cfg_read(SIDE_A, offsets[i]));
@@ -1484,21 +1488,355 @@
     endcase
   endtask
 
-  initial begin
-    core_rst_n = 0;
-    tx_rst_n = 0;
-    rxa_rst_n = 0;
-    rxb_rst_n = 0;
-    test_mode = 0;
-    scan_en = 0;
-    scan_in = '0;
-    loc_cfg_units = UNITS;
+  // CrcForce of one side, written from the upstream side; the partners follow the bit from the write on
+  function automatic packet write_crc_force(int side, bit value, logic [31:0] others = 32'h0);
+    packet p;
+    p = cfg_write(board.cfg.upstream(), side == SIDE_A ? 8'h44 : 8'h48, others & ~32'h8 | 32'(value) << 3);
+    partners[side].force_written(value, p);
+    return p;
+  endfunction
+
+  task automatic wait_answered(packet p, int limit = 3000);
+    int waited;
+    while (!board.departed_packet(p) && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    if (!board.departed_packet(p))
+      fail($sformatf("no response to %s", p.describe()));
+  endtask
+
+  task automatic wait_crc_dwords(int side, int count, int limit = 600);
+    int target = partners[side].crc_dwords + count;
+    for (int i = 0; i < limit && partners[side].crc_dwords < target; i++)
+      cycles(1);
+    if (partners[side].crc_dwords < target)
+      fail($sformatf("side %s sent no CRC dword in %0d cycles", side_name(side), limit));
+  endtask
+
+  // every window of a forced side is reported by its partner as one CRC error, and none of the other side
+  task automatic check_forced_windows(bit forced[2], int span);
+    int dwords[2];
+    int reported[2];
+    for (int s = 0; s < 2; s++) begin
+      dwords[s] = partners[s].crc_dwords;
+      reported[s] = partners[s].crc_errors_seen;
+    end
+    cycles(span);
+    for (int s = 0; s < 2; s++) begin
+      dwords[s] = partners[s].crc_dwords - dwords[s];
+      reported[s] = partners[s].crc_errors_seen - reported[s];
+      if (dwords[s] < span / (CRC_WINDOW + 1) - 1)
+        fail($sformatf("side %s sent %0d CRC dwords in %0d cycles", side_name(s), dwords[s], span));
+      if (reported[s] != (forced[s] ? dwords[s] : 0))
+        fail($sformatf("partner %s reported %0d CRC errors for %0d windows with CrcForce %0d", side_name(s),
+                       reported[s], dwords[s], forced[s]));
+    end
+  endtask
+
+  function automatic void check_force_off(int side);
+    if (partners[side].force_state != link_partner::FORCE_OFF)
+      fail($sformatf("side %s did not return to good CRC dwords after CrcForce was cleared", side_name(side)));
+  endfunction
+
+  // set and cleared on the chosen sides in mid-traffic
+  task automatic force_in_traffic(bit side_a, bit side_b);
+    bit forced[2];
+    packet writes[2];
+    forced[SIDE_A] = side_a;
+    forced[SIDE_B] = side_b;
+    start_traffic(1, 30);
+    cycles(100 + random.below(200));
+    for (int s = 0; s < 2; s++)
+      if (forced[s])
+        writes[s] = write_crc_force(s, 1);
+    for (int s = 0; s < 2; s++)
+      if (forced[s])
+        wait_answered(writes[s]);
+    check_forced_windows(forced, 8 * (CRC_WINDOW + 1));
+    void'(cfg_read(board.cfg.upstream(), 8'h44));
+    void'(cfg_read(board.cfg.upstream(), 8'h48));
+    for (int s = 0; s < 2; s++)
+      if (forced[s])
+        writes[s] = write_crc_force(s, 0);
+    for (int s = 0; s < 2; s++)
+      if (forced[s])
+        wait_answered(writes[s]);
+    cycles(3 * (CRC_WINDOW + 1));
+    for (int s = 0; s < 2; s++)
+      check_force_off(s);
     traffic = 0;
-    filling = 0;
-    #0.05;
-    note($sformatf("run %s, seed %0d, partner phases %0.3f and %0.3f ns", test_name, seed, partners[SIDE_A].phase,
-                   partners[SIDE_B].phase));
-    case (test_name)
+    wait_quiet();
+  endtask
+
+  // The write that clears the bit is sent just after a CRC dword, so that its TDONE is back before the next one. That
+  // next CRC dword is still stomped, and the one after it is good.
+  task automatic force_clear_exact(int side);
+    packet p;
+    int seen;
+    p = write_crc_force(side, 1);
+    wait_answered(p);
+    wait_crc_dwords(side, 2);
+    p = write_crc_force(side, 0);
+    seen = partners[side].crc_dwords;
+    wait_answered(p);
+    if (partners[side].crc_dwords != seen)
+      fail($sformatf("the write that cleared CrcForce %s took longer than a window", side_name(side)));
+    wait_crc_dwords(side, 2);
+    if (partners[side].force_stomps != 1)
+      fail($sformatf("side %s stomped %0d CRC dwords after the write that cleared CrcForce, not one",
+                     side_name(side), partners[side].force_stomps));
+    check_force_off(side);
+    wait_quiet();
+  endtask
+
+  // A write of CrcForce into the idle tunnel behind a hub packet that loc_out_ready holds back, so that the write is
+  // performed a fixed number of cycles after the hub takes that packet's last beat (Interface specification, CRC
+  // force). The hub takes it about `lead` cycles before a CRC dword of the side leaves. Returns the whole cycles from
+  // the last beat to the first CRC dword after it at the transmit pins, and whether that dword and the next were
+  // stomped.
+  task automatic force_timed_write(int side, bit value, int lead, output int distance, output bit stomped[2]);
+    int upstream = board.cfg.upstream();
+    realtime window = (CRC_WINDOW + 1) * period_ns;
+    longint period_ps = longint'(period_ns * 1000.0);
+    realtime due;
+    realtime released;
+    packet p;
+    int first;
+    int waited;
+    distance = -1;
+    stomped = '{0, 0};
+
+    // the hub packet first, then the write behind it
+    hub.ready_percent = 0;
+    cycles(2);
+    void'(cfg_write(upstream, 8'h10, 32'h0, 1, 1, 5'(board.cfg.base_unitid + 1)));
+    p = write_crc_force(side, value);
+    while (partners[upstream].ended_packet != p && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    if (partners[upstream].ended_packet != p) begin
+      fail($sformatf("partner %s did not send %s", side_name(upstream), p.describe()));
+      hub.ready_percent = 100;
+      return;
+    end
+
+    // the write's dwords reach the local port while the hub packet waits
+    cycles(40);
+
+    // release in the middle of a cycle, so that loc_out_ready rises at the next edge
+    wait_crc_dwords(side, 1);
+    due = partners[side].crc_times[$] + window;
+    while (due - lead * period_ns < $realtime + period_ns)
+      due += window;
+    #(due - lead * period_ns - $realtime);
+    cycles(1);
+    #(period_ns / 2);
+    released = $realtime;
+    hub.ready_percent = 100;
+    for (waited = 0; waited < 20 && hub.last_end_taken < released; waited++)
+      cycles(1);
+    if (hub.last_end_taken < released) begin
+      fail("the hub packet ahead of a write of CrcForce did not leave on loc_out");
+      return;
+    end
+
+    // the first two CRC dwords after the last beat
+    for (waited = 0; waited < 3 * (CRC_WINDOW + 1); waited++) begin
+      first = -1;
+      foreach (partners[side].crc_times[i])
+        if (first < 0 && partners[side].crc_times[i] > hub.last_end_taken)
+          first = i;
+      if (first >= 0 && first + 1 < partners[side].crc_times.size())
+        break;
+      cycles(1);
+    end
+    if (first < 0 || first + 1 >= partners[side].crc_times.size()) begin
+      fail($sformatf("side %s sent fewer than two CRC dwords after a write of CrcForce", side_name(side)));
+      return;
+    end
+    distance = int'((longint'(partners[side].crc_times[first] * 1000.0) - longint'(hub.last_end_taken * 1000.0))
+                    / period_ps);
+    stomped[0] = partners[side].crc_stomps[first];
+    stomped[1] = partners[side].crc_stomps[first + 1];
+    wait_answered(p);
+    cycles(8);
+  endtask
+
+  function automatic string cycle_name(int offset);
+    if (offset == 0)
+      return "W";
+    return $sformatf("W %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // The cycle rule of CrcForce, seen at the pins. Each write is performed a fixed number of cycles after the hub takes
+  // the last beat of the packet ahead of it, so writes of 1 date W against that beat: the shortest distance at which
+  // they stomp the CRC dword is that of a dword chosen in W + 2, and the longest at which they do not, W + 1. Writes
+  // of 0 are then placed with a CRC dword chosen in W and in W + 1, and the rule gives whether the next is stomped too.
+  task automatic force_cycle_rule(int side);
+    int longest_good = -1;
+    int shortest_stomped = 1000;
+    int shift;
+    int lead;
+    int wanted;
+    int distance;
+    int offset;
+    bit stomped[2];
+    bit value;
+    bit dated;
+    bit at_w;
+    bit after_w;
+    int clear_distances[$];
+    bit clear_next[$];
+    for (int trial = 0; trial < 40 && !(dated && at_w && after_w); trial++) begin
+      value = trial % 2 == 0;
+      dated = shortest_stomped - longest_good == 1;
+
+      // writes of 1 bisect between 2 and 100 cycles, then confirm both sides of the step
+      if (value && shortest_stomped == 1000)
+        wanted = 100;
+      else if (value && longest_good < 0)
+        wanted = 2;
+      else if (value && !dated)
+        wanted = (longest_good + shortest_stomped) / 2;
+      else if (value)
+        wanted = trial % 4 == 0 ? shortest_stomped : longest_good;
+      else if (!dated)
+        wanted = 100;
+      else
+        wanted = shortest_stomped - (at_w ? 1 : 2);
+      lead = wanted - shift;
+      force_timed_write(side, value, lead, distance, stomped);
+      if (distance < 0)
+        return;
+      shift = distance - lead;
+
+      if (value && stomped[0] && distance < shortest_stomped)
+        shortest_stomped = distance;
+      if (value && !stomped[0] && distance > longest_good)
+        longest_good = distance;
+      if (longest_good >= shortest_stomped) begin
+        fail($sformatf("side %s: writes of 1 to CrcForce stomped the CRC dword %0d cycles after the beat, not %0d",
+                       side_name(side), shortest_stomped, longest_good));
+        return;
+      end
+      if (!value) begin
+        clear_distances.push_back(distance);
+        clear_next.push_back(stomped[1]);
+        at_w |= dated && distance == shortest_stomped - 2;
+        after_w |= dated && distance == shortest_stomped - 1;
+      end
+    end
+    if (!(dated && at_w && after_w)) begin
+      fail($sformatf("side %s: the writes of CrcForce did not reach a CRC dword chosen in W and one in W + 1",
+                     side_name(side)));
+      return;
+    end
+    note($sformatf("side %s: CRC dwords %0d cycles after the hub's last beat are chosen in W, %0d writes of 0 checked",
+                   side_name(side), shortest_stomped - 2, clear_distances.size()));
+
+    // a CRC dword chosen in W or earlier leaves the stomp armed for the next one
+    foreach (clear_distances[i]) begin
+      offset = clear_distances[i] - shortest_stomped + 2;
+      if (clear_next[i] != (offset <= 0))
+        fail($sformatf("side %s: after a write of 0 to CrcForce with a CRC dword chosen in cycle %s, %s",
+                       side_name(side), cycle_name(offset),
+                       clear_next[i] ? "the next CRC dword was stomped too" : "the next CRC dword was good"));
+    end
+  endtask
+
+  // a CRC error received on the side sets its CrcErr bit, and the far side stomps its next CRC dword
+  task automatic receive_crc_error(int side);
+    partners[side].inject_crc = 1;
+    partners[1 - side].stomp_tokens++;
+    board.cfg.record_crc_error(side);
+    cycles(420);
+    if (partners[1 - side].stomp_tokens != 0)
+      fail($sformatf("no stomped CRC on side %s after a CRC error on side %s", side_name(1 - side), side_name(side)));
+    partners[1 - side].stomp_tokens = 0;
+    wait_quiet();
+  endtask
+
+  // Writes of the bit beside the RW1C bits of its register, each after a CRC error has set CrcErr. A write that sets
+  // the bit leaves CrcErr as it asks, and ones to the RW1C bits with the bit at 0 clear them and the bit.
+  task automatic force_beside_status(int side);
+    logic [7:0] offset = side == SIDE_A ? 8'h44 : 8'h48;
+    packet p;
+    for (int step = 0; step < 2; step++) begin
+      receive_crc_error(side);
+      void'(cfg_read(board.cfg.upstream(), offset));
+      if (step == 0) begin
+        p = write_crc_force(side, 1, 32'h0);
+        wait_answered(p);
+        void'(cfg_read(board.cfg.upstream(), offset));
+        p = write_crc_force(side, 1, 32'h0000_0100);
+      end else begin
+        p = write_crc_force(side, 0, 32'hFFFF_FFB7);
+      end
+      wait_answered(p);
+      void'(cfg_read(board.cfg.upstream(), offset));
+      wait_quiet();
+    end
+    wait_crc_dwords(side, 3);
+    check_force_off(side);
+  endtask
+
+  // each task is called from one place only, because the simulator's build copies a task into every caller
+  task automatic test_crc_force();
+    responders(1);
+    for (int sides = 1; sides <= 3; sides++)
+      force_in_traffic(sides[0], sides[1]);
+    for (int side = 0; side < 2; side++)
+      force_clear_exact(side);
+    for (int side = 0; side < 2; side++)
+      force_cycle_rule(side);
+    for (int side = 0; side < 2; side++)
+      force_beside_status(side);
+  endtask
+
+  // One reset alone in mid-traffic with the bit set on both sides. Once the reset is released, a write of the bit is
+  // the next packet that the upstream partner sends.
+  task automatic force_across_reset(bit core, bit tx, bit rxa, bit rxb);
+    bit forced[2];
+    packet first;
+    int upstream;
+    start_traffic(1, 30);
+    cycles(150 + random.below(150));
+    pulse_resets(core, tx, rxa, rxb, RESET_CYCLES, 1);
+    upstream = board.cfg.upstream();
+    first = config_request(CMD_WRN, board.cfg.base_unitid, 0, 8'h44, 32'h8, 1);
+    partners[upstream].queue.push_front(first);
+    partners[SIDE_A].force_written(1, first);
+    wait_links_up();
+    wait_answered(first);
+    cycles(LINK_GUARD_CYCLES);
+    void'(cfg_read(upstream, 8'h44));
+    void'(cfg_read(upstream, 8'h48));
+    forced[SIDE_A] = 1;
+    forced[SIDE_B] = !core;
+    check_forced_windows(forced, 6 * (CRC_WINDOW + 1));
+    traffic = 0;
+    wait_quiet();
+  endtask
+
+  task automatic test_crc_force_resets();
+    packet writes[2];
+    responders(1);
+    for (int s = 0; s < 2; s++)
+      writes[s] = write_crc_force(s, 1);
+    for (int s = 0; s < 2; s++)
+      wait_answered(writes[s]);
+    for (int k = 0; k < 4; k++)
+      force_across_reset(k == 3, k == 2, k == 0, k == 1);
+    writes[SIDE_A] = write_crc_force(SIDE_A, 0);
+    wait_answered(writes[SIDE_A]);
+    wait_crc_dwords(SIDE_A, 3);
+    check_force_off(SIDE_A);
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "ordering": test_ordering();
       "config": test_config();
@@ -1513,8 +1851,21 @@
       "model_m1": test_model(1);
       "model_m2": test_model(2);
       "model_m3": test_model(3);
-      default: fail($sformatf("unknown run %s", test_name));
+      default: fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  // CRC force runs start from the state that another run leaves
+  task automatic run_next(string name);
+    case (name)
+      "crc_force": test_crc_force();
+      "crc_force_resets": test_crc_force_resets();
+      default: fail($sformatf("unknown run %s to follow", name));
+    endcase
+  endtask
+
+  // traffic drained, then every packet and window judged
+  task automatic final_checks();
     traffic = 0;
     filling = 0;
     wait_quiet(8000, 0);
@@ -1523,6 +1874,32 @@
       partners[s].judge_all_windows();
       if (partners[s].stomp_tokens > 0)
         fail($sformatf("side %s never sent an expected stomped CRC", side_name(s)));
+      if (partners[s].force_state inside {link_partner::FORCE_SETTING, link_partner::FORCE_CLEARING})
+        fail($sformatf("side %s never showed the last write of CrcForce at its pins", side_name(s)));
+    end
+  endtask
+
+  initial begin
+    core_rst_n = 0;
+    tx_rst_n = 0;
+    rxa_rst_n = 0;
+    rxb_rst_n = 0;
+    test_mode = 0;
+    scan_en = 0;
+    scan_in = '0;
+    loc_cfg_units = UNITS;
+    traffic = 0;
+    filling = 0;
+    #0.05;
+    note($sformatf("run %s, seed %0d, partner phases %0.3f and %0.3f ns", test_name, seed, partners[SIDE_A].phase,
+                   partners[SIDE_B].phase));
+    run_test(test_name);
+    final_checks();
+
+    if ($value$plusargs("then=%s", then_name)) begin
+      note($sformatf("then %s", then_name));
+      run_next(then_name);
+      final_checks();
     end
     note($sformatf("%0d packets out on A, %0d on B, %0d on the local port; %0d aborted", board.departed[SIDE_A],
                    board.departed[SIDE_B], board.departed[PORT_LOCAL],
