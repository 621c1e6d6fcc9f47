--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=reset +seed=7",
       "+test=config +seed=8",
       "+test=random +seed=9",
-      "+test=random +seed=10",
+      "+test=hold +seed=14",
       "+test=credit +seed=12",
       "+test=slots +seed=11"
     ]
diff -ruN a/tb/nwp_host_model.sv b/tb/nwp_host_model.sv
--- a/tb/nwp_host_model.sv
+++ b/tb/nwp_host_model.sv
@@ -271,6 +271,8 @@
         wd_busy = 1'b0;
         host_wd_tvalid <= 1'b0;
         data_beats++;
+        if (wd_beat == 2 || (wd_beat == wd_current.beats - 1 && wd_current.taken_by_cycle < 0))
+          wd_current.taken_by_cycle = cycle;
         if (wd_beat == wd_current.beats - 1) begin
           wd_current.last_beat_cycle = cycle;
           wd_current.data_done = 1'b1;
diff -ruN a/tb/nwp_tb.sv b/tb/nwp_tb.sv
--- a/tb/nwp_tb.sv
+++ b/tb/nwp_tb.sv
@@ -553,7 +553,7 @@
 
   // the core holds what was written once the ring reads it back
   task automatic confirm(logic [31:0] control, int namespaces);
-    poll_register(REG_CONTROL, control, 32'h0000_7F7F, "CONTROL after configuration");
+    poll_register(REG_CONTROL, control, 32'h0010_7F7F, "CONTROL after configuration");
     for (int n = 0; n < namespaces; n++)
       poll_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID entry after configuration");
     model.set_control(control);
@@ -564,7 +564,7 @@
 
   task automatic set_control(logic [31:0] control);
     ring_write(REG_CONTROL, control);
-    poll_register(REG_CONTROL, control, 32'h0000_7F7F, "CONTROL");
+    poll_register(REG_CONTROL, control, 32'h0010_7F7F, "CONTROL");
     model.set_control(control);
     wait_cycles(200);
   endtask
@@ -2224,7 +2224,7 @@
 
     // CONTROL keeps its defined fields, FENCE ignores zeros and idle namespaces, every NSID entry
     ring_write(REG_CONTROL, 32'hFFFF_9F53);
-    poll_register(REG_CONTROL, 32'h0000_1F53, 32'hFFFF_FF7F, "CONTROL with reserved bits written");
+    poll_register(REG_CONTROL, 32'h0010_1F53, 32'hFFFF_FF7F, "CONTROL with reserved bits written and HOLD_REMOTE set");
     ring_write(REG_FENCE, 32'hFFFF_FFFF);
     wait_cycles(300);
     expect_register(REG_FENCE, 32'h0, '1, "FENCE after writing ones with nothing fenced");
@@ -2557,6 +2557,244 @@
     check_idle_registers();
   endtask
 
+  // HOLD_REMOTE is written from the ring and read back, and the model counts the ring's delay
+  task automatic set_hold(bit value);
+    logic [31:0] control;
+    longint start;
+    control = CONTROL_DEFAULT | (32'(value) << 20);
+    start = cycle;
+    ring_write(REG_CONTROL, control);
+    model.change_hold(value, start, cycle);
+    poll_register(REG_CONTROL, control, '1, value ? "CONTROL with HOLD_REMOTE set" : "CONTROL with HOLD_REMOTE cleared");
+  endtask
+
+  task automatic wait_hold_settled();
+    while (model.hold_until.size() > 0 && cycle <= model.hold_until[$] && errors == 0)
+      @(posedge clk);
+  endtask
+
+  // A plain write taken while HOLD_REMOTE was clear completes before its response, which comes late
+  // in these runs, and one held by the bit only on its response.
+  function automatic void check_hold_classes(nwp_command list [$], int min_held, int min_local, string what);
+    int held;
+    int local_count;
+    int either;
+    held = 0;
+    local_count = 0;
+    either = 0;
+    foreach (list[k]) begin
+      nwp_command command;
+      command = list[k];
+      if (command.fua || command.fuse != 2'b00 || command.fate != FATE_SLOT)
+        continue;
+      if (command.either_class) begin
+        either++;
+      end else if (command.held) begin
+        held++;
+        if (!(command.completed && command.response_cycle >= 0 && command.cq_valid_cycle > command.response_cycle))
+          fail($sformatf("%s, taken while HOLD_REMOTE was set, did not complete after its response (completed %0b at cycle %0d, response at %0d)",
+                         command.name(), command.completed, command.cq_valid_cycle, command.response_cycle));
+      end else begin
+        local_count++;
+        if (command.response_cycle >= 0 && command.cq_valid_cycle > command.response_cycle)
+          fail($sformatf("%s, taken while HOLD_REMOTE was clear, completed at cycle %0d, after its response at %0d",
+                         command.name(), command.cq_valid_cycle, command.response_cycle));
+      end
+    end
+    note($sformatf("%s: %0d plain writes held, %0d local, %0d inside a CONTROL write's delay", what, held, local_count,
+                   either));
+    if (held < min_held || local_count < min_local)
+      fail($sformatf("bench scenario fault: %s gave %0d held and %0d local plain writes, expected %0d and %0d at least",
+                     what, held, local_count, min_held, min_local));
+  endfunction
+
+  // plain writes, a few FUA writes and resends, spread over time on queues 4 to 7
+  function automatic void hold_traffic(ref nwp_command list [$], input int count, input logic [63:0] first_lba);
+    for (int i = 0; i < count; i++) begin
+      nwp_command command;
+      command = write_command(4 + i % 4, i % 2, first_lba + 64'(i * 8), random_range(0, 1), chance(15));
+      if (chance(15))
+        script(command, ST_PATH_ERROR, ST_SUCCESS);
+      list.push_back(command);
+      submit(command);
+    end
+  endfunction
+
+  // ECO 2: CONTROL bit 20 holds every new plain write for the target's response
+  task automatic test_hold();
+    nwp_command list [$];
+    nwp_command command;
+    nwp_command early;
+    nwp_command late;
+    nwp_command fault;
+    nwp_command resent;
+    nwp_command fencing;
+    nwp_command queued;
+    nwp_command compare;
+    nwp_command write_half;
+    nwp_command rejected;
+    nwp_command first;
+    int capsules;
+
+    configure(CONTROL_DEFAULT, 4);
+    u_target.delay_min = 150;
+    u_target.delay_max = 300;
+
+    // the class is fixed when the intake takes a write, not at its last beat
+    early = write_command(0, 0, 64'h0, 3);
+    early.hold_last = 1'b1;
+    early.response_held = 1'b1;
+    submit(early);
+    wait_last_pending(early);
+    set_hold(1'b1);
+    wait_hold_settled();
+    early.last_cycle = cycle + 5;
+    wait_done(early, 400);
+    early.response_held = 1'b0;
+    late = write_command(1, 0, 64'h100, 3);
+    late.hold_last = 1'b1;
+    late.response_held = 1'b1;
+    submit(late);
+    wait_last_pending(late);
+    set_hold(1'b0);
+    wait_hold_settled();
+    late.last_cycle = cycle + 5;
+    wait_data(late);
+    wait_cycles(400);
+    if (late.completed)
+      fail($sformatf("%s, taken while HOLD_REMOTE was set, completed before its response after the bit was cleared",
+                     late.name()));
+    late.response_held = 1'b0;
+    wait_idle();
+    list = '{early, late};
+    check_hold_classes(list, 1, 1, "writes across a change of the bit");
+
+    // held writes take the FUA rules: a final status without fence, resends, the fence after the
+    // last resend, and no forwarding once fenced in the queue. FUA writes, fused pairs and rejected
+    // submissions are not affected.
+    set_hold(1'b1);
+    wait_hold_settled();
+    fault = write_command(2, 1, 64'h200, 0);
+    script(fault, ST_WRITE_FAULT);
+    resent = write_command(2, 1, 64'h208, 7);
+    script(resent, ST_PATH_ERROR, ST_SUCCESS);
+    compare = compare_command(3, 1, 64'h240, 1);
+    write_half = pair_write_command(3, 1, 64'h240, 1);
+    rejected = make_command(3, 8'h02, 2'b00, ns_value(1), 64'h250, 0, 1'b0);
+    command = fua_command(3, 1, 64'h260, 0);
+    list = '{fault, resent, compare, write_half, rejected, command};
+    foreach (list[k])
+      submit(list[k]);
+    wait_idle();
+    expect_outcome(fault, ST_WRITE_FAULT, 1'b1, 0);
+    expect_outcome(resent, ST_SUCCESS, 1'b1, 1);
+    expect_outcome(compare, ST_COMPARE_FAILURE, 1'b1, 0);
+    expect_outcome(write_half, ST_FUSED_FAILED, 1'b1, 0);
+    expect_outcome(rejected, ST_INVALID_OPCODE, 1'b0);
+    expect_outcome(command, ST_SUCCESS, 1'b1, 0);
+    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE after a final status of a held plain write");
+    check_hold_classes(list, 2, 0, "held writes with errors");
+
+    fencing = write_command(2, 2, 64'h300, 0);
+    script(fencing, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_OTHER);
+    fencing.response_delay = 120;
+    queued = write_command(3, 2, 64'h304, 0);
+    submit(fencing);
+    submit(queued);
+    wait_idle();
+    expect_outcome(fencing, ST_PATH_OTHER, 1'b1, 3);
+    expect_outcome(queued, ST_NS_FENCED, 1'b0);
+    wait_fence(2);
+    clear_fence(2);
+
+    // the bit set and cleared in mid-traffic
+    set_hold(1'b0);
+    wait_hold_settled();
+    list.delete();
+    u_host.submit_gap_max = 60;
+    hold_traffic(list, 56, 64'h1000);
+    while (list[8].accept_cycle < 0 && errors == 0)
+      @(posedge clk);
+    set_hold(1'b1);
+    while (list[40].accept_cycle < 0 && errors == 0)
+      @(posedge clk);
+    set_hold(1'b0);
+    wait_idle();
+    u_host.submit_gap_max = 0;
+    check_hold_classes(list, 8, 8, "the bit set and cleared in mid-traffic");
+    check_storage();
+
+    // core reset alone with the bit set, a held write offered from the first cycle after it
+    set_hold(1'b1);
+    wait_hold_settled();
+    list.delete();
+    u_host.submit_gap_max = 20;
+    hold_traffic(list, 24, 64'h2000);
+    capsules = u_target.capsules;
+    while (u_target.capsules < capsules + 8 && errors == 0)
+      @(posedge clk);
+    core_reset(10, 1'b1);
+    first = write_command(0, 0, 64'h3000, 0);
+    first.response_held = 1'b1;
+    submit(first);
+    list = '{first};
+    hold_traffic(list, 12, 64'h3100);
+    wait_data(first);
+    wait_cycles(400);
+    if (first.completed)
+      fail($sformatf("%s, the first write after a core reset with HOLD_REMOTE set, completed before its response",
+                     first.name()));
+    expect_register(REG_CONTROL, CONTROL_DEFAULT | 32'h0010_0000, '1, "CONTROL after a core reset with HOLD_REMOTE set");
+    expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "STATUS configuration loaded after a core reset");
+    first.response_held = 1'b0;
+    wait_idle();
+    u_host.submit_gap_max = 0;
+    check_hold_classes(list, 6, 0, "writes after a core reset with the bit set");
+
+    // ring reset alone in mid-traffic with the bit set, a ring read at once after it
+    list.delete();
+    u_host.submit_gap_max = 40;
+    hold_traffic(list, 24, 64'h4000);
+    wait_cycles(300);
+    u_ring.filler_percent = 100;
+    ring_reset(6, 1'b1);
+    expect_register(REG_CONTROL, CONTROL_DEFAULT | 32'h0010_0000, '1, "CONTROL after a ring reset with HOLD_REMOTE set");
+    u_ring.filler_percent = 20;
+    wait_idle();
+    u_host.submit_gap_max = 0;
+    check_hold_classes(list, 12, 0, "writes across a ring reset with the bit set");
+
+    // both resets together return the bit to 0, with a submission and a ring read at once after them
+    @(posedge clk);
+    #(period_ns * 0.3);
+    core_force_request = 1'b1;
+    ring_force_request = 1'b1;
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    #100.0;
+    @(posedge ring_clk);
+    #2.5;
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    force_core_valids = 1'b0;
+    force_ring_valid = 1'b0;
+    core_force_request = 1'b0;
+    ring_force_request = 1'b0;
+    rejected = write_command(0, 0, 64'h5000, 0);
+    submit(rejected);
+    expect_register(REG_CONTROL, CONTROL_DEFAULT, '1, "CONTROL after both resets together");
+    wait_idle();
+    expect_outcome(rejected, ST_INVALID_NS, 1'b0);
+    configure(CONTROL_DEFAULT, 2);
+    list.delete();
+    hold_traffic(list, 12, 64'h5100);
+    wait_idle();
+    check_hold_classes(list, 0, 6, "writes after both resets");
+
+    check_storage();
+    check_idle_registers();
+  endtask
+
   // random mix of every command kind and answer, with back-pressure everywhere
   task automatic test_random();
     nwp_command list [$];
@@ -2865,6 +3103,7 @@
       "random": watchdog_cycles = 100000;
       "slots": watchdog_cycles = 300000;
       "credit": watchdog_cycles = 100000;
+      "hold": watchdog_cycles = 100000;
       default: watchdog_cycles = 150000;
     endcase
     if (then_name != "")
@@ -2883,6 +3122,7 @@
       "slots": test_slots();
       "duplicates": test_duplicates();
       "credit": test_credit();
+      "hold": test_hold();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tb/nwp_tb_pkg.sv b/tb/nwp_tb_pkg.sv
--- a/tb/nwp_tb_pkg.sv
+++ b/tb/nwp_tb_pkg.sv
@@ -15,6 +15,12 @@
   // a command whose intake or last beat falls this close after a fence is set may see either state
   localparam int FENCE_WINDOW = 64;
 
+  // A CONTROL write reaches the core within about 100 ns of its frame's return. A plain write that
+  // the intake may have taken from a little before the write to this delay after it may be held for
+  // the target or not.
+  localparam int HOLD_BEFORE = 16;
+  localparam int HOLD_AFTER = 200;
+
   // completion status fields, (DNR << 14) | (SCT << 8) | SC
   localparam logic [14:0] ST_SUCCESS = 15'h0000;
   localparam logic [14:0] ST_INVALID_OPCODE = 15'h0001;
@@ -185,6 +191,7 @@
     int sq_count;
     bit data_done;
     longint last_beat_cycle = -1;
+    longint taken_by_cycle = -1;
     int beats_sent;
 
     // intake outcome
@@ -231,6 +238,8 @@
     nwp_command must_follow;
     bit local_source;
     bit local_credit;
+    bit held;
+    bit either_class;
     int cq_lane = -1;
     longint cq_valid_cycle = -1;
     longint cq_cycle = -1;
@@ -245,6 +254,11 @@
       return (int'(nlb) + 1) * BEATS_PER_LBA;
     endfunction
 
+    // completes on the target's response, as an FUA write or a plain write held by HOLD_REMOTE
+    function bit waits_remote();
+      return fua || held;
+    endfunction
+
     function string name();
       string text;
       text = $sformatf("command %0d (queue %0d, CID %0h, opcode %0h, FUSE %0b, NSID %0h, SLBA %0h, NLB %0d",
@@ -278,6 +292,11 @@
     int qsize_log2 = 8;
     int retry_limit = 3;
     int slot_limit = 56;
+    bit hold_remote;
+    bit hold_initial;
+    longint hold_from [$];
+    longint hold_until [$];
+    bit hold_value [$];
     logic [31:0] nsid_table [NAMESPACES];
     bit fence [NAMESPACES];
     longint fence_set_cycle [NAMESPACES];
@@ -312,6 +331,7 @@
       qsize_log2 = 8;
       retry_limit = 3;
       slot_limit = 56;
+      set_hold_idle(1'b0);
       for (int n = 0; n < NAMESPACES; n++) begin
         nsid_table[n] = '0;
         fence[n] = 1'b0;
@@ -367,6 +387,40 @@
       qsize_log2 = int'(value[3:0]);
       retry_limit = int'(value[6:4]);
       slot_limit = value[14:8] == 0 ? 1 : int'(value[14:8]);
+      set_hold_idle(value[20]);
+    endfunction
+
+    // HOLD_REMOTE written while no write is in flight
+    function void set_hold_idle(bit value);
+      hold_remote = value;
+      hold_initial = value;
+      hold_from.delete();
+      hold_until.delete();
+      hold_value.delete();
+    endfunction
+
+    // a CONTROL write changing HOLD_REMOTE in mid-traffic, from its start to the return of its frame
+    function void change_hold(bit value, longint start, longint done);
+      hold_remote = value;
+      hold_from.push_back(start - HOLD_BEFORE);
+      hold_until.push_back(done + HOLD_AFTER);
+      hold_value.push_back(value);
+    endfunction
+
+    // The intake took a plain write between its handshake and the third of its data beats, because the
+    // write data port holds two beats ahead of the command that it serves.
+    function void classify_hold(nwp_command command);
+      bit value;
+      value = hold_initial;
+      foreach (hold_from[k]) begin
+        if (hold_from[k] <= command.taken_by_cycle && hold_until[k] >= command.accept_cycle) begin
+          command.either_class = 1'b1;
+          return;
+        end
+        if (hold_until[k] < command.accept_cycle)
+          value = hold_value[k];
+      end
+      command.held = value;
     endfunction
 
     function int lookup(logic [31:0] nsid);
@@ -440,7 +494,10 @@
           release_slot(command);
           release_slot(command.partner);
         end else begin
-          if (command.fua)
+          if (command.either_class)
+            fail($sformatf("bench scenario fault: %s, which may or may not be held by HOLD_REMOTE, met a fence",
+                           command.name()));
+          if (command.waits_remote())
             arm(command, ST_NS_FENCED, ORDER_NONE, order_counter);
           release_slot(command);
         end
@@ -463,7 +520,7 @@
         command.partner.slot_open = 1'b1;
         open_slots += 2;
       end else begin
-        if (command.fua)
+        if (command.waits_remote())
           command.completion_armed = 1'b0;
         command.slot_open = 1'b1;
         open_slots++;
@@ -622,8 +679,10 @@
       command.mismatch = beats != command.expected_beats();
       if (command.first_half)
         return;
+      if (command.fuse == 2'b00 && !command.fua)
+        classify_hold(command);
       // FUA writes and pairs judged at their last beat are held to the remote rule, the weaker one
-      command.local_credit = !command.second_half && !command.fua;
+      command.local_credit = !command.second_half && !command.waits_remote() && !command.either_class;
 
       // Each half is judged on its own, a length mismatch ahead of a fence, and a half that passes
       // while the other fails is aborted with it.
@@ -665,7 +724,9 @@
         arm(command, ST_NS_FENCED, ORDER_NONE, seq);
         release_slot(command);
       end else begin
-        if (!command.fua)
+        if (command.either_class)
+          arm(command, ST_SUCCESS, ORDER_NONE, seq);
+        else if (!command.waits_remote())
           arm(command, ST_SUCCESS, ORDER_LOCAL, seq);
         command.forward_expected = 1'b1;
         forward_queue.push_back(command);
@@ -860,7 +921,7 @@
       end
 
       if (status == ST_SUCCESS) begin
-        if (command.fua)
+        if (command.waits_remote())
           arm(command, ST_SUCCESS, ORDER_REMOTE, ++order_counter);
         clear_busy(command);
         release_slot(command);
@@ -871,9 +932,12 @@
         command.resend_expected = 1'b1;
         return;
       end
-      if (!command.fua || is_path_error(status))
+      if (command.either_class)
+        fail($sformatf("bench scenario fault: %s, which may or may not be held by HOLD_REMOTE, ended with status %0h",
+                       command.name(), status));
+      if (!command.waits_remote() || is_path_error(status))
         set_fence(command.nsidx);
-      if (command.fua)
+      if (command.waits_remote())
         arm(command, status, ORDER_REMOTE, ++order_counter);
       clear_busy(command);
       release_slot(command);
