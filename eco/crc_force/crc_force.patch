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
