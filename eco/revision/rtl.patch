diff --git a/rtl/scr_config.sv b/rtl/scr_config.sv
index e446509..c77661f 100644
--- a/rtl/scr_config.sv
+++ b/rtl/scr_config.sv
@@ -52,6 +52,7 @@ module scr_config
   logic        hit_commit;
   logic        hit_status;
   logic        hit_saturation;
+  logic        hit_revision;
   logic        hit_map;
   logic        hit_gain;
   logic        rejected;
@@ -88,6 +89,7 @@ module scr_config
   assign hit_commit = req_addr == 16'h0002;
   assign hit_status = req_addr == 16'h0003;
   assign hit_saturation = req_addr == 16'h0004;
+  assign hit_revision = req_addr == 16'h0005;
   assign hit_map    = req_addr[15:6] == 10'h004 && 32'(req_addr[3:0]) < SLOTS;
   assign hit_gain   = req_addr[15:9] == 7'h01 && 32'(req_addr[6:0]) < POINTS;
 
@@ -95,7 +97,8 @@ module scr_config
     if (req_write) begin
       rejected = !(hit_enable || hit_commit || hit_saturation || hit_map || hit_gain);
     end else begin
-      rejected = !(hit_points || hit_enable || hit_commit || hit_status || hit_saturation || hit_map || hit_gain);
+      rejected = !(hit_points || hit_enable || hit_commit || hit_status || hit_saturation || hit_revision || hit_map ||
+                   hit_gain);
     end
   end
 
@@ -249,6 +252,9 @@ module scr_config
     if (hit_saturation) begin
       read_value[7:0] = saturation;
     end
+    if (hit_revision) begin
+      read_value = 16'h0104;
+    end
     if (hit_map) begin
       read_value = map_value;
     end
