diff --git a/rtl/readfield_oam.sv b/rtl/readfield_oam.sv
index 72f6cbd..c230f7c 100644
--- a/rtl/readfield_oam.sv
+++ b/rtl/readfield_oam.sv
@@ -81,6 +81,12 @@ module readfield_oam #(
   logic [MAX_LABEL_OFFSET:0] p0_select;
   logic [7:0]   p0_coarse;
   logic [6:0]   p0_fine;
+  logic         p0_refused;
+
+  // configuration source
+  logic [9:0]   config_source_tunnel;
+  logic         config_source_enable;
+  logic         p1_refused;
 
   // counter access
   logic         p1_valid;
@@ -248,6 +254,8 @@ module readfield_oam #(
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tready   (s_axis_tready),
     .tod_q           (tod_q),
+    .config_source_tunnel (config_source_tunnel),
+    .config_source_enable (config_source_enable),
     .admit_ok        (admit_ok),
     .ctr_cmd_valid   (ctr_cmd_valid),
     .ctr_cmd_taken   (ctr_cmd_taken),
@@ -272,7 +280,8 @@ module readfield_oam #(
     .p0_rx           (p0_rx),
     .p0_select       (p0_select),
     .p0_coarse       (p0_coarse),
-    .p0_fine         (p0_fine)
+    .p0_fine         (p0_fine),
+    .p0_refused      (p0_refused)
   );
 
   rfo_label_scan u_label_scan (
@@ -294,10 +303,12 @@ module readfield_oam #(
     .p0_select      (p0_select),
     .p0_coarse      (p0_coarse),
     .p0_fine        (p0_fine),
+    .p0_refused     (p0_refused),
     .ctr_cmd_op     (ctr_cmd_op),
     .ctr_cmd_index  (ctr_cmd_index),
     .ctr_cmd_wdata  (ctr_cmd_wdata),
     .p1_valid       (p1_valid),
+    .p1_refused     (p1_refused),
     .p1_command     (p1_command),
     .p1_op          (p1_op),
     .p1_index       (p1_index),
@@ -500,7 +511,10 @@ module readfield_oam #(
     .bist_busy      (bist_busy),
     .bist_done      (bist_status_done),
     .bist_fail      (bist_status_fail),
-    .bist_fail_map  (bist_fail_map)
+    .bist_fail_map  (bist_fail_map),
+    .config_refusal (p1_refused),
+    .config_source_tunnel (config_source_tunnel),
+    .config_source_enable (config_source_enable)
   );
 
   rfo_probe_gen u_probe_gen (
diff --git a/rtl/rfo_config.sv b/rtl/rfo_config.sv
index b1bc314..95f33a2 100644
--- a/rtl/rfo_config.sv
+++ b/rtl/rfo_config.sv
@@ -49,7 +49,10 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
   input  logic [2:0]   bist_busy,
   input  logic [2:0]   bist_done,
   input  logic [2:0]   bist_fail,
-  input  logic [20:0]  bist_fail_map
+  input  logic [20:0]  bist_fail_map,
+  input  logic         config_refusal,
+  output logic [9:0]   config_source_tunnel,
+  output logic         config_source_enable
 );
 
   import rfo_pkg::*;
@@ -148,7 +151,8 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
   assign is_fill       = head.code == CMD_FILL;
   assign code_known    = head.code >= CMD_READ && head.code <= CMD_BIST_START;
 
-  assign register_writable = index == REG_CONTROL || index == REG_DROPPED || index == REG_PROBES_SENT;
+  assign register_writable = index == REG_CONTROL || index == REG_DROPPED || index == REG_PROBES_SENT
+                          || index == REG_CONFIG_SOURCE || index == REG_CONFIG_REFUSED;
 
   always_comb begin
     target      = TARGET_NONE;
@@ -159,7 +163,7 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
       SPACE_REGISTERS: begin
         target    = TARGET_REGISTER;
         supported = is_read || (is_write && register_writable);
-        index_ok  = index <= 24'(REG_BIST_FAIL_MAP);
+        index_ok  = index <= 24'(REG_CONFIG_REFUSED);
       end
       SPACE_COUNTERS: begin
         target      = TARGET_COUNTER;
@@ -220,6 +224,7 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
   logic [31:0] counter_drops;
   logic [31:0] delay_drops;
   logic [31:0] probes_sent;
+  logic [31:0] config_refused;
   logic [63:0] bist_status;
   logic [63:0] register_value;
   logic        register_write;
