`timescale 1ns/1ps
// Testbench types, reference model and common functions
package nwp_tb_pkg;

  // sizes, with NUM_QP equal to the default NUM_QP of the top
  localparam int NUM_QP = 34;
  localparam int QUEUE_IDS = 128;
  localparam int SLOTS = 128;
  localparam int BLOCKS = 128;
  localparam int NAMESPACES = 16;
  localparam int REGIONS = 64;
  localparam int BEATS_PER_LBA = 16;
  localparam logic [7:0] RING_ID = 8'h5A;

  // a command whose intake or last beat falls this close after a fence is set may see either state
  localparam int FENCE_WINDOW = 64;

  // completion status fields, (DNR << 14) | (SCT << 8) | SC
  localparam logic [14:0] ST_SUCCESS = 15'h0000;
  localparam logic [14:0] ST_INVALID_OPCODE = 15'h0001;
  localparam logic [14:0] ST_INVALID_FIELD = 15'h0002;
  localparam logic [14:0] ST_DATA_TRANSFER = 15'h0004;
  localparam logic [14:0] ST_FUSED_FAILED = 15'h0009;
  localparam logic [14:0] ST_MISSING_FUSED = 15'h000A;
  localparam logic [14:0] ST_INVALID_NS = 15'h000B;
  localparam logic [14:0] ST_COMPARE_FAILURE = 15'h0285;
  localparam logic [14:0] ST_UNRECOVERED_READ = 15'h0281;
  localparam logic [14:0] ST_NS_FENCED = 15'h4082;
  localparam logic [14:0] ST_PATH_ERROR = 15'h0300;
  localparam logic [14:0] ST_PATH_OTHER = 15'h0371;
  localparam logic [14:0] ST_WRITE_FAULT = 15'h4280;

  // scripted response that lets the target decide by comparing its data
  localparam logic [14:0] ST_AUTO = 15'h7FFF;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_FENCE = 16'h0002;
  localparam logic [15:0] REG_NS_BUSY = 16'h0003;
  localparam logic [15:0] REG_DROP_SQ = 16'h0004;
  localparam logic [15:0] REG_DROP_DB = 16'h0005;
  localparam logic [15:0] REG_DROP_RSP = 16'h0006;
  localparam logic [15:0] REG_NS_REFUSED = 16'h0007;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_NSID = 16'h0010;

  localparam logic [31:0] ID_VALUE = 32'h4E575001;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h00003838;

  // run state shared by the bench modules
  longint cycle = 0;
  bit core_in_reset = 1'b1;
  bit ring_in_reset = 1'b1;
  int errors = 0;
  string first_error = "";
  longint first_error_cycle = 0;

  // slot invariant checks, counted by the checker bound into the RTL
  bit slot_checker_bound = 1'b0;
  longint slot_take_checks = 0;
  longint slot_done_checks = 0;
  longint slot_decision_checks = 0;
  longint slot_partner_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error_cycle = cycle;
    if (errors == 1)
      first_error = $sformatf("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors <= 8)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // random numbers, the same in every simulator
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int seed);
    random_state = 64'h2545F4914F6CDD1D ^ (64'(unsigned'(seed)) * 64'h9E3779B97F4A7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // write data, different in every beat of every command
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [255:0] data_beat(int source, int beat);
    logic [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = mix32(32'(source) * 32'h01000193 + 32'(beat) * 8 + 32'(k) + 1);
    return word;
  endfunction

  function automatic bit is_path_error(logic [14:0] status);
    return status[10:8] == 3'd3 && !status[14];
  endfunction

  function automatic int queue_size(int qsize_log2);
    if (qsize_log2 < 2)
      return 4;
    if (qsize_log2 > 8)
      return 256;
    return 1 << qsize_log2;
  endfunction

  function automatic logic [63:0] region_mask(logic [63:0] slba, logic [15:0] nlb);
    logic [63:0] mask;
    logic [63:0] last;
    mask = '0;
    last = slba + 64'(nlb);
    for (logic [63:0] region = slba >> 3; region <= (last >> 3); region++)
      mask[region[5:0]] = 1'b1;
    return mask;
  endfunction

  typedef enum int {
    FATE_NONE,
    FATE_DROP,
    FATE_REJECT,
    FATE_HELD,
    FATE_SLOT,
    FATE_ABANDONED
  } fate_t;

  typedef enum int {
    ORDER_NONE,
    ORDER_INTAKE,
    ORDER_LOCAL,
    ORDER_REMOTE
  } order_t;

  // one host command, with what the host did and what the model expects
  class nwp_command;
    int id;
    int data_source;
    int queue;
    logic [15:0] cid;
    logic [7:0] opcode;
    logic [1:0] fuse;
    logic [31:0] nsid;
    logic [63:0] slba;
    logic [15:0] nlb;
    logic fua;
    logic [511:0] entry;
    int beats;
    bit skip_doorbell;

    // host controls
    longint offer_cycle = -1;
    bit hold_last;
    longint last_cycle = -1;

    // host record
    bit accepted;
    longint accept_cycle = -1;
    int sq_count;
    bit data_done;
    longint last_beat_cycle = -1;
    int beats_sent;

    // intake outcome
    fate_t fate = FATE_NONE;
    int nsidx = -1;
    nwp_command partner;
    bit first_half;
    bit second_half;
    bit mismatch;
    bit slot_open;

    // fence state that the intake meets when it takes the entry, where a directed test knows it
    // differs from the state at the submission handshake
    bit take_fence_given;
    bit take_fence;

    // forwarding
    bit forward_expected;
    bit forwarded;
    bit doomed;
    longint doom_cycle = -1;
    int forward_seq = -1;
    int slot = -1;
    int sends;
    bit awaiting;
    bit answered;
    bit resend_expected;
    logic [14:0] last_status;
    logic [63:0] regions;
    longint response_cycle = -1;

    // target script with the status of each send, then success (or the compare's result)
    logic [14:0] script [$];
    int response_delay = -1;
    bit response_held;
    longint response_at = -1;

    // completion
    bit completion_armed;
    bit completed;
    logic [14:0] expect_status;
    order_t order_class = ORDER_NONE;
    longint order_seq;
    nwp_command must_follow;
    bit local_source;
    longint cq_valid_cycle = -1;
    longint cq_cycle = -1;
    logic [14:0] cq_status;

    function new(int id);
      this.id = id;
      this.data_source = id;
    endfunction

    function int expected_beats();
      return (int'(nlb) + 1) * BEATS_PER_LBA;
    endfunction

    function string name();
      string text;
      text = $sformatf("command %0d (queue %0d, CID %0h, opcode %0h, FUSE %0b, NSID %0h, SLBA %0h, NLB %0d",
                       id, queue, cid, opcode, fuse, nsid, slba, nlb);
      if (fua)
        text = {text, ", FUA"};
      return {text, ")"};
    endfunction
  endclass

  // one capsule as the transport engine saw it
  class nwp_capsule;
    nwp_command command;
    logic [15:0] tag;
    int send;
    int epoch;
    bit complete;
    bit cut;
    bit stale;
    bit injected;
    bit executed;
    bit eligible;
    logic [14:0] status;
    longint start_cycle = -1;
    longint ready_cycle = -1;
    nwp_capsule partner;
  endclass

  // the specification's behaviour, fed with the events seen at the ports
  class nwp_ref_model;
    int qsize_log2 = 8;
    int retry_limit = 3;
    int slot_limit = 56;
    logic [31:0] nsid_table [NAMESPACES];
    bit fence [NAMESPACES];
    longint fence_set_cycle [NAMESPACES];
    bit fence_clearing [NAMESPACES];
    bit ns_refused [NAMESPACES];
    int epoch;
    int drop_sq;
    int drop_db;
    int drop_rsp;
    int sq_count [NUM_QP];
    int open_slots;
    int forward_count;
    nwp_command held_first;
    nwp_command failed_first;
    nwp_command pending [int];
    nwp_command forward_queue [$];
    nwp_command doomed [$];
    nwp_command pair_next;
    nwp_command slot_owner [SLOTS];
    logic [63:0] busy [NAMESPACES];
    longint order_counter;
    nwp_command armed_intake [$];
    nwp_command armed_local [$];
    nwp_command armed_remote [$];
    nwp_command executed [$];

    function new();
      power_on();
    endfunction

    function void power_on();
      qsize_log2 = 8;
      retry_limit = 3;
      slot_limit = 56;
      for (int n = 0; n < NAMESPACES; n++) begin
        nsid_table[n] = '0;
        fence[n] = 1'b0;
        fence_set_cycle[n] = -1000000;
        fence_clearing[n] = 1'b0;
        ns_refused[n] = 1'b0;
      end
      epoch = 0;
      drop_sq = 0;
      drop_db = 0;
      drop_rsp = 0;
      abandon_all();
    endfunction

    function void core_reset();
      abandon_all();
      epoch = (epoch + 1) % 4;
    endfunction

    function void abandon_all();
      foreach (pending[key])
        pending[key].fate = FATE_ABANDONED;
      pending.delete();
      forward_queue.delete();
      doomed.delete();
      armed_intake.delete();
      armed_local.delete();
      armed_remote.delete();
      pair_next = null;
      held_first = null;
      failed_first = null;
      for (int s = 0; s < SLOTS; s++)
        slot_owner[s] = null;
      for (int n = 0; n < NAMESPACES; n++)
        busy[n] = '0;
      for (int q = 0; q < NUM_QP; q++)
        sq_count[q] = 0;
      open_slots = 0;
    endfunction

    function int size();
      return queue_size(qsize_log2);
    endfunction

    function void set_control(logic [31:0] value);
      qsize_log2 = int'(value[3:0]);
      retry_limit = int'(value[6:4]);
      slot_limit = value[14:8] == 0 ? 1 : int'(value[14:8]);
    endfunction

    function int lookup(logic [31:0] nsid);
      if (nsid == 0)
        return -1;
      for (int n = 0; n < NAMESPACES; n++)
        if (nsid_table[n] == nsid)
          return n;
      return -1;
    endfunction

    function logic [15:0] fence_bits();
      logic [15:0] bits;
      for (int n = 0; n < NAMESPACES; n++)
        bits[n] = fence[n];
      return bits;
    endfunction

    function logic [15:0] refused_bits();
      logic [15:0] bits;
      for (int n = 0; n < NAMESPACES; n++)
        bits[n] = ns_refused[n];
      return bits;
    endfunction

    // fence state as a command meeting it now must see
    function bit fenced_now(nwp_command command, string where);
      int n;
      n = command.nsidx;
      if (n < 0)
        return 1'b0;
      if (fence_clearing[n])
        fail($sformatf("bench scenario fault: %s of %s met a fence being cleared", where, command.name()));
      if (fence[n] && cycle - fence_set_cycle[n] < FENCE_WINDOW)
        fail($sformatf("bench scenario fault: %s of %s came %0d cycles after its fence was set",
                       where, command.name(), cycle - fence_set_cycle[n]));
      return fence[n];
    endfunction

    // Queued commands of a newly fenced namespace are not forwarded. One already free to
    // start when the fence is set may still go within the fence window.
    function void set_fence(int n);
      nwp_command kept [$];
      bit head_held;
      if (!fence[n])
        fence_set_cycle[n] = cycle;
      fence[n] = 1'b1;

      // behind a head held by the guard, nothing can start before the fence is seen
      head_held = 1'b0;
      if (forward_queue.size() > 0) begin
        nwp_command head;
        nwp_command write_half;
        head = forward_queue[0];
        write_half = head.first_half ? head.partner : head;
        head_held = (busy[head.nsidx] & region_mask(write_half.slba, write_half.nlb)) != 0;
      end
      foreach (forward_queue[k]) begin
        nwp_command command;
        command = forward_queue[k];
        if (command.nsidx != n) begin
          kept.push_back(command);
          continue;
        end
        command.doomed = 1'b1;
        command.doom_cycle = head_held ? -1000000 : cycle;
        doomed.push_back(command);
        if (command.first_half) begin
          arm(command, ST_NS_FENCED, ORDER_NONE, order_counter);
          arm(command.partner, ST_NS_FENCED, ORDER_NONE, order_counter);
          release_slot(command);
          release_slot(command.partner);
        end else begin
          if (command.fua)
            arm(command, ST_NS_FENCED, ORDER_NONE, order_counter);
          release_slot(command);
        end
      end
      forward_queue = kept;
    endfunction

    // the block forwarded a command of a namespace fenced a moment earlier
    function void undo_doom(nwp_command command);
      foreach (doomed[k])
        if (doomed[k] == command) begin
          doomed.delete(k);
          break;
        end
      command.doomed = 1'b0;
      if (command.first_half) begin
        command.completion_armed = 1'b0;
        command.partner.completion_armed = 1'b0;
        command.slot_open = 1'b1;
        command.partner.slot_open = 1'b1;
        open_slots += 2;
      end else begin
        if (command.fua)
          command.completion_armed = 1'b0;
        command.slot_open = 1'b1;
        open_slots++;
      end
    endfunction

    // expectations
    function void arm(nwp_command command, logic [14:0] status, order_t order_class, longint seq);
      command.completion_armed = 1'b1;
      command.expect_status = status;
      command.order_class = order_class;
      command.order_seq = seq;
      command.local_source = order_class == ORDER_LOCAL;
      case (order_class)
        ORDER_INTAKE: armed_intake.push_back(command);
        ORDER_LOCAL: armed_local.push_back(command);
        ORDER_REMOTE: armed_remote.push_back(command);
        default: ;
      endcase
    endfunction

    function void reject(nwp_command command, logic [14:0] status, longint seq);
      command.fate = FATE_REJECT;
      arm(command, status, ORDER_INTAKE, seq);
    endfunction

    // rules 4 to 6 of the intake table
    function logic [14:0] namespace_rules(nwp_command command);
      command.nsidx = lookup(command.nsid);
      if (command.nsidx < 0)
        return ST_INVALID_NS;
      if (command.nlb > 63)
        return ST_INVALID_FIELD;
      if (command.take_fence_given)
        return command.take_fence ? ST_NS_FENCED : ST_SUCCESS;
      if (fenced_now(command, "intake"))
        return ST_NS_FENCED;
      return ST_SUCCESS;
    endfunction

    function void take_slot(nwp_command command);
      command.fate = FATE_SLOT;
      command.slot_open = 1'b1;
      open_slots++;
    endfunction

    function void release_slot(nwp_command command);
      if (command.slot_open) begin
        command.slot_open = 1'b0;
        open_slots--;
      end
      if (command.slot >= 0 && slot_owner[command.slot] == command)
        slot_owner[command.slot] = null;
    endfunction

    function bit is_partner(nwp_command first, nwp_command command);
      return command.queue == first.queue && command.fuse == 2'b10 && command.opcode == 8'h01;
    endfunction

    // submission handshake
    function void submission(nwp_command command);
      int key;
      longint seq;
      logic [14:0] status;
      nwp_command first;
      nwp_command failed;

      // a first half that failed its own rules aborts its partner only if the partner comes next
      seq = ++order_counter;
      failed = failed_first;
      failed_first = null;
      if (command.queue >= NUM_QP) begin
        if (held_first != null) begin
          reject(held_first, ST_MISSING_FUSED, seq);
          held_first = null;
        end
        command.fate = FATE_DROP;
        drop_sq++;
        return;
      end

      sq_count[command.queue]++;
      command.sq_count = sq_count[command.queue];
      key = command.queue * 65536 + int'(command.cid);
      if (pending.exists(key))
        fail($sformatf("bench scenario fault: CID %0h reused on queue %0d", command.cid, command.queue));
      pending[key] = command;

      if (failed != null && is_partner(failed, command)) begin
        reject(command, ST_FUSED_FAILED, seq);
        return;
      end

      // fused pair partner
      if (held_first != null) begin
        first = held_first;
        held_first = null;
        if (is_partner(first, command)) begin
          status = namespace_rules(command);
          if (status == ST_SUCCESS) begin
            if (command.nsidx != first.nsidx)
              fail($sformatf("bench scenario fault: fused halves on different namespaces, %s", command.name()));
            take_slot(first);
            take_slot(command);
            first.partner = command;
            command.partner = first;
            first.first_half = 1'b1;
            command.second_half = 1'b1;
          end else begin
            reject(first, ST_FUSED_FAILED, seq);
            reject(command, status, seq);
          end
          return;
        end
        reject(first, ST_MISSING_FUSED, seq);
      end

      // rules 2 to 7
      if (command.opcode != 8'h01 && command.opcode != 8'h05) begin
        reject(command, ST_INVALID_OPCODE, seq);
        return;
      end
      if (command.fuse == 2'b11 || (command.opcode == 8'h01 && command.fuse == 2'b01)
          || (command.opcode == 8'h05 && command.fuse != 2'b01)) begin
        reject(command, ST_INVALID_FIELD, seq);
        return;
      end
      if (command.fuse == 2'b10) begin
        reject(command, ST_MISSING_FUSED, seq);
        return;
      end
      status = namespace_rules(command);
      if (command.fuse == 2'b01 && status == ST_SUCCESS) begin
        command.fate = FATE_HELD;
        held_first = command;
        return;
      end
      if (command.fuse == 2'b01)
        failed_first = command;
      if (status != ST_SUCCESS) begin
        reject(command, status, seq);
        return;
      end
      take_slot(command);
    endfunction

    // accepting handshake of a command's last data beat
    function void last_beat(nwp_command command, int beats);
      longint seq;
      nwp_command compare;

      command.beats_sent = beats;
      if (command.fate != FATE_SLOT)
        return;
      seq = ++order_counter;
      command.mismatch = beats != command.expected_beats();
      if (command.first_half)
        return;

      // Each half is judged on its own, a length mismatch ahead of a fence, and a half that passes
      // while the other fails is aborted with it.
      if (command.second_half) begin
        logic [14:0] compare_status;
        logic [14:0] write_status;
        compare = command.partner;
        compare_status = compare.mismatch ? ST_DATA_TRANSFER : ST_SUCCESS;
        write_status = command.mismatch ? ST_DATA_TRANSFER : ST_SUCCESS;
        if (!(compare.mismatch && command.mismatch) && fenced_now(command, "last data beat")) begin
          if (!compare.mismatch)
            compare_status = ST_NS_FENCED;
          if (!command.mismatch)
            write_status = ST_NS_FENCED;
        end
        if (compare_status != ST_SUCCESS || write_status != ST_SUCCESS) begin
          if (compare_status == ST_SUCCESS)
            compare_status = ST_FUSED_FAILED;
          if (write_status == ST_SUCCESS)
            write_status = ST_FUSED_FAILED;
          arm(compare, compare_status, ORDER_NONE, seq);
          arm(command, write_status, ORDER_NONE, seq);
          command.must_follow = compare;
          release_slot(compare);
          release_slot(command);
        end else begin
          compare.forward_expected = 1'b1;
          command.forward_expected = 1'b1;
          forward_queue.push_back(compare);
        end
        return;
      end

      // a length mismatch takes precedence over a fence
      if (command.mismatch) begin
        arm(command, ST_DATA_TRANSFER, ORDER_NONE, seq);
        release_slot(command);
      end else if (fenced_now(command, "last data beat")) begin
        arm(command, ST_NS_FENCED, ORDER_NONE, seq);
        release_slot(command);
      end else begin
        if (!command.fua)
          arm(command, ST_SUCCESS, ORDER_LOCAL, seq);
        command.forward_expected = 1'b1;
        forward_queue.push_back(command);
      end
    endfunction

    // the capsule header a command must produce
    function logic [511:0] expected_header(nwp_command command, logic [15:0] tag);
      logic [511:0] header;
      header = '0;
      header[7:0] = command.entry[7:0];
      header[9:8] = command.entry[9:8];
      header[31:16] = tag;
      header[63:32] = command.entry[63:32];
      header[383:320] = command.entry[383:320];
      header[399:384] = command.entry[399:384];
      header[414] = command.entry[414];
      return header;
    endfunction

    function bit header_matches(nwp_command command, logic [511:0] header);
      logic [511:0] expected;
      expected = expected_header(command, header[31:16]);
      return header == expected;
    endfunction

    // a capsule of a command whose namespace was fenced before it started
    function nwp_command match_doomed(logic [511:0] header);
      nwp_command command;
      foreach (doomed[k])
        if (header_matches(doomed[k], header)) begin
          command = doomed[k];
          if (cycle - command.doom_cycle >= FENCE_WINDOW)
            fail($sformatf("capsule of %s sent %0d cycles after its namespace was fenced; it must not be forwarded",
                           command.name(), cycle - command.doom_cycle));
          undo_doom(command);
          return command;
        end
      return null;
    endfunction

    // both header beats of a capsule, with busy regions as they stood at the first beat
    function nwp_command capsule_header(logic [511:0] header, logic [63:0] busy_then [NAMESPACES]);
      logic [15:0] tag;
      int slot;
      int send;
      nwp_command command;
      nwp_command owner;
      bit new_unit;

      tag = header[31:16];
      slot = int'(tag[6:0]);
      send = int'(tag[9:7]);
      if (tag[15:12] != 0)
        fail($sformatf("capsule tag %4h: bits 15:12 must be zero", tag));
      if (int'(tag[11:10]) != epoch)
        fail($sformatf("capsule tag %4h: epoch %0d, expected %0d (core resets since power-on, modulo 4)",
                       tag, tag[11:10], epoch));

      new_unit = 1'b0;
      owner = slot_owner[slot];
      if (pair_next != null) begin
        command = pair_next;
        pair_next = null;
        if (!header_matches(command, header)) begin
          fail($sformatf("capsule after a compare capsule must be its write half, %s; header %h",
                         command.name(), header));
          return null;
        end
        if (command.slot >= 0 && command.slot != slot)
          fail($sformatf("resent write half of a pair changed slot from %0d to %0d, %s", command.slot, slot, command.name()));
      end else if (owner != null && owner.resend_expected) begin
        command = owner;
        if (command.second_half) begin
          fail($sformatf("pair resend must start with the compare, saw the write half first, %s", command.name()));
          return null;
        end
        if (!header_matches(command, header)) begin
          fail($sformatf("resend of %s has a wrong header %h", command.name(), header));
          return null;
        end
      end else begin
        if (forward_queue.size() > 0 && header_matches(forward_queue[0], header)) begin
          command = forward_queue.pop_front();
        end else begin
          command = match_doomed(header);
          if (command == null) begin
            foreach (forward_queue[k])
              if (header_matches(forward_queue[k], header)) begin
                fail($sformatf("capsule of %s went ahead of %s, whose data completed earlier",
                               forward_queue[k].name(), forward_queue[0].name()));
                return null;
              end
            if (forward_queue.size() == 0)
              fail($sformatf("capsule with tag %4h matches no command whose data completed; header %h", tag, header));
            else
              fail($sformatf("capsule with header %h matches no forwarded command; next expected is %s with header %h",
                             header, forward_queue[0].name(), expected_header(forward_queue[0], tag)));
            return null;
          end
        end
        new_unit = 1'b1;
      end

      // tag against the slot and send count
      if (command.slot < 0) begin
        if (owner != null && owner != command)
          fail($sformatf("capsule of %s uses slot %0d, which %s still holds", command.name(), slot, owner.name()));
        command.slot = slot;
        slot_owner[slot] = command;
      end else if (command.slot != slot) begin
        fail($sformatf("resend of %s changed slot from %0d to %0d", command.name(), command.slot, slot));
      end
      if (send != command.sends)
        fail($sformatf("capsule of %s has send count %0d, expected %0d", command.name(), send, command.sends));

      // overlap guard, set at the first header beat of a unit
      if (new_unit) begin
        nwp_command write_half;
        write_half = command.first_half ? command.partner : command;
        command.regions = region_mask(write_half.slba, write_half.nlb);
        if ((busy_then[command.nsidx] & command.regions) != 0)
          fail($sformatf("overlap guard: capsule of %s started while region(s) %h of namespace entry %0d were busy",
                         command.name(), busy_then[command.nsidx] & command.regions, command.nsidx));
        busy[command.nsidx] |= command.regions;
        command.forward_seq = forward_count;
        if (command.first_half)
          command.partner.forward_seq = forward_count;
        forward_count++;
      end

      command.forwarded = 1'b1;
      command.awaiting = 1'b1;
      command.answered = 1'b0;
      command.resend_expected = 1'b0;
      if (command.first_half)
        pair_next = command.partner;
      return command;
    endfunction

    function void clear_busy(nwp_command unit_head);
      busy[unit_head.nsidx] &= ~unit_head.regions;
    endfunction

    // accepting handshake of a response
    function void response(nwp_capsule capsule, logic [14:0] status);
      nwp_command command;
      nwp_command compare;
      nwp_command write_half;
      longint seq;

      command = capsule.command;
      if (capsule.injected || capsule.stale || capsule.epoch != epoch || command == null) begin
        drop_rsp++;
        return;
      end
      if (!command.awaiting || capsule.send != command.sends) begin
        drop_rsp++;
        return;
      end

      command.awaiting = 1'b0;
      command.answered = 1'b1;
      command.last_status = status;
      command.response_cycle = cycle;

      // a fused pair is decided by both answers of one send
      if (command.first_half || command.second_half) begin
        compare = command.first_half ? command : command.partner;
        write_half = compare.partner;
        if (!compare.answered || !write_half.answered)
          return;
        compare.answered = 1'b0;
        write_half.answered = 1'b0;
        if (is_path_error(compare.last_status) && is_path_error(write_half.last_status)) begin
          if (compare.sends < retry_limit && !fenced_now(compare, "pair path error")) begin
            compare.sends++;
            write_half.sends++;
            compare.resend_expected = 1'b1;
            write_half.resend_expected = 1'b1;
            return;
          end
          set_fence(compare.nsidx);
        end
        seq = ++order_counter;
        arm(compare, compare.last_status, ORDER_REMOTE, seq);
        arm(write_half, write_half.last_status, ORDER_REMOTE, seq);
        clear_busy(compare);
        release_slot(compare);
        release_slot(write_half);
        return;
      end

      if (status == ST_SUCCESS) begin
        if (command.fua)
          arm(command, ST_SUCCESS, ORDER_REMOTE, ++order_counter);
        clear_busy(command);
        release_slot(command);
        return;
      end
      if (is_path_error(status) && command.sends < retry_limit && !fenced_now(command, "path error")) begin
        command.sends++;
        command.resend_expected = 1'b1;
        return;
      end
      if (!command.fua || is_path_error(status))
        set_fence(command.nsidx);
      if (command.fua)
        arm(command, status, ORDER_REMOTE, ++order_counter);
      clear_busy(command);
      release_slot(command);
    endfunction

    // the command that a completion lane answers
    function nwp_command take_completion(int queue, logic [15:0] cid);
      int key;
      nwp_command command;
      key = queue * 65536 + int'(cid);
      if (!pending.exists(key))
        return null;
      command = pending[key];
      if (command.completion_armed)
        pending.delete(key);
      return command;
    endfunction

    function bit in_beat(nwp_command command, nwp_command beat [$]);
      foreach (beat[k])
        if (beat[k] == command)
          return 1'b1;
      return 1'b0;
    endfunction

    // completions of one source keep their request order
    function void check_order(nwp_command command, nwp_command beat [$]);
      nwp_command list [$];
      case (command.order_class)
        ORDER_INTAKE: list = armed_intake;
        ORDER_LOCAL: list = armed_local;
        ORDER_REMOTE: list = armed_remote;
        default: return;
      endcase
      foreach (list[k]) begin
        if (list[k].order_seq >= command.order_seq)
          break;
        if (!list[k].completed && !in_beat(list[k], beat))
          fail($sformatf("completion of %s was posted before that of %s, requested earlier from the same source",
                         command.name(), list[k].name()));
      end
    endfunction

    function void prune_order();
      while (armed_intake.size() > 0 && armed_intake[0].completed)
        void'(armed_intake.pop_front());
      while (armed_local.size() > 0 && armed_local[0].completed)
        void'(armed_local.pop_front());
      while (armed_remote.size() > 0 && armed_remote[0].completed)
        void'(armed_remote.pop_front());
    endfunction

    function bit idle();
      return pending.size() == 0 && forward_queue.size() == 0 && pair_next == null
             && held_first == null && open_slots == 0;
    endfunction

    function string waiting_for();
      foreach (pending[key])
        return $sformatf("%s (fate %s, armed %0b, forwarded %0b, awaiting %0b, resend %0b)",
                         pending[key].name(), pending[key].fate.name(), pending[key].completion_armed,
                         pending[key].forwarded, pending[key].awaiting, pending[key].resend_expected);
      if (forward_queue.size() > 0)
        return $sformatf("capsule of %s", forward_queue[0].name());
      if (pair_next != null)
        return $sformatf("write capsule of %s", pair_next.name());
      for (int s = 0; s < SLOTS; s++)
        if (slot_owner[s] != null)
          return $sformatf("response for %s (slot %0d, send %0d, resend expected %0b)", slot_owner[s].name(),
                           s, slot_owner[s].sends, slot_owner[s].resend_expected);
      if (open_slots != 0)
        return $sformatf("%0d open command slots", open_slots);
      return "nothing";
    endfunction
  endclass

  nwp_ref_model model;

endpackage
