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
