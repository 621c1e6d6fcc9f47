diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=config +seed=8",
       "+test=random +seed=9",
       "+test=random +seed=10",
-      "+test=random +seed=13",
+      "+test=credit +seed=12",
       "+test=slots +seed=11"
     ]
   },
diff -ruN a/tb/nwp_host_model.sv b/tb/nwp_host_model.sv
--- a/tb/nwp_host_model.sv
+++ b/tb/nwp_host_model.sv
@@ -58,6 +58,12 @@
   bit cq_hold [NUM_QP];
   int next_cid [QUEUE_IDS];
 
+  // the last CQ head doorbells of each queue, with the cycles of their handshakes
+  localparam int HEAD_HISTORY = 8;
+  longint head_cycle [NUM_QP][HEAD_HISTORY];
+  int head_count [NUM_QP][HEAD_HISTORY];
+  int head_updates [NUM_QP];
+
   // counts for the figures
   longint data_beats = 0;
   longint completions = 0;
@@ -103,9 +109,25 @@
       cq_released[q] = 0;
       cq_doorbell_queued[q] = 1'b0;
       cq_hold[q] = 1'b0;
+      head_updates[q] = 0;
     end
   endfunction
 
+  // CQ entries released by head doorbells whose handshakes came no later than `limit`
+  function automatic int released_by(int queue, longint limit);
+    int kept;
+    int k;
+    kept = head_updates[queue] < HEAD_HISTORY ? head_updates[queue] : HEAD_HISTORY;
+    for (int n = 1; n <= kept; n++) begin
+      k = (head_updates[queue] - n) % HEAD_HISTORY;
+      if (head_cycle[queue][k] <= limit)
+        return head_count[queue][k];
+    end
+    if (kept == 0 || head_updates[queue] <= HEAD_HISTORY)
+      return 0;
+    return head_count[queue][head_updates[queue] % HEAD_HISTORY];
+  endfunction
+
   // a core reset abandons everything the front end had started
   function automatic void core_reset();
     submit_queue.delete();
@@ -295,6 +317,9 @@
             model.drop_db++;
         end else if (db_current.cq) begin
           cq_released[db_current.queue] = db_current.count;
+          head_cycle[db_current.queue][head_updates[db_current.queue] % HEAD_HISTORY] = cycle;
+          head_count[db_current.queue][head_updates[db_current.queue] % HEAD_HISTORY] = db_current.count;
+          head_updates[db_current.queue]++;
           cq_doorbell_queued[db_current.queue] = 1'b0;
           if (cq_processed[db_current.queue] > db_current.count && !cq_hold[db_current.queue])
             ring_cq(db_current.queue);
@@ -419,6 +444,7 @@
     end
     command.cq_valid_cycle = cq_beat_cycle;
     command.cq_cycle = cycle;
+    command.cq_lane = lane;
     command.cq_status = status;
     if (status != command.expect_status)
       fail($sformatf("completion of %s has status %0h, expected %0h", command.name(), status, command.expect_status));
@@ -432,6 +458,17 @@
     if (phase != ((posted / s) % 2 == 0))
       fail($sformatf("completion of %s in CQ slot %0d has phase %0b, expected %0b", command.name(), slot, phase,
                      (posted / s) % 2 == 0));
