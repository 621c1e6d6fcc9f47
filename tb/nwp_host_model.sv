`timescale 1ns/1ps
// Host front end with its submission queues, write data, doorbells and completion queues
module nwp_host_model
  import nwp_tb_pkg::*;
(
  input  logic         clk,

  output logic         host_sq_tvalid,
  input  logic         host_sq_tready,
  output logic [511:0] host_sq_tdata,
  output logic [6:0]   host_sq_tuser,

  output logic         host_wd_tvalid,
  input  logic         host_wd_tready,
  output logic [255:0] host_wd_tdata,
  output logic         host_wd_tlast,

  input  logic         host_cq_tvalid,
  output logic         host_cq_tready,
  input  logic [255:0] host_cq_tdata,
  input  logic [1:0]   host_cq_tkeep,
  input  logic [29:0]  host_cq_tuser,

  output logic         host_db_tvalid,
  input  logic         host_db_tready,
  output logic [31:0]  host_db_tdata
);

  typedef struct {
    bit cq;
    bit raw;
    int queue;
    int count;
    logic [31:0] data;
    longint offer_cycle;
  } doorbell_t;

  // knobs
  int submit_gap_max = 0;
  int data_gap_percent = 0;
  int cq_ready_percent = 100;
  int doorbell_gap_max = 0;

  // queues of work
  nwp_command submit_queue [$];
  nwp_command data_queue [$];
  doorbell_t doorbell_queue [$];

  // per-queue state of the front end
  int sq_rung [NUM_QP];
  bit sq_doorbell_queued [NUM_QP];
  int sq_accepted [NUM_QP];
  int sq_head_seen [NUM_QP];
  int cq_posted [NUM_QP];
  int cq_processed [NUM_QP];
  int cq_released [NUM_QP];
  bit cq_doorbell_queued [NUM_QP];
  bit cq_hold [NUM_QP];
  int next_cid [QUEUE_IDS];

  // counts for the figures
  longint data_beats = 0;
  longint completions = 0;
  int submissions = 0;

  nwp_command sq_current = null;
  bit sq_active = 1'b0;
  int sq_gap = 0;
  nwp_command wd_current = null;
  bit wd_active = 1'b0;
  int wd_beat = 0;
  bit wd_busy = 1'b0;
  bit db_busy = 1'b0;
  doorbell_t db_current;
  int db_gap = 0;
  bit cq_beat_open = 1'b0;
  longint cq_beat_cycle = 0;
  longint cq_full_cycle = -1000000;

  initial begin
    host_sq_tvalid = 1'b0;
    host_sq_tdata = '0;
    host_sq_tuser = '0;
    host_wd_tvalid = 1'b0;
    host_wd_tdata = '0;
    host_wd_tlast = 1'b0;
    host_cq_tready = 1'b1;
    host_db_tvalid = 1'b0;
    host_db_tdata = '0;
    for (int q = 0; q < QUEUE_IDS; q++)
      next_cid[q] = 16'h100 * (q % 7) + q;
    clear_queue_state();
  end

  function automatic void clear_queue_state();
    for (int q = 0; q < NUM_QP; q++) begin
      sq_rung[q] = 0;
      sq_doorbell_queued[q] = 1'b0;
      sq_accepted[q] = 0;
      sq_head_seen[q] = 0;
      cq_posted[q] = 0;
      cq_processed[q] = 0;
      cq_released[q] = 0;
      cq_doorbell_queued[q] = 1'b0;
      cq_hold[q] = 1'b0;
    end
  endfunction

  // a core reset abandons everything the front end had started
  function automatic void core_reset();
    submit_queue.delete();
    data_queue.delete();
    doorbell_queue.delete();
    sq_current = null;
    sq_active = 1'b0;
    wd_current = null;
    wd_active = 1'b0;
    wd_busy = 1'b0;
    db_busy = 1'b0;
    cq_beat_open = 1'b0;
    clear_queue_state();
  endfunction

  function automatic logic [15:0] new_cid(int queue);
    next_cid[queue] = (next_cid[queue] + 1) & 16'hFFFF;
    return 16'(next_cid[queue]);
  endfunction

  function automatic void enqueue(nwp_command command);
    submit_queue.push_back(command);
  endfunction

  function automatic int size();
    return model.size();
  endfunction

  function automatic void ring_raw(logic [31:0] data, longint offer_cycle = -1);
    doorbell_t doorbell;
    doorbell.cq = data[31];
    doorbell.raw = 1'b1;
    doorbell.queue = int'(data[30:24]);
    doorbell.count = 0;
    doorbell.data = data;
    doorbell.offer_cycle = offer_cycle;
    doorbell_queue.push_back(doorbell);
  endfunction

  function automatic void ring_sq(int queue, int count, longint offer_cycle = -1);
    doorbell_t doorbell;
    doorbell.cq = 1'b0;
    doorbell.raw = 1'b0;
    doorbell.queue = queue;
    doorbell.count = count;
    doorbell.data = '0;
    doorbell.offer_cycle = offer_cycle;
    doorbell_queue.push_back(doorbell);
    sq_doorbell_queued[queue] = 1'b1;
  endfunction

  function automatic void ring_cq(int queue, longint offer_cycle = -1);
    doorbell_t doorbell;
    doorbell.cq = 1'b1;
    doorbell.raw = 1'b0;
    doorbell.queue = queue;
    doorbell.count = 0;
    doorbell.data = '0;
    doorbell.offer_cycle = offer_cycle;
    doorbell_queue.push_back(doorbell);
    cq_doorbell_queued[queue] = 1'b1;
  endfunction

  // take held completion entries and tell the block
  function automatic void release_cq(int queue, longint offer_cycle = -1);
    cq_hold[queue] = 1'b0;
    cq_processed[queue] = cq_posted[queue];
    ring_cq(queue, offer_cycle);
  endfunction

  // A submission goes out once its SQ tail doorbell was accepted. The tail stays within
  // the SQ head that completions report, because entries taken by the block may still
  // wait inside it without advancing its head.
  function automatic bit ready_to_offer(nwp_command command);
    int q;
    int ahead;
    int limit;
    if (command.queue < NUM_QP && !command.skip_doorbell) begin
      q = command.queue;
      if (sq_rung[q] < sq_accepted[q] + 1) begin
        limit = sq_head_seen[q] + size() - 1;
        if (!sq_doorbell_queued[q] && sq_accepted[q] + 1 <= limit) begin
          ahead = 0;
          foreach (submit_queue[k])
            if (submit_queue[k].queue == q && !submit_queue[k].skip_doorbell)
              ahead++;
          if (sq_accepted[q] + ahead > limit)
            ahead = limit - sq_accepted[q];
          ring_sq(q, sq_accepted[q] + ahead);
        end
        return 1'b0;
      end
    end
    return command.offer_cycle < 0 || cycle >= command.offer_cycle - 1;
  endfunction

  // submissions
  always @(posedge clk) begin
    if (core_in_reset) begin
      host_sq_tvalid <= 1'b0;
      sq_current = null;
      sq_active = 1'b0;
      sq_gap = 0;
    end else begin
      if (sq_current != null && host_sq_tready === 1'b1) begin
        sq_current.accepted = 1'b1;
        sq_current.accept_cycle = cycle;
        if (sq_current.queue < NUM_QP)
          sq_accepted[sq_current.queue]++;
        submissions++;
        model.submission(sq_current);
        data_queue.push_back(sq_current);
        sq_current = null;
        sq_active = 1'b0;
        host_sq_tvalid <= 1'b0;
        sq_gap = submit_gap_max > 0 ? random_range(0, submit_gap_max) : 0;
      end
      if (sq_current == null) begin
        if (sq_gap > 0)
          sq_gap--;
        else if (submit_queue.size() > 0 && ready_to_offer(submit_queue[0])) begin
          sq_current = submit_queue.pop_front();
          sq_active = 1'b1;
          host_sq_tvalid <= 1'b1;
          host_sq_tdata <= sq_current.entry;
          host_sq_tuser <= 7'(sq_current.queue);
        end
      end
    end
  end

  // write data, in the order of accepted submissions
  always @(posedge clk) begin
    if (core_in_reset) begin
      host_wd_tvalid <= 1'b0;
      wd_current = null;
      wd_active = 1'b0;
      wd_busy = 1'b0;
    end else begin
      if (wd_busy && host_wd_tready === 1'b1) begin
        wd_busy = 1'b0;
        host_wd_tvalid <= 1'b0;
        data_beats++;
        if (wd_beat == wd_current.beats - 1) begin
          wd_current.last_beat_cycle = cycle;
          wd_current.data_done = 1'b1;
          model.last_beat(wd_current, wd_current.beats);
          wd_current = null;
          wd_active = 1'b0;
        end else begin
          wd_beat++;
        end
      end
      if (wd_current == null && data_queue.size() > 0) begin
        wd_current = data_queue.pop_front();
        wd_active = 1'b1;
        wd_beat = 0;
      end
      if (wd_current != null && !wd_busy) begin
        bit last;
        bit offer;
        last = wd_beat == wd_current.beats - 1;
        offer = !(data_gap_percent > 0 && chance(data_gap_percent));
        if (last && wd_current.hold_last && (wd_current.last_cycle < 0 || cycle < wd_current.last_cycle - 1))
          offer = 1'b0;
        if (offer) begin
          wd_busy = 1'b1;
          host_wd_tvalid <= 1'b1;
          host_wd_tdata <= data_beat(wd_current.data_source, wd_beat);
          host_wd_tlast <= last;
        end
      end
    end
  end

  // doorbells
  always @(posedge clk) begin
    if (core_in_reset) begin
      host_db_tvalid <= 1'b0;
      db_busy = 1'b0;
    end else begin
      if (db_busy && host_db_tready === 1'b1) begin
        db_busy = 1'b0;
        host_db_tvalid <= 1'b0;
        if (db_current.raw) begin
          if (db_current.queue >= NUM_QP)
            model.drop_db++;
        end else if (db_current.cq) begin
          cq_released[db_current.queue] = db_current.count;
          cq_doorbell_queued[db_current.queue] = 1'b0;
          if (cq_processed[db_current.queue] > db_current.count && !cq_hold[db_current.queue])
            ring_cq(db_current.queue);
        end else begin
          sq_rung[db_current.queue] = db_current.count;
          sq_doorbell_queued[db_current.queue] = 1'b0;
        end
        db_gap = doorbell_gap_max > 0 ? random_range(0, doorbell_gap_max) : 0;
      end
      if (!db_busy) begin
        if (db_gap > 0)
          db_gap--;
        else if (doorbell_queue.size() > 0 &&
                 (doorbell_queue[0].offer_cycle < 0 || cycle >= doorbell_queue[0].offer_cycle - 1)) begin
          logic [31:0] data;
          db_current = doorbell_queue.pop_front();
          if (db_current.raw) begin
            data = db_current.data;
          end else begin
            if (db_current.cq)
              db_current.count = cq_processed[db_current.queue];
            data = '0;
            data[15:0] = 16'(db_current.count % size());
            data[30:24] = 7'(db_current.queue);
            data[31] = db_current.cq;
          end
          db_busy = 1'b1;
          host_db_tvalid <= 1'b1;
          host_db_tdata <= data;
        end
      end
    end
  end

  // completion queues
  always @(posedge clk) begin
    if (!core_in_reset) begin
      if (host_cq_tvalid === 1'b1 && !cq_beat_open) begin
        cq_beat_open = 1'b1;
        cq_beat_cycle = cycle;
      end
      if (host_cq_tvalid === 1'b1 && host_cq_tready) begin
        take_beat();
        cq_beat_open = 1'b0;
      end
    end else begin
      cq_beat_open = 1'b0;
    end
    host_cq_tready <= cq_ready_percent >= 100 ? 1'b1 : chance(cq_ready_percent);
    for (int q = 0; q < NUM_QP; q++)
      if (cq_posted[q] - cq_released[q] >= size() - 1)
        cq_full_cycle = cycle;
  end

  function automatic void take_beat();
    nwp_command beat [$];
    int lanes;
    if (host_cq_tkeep != 2'b01 && host_cq_tkeep != 2'b11) begin
      fail($sformatf("completion beat with tkeep %b; only 01b and 11b are allowed", host_cq_tkeep));
      return;
    end
    lanes = host_cq_tkeep == 2'b11 ? 2 : 1;
    for (int lane = 0; lane < lanes; lane++) begin
      nwp_command command;
      command = take_lane(lane, host_cq_tdata[128*lane +: 128], host_cq_tuser[15*lane +: 15]);
      if (command != null)
        beat.push_back(command);
    end

    // with two lanes on one queue, a remote or error completion takes lane 0
    if (beat.size() == 2 && beat[0].queue == beat[1].queue && beat[0].local_source
        && !beat[1].local_source && beat[1].order_class != ORDER_NONE)
      fail($sformatf("lane 1 carries the non-local completion of %s while lane 0 carries the local completion of %s on the same queue",
                     beat[1].name(), beat[0].name()));
    foreach (beat[k])
      if (beat[k].must_follow != null && !beat[k].must_follow.completed && !(k == 1 && beat[0] == beat[k].must_follow))
        fail($sformatf("completion of the write half %s came before that of its compare", beat[k].name()));
    foreach (beat[k])
      model.check_order(beat[k], beat);
    foreach (beat[k])
      beat[k].completed = 1'b1;
    model.prune_order();
  endfunction

  function automatic nwp_command take_lane(int lane, logic [127:0] entry, logic [14:0] user);
    int queue;
    int slot;
    int s;
    int posted;
    logic [15:0] sq_head;
    logic [15:0] cid;
    logic phase;
    logic [14:0] status;
    nwp_command command;

    queue = int'(user[6:0]);
    slot = int'(user[14:7]);
    sq_head = entry[79:64];
    cid = entry[111:96];
    phase = entry[112];
    status = entry[127:113];
    completions++;

    if (entry[63:0] != 0)
      fail($sformatf("completion lane %0d (queue %0d, CID %0h): dwords 0 and 1 must be zero, saw %h",
                     lane, queue, cid, entry[63:0]));
    if (entry[95:80] != 16'(queue))
      fail($sformatf("completion lane %0d: SQ identifier %0h differs from tuser queue %0d", lane, entry[95:80], queue));
    if (queue >= NUM_QP) begin
      fail($sformatf("completion lane %0d for queue %0d, which has no completion queue (NUM_QP %0d)", lane, queue, NUM_QP));
      return null;
    end

    command = model.take_completion(queue, cid);
    if (command == null) begin
      fail($sformatf("unexpected completion on lane %0d: queue %0d, CID %0h, status %0h", lane, queue, cid, status));
      return null;
    end
    if (!command.completion_armed) begin
      fail($sformatf("completion of %s (status %0h) came before the event that decides it", command.name(), status));
      return null;
    end
    command.cq_valid_cycle = cq_beat_cycle;
    command.cq_cycle = cycle;
    command.cq_status = status;
    if (status != command.expect_status)
      fail($sformatf("completion of %s has status %0h, expected %0h", command.name(), status, command.expect_status));

    // the front end's own CQ
    s = size();
    posted = cq_posted[queue];
    if (slot != posted % s)
      fail($sformatf("completion of %s was posted to CQ slot %0d, expected the CQ tail %0d (queue size %0d)",
                     command.name(), slot, posted % s, s));
    if (phase != ((posted / s) % 2 == 0))
      fail($sformatf("completion of %s in CQ slot %0d has phase %0b, expected %0b", command.name(), slot, phase,
                     (posted / s) % 2 == 0));
    cq_posted[queue]++;
    if (cq_posted[queue] - cq_released[queue] > s - 1)
      fail($sformatf("CQ of queue %0d overflows: %0d entries posted, the host has released %0d, size %0d",
                     queue, cq_posted[queue], cq_released[queue], s));

    // SQ head at posting lies between this command and what has been taken since
    begin
      int taken_after;
      int distance;
      taken_after = sq_accepted[queue] - command.sq_count;
      distance = (int'(sq_head) - command.sq_count % s + s) % s;
      if (sq_head >= s)
        fail($sformatf("completion of %s reports SQ head %0d, beyond the queue size %0d", command.name(), sq_head, s));
      else if (taken_after < s - 1 && distance > taken_after)
        fail($sformatf("completion of %s reports SQ head %0d, expected %0d to %0d modulo %0d",
                       command.name(), sq_head, command.sq_count % s, (command.sq_count + taken_after) % s, s));
      else if (command.sq_count + distance > sq_head_seen[queue])
        sq_head_seen[queue] = command.sq_count + distance;
    end

    if (!cq_hold[queue]) begin
      cq_processed[queue] = cq_posted[queue];
      if (!cq_doorbell_queued[queue])
        ring_cq(queue);
    end
    return command;
  endfunction

endmodule
