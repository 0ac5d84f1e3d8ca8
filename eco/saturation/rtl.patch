diff --git a/rtl/scr_config.sv b/rtl/scr_config.sv
index f800b87..e446509 100644
--- a/rtl/scr_config.sv
+++ b/rtl/scr_config.sv
@@ -32,7 +32,9 @@ module scr_config
   input  logic                  gain_done,
   input  logic [GAIN_BITS-1:0]  gain_rdata,
   input  logic [3:0]            rx_has_block,
-  input  logic [3:0]            tx_active
+  input  logic [3:0]            tx_active,
+  input  logic [3:0]            gain_event,
+  input  logic [3:0]            output_event
 );
 
   typedef enum logic [1:0] {
@@ -49,6 +51,7 @@ module scr_config
   logic        hit_enable;
   logic        hit_commit;
   logic        hit_status;
+  logic        hit_saturation;
   logic        hit_map;
   logic        hit_gain;
   logic        rejected;
@@ -59,6 +62,8 @@ module scr_config
   logic        enable_clk;
   logic        gain_clk;
   logic        ack_clk;
+  logic [7:0]  saturation;
+  logic [7:0]  saturation_clear;
 
   // Request synchronizer
   scr_sync2 u_req_sync (
@@ -82,14 +87,15 @@ module scr_config
   assign hit_enable = req_addr == 16'h0001;
   assign hit_commit = req_addr == 16'h0002;
   assign hit_status = req_addr == 16'h0003;
+  assign hit_saturation = req_addr == 16'h0004;
   assign hit_map    = req_addr[15:6] == 10'h004 && 32'(req_addr[3:0]) < SLOTS;
   assign hit_gain   = req_addr[15:9] == 7'h01 && 32'(req_addr[6:0]) < POINTS;
 
   always_comb begin
     if (req_write) begin
-      rejected = !(hit_enable || hit_commit || hit_map || hit_gain);
+      rejected = !(hit_enable || hit_commit || hit_saturation || hit_map || hit_gain);
     end else begin
-      rejected = !(hit_points || hit_enable || hit_commit || hit_status || hit_map || hit_gain);
+      rejected = !(hit_points || hit_enable || hit_commit || hit_status || hit_saturation || hit_map || hit_gain);
     end
   end
 
@@ -163,6 +169,21 @@ module scr_config
     end
   end
 
+  // SATURATION register
+  // Sticky flags on the free-running clock: [3:0] gain events of tx0 to tx3,
+  // [7:4] output events. A write clears the flags whose data bit is 1 in its
+  // execute cycle, and an event in the same cycle wins over the clear. Only
+  // the core reset clears them.
+  assign saturation_clear = (execute && req_write && hit_saturation) ? req_wdata[7:0] : 8'h00;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation <= '0;
+    end else begin
+      saturation <= {output_event, gain_event} | (saturation & ~saturation_clear);
+    end
+  end
+
   // Commit pulse
   assign commit = execute && req_write && hit_commit && req_wdata[0];
 
@@ -225,6 +246,9 @@ module scr_config
     if (hit_status) begin
       read_value[8:0] = {commit_pending, tx_active, rx_has_block};
     end
+    if (hit_saturation) begin
+      read_value[7:0] = saturation;
+    end
     if (hit_map) begin
       read_value = map_value;
     end
diff --git a/rtl/scr_crossbar.sv b/rtl/scr_crossbar.sv
index 09bce59..6d979c9 100644
--- a/rtl/scr_crossbar.sv
+++ b/rtl/scr_crossbar.sv
@@ -22,7 +22,8 @@ module scr_crossbar
   output logic                  src_valid,
   output logic [1:0]            src_beam,
   output logic [IN_BITS-1:0]    src_re,
-  output logic [IN_BITS-1:0]    src_im
+  output logic [IN_BITS-1:0]    src_im,
+  output logic [3:0]            gain_event
 );
 
   localparam int PRODUCT_BITS = IN_BITS + GAIN_BITS;
@@ -244,4 +245,17 @@ module scr_crossbar
     end
   end
 
+  // Gain saturation events
+  // src_valid is high in the cycle after the source register loaded, so
+  // each bin gives one event pulse, and a held value gives none. An
+  // unrouted bin is loaded as zero and never gives an event.
+  function automatic logic full_scale_gained(input logic [IN_BITS-1:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
+  for (genvar t = 0; t < 4; t++) begin : g_gain_event
+    assign gain_event[t] = src_valid && src_beam == 2'(t) &&
+                           (full_scale_gained(src_re) || full_scale_gained(src_im));
+  end
+
 endmodule
diff --git a/rtl/scr_output_reorder.sv b/rtl/scr_output_reorder.sv
index ec19fed..fae3d95 100644
--- a/rtl/scr_output_reorder.sv
+++ b/rtl/scr_output_reorder.sv
@@ -33,7 +33,8 @@ module scr_output_reorder
   output logic [23:0]           tx_data1,
   output logic [23:0]           tx_data2,
   output logic [23:0]           tx_data3,
-  output logic [3:0]            tx_active
+  output logic [3:0]            tx_active,
+  output logic [3:0]            output_event
 );
 
   localparam int REMAIN_BITS = $clog2(ADVANCE + 1);
@@ -103,6 +104,31 @@ module scr_output_reorder
     wr_data_odd  <= {8'd0, saturate(in_odd_im), saturate(in_odd_re)};
   end
 
+  // Output saturation events
+  // wr_en is high in the cycle after the write registers loaded, so each
+  // written sample pair gives one event pulse. The dropped overlap samples
+  // are never loaded and never give an event. The beam is the top field of
+  // the write address.
+  function automatic logic full_scale_sample(input logic [TX_BITS-1:0] value);
+    return value == 12'h7ff || value == 12'h800;
+  endfunction
+
+  logic [3:0] output_full;
+
+  for (genvar t = 0; t < 4; t++) begin : g_output_event
+    assign output_full[t] = wr_en && wr_addr[HALF_BITS +: 2] == 2'(t) &&
+                            (full_scale_sample(wr_data_even[11:0]) || full_scale_sample(wr_data_even[23:12]) ||
+                             full_scale_sample(wr_data_odd[11:0]) || full_scale_sample(wr_data_odd[23:12]));
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_event <= '0;
+    end else begin
+      output_event <= output_full;
+    end
+  end
+
   // Pace each transmit beam
   logic [3:0]            issue;
   logic [POINT_BITS-1:0] issue_position [4];
diff --git a/rtl/stowe_scr.sv b/rtl/stowe_scr.sv
index 2e3f29b..b203d8d 100644
--- a/rtl/stowe_scr.sv
+++ b/rtl/stowe_scr.sv
@@ -167,6 +167,7 @@ module stowe_scr
   logic [GAIN_BITS-1:0] gain_rd_data;
 
   logic [MAP_BITS-1:0]  map_active [4][SLOTS];
+  logic [3:0]           gain_event;
 
   scr_crossbar u_crossbar (
     .clk               (core_clk),
@@ -188,7 +189,8 @@ module stowe_scr
     .src_valid         (xbar_valid),
     .src_beam          (xbar_beam),
     .src_re            (xbar_re),
-    .src_im            (xbar_im)
+    .src_im            (xbar_im),
+    .gain_event        (gain_event)
   );
 
   // Engine input select; the sources are never valid together
@@ -381,6 +383,7 @@ module stowe_scr
   logic [3:0]  tx_valid;
   logic [23:0] tx_data [4];
   logic [3:0]  tx_active;
+  logic [3:0]  output_event;
 
   scr_output_reorder u_output (
     .clk           (core_clk),
@@ -410,7 +413,8 @@ module stowe_scr
     .tx_data1      (tx_data[1]),
     .tx_data2      (tx_data[2]),
     .tx_data3      (tx_data[3]),
-    .tx_active     (tx_active)
+    .tx_active     (tx_active),
+    .output_event  (output_event)
   );
 
   scr_sram_2p u_obuf_even (
@@ -497,7 +501,9 @@ module stowe_scr
     .gain_done      (cfg_gain_done),
     .gain_rdata     (cfg_gain_rdata),
     .rx_has_block   (rx_has_block),
-    .tx_active      (tx_active)
+    .tx_active      (tx_active),
+    .gain_event     (gain_event),
+    .output_event   (output_event)
   );
 
   // Pass-through
