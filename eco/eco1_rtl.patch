--- a/rtl/nwp_poster.sv
+++ b/rtl/nwp_poster.sv
@@ -1,7 +1,8 @@
 // The completion poster takes requests from three source queues (error, remote, local) and posts up
 // to two a cycle, one source per lane. Each lane views the head of its source for one cycle, in which
-// the queue-state file is read, the CQ credit checked and the new tail written back. A head that finds
-// its CQ full stays queued, and the lanes may turn to other sources in the next cycle.
+// the queue-state file is read, the CQ credit checked and the new tail written back. A local completion
+// leaves the last free CQ entry to remote and error completions. A head that finds too few free entries
+// stays queued, and the lanes may turn to other sources in the next cycle.
 module nwp_poster
   import nwp_pkg::*;
 (
@@ -157,7 +158,9 @@
   // credit check and new tails
   logic                                 output_room;
   logic [1:0]                           cq_full;
-  logic                                 cq_second_full;
+  logic [1:0]                           cq_second_full;
+  logic                                 cq_third_full;
+  logic [1:0]                           lane_local;
   logic [1:0]                           tail_at_end;
   logic                                 tail_before_end;
   logic [1:0][QPTR_W-1:0]               tail_plus_one;
@@ -167,17 +170,28 @@
 
   for (genvar lane = 0; lane < 2; lane++) begin : g_credit
     assign cq_full[lane] = sum_equals(lane_cq_tail[lane], 8'd1, lane_cq_head[lane], size_mask);
+    assign cq_second_full[lane] = sum_equals(lane_cq_tail[lane], 8'd2, lane_cq_head[lane], size_mask);
+    assign lane_local[lane] = lane_source[lane] == 2'(SOURCE_LOCAL);
     assign tail_at_end[lane] = lane_cq_tail[lane] == size_mask;
     assign tail_plus_one[lane] = (lane_cq_tail[lane] + 8'd1) & size_mask;
   end
 
-  assign cq_second_full = sum_equals(lane_cq_tail[1], 8'd2, lane_cq_head[1], size_mask);
+  assign cq_third_full = sum_equals(lane_cq_tail[1], 8'd3, lane_cq_head[1], size_mask);
   assign tail_before_end = lane_cq_tail[1] == {size_mask[QPTR_W-1:1], 1'b0};
   assign tail_plus_two = (lane_cq_tail[1] + 8'd2) & size_mask;
 
-  // Lane 1 on lane 0's queue reads the same entry, so it needs both of the next two CQ entries free.
-  assign lane_commit[0] = lane_valid[0] && output_room && !cq_full[0];
-  assign lane_commit[1] = lane_valid[1] && output_room && !cq_full[1] && !(lane_same && cq_second_full);
+  // A local completion needs two free CQ entries. Lane 1 on lane 0's queue takes the entry after lane
+  // 0's, so it needs one more, which makes three for the local completion that it carries there.
+  // The base decision is kept as a net and the reserve only masks it, so that the routed design can
+  // take the change as one gate a lane beside its loop.
+  (* keep *) logic [1:0]                credit_base;
+  (* keep *) logic [1:0]                credit_reserve;
+
+  assign credit_base[0] = lane_valid[0] && output_room && !cq_full[0];
+  assign credit_base[1] = lane_valid[1] && output_room && !cq_full[1] && !(lane_same && cq_second_full[1]);
+  assign credit_reserve[0] = lane_local[0] && cq_second_full[0];
+  assign credit_reserve[1] = lane_local[1] && (cq_second_full[1] || (lane_same && cq_third_full));
+  assign lane_commit = credit_base & ~credit_reserve;
 
   assign lane_new_tail[0] = tail_plus_one[0];
   assign lane_new_phase[0] = lane_phase[0] ^ tail_at_end[0];
