diff --git a/rtl/nwp_intake.sv b/rtl/nwp_intake.sv
index 9fdf231..55e8a1b 100644
--- a/rtl/nwp_intake.sv
+++ b/rtl/nwp_intake.sv
@@ -314,7 +314,7 @@ module nwp_intake
       kind = KIND_DRAIN;
     end else if (pair_open) begin
       kind = KIND_FUSED_WRITE;
-    end else if (current.fua) begin
+    end else if (current.fua || control.hold_remote) begin
       kind = KIND_FUA;
     end else begin
       kind = KIND_PLAIN;
diff --git a/rtl/nwp_pkg.sv b/rtl/nwp_pkg.sv
index 47e3767..4d7b0d3 100644
--- a/rtl/nwp_pkg.sv
+++ b/rtl/nwp_pkg.sv
@@ -76,7 +76,9 @@ package nwp_pkg;
   } context_t;
 
   // configuration held by the core, loaded from the ring node
+  // New fields go first, so that the older ones keep their bit positions and register names.
   typedef struct packed {
+    logic hold_remote;
     logic [3:0] qsize_log2;
     logic [2:0] retry_limit;
     logic [6:0] slot_limit;
diff --git a/rtl/nwp_ring.sv b/rtl/nwp_ring.sv
index 1a2f967..6ffc553 100644
--- a/rtl/nwp_ring.sv
+++ b/rtl/nwp_ring.sv
@@ -46,7 +46,7 @@ module nwp_ring
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [11:0] ADDRESS_NSID_PAGE = 12'h001;
   localparam logic [31:0] BLOCK_ID = 32'h4E57_5001;
-  localparam control_t CONTROL_RESET = '{qsize_log2: 4'd8, retry_limit: 3'd3, slot_limit: 7'd56};
+  localparam control_t CONTROL_RESET = '{hold_remote: 1'b0, qsize_log2: 4'd8, retry_limit: 3'd3, slot_limit: 7'd56};
 
   typedef struct packed {
     logic [NAMESPACES-1:0]  fence;
@@ -114,7 +114,7 @@ module nwp_ring
     if (frame_address == ADDRESS_ID) begin
       read_value = BLOCK_ID;
     end else if (frame_address == ADDRESS_CONTROL) begin
-      read_value = {17'd0, control_register.slot_limit, 1'b0, control_register.retry_limit, control_register.qsize_log2};
+      read_value = {11'd0, control_register.hold_remote, 5'd0, control_register.slot_limit, 1'b0, control_register.retry_limit, control_register.qsize_log2};
     end else if (shadow_valid) begin
       read_value = shadow_value;
     end else begin
@@ -200,6 +200,7 @@ module nwp_ring
       control_register.qsize_log2 <= frame_data[3:0];
       control_register.retry_limit <= frame_data[6:4];
       control_register.slot_limit <= frame_data[14:8];
+      control_register.hold_remote <= frame_data[20];
     end
   end
 