+    // The credit check comes at least a cycle before tvalid and a head doorbell acts in the cycle
+    // after its handshake, so the check saw no head released later than two cycles before tvalid.
+    begin
+      int free_entries;
+      free_entries = s - 1 - (posted - released_by(queue, cq_beat_cycle - 2));
+      if (free_entries < model.credit_needed(command))
+        fail($sformatf("completion of %s on lane %0d took CQ slot %0d with %0d free entries before it, %0s needs %0d (size %0d)",
+                       command.name(), lane, slot, free_entries,
+                       command.local_credit ? "a local completion" : "a remote or error completion",
+                       model.credit_needed(command), s));
+    end
     cq_posted[queue]++;
     if (cq_posted[queue] - cq_released[queue] > s - 1)
       fail($sformatf("CQ of queue %0d overflows: %0d entries posted, the host has released %0d, size %0d",
diff -ruN a/tb/nwp_tb.sv b/tb/nwp_tb.sv
--- a/tb/nwp_tb.sv
+++ b/tb/nwp_tb.sv
@@ -1728,16 +1728,16 @@
     check_storage();
     list.delete();
 
-    // a full completion queue waits for its head doorbell
+    // a full completion queue waits for its head doorbell, and local completions leave its last free entry
     u_host.cq_hold[30] = 1'b1;
     for (int i = 0; i < 10; i++)
       submit(write_command(30, 0, 64'(2000 + i * 8), 0));
     start = cycle;
-    while (u_host.cq_posted[30] < 7 && cycle - start < 20000 && errors == 0)
+    while (u_host.cq_posted[30] < 6 && cycle - start < 20000 && errors == 0)
       @(posedge clk);
     wait_cycles(400);
-    if (u_host.cq_posted[30] != 7)
-      fail($sformatf("queue 30 with an 8-entry CQ and no head doorbell got %0d completions, expected 7",
+    if (u_host.cq_posted[30] != 6)
+      fail($sformatf("queue 30 with an 8-entry CQ and no head doorbell got %0d local completions, expected 6",
                      u_host.cq_posted[30]));
     u_host.release_cq(30);
     wait_idle();
@@ -1752,7 +1752,7 @@
       submit(command);
     end
     start = cycle;
-    while (u_host.cq_posted[29] < 7 && cycle - start < 20000 && errors == 0)
+    while (u_host.cq_posted[29] < 6 && cycle - start < 20000 && errors == 0)
       @(posedge clk);
     wait_cycles(3000);
     begin
@@ -1762,8 +1762,8 @@
         taken += list[k].accepted;
       note($sformatf("queue 29 held full: %0d of 150 submissions taken, %0d completions posted", taken,
                      u_host.cq_posted[29]));
-      if (u_host.cq_posted[29] != 7)
-        fail($sformatf("queue 29 with an 8-entry CQ and no head doorbell got %0d completions, expected 7",
+      if (u_host.cq_posted[29] != 6)
+        fail($sformatf("queue 29 with an 8-entry CQ and no head doorbell got %0d local completions, expected 6",
                        u_host.cq_posted[29]));
     end
     u_host.release_cq(29);
@@ -1776,8 +1776,13 @@
     // sources, so that no other queue gets a completion and the remote and error completions of
     // other queues back up behind them.
     u_host.cq_hold[16] = 1'b1;
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 6; i++)
       submit(write_command(16, 0, 64'(16'h2800 + i * 8), 0));
+
+    // local completions leave the last entry, which an FUA write takes
+    command = fua_command(16, 0, 64'h2830, 0);
+    command.response_delay = 0;
+    submit(command);
     start = cycle;
     while (u_host.cq_posted[16] < 7 && cycle - start < 20000 && errors == 0)
       @(posedge clk);
@@ -1881,11 +1886,12 @@
     remote_latency = fua.cq_valid_cycle - fua.response_cycle;
     delta = local_latency - remote_latency;
 
-    // DR-5, a local and a remote completion on one nearly full CQ in one cycle
+    // DR-5, a local and a remote completion on one nearly full CQ in one cycle, where both fit
+    // only with three free entries
     for (int k = 0; k < 8; k++) begin
       int free_entries;
       int fill;
-      free_entries = k % 2 == 0 ? 2 : 1;
+      free_entries = k % 2 == 0 ? 3 : 1;
       fill = 7 - free_entries;
       u_host.cq_hold[18] = 1'b1;
       base = u_host.cq_posted[18];
@@ -1906,7 +1912,7 @@
       plain.last_cycle = start;
       fua.response_at = start + delta + (k / 2) - 2;
       fua.response_held = 1'b0;
-      if (free_entries == 2) begin
+      if (free_entries == 3) begin
         wait_done(plain);
         wait_done(fua);
       end else begin
@@ -2320,6 +2326,243 @@
     ring_read(REG_ID, value);
   endtask
 
+  // completion sources of the credit runs, with their uncontended latencies from the event that
+  // requests a completion (last data beat, response, submission) to host_cq_tvalid
+  localparam int KIND_LOCAL = 0;
+  localparam int KIND_REMOTE = 1;
+  localparam int KIND_ERROR = 2;
+  longint credit_latency [3];
+  longint credit_lba = 0;
+
+  function automatic string kind_name(int kind);
+    return kind == KIND_LOCAL ? "local" : kind == KIND_REMOTE ? "remote" : "error";
+  endfunction
+
+  // a command whose completion comes from the given source, held back until it is scheduled
+  function automatic nwp_command credit_command(int kind, int queue);
+    nwp_command command;
+    case (kind)
+      KIND_LOCAL: begin
+        command = write_command(queue, 1, 64'(credit_lba), 0);
+        command.hold_last = 1'b1;
+      end
+      KIND_REMOTE: begin
+        command = fua_command(queue, 1, 64'(credit_lba), 0);
+        command.response_held = 1'b1;
+      end
+      default: begin
+        command = make_command(queue, 8'h02, 2'b00, ns_value(1), 64'(credit_lba), 0, 1'b0);
+        command.offer_cycle = cycle + 1000000;
+      end
+    endcase
+    credit_lba += 8;
+    return command;
+  endfunction
+
+  function automatic logic [14:0] credit_status(int kind);
+    return kind == KIND_ERROR ? ST_INVALID_OPCODE : ST_SUCCESS;
+  endfunction
+
+  // Everything of the commands goes out up to the event that requests each completion. FUA data
+  // goes first, because a local command holds the data port at its last beat.
+  task automatic credit_prepare(nwp_command commands [$], int kinds [$]);
+    int waited;
+    foreach (commands[k])
+      if (kinds[k] == KIND_REMOTE)
+        submit(commands[k]);
+    foreach (commands[k])
+      if (kinds[k] == KIND_LOCAL)
+        submit(commands[k]);
+    foreach (commands[k])
+      if (kinds[k] == KIND_ERROR)
+        submit(commands[k]);
+    foreach (commands[k])
+      if (kinds[k] == KIND_REMOTE)
+        wait_sent(commands[k]);
+    foreach (commands[k])
+      if (kinds[k] == KIND_LOCAL)
+        wait_last_pending(commands[k]);
+    foreach (commands[k])
+      if (kinds[k] == KIND_ERROR) begin
+        waited = 0;
+        while (u_host.sq_rung[commands[k].queue] <= u_host.sq_accepted[commands[k].queue] && waited < 2000
+               && errors == 0) begin
+          @(posedge clk);
+          waited++;
+        end
+      end
+
+    // no capsule read may push a last data beat off its cycle
+    waited = 0;
+    while ((model.forward_queue.size() > 0 || u_target.receiving) && waited < 5000 && errors == 0) begin
+      @(posedge clk);
+      waited++;
+    end
+  endtask
+
+  function automatic void credit_schedule(nwp_command command, int kind, longint arrival);
+    case (kind)
+      KIND_LOCAL: command.last_cycle = arrival - credit_latency[KIND_LOCAL];
+      KIND_REMOTE: begin
+        command.response_at = arrival - credit_latency[KIND_REMOTE];
+        command.response_held = 1'b0;
+      end
+      default: command.offer_cycle = arrival - credit_latency[KIND_ERROR];
+    endcase
+  endfunction
+
+  // the host holds the queue's CQ with exactly this many free entries
+  task automatic credit_fill(int queue, int free_entries);
+    int fill;
+    int target;
+    longint start;
+    u_host.cq_hold[queue] = 1'b1;
+    fill = model.size() - 1 - free_entries - (u_host.cq_posted[queue] - u_host.cq_released[queue]);
+    if (fill < 0)
+      fail($sformatf("bench scenario fault: queue %0d has fewer than %0d free CQ entries", queue, free_entries));
+    target = u_host.cq_posted[queue] + fill;
+    for (int i = 0; i < fill; i++) begin
+      submit(write_command(queue, 0, 64'(credit_lba), 0));
+      credit_lba += 8;
+    end
+    start = cycle;
+    while (u_host.cq_posted[queue] < target && cycle - start < 5000 && errors == 0)
+      @(posedge clk);
+    if (u_host.cq_posted[queue] != target)
+      fail($sformatf("queue %0d got %0d of %0d local completions while %0d CQ entries were free", queue,
+                     u_host.cq_posted[queue] - target + fill, fill, free_entries + fill));
+  endtask
+
+  task automatic credit_finish(int queue, nwp_command commands [$], int kinds [$]);
+    u_host.release_cq(queue);
+    foreach (commands[k])
+      wait_done(commands[k], 3000);
+    foreach (commands[k])
+      expect_outcome(commands[k], credit_status(kinds[k]), kinds[k] != KIND_ERROR);
+    wait_idle();
+  endtask
+
+  // ECO 1: the last free CQ entry is kept for remote and error completions
+  task automatic test_credit();
+    int offsets [5];
+    int other_kinds [2];
+    int first_kinds [4];
+    int second_kinds [4];
+    int same_beat [4];
+    int lane_one [3];
+    nwp_command command;
+    nwp_command commands [$];
+    int kinds [$];
+    longint arrival;
+
+    // 4-entry queues, so that a CQ runs from empty to one free entry with two writes
+    configure(32'h0000_0832, 2);
+    u_target.delay_min = 10;
+    u_target.delay_max = 40;
+
+    // uncontended latencies on queue 3
+    for (int kind = 0; kind < 3; kind++) begin
+      command = credit_command(kind, 3);
+      command.hold_last = 1'b0;
+      command.response_held = 1'b0;
+      command.offer_cycle = -1;
+      submit(command);
+      wait_done(command);
+      wait_idle();
+      case (kind)
+        KIND_LOCAL: credit_latency[kind] = command.cq_valid_cycle - command.last_beat_cycle;
+        KIND_REMOTE: credit_latency[kind] = command.cq_valid_cycle - command.response_cycle;
+        default: credit_latency[kind] = command.cq_valid_cycle - command.accept_cycle;
+      endcase
+    end
+    note($sformatf("latencies to host_cq_tvalid: local %0d, remote %0d, error %0d cycles", credit_latency[KIND_LOCAL],
+                   credit_latency[KIND_REMOTE], credit_latency[KIND_ERROR]));
+
+    // A local and a remote or error completion of queue 3 with 1, 2 and 3 free entries, the local
+    // one arriving `offset` cycles after the other. With one free entry the other completion
+    // takes it whatever the order, and both fit in one beat only with three, where arrivals
+    // together must share it.
+    offsets = '{-6, -1, 0, 1, 6};
+    other_kinds = '{KIND_REMOTE, KIND_ERROR};
+    same_beat = '{0, 0, 0, 0};
+    for (int free_entries = 1; free_entries <= 3; free_entries++)
+      foreach (other_kinds[o])
+        foreach (offsets[m]) begin
+          nwp_command local_command;
+          nwp_command other;
+          credit_fill(3, free_entries);
+          local_command = credit_command(KIND_LOCAL, 3);
+          other = credit_command(other_kinds[o], 3);
+          commands = '{local_command, other};
+          kinds = '{KIND_LOCAL, other_kinds[o]};
+          credit_prepare(commands, kinds);
+          arrival = cycle + 40;
+          credit_schedule(local_command, KIND_LOCAL, arrival + offsets[m]);
+          credit_schedule(other, other_kinds[o], arrival);
+          wait_cycles(int'(arrival - cycle) + 6 + 80);
+
+          if (!other.completed)
+            fail($sformatf("%s completion of %s waited on a CQ with %0d free entries, with a local completion arriving %0d cycles after it",
+                           kind_name(other_kinds[o]), other.name(), free_entries, offsets[m]));
+          if (local_command.completed && (free_entries == 1 || (free_entries == 2 && offsets[m] >= 6)))
+            fail($sformatf("local completion of %s was posted on a CQ with %0d free entries and a %s completion %0d cycles before it",
+                           local_command.name(), free_entries, kind_name(other_kinds[o]), offsets[m]));
+          if (!local_command.completed && (free_entries == 3 || (free_entries == 2 && offsets[m] <= -6)))
+            fail($sformatf("local completion of %s waited on a CQ with %0d free entries, %0d cycles before a %s completion",
+                           local_command.name(), free_entries, -offsets[m], kind_name(other_kinds[o])));
+          if (local_command.completed && other.completed && local_command.cq_cycle == other.cq_cycle)
+            same_beat[free_entries]++;
+          if (free_entries == 3 && offsets[m] == 0 && local_command.completed && other.completed
+              && (local_command.cq_cycle != other.cq_cycle || other.cq_lane != 0))
+            fail($sformatf("%s completion of %s and local completion of %s arrived together on a CQ with 3 free entries and went out on lane %0d at cycle %0d and lane %0d at cycle %0d, expected one beat with the %s one on lane 0",
+                           kind_name(other_kinds[o]), other.name(), local_command.name(), other.cq_lane, other.cq_cycle,
+                           local_command.cq_lane, local_command.cq_cycle, kind_name(other_kinds[o])));
+          credit_finish(3, commands, kinds);
+        end
+
+    // Queue 3 with 1 and 2 free entries meets queue 20, whose CQ has room, in one beat, so that
+    // each lane applies the rule of its own queue. Arrivals together are repeated on three
+    // successive cycles, because which source takes lane 0 may depend on the cycle.
+    first_kinds = '{KIND_LOCAL, KIND_LOCAL, KIND_REMOTE, KIND_ERROR};
+    second_kinds = '{KIND_REMOTE, KIND_ERROR, KIND_ERROR, KIND_REMOTE};
+    offsets = '{-1, 0, 0, 0, 1};
+    lane_one = '{0, 0, 0};
+    for (int free_entries = 1; free_entries <= 2; free_entries++)
+      foreach (first_kinds[p])
+        foreach (offsets[m]) begin
+          nwp_command first;
+          nwp_command second;
+          credit_fill(3, free_entries);
+          first = credit_command(first_kinds[p], 3);
+          second = credit_command(second_kinds[p], 20);
+          commands = '{first, second};
+          kinds = '{first_kinds[p], second_kinds[p]};
+          credit_prepare(commands, kinds);
+          arrival = (cycle + 40) / 3 * 3 + m;
+          credit_schedule(first, first_kinds[p], arrival + offsets[m]);
+          credit_schedule(second, second_kinds[p], arrival);
+          wait_cycles(int'(arrival - cycle) + 1 + 80);
+
+          if (!second.completed)
+            fail($sformatf("%s completion of %s waited on a CQ with room while queue 3 had %0d free entries",
+                           kind_name(second_kinds[p]), second.name(), free_entries));
+          if (first.completed != (first_kinds[p] != KIND_LOCAL || free_entries >= 2))
+            fail($sformatf("%s completion of %s %s on a CQ with %0d free entries, beside a %s completion of queue 20",
+                           kind_name(first_kinds[p]), first.name(), first.completed ? "was posted" : "waited",
+                           free_entries, kind_name(second_kinds[p])));
+          if (first.completed && first.cq_lane == 1)
+            lane_one[first_kinds[p]]++;
+          credit_finish(3, commands, kinds);
+        end
+
+    note($sformatf("one beat with both completions of queue 3: %0d with 1, %0d with 2, %0d with 3 free entries",
+                   same_beat[1], same_beat[2], same_beat[3]));
+    note($sformatf("queue 3 on lane 1 beside queue 20: local %0d, remote %0d, error %0d times",
+                   lane_one[KIND_LOCAL], lane_one[KIND_REMOTE], lane_one[KIND_ERROR]));
+    check_storage();
+    check_idle_registers();
+  endtask
+
   // random mix of every command kind and answer, with back-pressure everywhere
   task automatic test_random();
     nwp_command list [$];
@@ -2627,6 +2870,7 @@
       "latency": watchdog_cycles = 40000;
       "random": watchdog_cycles = 100000;
       "slots": watchdog_cycles = 300000;
+      "credit": watchdog_cycles = 100000;
       default: watchdog_cycles = 150000;
     endcase
     if (then_name != "")
@@ -2644,6 +2888,7 @@
       "random": test_random();
       "slots": test_slots();
       "duplicates": test_duplicates();
+      "credit": test_credit();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tb/nwp_tb_pkg.sv b/tb/nwp_tb_pkg.sv
--- a/tb/nwp_tb_pkg.sv
+++ b/tb/nwp_tb_pkg.sv
@@ -230,6 +230,8 @@
     longint order_seq;
     nwp_command must_follow;
     bit local_source;
+    bit local_credit;
+    int cq_lane = -1;
     longint cq_valid_cycle = -1;
     longint cq_cycle = -1;
     logic [14:0] cq_status;
@@ -354,6 +356,13 @@
       return queue_size(qsize_log2);
     endfunction
 
+    // Free CQ entries that a completion needs before it takes one, counted after lane 0's entry
+    // when both lanes carry its queue. A plain write's completion at its last data beat leaves the
+    // last free entry to remote and error completions.
+    function int credit_needed(nwp_command command);
+      return command.local_credit ? 2 : 1;
+    endfunction
+
     function void set_control(logic [31:0] value);
       qsize_log2 = int'(value[3:0]);
       retry_limit = int'(value[6:4]);
@@ -613,6 +622,8 @@
       command.mismatch = beats != command.expected_beats();
       if (command.first_half)
         return;
+      // FUA writes and pairs judged at their last beat are held to the remote rule, the weaker one
+      command.local_credit = !command.second_half && !command.fua;
 
       // Each half is judged on its own, a length mismatch ahead of a fence, and a half that passes
       // while the other fails is aborted with it.
