// Per-slot records, slot queues and slot release
//
// Each of the 128 command slots keeps its record in flops: state, the intake's slot info, its block
// chain, send count and the status held for a later completion. Free slots wait in a FIFO of slot
// numbers, the forward and completion queues are linked lists through a next field of each record, and
// slots waiting for a resend or a release are bit sets that a two-level finder serves one at a time.
// A release reads the record once and goes out in one cycle: the chain to the write path, outstanding
// -1 to the queue-state file, the busy regions to the overlap guard and the slot back to the FIFO.
module nwp_slot_table
  import nwp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // free slots to the intake
  output logic                        slot_available,
  output logic [SLOT_W-1:0]           slot_free_id,
  input  logic                        slot_take,

  // slot records from the intake
  input  logic                        take_valid,
  input  logic [SLOT_W-1:0]           take_slot,
  input  slot_info_t                  take_info,

  // buffered commands from the write path
  input  logic                        done_valid,
  input  logic [SLOT_W-1:0]           done_slot,
  input  logic [BLOCK_W-1:0]          done_first_block,
  input  logic [BLOCK_W-1:0]          done_blocks,
  input  logic                        done_forward,

  // response lookup
  input  logic [SLOT_W-1:0]           lookup_slot,
  output logic                        lookup_waiting,
  output logic [2:0]                  lookup_sends,
  output kind_t                       lookup_kind,
  output logic [SLOT_W-1:0]           lookup_partner,
  output logic [NS_W-1:0]             lookup_nsidx,

  // shared record read, the fabric unit first and releases in its idle cycles
  input  logic                        read_valid,
  input  logic [SLOT_W-1:0]           read_slot,
  output logic                        read_replied,
  output slot_info_t                  read_info,
  output logic [BLOCK_W-1:0]          read_first_block,
  output logic [BLOCK_W-1:0]          read_blocks,
  output logic [2:0]                  read_sends,
  output logic [14:0]                 read_status,
  output logic                        read_dropped,

  // forward queue, popped while its head is read
  output logic                        forward_valid,
  output logic [SLOT_W-1:0]           forward_slot,
  input  logic                        forward_pop,

  // completion queue, popped while its head is read
  input  logic                        complete_push,
  input  logic [SLOT_W-1:0]           complete_push_slot,
  output logic                        complete_valid,
  output logic [SLOT_W-1:0]           complete_slot,
  input  logic                        complete_pop,

  // resend set
  input  logic                        resend_set,
  input  logic [SLOT_W-1:0]           resend_set_slot,
  output logic                        resend_valid,
  output logic [SLOT_W-1:0]           resend_slot,
  input  logic                        resend_take,

  // release set
  input  logic [1:0]                  release_set,
  input  logic [1:0][SLOT_W-1:0]      release_set_slot,

  // capsule sent: a unit and, for a pair, its compare half
  input  logic                        send_valid,
  input  logic [SLOT_W-1:0]           send_slot,
  input  logic                        send_pair,
  input  logic [SLOT_W-1:0]           send_partner,
  input  logic [2:0]                  send_count,
  input  logic                        send_guard,

  // response outcome for the answered slot
  input  logic                        reply_valid,
  input  logic [SLOT_W-1:0]           reply_slot,
  input  logic                        reply_hold,
  input  logic                        reply_resend,
  input  logic                        reply_store,
  input  logic [14:0]                 reply_status,

  // unit dropped at a queue head because its namespace is fenced
  input  logic                        drop_valid,
  input  logic [SLOT_W-1:0]           drop_slot,

  // slots whose data the capsule builder may still read
  input  logic [1:0]                  active_valid,
  input  logic [1:0][SLOT_W-1:0]      active_slot,

  // block chain back to the write path
  output logic                        release_valid,
  output logic [BLOCK_W-1:0]          release_first_block,
  output logic [BLOCK_W-1:0]          release_blocks,
  input  logic                        release_ready,

  // outstanding count and busy regions
  output logic                        slot_release_valid,
  output logic [QID_W-1:0]            slot_release_queue,
  output logic                        unguard_valid,
  output logic [NS_W-1:0]             unguard_nsidx,
  output logic [REGION_W-1:0]         unguard_region,
  output logic [3:0]                  unguard_span,

  output logic [NAMESPACES-1:0]       ns_busy,
  output logic [7:0]                  free_slots
);

  // slot states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_TAKEN = 3'd1;
  localparam logic [2:0] STATE_HELD = 3'd2;
  localparam logic [2:0] STATE_QUEUED = 3'd3;
  localparam logic [2:0] STATE_SENT = 3'd4;
  localparam logic [2:0] STATE_REPLIED = 3'd5;
  localparam logic [2:0] STATE_FINISH = 3'd6;

  // records
  logic [2:0]         state [SLOTS];
  slot_info_t         info [SLOTS];
  logic [BLOCK_W-1:0] first_block [SLOTS];
  logic [BLOCK_W-2:0] blocks_less_one [SLOTS];
  logic [2:0]         sends [SLOTS];
  logic [14:0]        held_status [SLOTS];
  logic               guarded [SLOTS];
  logic               dropped [SLOTS];
  logic [SLOT_W-1:0]  next_slot [SLOTS];

  // held status write, one cycle behind the reply
  logic               hold_valid_q;
  logic [SLOT_W-1:0]  hold_slot_q;
  logic [14:0]        hold_status_q;

  // queue link writes, one cycle behind the push
  logic [1:0]               link_valid_q;
  logic [1:0][SLOT_W-1:0]   link_slot_q;
  logic [1:0][SLOT_W-1:0]   link_next_q;

  // release step
  logic               release_candidate_valid;
  logic [SLOT_W-1:0]  release_candidate;
  logic               release_blocked;
  logic               release_step;
  logic               release_valid_q;
  logic               slot_release_valid_q;
  logic [SLOT_W-1:0]  read_address;
  logic [SLOT_W-1:0]  read_next;
  logic               read_guarded;

  // done step
  kind_t              done_kind;
  logic [2:0]         done_state;
  logic               done_queue;
  logic               done_release;

  // queues
  logic [7:0]         forward_count;
  logic [SLOT_W-1:0]  forward_tail;
  logic [7:0]         complete_count;
  logic [SLOT_W-1:0]  complete_tail;
  logic [SLOTS-1:0]   resend_pending;
  logic [SLOTS-1:0]   release_pending;
  logic               resend_load;
  logic               resend_found;
  logic [SLOT_W-1:0]  resend_found_slot;
  logic               release_load;
  logic               release_found;
  logic [SLOT_W-1:0]  release_found_slot;

  // free FIFO
  logic [SLOT_W-1:0]  free_memory [SLOTS];
  logic [SLOT_W-1:0]  free_read_pointer;
  logic [SLOT_W-1:0]  free_write_pointer;
  logic [7:0]         free_count;
  logic               free_pop;
  logic               free_push_q;
  logic [SLOT_W-1:0]  free_push_slot_q;

  // namespace use counts
  logic [7:0]         ns_count [NAMESPACES];

  // lowest set bit of 128, as 16 groups of 8
  function automatic logic [SLOT_W:0] find_first(logic [SLOTS-1:0] pending);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  members;
    logic [2:0]  member;
    logic        found;
    group_any = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |pending[8*g +: 8];
    end
    group = '0;
    found = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
        found = 1'b1;
      end
    end
    members = pending[{group, 3'b000} +: 8];
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {found, group, member};
  endfunction

  // shared record read
  assign read_address = read_valid ? read_slot : release_candidate;
  assign read_replied = state[read_address] == STATE_REPLIED;
  assign read_info = info[read_address];
  assign read_first_block = first_block[read_address];
  assign read_blocks = BLOCK_W'(blocks_less_one[read_address]) + 1'b1;
  assign read_sends = sends[read_address];
  assign read_status = hold_valid_q && hold_slot_q == read_address ? hold_status_q : held_status[read_address];
  assign read_dropped = dropped[read_address];
  assign read_guarded = guarded[read_address];

  // response lookup
  assign lookup_waiting = state[lookup_slot] == STATE_SENT;
  assign lookup_sends = sends[lookup_slot];
  assign lookup_kind = info[lookup_slot].kind;
  assign lookup_partner = info[lookup_slot].partner;
  assign lookup_nsidx = info[lookup_slot].nsidx;

  // done step
  assign done_kind = info[done_slot].kind;

  always_comb begin
    done_state = STATE_QUEUED;
    done_queue = 1'b0;
    done_release = 1'b0;
    if (!done_forward) begin
      done_state = STATE_FINISH;
      done_release = 1'b1;
    end else if (done_kind == KIND_COMPARE) begin
      done_state = STATE_HELD;
    end else begin
      done_queue = 1'b1;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        state[i] <= STATE_FREE;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (take_valid && take_slot == SLOT_W'(i)) begin
          state[i] <= STATE_TAKEN;
        end
        if (done_valid && done_slot == SLOT_W'(i)) begin
          state[i] <= done_state;
        end
        if (send_valid && (send_slot == SLOT_W'(i) || (send_pair && send_partner == SLOT_W'(i)))) begin
          state[i] <= STATE_SENT;
        end
        if (reply_valid && reply_slot == SLOT_W'(i)) begin
          if (reply_hold) begin
            state[i] <= STATE_REPLIED;
          end else if (reply_resend) begin
            state[i] <= STATE_QUEUED;
          end else begin
            state[i] <= STATE_FINISH;
          end
        end
        if (release_step && release_candidate == SLOT_W'(i)) begin
          state[i] <= STATE_FREE;
        end
      end
    end
  end

  // Fields with a single writer sit behind per-slot clock gates and need no hold mux. The enables
  // come from the registered take and done ports and the registered held-status write.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic               take_clk;
    logic               done_clk;
    logic               hold_clk;
    slot_info_t         info_q;
    logic [BLOCK_W-1:0] first_block_q;
    logic [BLOCK_W-2:0] blocks_less_one_q;
    logic [14:0]        held_status_q;

    nwp_clock_gate u_take_gate (
      .clk         (clk),
      .enable      (take_valid && take_slot == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
    );

    nwp_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (done_valid && done_slot == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    nwp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_valid_q && hold_slot_q == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge take_clk) begin
      info_q <= take_info;
    end

    always_ff @(posedge done_clk) begin
      first_block_q <= done_first_block;
      blocks_less_one_q <= (BLOCK_W-1)'(done_blocks - 1'b1);
    end

    always_ff @(posedge hold_clk) begin
      held_status_q <= hold_status_q;
    end

    assign info[i] = info_q;
    assign first_block[i] = first_block_q;
    assign blocks_less_one[i] = blocks_less_one_q;
    assign held_status[i] = held_status_q;
  end

  // held status, written one cycle after the reply and bypassed to the shared read meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= reply_valid && reply_store;
    end
  end

  always_ff @(posedge clk) begin
    hold_slot_q <= reply_slot;
    hold_status_q <= reply_status;
  end

  // send count and flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take_valid && take_slot == SLOT_W'(i)) begin
        sends[i] <= '0;
      end else if (send_valid && (send_slot == SLOT_W'(i) || (send_pair && send_partner == SLOT_W'(i)))) begin
        sends[i] <= send_count;
      end
      if (take_valid && take_slot == SLOT_W'(i)) begin
        guarded[i] <= 1'b0;
        dropped[i] <= 1'b0;
      end else begin
        if (send_valid && send_guard && send_slot == SLOT_W'(i)) begin
          guarded[i] <= 1'b1;
        end
        if (drop_valid && drop_slot == SLOT_W'(i)) begin
          dropped[i] <= 1'b1;
        end
      end
    end
  end

  // Queue links are written one cycle after the push, behind per-slot gates, and the shared read
  // takes a pending link from its register until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= '0;
    end else begin
      link_valid_q[0] <= done_valid && done_queue && forward_count != 0;
      link_valid_q[1] <= complete_push && complete_count != 0;
    end
  end

  always_ff @(posedge clk) begin
    link_slot_q[0] <= forward_tail;
    link_next_q[0] <= done_slot;
    link_slot_q[1] <= complete_tail;
    link_next_q[1] <= complete_push_slot;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_link
    logic              link_clk;
    logic [1:0]        hit;
    logic [SLOT_W-1:0] next_q;

    assign hit[0] = link_valid_q[0] && link_slot_q[0] == SLOT_W'(i);
    assign hit[1] = link_valid_q[1] && link_slot_q[1] == SLOT_W'(i);

    nwp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next_q <= hit[0] ? link_next_q[0] : link_next_q[1];
    end

    assign next_slot[i] = next_q;
  end

  always_comb begin
    read_next = next_slot[read_address];
    for (int p = 0; p < 2; p++) begin
      if (link_valid_q[p] && link_slot_q[p] == read_address) begin
        read_next = link_next_q[p];
      end
    end
  end

  // forward queue, in data-completion order; a fused pair is queued as its write half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_count <= '0;
      forward_slot <= '0;
      forward_tail <= '0;
    end else begin
      forward_count <= forward_count + 8'(done_valid && done_queue) - 8'(forward_pop);
      if (done_valid && done_queue) begin
        forward_tail <= done_slot;
      end
      if (forward_pop && forward_count != 1) begin
        forward_slot <= read_next;
      end else if (done_valid && done_queue && (forward_count == 0 || forward_pop)) begin
        forward_slot <= done_slot;
      end
    end
  end

  assign forward_valid = forward_count != 0;

  // completion queue, in the order the completions were decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_count <= '0;
      complete_slot <= '0;
      complete_tail <= '0;
    end else begin
      complete_count <= complete_count + 8'(complete_push) - 8'(complete_pop);
      if (complete_push) begin
        complete_tail <= complete_push_slot;
      end
      if (complete_pop && complete_count != 1) begin
        complete_slot <= read_next;
      end else if (complete_push && (complete_count == 0 || complete_pop)) begin
        complete_slot <= complete_push_slot;
      end
    end
  end

  assign complete_valid = complete_count != 0;

  // resend and release sets
  assign {resend_found, resend_found_slot} = find_first(resend_pending);
  assign resend_load = !resend_valid || resend_take;
  assign {release_found, release_found_slot} = find_first(release_pending);
  assign release_load = !release_candidate_valid || release_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_pending <= '0;
      release_pending <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (resend_load && resend_found && resend_found_slot == SLOT_W'(i)) begin
          resend_pending[i] <= 1'b0;
        end
        if (resend_set && resend_set_slot == SLOT_W'(i)) begin
          resend_pending[i] <= 1'b1;
        end
        if (release_load && release_found && release_found_slot == SLOT_W'(i)) begin
          release_pending[i] <= 1'b0;
        end
        if (done_valid && done_release && done_slot == SLOT_W'(i)) begin
          release_pending[i] <= 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          if (release_set[p] && release_set_slot[p] == SLOT_W'(i)) begin
            release_pending[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
      resend_slot <= '0;
      release_candidate_valid <= 1'b0;
      release_candidate <= '0;
    end else begin
      if (resend_load) begin
        resend_valid <= resend_found;
        resend_slot <= resend_found_slot;
      end
      if (release_load) begin
        release_candidate_valid <= release_found;
        release_candidate <= release_found_slot;
      end
    end
  end

  // release step, in a cycle the fabric unit leaves the record read free
  always_comb begin
    release_blocked = 1'b0;
    for (int a = 0; a < 2; a++) begin
      if (active_valid[a] && active_slot[a] == release_candidate) begin
        release_blocked = 1'b1;
      end
    end
  end

  assign release_step = release_candidate_valid && !read_valid && !release_blocked && (!release_valid_q || release_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      slot_release_valid_q <= 1'b0;
      unguard_valid <= 1'b0;
    end else begin
      if (release_step) begin
        release_valid_q <= 1'b1;
      end else if (release_ready) begin
        release_valid_q <= 1'b0;
      end
      slot_release_valid_q <= release_step;
      unguard_valid <= release_step && read_guarded;
    end
  end

  assign release_valid = release_valid_q && rst_n;
  assign slot_release_valid = slot_release_valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (release_step) begin
      release_first_block <= read_first_block;
      release_blocks <= read_blocks;
      slot_release_queue <= read_info.queue;
      unguard_nsidx <= read_info.nsidx;
      unguard_region <= read_info.region;
      unguard_span <= read_info.span;
    end
  end

  // Free FIFO, every slot free after reset. A released slot is written one cycle after its release
  // step, so that the entry gates see only registered enables.
  assign free_pop = slot_take && slot_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_push_q <= 1'b0;
    end else begin
      free_push_q <= release_step;
    end
  end

  always_ff @(posedge clk) begin
    free_push_slot_q <= release_candidate;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_free
    logic              entry_clk;
    logic [SLOT_W-1:0] entry;

    nwp_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (free_push_q && free_write_pointer == SLOT_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rst_n ? free_push_slot_q : SLOT_W'(i);
    end

    assign free_memory[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_read_pointer <= '0;
      free_write_pointer <= '0;
      free_count <= 8'(SLOTS);
    end else begin
      if (free_push_q) begin
        free_write_pointer <= free_write_pointer + 1'b1;
      end
      if (free_pop) begin
        free_read_pointer <= free_read_pointer + 1'b1;
      end
      free_count <= free_count + 8'(free_push_q) - 8'(free_pop);
    end
  end

  assign slot_available = rst_n && free_count != 0;
  assign slot_free_id = free_memory[free_read_pointer];
  assign free_slots = free_count;

  // namespace use counts for NS_BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        ns_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < NAMESPACES; n++) begin
        ns_count[n] <= ns_count[n] + 8'(take_valid && take_info.nsidx == NS_W'(n)) - 8'(release_step && read_info.nsidx == NS_W'(n));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < NAMESPACES; n++) begin
      ns_busy[n] = ns_count[n] != 0;
    end
  end

endmodule
