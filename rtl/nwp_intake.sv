// Submission intake
// Entries are taken into a three-entry port queue. The head is decoded and its NSID looked up on the
// way into the current-entry register, where the queue-state file is read and the rules of the
// specification are applied in their order, one entry a cycle. An entry then takes a command slot and
// writes its context, or completes with an error, and every entry leaves a data-order record. A fused
// compare is held until the next entry shows whether its write half follows.
module nwp_intake
  import nwp_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        config_loaded,
  input  control_t                    control,
  input  logic [NAMESPACES-1:0][31:0] nsid_table,
  input  logic [NAMESPACES-1:0]       fence,

  input  logic                        host_sq_tvalid,
  output logic                        host_sq_tready,
  input  logic [511:0]                host_sq_tdata,
  input  logic [6:0]                  host_sq_tuser,

  output logic [QID_W-1:0]            read_queue,
  input  logic [QPTR_W-1:0]           sq_head,
  input  logic [QPTR_W-1:0]           sq_tail,
  input  logic [COUNT_W-1:0]          outstanding,
  output logic                        update_valid,
  output logic [QID_W-1:0]            update_queue,
  output logic                        update_took_slot,

  input  logic                        slot_available,
  input  logic [SLOT_W-1:0]           slot_free_id,
  output logic                        slot_take,
  output logic                        take_valid,
  output logic [SLOT_W-1:0]           take_slot,
  output slot_info_t                  take_info,

  output logic                        context_write_valid,
  output logic [SLOT_W-1:0]           context_write_slot,
  output context_t                    context_write_data,
  input  logic                        context_write_ready,

  output logic                        order_valid,
  output order_t                      order_data,
  input  logic                        order_ready,

  output logic                        error_valid,
  output completion_t                 error_data,
  input  logic                        error_ready,

  output logic                        drop_sq
);

  localparam int ENTRIES = 3;

  // fields read from a submission entry
  typedef struct packed {
    logic [QID_W-1:0] queue;
    logic [7:0]       opcode;
    logic [1:0]       fuse;
    logic [15:0]      cid;
    logic [31:0]      nsid;
    logic [63:0]      slba;
    logic [15:0]      nlb;
    logic             fua;
  } entry_t;

  // decoded entry
  typedef struct packed {
    logic [QID_W-1:0]    queue;
    logic [1:0]          fuse;
    logic [15:0]         cid;
    logic [31:0]         nsid;
    logic [63:0]         slba;
    logic [5:0]          nlb;
    logic                fua;
    logic                drop;
    logic                is_write;
    logic                first_half;
    logic                second_half;
    logic                invalid;
    logic                bad_opcode;
    logic                too_long;
    logic                ns_hit;
    logic [NS_W-1:0]     nsidx;
    logic [REGION_W-1:0] region;
    logic [3:0]          span;
  } decoded_t;

  // fused compare waiting for its write half
  typedef struct packed {
    logic [QID_W-1:0]    queue;
    logic [15:0]         cid;
    logic [31:0]         nsid;
    logic [63:0]         slba;
    logic [5:0]          nlb;
    logic                fua;
    logic [NS_W-1:0]     nsidx;
    logic [REGION_W-1:0] region;
    logic [3:0]          span;
  } held_t;

  // port queue
  entry_t     entry_memory [ENTRIES];
  entry_t     port_entry;
  logic [1:0] entry_write_pointer;
  logic [2:0] entry_read_select;
  logic [1:0] entry_count;
  logic       ready_q;
  logic       port_take;
  logic       entry_done;

  assign host_sq_tready = ready_q && rst_n;
  assign port_take = host_sq_tvalid && host_sq_tready;

  assign port_entry.queue = host_sq_tuser;
  assign port_entry.opcode = host_sq_tdata[7:0];
  assign port_entry.fuse = host_sq_tdata[9:8];
  assign port_entry.cid = host_sq_tdata[31:16];
  assign port_entry.nsid = host_sq_tdata[63:32];
  assign port_entry.slba = host_sq_tdata[383:320];
  assign port_entry.nlb = host_sq_tdata[399:384];
  assign port_entry.fua = host_sq_tdata[414];

  // The ready falls while the queue could be full after the next handshake, so it needs no view of
  // the head's progress in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_pointer <= '0;
      entry_read_select <= 3'b001;
      entry_count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (port_take) begin
        entry_write_pointer <= entry_write_pointer == 2'(ENTRIES - 1) ? '0 : entry_write_pointer + 2'd1;
      end
      if (entry_done) begin
        entry_read_select <= {entry_read_select[1:0], entry_read_select[2]};
      end
      entry_count <= entry_count + 2'(port_take) - 2'(entry_done);
      ready_q <= config_loaded && 3'(entry_count) + 3'(port_take) < 3'(ENTRIES);
    end
  end

  // The free entry under the write pointer follows the port every cycle, so the handshake drives
  // only the pointers and not the entry enables.
  always_ff @(posedge clk) begin
    if (entry_count != 2'(ENTRIES)) begin
      entry_memory[entry_write_pointer] <= port_entry;
    end
  end

  // head decode and namespace lookup
  // An NSID table entry of 0 is unused and never matches. Should two entries hold one NSID, the lower
  // one is used.
  entry_t                head;
  logic                  head_valid;
  decoded_t              decoded;
  logic [NAMESPACES-1:0] ns_match;
  logic [10:0]           span_end;

  // The read pointer is one-hot, so the head is a single AND-OR level from the entry registers.
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_read_select[i]) begin
        head = head | entry_memory[i];
      end
    end
  end

  assign head_valid = entry_count != '0;

  assign decoded.queue = head.queue;
  assign decoded.fuse = head.fuse;
  assign decoded.cid = head.cid;
  assign decoded.nsid = head.nsid;
  assign decoded.slba = head.slba;
  assign decoded.nlb = head.nlb[5:0];
  assign decoded.fua = head.fua;
  assign decoded.drop = {1'b0, head.queue} >= (QID_W + 1)'(NUM_QP);
  assign decoded.is_write = head.opcode == 8'h01;
  assign decoded.first_half = head.opcode == 8'h05 && head.fuse == 2'b01;
  assign decoded.second_half = head.fuse == 2'b10;
  assign decoded.invalid = head.fuse == 2'b11 || (decoded.is_write && head.fuse == 2'b01) || (!decoded.is_write && !decoded.first_half);
  assign decoded.bad_opcode = !decoded.is_write && head.opcode != 8'h05;
  assign decoded.too_long = head.nlb > 16'd63;
  assign decoded.ns_hit = |ns_match;
  assign decoded.region = head.slba[8:3];
  assign span_end = 11'(head.slba[9:0]) + 11'(head.nlb[5:0]);
  assign decoded.span = 4'((span_end >> 3) - 11'(head.slba[9:3]));

  always_comb begin
    decoded.nsidx = '0;
    for (int n = NAMESPACES - 1; n >= 0; n--) begin
      ns_match[n] = nsid_table[n] != '0 && nsid_table[n] == head.nsid;
      if (ns_match[n]) begin
        decoded.nsidx = NS_W'(n);
      end
    end
  end

  // current entry
  decoded_t current;
  logic     current_valid;
  logic     current_free;
  logic     entry_fire;
  logic     fenced;

  assign current_free = !current_valid || entry_fire;
  assign entry_done = head_valid && current_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current <= decoded;
    end
  end

  assign fenced = fence[current.nsidx];

  // queue state of the current entry's queue
  logic [COUNT_W-1:0] slot_limit;
  logic               sq_empty;
  logic               at_limit;

  assign read_queue = current.queue;
  assign slot_limit = control.slot_limit == '0 ? COUNT_W'(1) : COUNT_W'(control.slot_limit);
  assign sq_empty = sq_head == sq_tail;
  assign at_limit = outstanding >= slot_limit;

  // pairing state
  held_t               held;
  logic                held_valid;
  logic                pair_open;
  logic [SLOT_W-1:0]   pair_slot;
  logic                partner_seen;
  logic                first_failed;
  logic [QID_W-1:0]    first_failed_queue;

  // output registers
  logic                order_valid_q;
  logic                error_valid_q;
  logic                context_valid_q;
  logic                take_valid_q;
  logic                deferred_valid;
  slot_info_t          deferred_info;
  logic                order_room;
  logic                error_room;
  logic                context_room;
  logic                take_room;

  assign order_room = !order_valid_q || order_ready;
  assign error_room = !error_valid_q || error_ready;
  assign context_room = !context_valid_q || context_write_ready;
  assign take_room = !deferred_valid;

  // held compare meets the next entry
  logic resolve;
  logic partner;
  logic partner_passes;
  logic resolve_pair;
  logic resolve_orphan;

  assign resolve = current_valid && held_valid;
  assign partner = current.queue == held.queue && current.second_half && current.is_write;
  assign partner_passes = partner && current.ns_hit && !current.too_long && !fenced;
  assign resolve_pair = resolve && partner_passes && slot_available && !at_limit && context_room && order_room;
  assign resolve_orphan = resolve && !partner_passes && error_room && order_room;

  // rules, in the specification's order
  logic        rule_invalid;
  logic        rule_missing;
  logic        rule_partner_failed;
  logic        rule_namespace;
  logic        rule_length;
  logic        reject;
  logic [14:0] reject_status;
  logic        hold;
  logic        take;
  logic        queue_stall;
  logic        entry_go;
  kind_t       kind;

  assign rule_invalid = current.invalid;
  assign rule_missing = current.second_half && !pair_open && !partner_seen;
  assign rule_partner_failed = first_failed && current.queue == first_failed_queue && current.is_write;
  assign rule_namespace = !current.ns_hit;
  assign rule_length = current.too_long;

  // The write half of an accepted pair passed its rules when its compare was resolved. A partner that
  // failed there stays rejected, since the fence may have been cleared while it waited for record room.
  assign reject = !current.drop && !pair_open && (rule_invalid || rule_missing || partner_seen || rule_namespace || rule_length || fenced);
  assign hold = !current.drop && !pair_open && !reject && current.first_half;
  assign take = !current.drop && !reject && !hold;

  always_comb begin
    if (rule_invalid) begin
      reject_status = current.bad_opcode ? STATUS_INVALID_OPCODE : STATUS_INVALID_FIELD;
    end else if (rule_missing) begin
      reject_status = rule_partner_failed ? STATUS_FUSED_FAILED : STATUS_MISSING_FUSED;
    end else if (rule_namespace) begin
      reject_status = STATUS_INVALID_NS;
    end else if (rule_length) begin
      reject_status = STATUS_INVALID_FIELD;
    end else begin
      reject_status = STATUS_NS_FENCED;
    end
  end

  always_comb begin
    if (current.drop || reject) begin
      kind = KIND_DRAIN;
    end else if (pair_open) begin
      kind = KIND_FUSED_WRITE;
    end else if (current.fua) begin
      kind = KIND_FUA;
    end else begin
      kind = KIND_PLAIN;
    end
  end

  // Every entry waits while no slot is free, and an entry of a queue waits while its SQ is empty or
  // the queue holds its slot limit. The write half of a pair rides on its compare's admission, so that
  // a pair cannot wait on itself at the limit.
  assign queue_stall = !current.drop && (sq_empty || (at_limit && !pair_open));

  always_comb begin
    if (current.drop) begin
      entry_go = order_room;
    end else if (reject) begin
      entry_go = order_room && error_room;
    end else if (hold) begin
      entry_go = 1'b1;
    end else begin
      entry_go = order_room && context_room && take_room;
    end
  end

  assign entry_fire = current_valid && !held_valid && slot_available && !queue_stall && entry_go;

  // queue-state, slot and drop outputs
  assign slot_take = rst_n && (resolve_pair || (entry_fire && take));
  assign update_valid = rst_n && (resolve_pair || resolve_orphan || (entry_fire && !current.drop && !hold));
  assign update_queue = held_valid ? held.queue : current.queue;
  assign update_took_slot = held_valid ? resolve_pair : take;
  assign drop_sq = rst_n && entry_fire && current.drop;

  // pairing state
  // A first half rejected on its own leaves a mark for the next entry, which is its partner only if
  // it comes next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pair_open <= 1'b0;
      partner_seen <= 1'b0;
      first_failed <= 1'b0;
    end else if (resolve_pair || resolve_orphan) begin
      held_valid <= 1'b0;
      pair_open <= resolve_pair;
      partner_seen <= resolve_orphan && partner;
      first_failed <= 1'b0;
    end else if (entry_fire) begin
      held_valid <= hold;
      pair_open <= 1'b0;
      partner_seen <= 1'b0;
      first_failed <= !current.drop && reject && current.first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_fire) begin
      first_failed_queue <= current.queue;
    end
  end

  // The data registers below load whenever they are free, and the late fire decision sets only their
  // valid flags. This keeps the queue-state compare off about a hundred enables.
  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held.queue <= current.queue;
      held.cid <= current.cid;
      held.nsid <= current.nsid;
      held.slba <= current.slba;
      held.nlb <= current.nlb;
      held.fua <= current.fua;
      held.nsidx <= current.nsidx;
      held.region <= current.region;
      held.span <= current.span;
    end
    if (held_valid) begin
      pair_slot <= slot_free_id;
    end
  end

  // data-order record
  order_t order_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid_q <= 1'b0;
    end else if (resolve_pair || resolve_orphan || (entry_fire && !hold)) begin
      order_valid_q <= 1'b1;
    end else if (order_ready) begin
      order_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_room && held_valid) begin
      order_q.slot <= slot_free_id;
      order_q.queue <= held.queue;
      order_q.cid <= held.cid;
      order_q.nsidx <= held.nsidx;
      order_q.nlb <= held.nlb;
      order_q.kind <= partner_passes ? KIND_COMPARE : KIND_DRAIN;
    end else if (order_room) begin
      order_q.slot <= slot_free_id;
      order_q.queue <= current.queue;
      order_q.cid <= current.cid;
      order_q.nsidx <= current.nsidx;
      order_q.nlb <= current.nlb;
      order_q.kind <= kind;
    end
  end

  assign order_valid = order_valid_q && rst_n;
  assign order_data = order_q;

  // error completion
  completion_t error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else if (resolve_orphan || (entry_fire && reject)) begin
      error_valid_q <= 1'b1;
    end else if (error_ready) begin
      error_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_room && held_valid) begin
      error_q.queue <= held.queue;
      error_q.cid <= held.cid;
      error_q.status <= partner ? STATUS_FUSED_FAILED : STATUS_MISSING_FUSED;
    end else if (error_room) begin
      error_q.queue <= current.queue;
      error_q.cid <= current.cid;
      error_q.status <= reject_status;
    end
  end

  assign error_valid = error_valid_q && rst_n;
  assign error_data = error_q;

  // context write
  logic [SLOT_W-1:0] context_slot_q;
  context_t          context_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid_q <= 1'b0;
    end else if (resolve_pair || (entry_fire && take)) begin
      context_valid_q <= 1'b1;
    end else if (context_write_ready) begin
      context_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_room && held_valid) begin
      context_slot_q <= slot_free_id;
      context_q.slba <= held.slba;
      context_q.nsid <= held.nsid;
      context_q.cid <= held.cid;
      context_q.queue <= held.queue;
      context_q.nlb <= held.nlb;
      context_q.fua <= held.fua;
      context_q.fuse <= 2'b01;
    end else if (context_room) begin
      context_slot_q <= slot_free_id;
      context_q.slba <= current.slba;
      context_q.nsid <= current.nsid;
      context_q.cid <= current.cid;
      context_q.queue <= current.queue;
      context_q.nlb <= current.nlb;
      context_q.fua <= current.fua;
      context_q.fuse <= current.fuse;
    end
  end

  assign context_write_valid = context_valid_q && rst_n;
  assign context_write_slot = context_slot_q;
  assign context_write_data = context_q;

  // slot records
  // A pair's records name each other, so the compare's record waits for the write half's slot and
  // follows the write half's record one cycle later.
  logic [SLOT_W-1:0] take_slot_q;
  slot_info_t        take_info_q;
  logic              write_half;

  assign write_half = entry_fire && take && pair_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      take_valid_q <= (entry_fire && take) || deferred_valid;
      deferred_valid <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (deferred_valid) begin
      take_slot_q <= pair_slot;
      take_info_q <= deferred_info;
    end else begin
      take_slot_q <= slot_free_id;
      take_info_q.queue <= current.queue;
      take_info_q.nsidx <= current.nsidx;
      take_info_q.kind <= kind;
      take_info_q.partner <= pair_open ? pair_slot : '0;
      take_info_q.region <= current.region;
      take_info_q.span <= current.span;
    end
    if (held_valid) begin
      deferred_info.queue <= held.queue;
      deferred_info.nsidx <= held.nsidx;
      deferred_info.kind <= KIND_COMPARE;
      deferred_info.region <= held.region;
      deferred_info.span <= held.span;
    end
    if (pair_open) begin
      deferred_info.partner <= slot_free_id;
    end
  end

  assign take_valid = take_valid_q && rst_n;
  assign take_slot = take_slot_q;
  assign take_info = take_info_q;

endmodule