@@ -227,24 +232,29 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
   assign bist_status = {53'b0, bist_fail, 1'b0, bist_done, 1'b0, bist_busy};
 
   always_comb begin
-    case (index[2:0])
-      3'd0:    register_value = {ID_PREFIX, 8'h00, 8'(TS_POSITIONS)};
-      3'd1:    register_value = {63'b0, probe_enable};
-      3'd2:    register_value = bist_status;
-      3'd3:    register_value = {delay_drops, counter_drops};
-      3'd4:    register_value = {32'b0, now};
-      3'd5:    register_value = {32'b0, probes_sent};
+    case (index[3:0])
+      4'd0:    register_value = {ID_PREFIX, 8'h00, 8'(TS_POSITIONS)};
+      4'd1:    register_value = {63'b0, probe_enable};
+      4'd2:    register_value = bist_status;
+      4'd3:    register_value = {delay_drops, counter_drops};
+      4'd4:    register_value = {32'b0, now};
+      4'd5:    register_value = {32'b0, probes_sent};
+      4'd7:    register_value = {47'b0, config_source_enable, 6'b0, config_source_tunnel};
+      4'd8:    register_value = {32'b0, config_refused};
       default: register_value = {43'b0, bist_fail_map};
     endcase
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      now           <= '0;
-      probe_enable  <= 1'b0;
-      counter_drops <= '0;
-      delay_drops   <= '0;
-      probes_sent   <= '0;
+      now                  <= '0;
+      probe_enable         <= 1'b0;
+      counter_drops        <= '0;
+      delay_drops          <= '0;
+      probes_sent          <= '0;
+      config_refused       <= '0;
+      config_source_tunnel <= '0;
+      config_source_enable <= 1'b1;
     end else begin
       now <= now + 32'd1;
 
@@ -257,19 +267,29 @@ module rfo_config #(parameter int TS_POSITIONS = 4) (
       if (probe_sent) begin
         probes_sent <= probes_sent + 32'd1;
       end
+      if (config_refusal && config_refused != '1) begin
+        config_refused <= config_refused + 32'd1;
+      end
 
       if (register_write) begin
-        case (index[2:0])
-          3'd1: begin
+        case (index[3:0])
+          4'd1: begin
             probe_enable <= head.data[0];
           end
-          3'd3: begin
+          4'd3: begin
             counter_drops <= head.data[31:0];
             delay_drops   <= head.data[63:32];
           end
-          default: begin
+          4'd5: begin
             probes_sent <= head.data[31:0];
           end
+          4'd7: begin
+            config_source_tunnel <= head.data[9:0];
+            config_source_enable <= head.data[16];
+          end
+          default: begin
+            config_refused <= head.data[31:0];
+          end
         endcase
       end
     end
diff --git a/rtl/rfo_label_scan.sv b/rtl/rfo_label_scan.sv
index e5bc53f..80341cf 100644
--- a/rtl/rfo_label_scan.sv
+++ b/rtl/rfo_label_scan.sv
@@ -24,11 +24,13 @@ module rfo_label_scan
   input  logic [MAX_LABEL_OFFSET:0] p0_select,
   input  logic [7:0]   p0_coarse,
   input  logic [6:0]   p0_fine,
+  input  logic         p0_refused,
   input  logic [1:0]   ctr_cmd_op,
   input  logic [10:0]  ctr_cmd_index,
   input  logic [63:0]  ctr_cmd_wdata,
   // counter access in P1
   output logic         p1_valid,
+  output logic         p1_refused,
   output logic         p1_command,
   output logic [1:0]   p1_op,
   output logic [10:0]  p1_index,
@@ -82,6 +84,7 @@ module rfo_label_scan
   logic [LABELS-1:0]          label_long;
   logic [LABELS-1:0]          label_first;
   logic                       head_config;
+  logic                       head_accepted;
 
   assign head_bytes  = p0_data;
 
@@ -126,6 +129,9 @@ module rfo_label_scan
 
   assign head_config = p0_first & (|(label_config & label_long & label_first));
 
+  // A refused configuration packet goes on as data and is counted
+  assign head_accepted = head_config & ~p0_refused;
+
   // ==========================================================================
   // P1 registers
   // ==========================================================================
@@ -156,6 +162,7 @@ module rfo_label_scan
       p1_last       <= 1'b0;
       p1_config     <= 1'b0;
       p1_valid      <= 1'b0;
+      p1_refused    <= 1'b0;
     end else begin
       p1_slot       <= p0_admit;
       p1_beat       <= p0_beat;
@@ -165,8 +172,9 @@ module rfo_label_scan
       p1_gen_second <= p0_gen_second;
       p1_first      <= p0_beat & p0_first;
       p1_last       <= p0_beat & p0_last;
-      p1_config     <= p0_beat & head_config;
-      p1_valid      <= p0_command | (p0_beat & p0_first & ~head_config);
+      p1_config     <= p0_beat & head_accepted;
+      p1_valid      <= p0_command | (p0_beat & p0_first & ~head_accepted);
+      p1_refused    <= p0_beat & head_config & p0_refused;
     end
   end
 
diff --git a/rtl/rfo_pkg.sv b/rtl/rfo_pkg.sv
index 0b70001..04d0d5b 100644
--- a/rtl/rfo_pkg.sv
+++ b/rtl/rfo_pkg.sv
@@ -92,6 +92,8 @@ package rfo_pkg;
   localparam logic [23:0] REG_NOW           = 24'd4;
   localparam logic [23:0] REG_PROBES_SENT   = 24'd5;
   localparam logic [23:0] REG_BIST_FAIL_MAP = 24'd6;
+  localparam logic [23:0] REG_CONFIG_SOURCE = 24'd7;
+  localparam logic [23:0] REG_CONFIG_REFUSED = 24'd8;
 
   localparam logic [47:0] ID_PREFIX = 48'h5246_4F41_0000;
 
diff --git a/rtl/rfo_stream_in.sv b/rtl/rfo_stream_in.sv
index 27866ec..5ffdf89 100644
--- a/rtl/rfo_stream_in.sv
+++ b/rtl/rfo_stream_in.sv
@@ -16,6 +16,9 @@ module rfo_stream_in
   input  logic         s_axis_tvalid,
   output logic         s_axis_tready,
   input  logic [63:0]  tod_q,
+  // configuration source
+  input  logic [9:0]   config_source_tunnel,
+  input  logic         config_source_enable,
   // admission
   input  logic         admit_ok,
   // counter commands
@@ -45,7 +48,8 @@ module rfo_stream_in
   output logic [63:0]  p0_rx,
   output logic [MAX_LABEL_OFFSET:0] p0_select,
   output logic [7:0]   p0_coarse,
-  output logic [6:0]   p0_fine
+  output logic [6:0]   p0_fine,
+  output logic         p0_refused
 );
 
   // ==========================================================================
@@ -100,6 +104,25 @@ module rfo_stream_in
     end
   end
 
+  // Configuration source filter. The copy of the register follows it one
+  // cycle late, and the refusal is decided with the copy in the acceptance
+  // cycle, so a packet keeps its decision however long it waits.
+  logic [9:0] source_tunnel;
+  logic       source_enable;
+  logic       store_refused;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      source_tunnel <= '0;
+      source_enable <= 1'b1;
+    end else begin
+      source_tunnel <= config_source_tunnel;
+      source_enable <= config_source_enable;
+    end
+  end
+
+  assign store_refused = source_enable & (s_axis_tuser[TUSER_TUNNEL_LSB +: 10] != source_tunnel);
+
   // ==========================================================================
   // Skid entries
   // ==========================================================================
@@ -118,6 +141,7 @@ module rfo_stream_in
   logic [MAX_LABEL_OFFSET:0] head_select;
   logic [7:0]   head_coarse;
   logic [6:0]   head_fine;
+  logic         head_refused;
 
   logic         spare_valid;
   logic [511:0] spare_data;
@@ -130,6 +154,7 @@ module rfo_stream_in
   logic [MAX_LABEL_OFFSET:0] spare_select;
   logic [7:0]   spare_coarse;
   logic [6:0]   spare_fine;
+  logic         spare_refused;
 
   logic [63:0]  head_stamp;
   logic [63:0]  spare_stamp;
@@ -162,6 +187,7 @@ module rfo_stream_in
       head_select    <= spare_select;
       head_coarse    <= spare_coarse;
       head_fine      <= spare_fine;
+      head_refused   <= spare_refused;
       head_rx        <= spare_stamp;
       head_stamp_due <= 1'b0;
     end else if (head_move) begin
@@ -173,6 +199,7 @@ module rfo_stream_in
       head_select    <= store_select;
       head_coarse    <= store_coarse;
       head_fine      <= store_fine;
+      head_refused   <= store_refused;
       head_rx        <= head_stamp;
       head_stamp_due <= 1'b1;
     end else begin
@@ -193,6 +220,7 @@ module rfo_stream_in
       spare_select    <= store_select;
       spare_coarse    <= store_coarse;
       spare_fine      <= store_fine;
+      spare_refused   <= store_refused;
       spare_rx        <= spare_stamp;
       spare_stamp_due <= 1'b1;
     end else begin
@@ -290,6 +318,7 @@ module rfo_stream_in
   assign p0_select     = head_select;
   assign p0_coarse     = head_coarse;
   assign p0_fine       = head_fine;
+  assign p0_refused    = head_refused;
 
   // ==========================================================================
   // Ready
