// Fabric unit: capsule forwarding, responses, resends and the reset epoch
//
// Units leave the slot table's forward queue in data-completion order, resends first, and the head
// waits while the overlap guard holds any of its regions. The builder fetches each capsule's header
// from the command context, then issues the two header beats and the data beats, read from the staging
// buffer along the block chain, into a small FIFO in front of the port register, and issues a beat only
// when the FIFO has room for it. Responses are matched to their slot by the capsule tag and end in a
// release, a resend, a fence or a remote completion. A fused pair is decided when both halves have
// answered.
module nwp_fabric
  import nwp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    por_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  control_t                control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NAMESPACES-1:0]   fence,

  // capsules out
  output logic                    fab_tx_tvalid,
  input  logic                    fab_tx_tready,
  output logic [255:0]            fab_tx_tdata,
  output logic                    fab_tx_tlast,
  output logic [1:0]              fab_tx_tuser,

  // responses in
  input  logic                    fab_rx_tvalid,
  output logic                    fab_rx_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            fab_rx_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // slot allocation and slot records
  output logic                    slot_available,
  output logic [SLOT_W-1:0]       slot_free_id,
  input  logic                    slot_take,
  input  logic                    take_valid,
  input  logic [SLOT_W-1:0]       take_slot,
  input  slot_info_t              take_info,

  // buffered commands
  input  logic                    done_valid,
  input  logic [SLOT_W-1:0]       done_slot,
  input  logic [BLOCK_W-1:0]      done_first_block,
  input  logic [BLOCK_W-1:0]      done_blocks,
  input  logic                    done_forward,

  // staging buffer reads
  output logic                    buffer_read_valid,
  output logic [BANK_W-1:0]       buffer_read_bank,
  output logic [ROW_W-1:0]        buffer_read_row,
  input  logic [255:0]            buffer_read_data_west,
  input  logic [255:0]            buffer_read_data_east,
  input  logic                    buffer_read_east,
  input  logic                    buffer_read_data_valid,

  // block chains
  output logic [BLOCK_W-1:0]      link_read_block,
  input  logic [BLOCK_W-1:0]      link_read_next,
  output logic                    release_valid,
  output logic [BLOCK_W-1:0]      release_first_block,
  output logic [BLOCK_W-1:0]      release_blocks,
  input  logic                    release_ready,

  // command context
  output logic                    header_read_valid,
  output logic [SLOT_W-1:0]       header_read_slot,
  input  logic                    header_read_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t                header_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    response_read_valid,
  output logic [SLOT_W-1:0]       response_read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t                response_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // remote completions
  output logic                    remote_valid,
  output completion_t             remote_data,
  input  logic                    remote_ready,

  // queue-state file and ring status
  output logic                    fence_set_valid,
  output logic [NS_W-1:0]         fence_set_nsidx,
  output logic                    slot_release_valid,
  output logic [QID_W-1:0]        slot_release_queue,
  output logic [NAMESPACES-1:0]   ns_busy,
  output logic [7:0]              free_slots,
  output logic                    drop_rsp
);

  // beat capacity from issue to the port: skid FIFO plus port register
  localparam int SKID_DEPTH = 6;
  localparam int CREDITS = SKID_DEPTH + 1;
  localparam int REMOTE_DEPTH = 4;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [1:0]   user;
  } beat_t;

  // beat tag, carried alongside the buffer read latency
  typedef struct packed {
    logic valid;
    logic first;
    logic second;
    logic data;
    logic last;
  } beat_tag_t;

  // context read tag
  typedef struct packed {
    logic        valid;
    logic        own;
    logic        complete;
    logic [14:0] status;
  } context_tag_t;

  // selection states
  typedef enum logic [1:0] {
    SELECT_IDLE,
    SELECT_PARTNER,
    SELECT_MASK,
    SELECT_CHECK
  } select_state_t;

  // header register states
  typedef enum logic [2:0] {
    HEADER_FREE,
    HEADER_REQUEST,
    HEADER_WAIT,
    HEADER_DATA,
    HEADER_READY,
    HEADER_ISSUED
  } header_state_t;

  // issue states
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_SECOND,
    ISSUE_DATA
  } issue_state_t;

  // completion sequencer states
  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_PARTNER,
    SEQUENCE_FIRST,
    SEQUENCE_LAST,
    SEQUENCE_RELEASE,
    SEQUENCE_RELEASE_PARTNER
  } sequence_state_t;

  // power-on class
  logic [1:0]             epoch;
  logic                   epoch_counted;
  logic [7:0]             unanswered;
  logic                   drain_wait;
  logic                   capsule_open;
  logic                   accepted_first;
  logic                   accepted_last;

  // slot table connections
  logic [SLOT_W-1:0]      lookup_slot;
  logic                   lookup_waiting;
  logic [2:0]             lookup_sends;
  kind_t                  lookup_kind;
  logic [SLOT_W-1:0]      lookup_partner;
  logic [NS_W-1:0]        lookup_nsidx;
  logic                   read_valid;
  logic [SLOT_W-1:0]      read_slot;
  logic                   read_replied;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_info_t             read_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BLOCK_W-1:0]     read_first_block;
  logic [BLOCK_W-1:0]     read_blocks;
  logic [2:0]             read_sends;
  logic [14:0]            read_status;
  logic                   read_dropped;
  logic                   forward_valid;
  logic [SLOT_W-1:0]      forward_slot;
  logic                   forward_pop;
  logic                   complete_push;
  logic [SLOT_W-1:0]      complete_push_slot;
  logic                   complete_valid;
  logic [SLOT_W-1:0]      complete_slot;
  logic                   complete_pop;
  logic                   resend_set;
  logic [SLOT_W-1:0]      resend_set_slot;
  logic                   resend_valid;
  logic [SLOT_W-1:0]      resend_slot;
  logic                   resend_take;
  logic [1:0]             release_set;
  logic [1:0][SLOT_W-1:0] release_set_slot;
  logic                   send_valid;
  logic [SLOT_W-1:0]      send_slot;
  logic                   send_pair;
  logic [SLOT_W-1:0]      send_partner;
  logic [2:0]             send_count;
  logic                   send_guard;
  logic                   reply_valid;
  logic                   reply_hold;
  logic                   reply_resend;
  logic                   reply_store;
  logic                   drop_valid;
  logic [SLOT_W-1:0]      drop_slot;
  logic [1:0]             active_valid;
  logic [1:0][SLOT_W-1:0] active_slot;
  logic                   unguard_valid;
  logic [NS_W-1:0]        unguard_nsidx;
  logic [REGION_W-1:0]    unguard_region;
  logic [3:0]             unguard_span;

  // response input and stage 2
  logic                   rx_valid;
  logic [11:0]            rx_tag;
  logic [14:0]            rx_status;
  logic                   rx_match;
  logic                   drop_pulse;
  logic                   drop_rsp_q;
  logic                   stage_valid;
  logic [SLOT_W-1:0]      stage_slot;
  logic [14:0]            stage_status;
  kind_t                  stage_kind;
  logic [SLOT_W-1:0]      stage_partner;
  logic [NS_W-1:0]        stage_nsidx;
  logic [2:0]             stage_sends;
  logic                   stage_context;
  logic                   stage_pair;
  logic [SLOT_W-1:0]      stage_unit;
  logic                   stage_success;
  logic                   stage_path;
  logic                   partner_path;
  logic                   retry_allowed;
  logic                   direct_one;
  logic                   direct_two;
  logic                   complete_own;
  logic                   complete_partner;
  logic                   stage_push;
  logic                   stage_fence;
  logic                   fence_pulse;
  logic [NS_W-1:0]        fence_pulse_nsidx;
  logic [NAMESPACES-1:0]  fence_recent;
  logic [NAMESPACES-1:0]  fence_view;

  // context reads and remote completions
  logic                   sequence_read;
  context_tag_t           context_first;
  logic                   context_second_valid;
  logic                   context_second_complete;
  logic [14:0]            context_second_status;
  logic [2:0]             remote_count;
  logic [2:0]             remote_room;
  logic [1:0]             remote_read_pointer;
  logic [1:0]             remote_write_pointer;
  completion_t            remote_memory [REMOTE_DEPTH];
  logic                   remote_incoming;
  completion_t            remote_incoming_data;
  logic                   remote_push;
  logic                   remote_pop;

  // completion sequencer
  sequence_state_t        sequence_state;
  logic                   sequence_request;
  logic                   sequence_granted;
  logic [SLOT_W-1:0]      sequence_unit;
  logic [SLOT_W-1:0]      sequence_partner;
  logic                   sequence_pair;
  logic                   sequence_dropped;
  logic [14:0]            sequence_status;
  logic [14:0]            sequence_partner_status;
  logic                   sequence_release;

  // selection and overlap guard
  select_state_t          select_state;
  logic                   select_request;
  logic [SLOT_W-1:0]      select_read_slot;
  logic                   select_granted;
  logic                   select_resend;
  logic [SLOT_W-1:0]      select_unit;
  kind_t                  select_kind;
  logic [SLOT_W-1:0]      select_partner;
  logic [NS_W-1:0]        select_nsidx;
  logic [REGION_W-1:0]    select_region;
  logic [3:0]             select_span;
  logic [2:0]             select_sends;
  logic [BLOCK_W-1:0]     select_first_block;
  logic [BLOCK_W-1:0]     select_blocks;
  logic [BLOCK_W-1:0]     select_partner_first_block;
  logic [BLOCK_W-1:0]     select_partner_blocks;
  logic [REGIONS-1:0]     select_mask;
  logic                   select_pair;
  logic                   select_fenced;
  logic                   guard_hit;
  logic                   guard_checked;
  logic                   select_commit;
  logic                   select_drop;
  logic                   select_drop_release;
  logic                   select_done;
  logic [REGIONS-1:0]     busy [NAMESPACES];
  logic [REGIONS-1:0]     unguard_mask;

  // unit register, one or two capsules
  logic                   unit_valid;
  logic                   unit_pair;
  logic                   unit_index;
  logic [1:0][SLOT_W-1:0] unit_slot;
  logic [1:0][BLOCK_W-1:0] unit_first_block;
  logic [1:0][BLOCK_W-1:0] unit_blocks;
  logic [2:0]             unit_sends;

  // header register
  header_state_t          header_state;
  logic [SLOT_W-1:0]      header_slot;
  logic [2:0]             header_sends;
  logic [BLOCK_W-1:0]     header_first_block;
  logic [BLOCK_W-1:0]     header_blocks;
  logic [31:0]            header_nsid;
  logic [63:0]            header_slba;
  logic [5:0]             header_nlb;
  logic                   header_fua;
  logic [1:0]             header_fuse;
  logic [15:0]            capsule_tag;
  logic [255:0]           header_first_beat;
  logic [255:0]           header_second_beat;

  // beat issue
  issue_state_t           issue_state;
  logic                   issue_credit;
  logic                   issue_beat;
  beat_tag_t              issue_tag;
  logic [SLOT_W-1:0]      issue_slot;
  logic [BLOCK_W-1:0]     issue_block;
  logic [BLOCK_W-1:0]     issue_next_block;
  logic [BLOCK_W-1:0]     issue_blocks_left;
  logic [3:0]             issue_beat_index;
  logic                   buffer_read_valid_q;
  beat_tag_t              beat_tags [5];
  logic [2:0]             credit_count;

  // port register and skid FIFO
  beat_t                  incoming_beat;
  logic                   incoming_valid;
  logic                   out_valid;
  beat_t                  out_beat;
  logic                   tx_accept;
  logic                   out_free;
  beat_t                  skid_memory [SKID_DEPTH];
  logic [2:0]             skid_read_pointer;
  logic [2:0]             skid_write_pointer;
  logic [2:0]             skid_count;
  logic                   skid_push;
  logic                   skid_pop;
  logic                   abort_check;
  logic                   abort_pending;
  logic                   abort_load;

  // regions of a range, region .. region + span modulo 64
  function automatic logic [REGIONS-1:0] region_mask(logic [REGION_W-1:0] region, logic [3:0] span);
    logic [REGIONS-1:0]   run;
    logic [2*REGIONS-1:0] shifted;
    run = '0;
    for (int i = 0; i < 9; i++) begin
      run[i] = 4'(i) <= span;
    end
    shifted = {{REGIONS{1'b0}}, run} << region;
    return shifted[REGIONS-1:0] | shifted[2*REGIONS-1:REGIONS];
  endfunction

  // path error: SCT 3 with DNR clear, which the target did not run
  function automatic logic path_error(logic [2:0] type_code, logic no_retry);
    return type_code == 3'd3 && !no_retry;
  endfunction

  nwp_slot_table u_slot_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_available      (slot_available),
    .slot_free_id        (slot_free_id),
    .slot_take           (slot_take),
    .take_valid          (take_valid),
    .take_slot           (take_slot),
    .take_info           (take_info),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_first_block    (done_first_block),
    .done_blocks         (done_blocks),
    .done_forward        (done_forward),
    .lookup_slot         (lookup_slot),
    .lookup_waiting      (lookup_waiting),
    .lookup_sends        (lookup_sends),
    .lookup_kind         (lookup_kind),
    .lookup_partner      (lookup_partner),
    .lookup_nsidx        (lookup_nsidx),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_replied        (read_replied),
    .read_info           (read_info),
    .read_first_block    (read_first_block),
    .read_blocks         (read_blocks),
    .read_sends          (read_sends),
    .read_status         (read_status),
    .read_dropped        (read_dropped),
    .forward_valid       (forward_valid),
    .forward_slot        (forward_slot),
    .forward_pop         (forward_pop),
    .complete_push       (complete_push),
    .complete_push_slot  (complete_push_slot),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_pop        (complete_pop),
    .resend_set          (resend_set),
    .resend_set_slot     (resend_set_slot),
    .resend_valid        (resend_valid),
    .resend_slot         (resend_slot),
    .resend_take         (resend_take),
    .release_set         (release_set),
    .release_set_slot    (release_set_slot),
    .send_valid          (send_valid),
    .send_slot           (send_slot),
    .send_pair           (send_pair),
    .send_partner        (send_partner),
    .send_count          (send_count),
    .send_guard          (send_guard),
    .reply_valid         (reply_valid),
    .reply_slot          (stage_slot),
    .reply_hold          (reply_hold),
    .reply_resend        (reply_resend),
    .reply_store         (reply_store),
    .reply_status        (stage_status),
    .drop_valid          (drop_valid),
    .drop_slot           (drop_slot),
    .active_valid        (active_valid),
    .active_slot         (active_slot),
    .release_valid       (release_valid),
    .release_first_block (release_first_block),
    .release_blocks      (release_blocks),
    .release_ready       (release_ready),
    .slot_release_valid  (slot_release_valid),
    .slot_release_queue  (slot_release_queue),
    .unguard_valid       (unguard_valid),
    .unguard_nsidx       (unguard_nsidx),
    .unguard_region      (unguard_region),
    .unguard_span        (unguard_span),
    .ns_busy             (ns_busy),
    .free_slots          (free_slots)
  );

  // power-on class state, kept through a core reset alone

  // reset epoch, one step for each core reset that is not a power-on reset
  always_ff @(posedge clk) begin
    if (!por_n) begin
      epoch <= '0;
      epoch_counted <= 1'b1;
    end else if (!rst_n) begin
      epoch_counted <= 1'b1;
      if (!epoch_counted) begin
        epoch <= epoch + 2'd1;
      end
    end else begin
      epoch_counted <= 1'b0;
    end
  end

  // port events, registered here so that one accepted just before a core reset still counts
  always_ff @(posedge clk) begin
    if (!por_n) begin
      accepted_first <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      accepted_first <= tx_accept && out_beat.user[0];
      accepted_last <= tx_accept && out_beat.last;
    end
  end

  // unanswered capsules, open capsule at the port, forwarding held after a core reset
  always_ff @(posedge clk) begin
    if (!por_n) begin
      unanswered <= '0;
      capsule_open <= 1'b0;
      drain_wait <= 1'b0;
    end else begin
      if (accepted_first && !(rx_valid && unanswered != 0)) begin
        unanswered <= unanswered + 8'd1;
      end else if (!accepted_first && rx_valid && unanswered != 0) begin
        unanswered <= unanswered - 8'd1;
      end
      if (accepted_last) begin
        capsule_open <= 1'b0;
      end else if (accepted_first) begin
        capsule_open <= 1'b1;
      end
      if (!rst_n) begin
        drain_wait <= 1'b1;
      end else if (unanswered == 0) begin
        drain_wait <= 1'b0;
      end
    end
  end

  // responses

  // input register, cycle 1
  assign fab_rx_tready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= fab_rx_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    rx_tag <= fab_rx_tdata[107:96];
    rx_status <= fab_rx_tdata[127:113];
  end

  // tag check; a slot that stage 2 answers this cycle is no longer waiting
  assign lookup_slot = rx_tag[SLOT_W-1:0];
  assign rx_match = rx_valid && rx_tag[11:10] == epoch && lookup_waiting && lookup_sends == rx_tag[9:7] && !(stage_valid && stage_slot == lookup_slot);
  assign drop_pulse = rx_valid && !rx_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rx_match;
    end
  end

  // A response taken at the last edge before a core reset is still counted, so the drop flag is of
  // the power-on class.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      drop_rsp_q <= 1'b0;
    end else begin
      drop_rsp_q <= drop_pulse;
    end
  end

  assign drop_rsp = drop_rsp_q;

  always_ff @(posedge clk) begin
    stage_slot <= lookup_slot;
    stage_status <= rx_status;
    stage_kind <= lookup_kind;
    stage_partner <= lookup_partner;
    stage_nsidx <= lookup_nsidx;
    stage_sends <= lookup_sends;
    // A pair's partner read is also the own read of the next response when that response is the partner.
    stage_context <= !(stage_valid && stage_pair) || stage_partner == lookup_slot;
  end

  // stage 2, the partner's record comes through the shared read
  assign stage_pair = stage_kind == KIND_COMPARE || stage_kind == KIND_FUSED_WRITE;
  assign stage_unit = stage_kind == KIND_COMPARE ? stage_partner : stage_slot;
  assign stage_success = stage_status == STATUS_SUCCESS;
  assign stage_path = path_error(stage_status[10:8], stage_status[14]);
  assign partner_path = path_error(read_status[10:8], read_status[14]);
  assign retry_allowed = stage_sends < control.retry_limit && !fence_view[stage_nsidx];
  assign direct_one = stage_context && !complete_valid && sequence_state == SEQUENCE_IDLE && remote_room >= 3'd1;
  assign direct_two = stage_context && !complete_valid && sequence_state == SEQUENCE_IDLE && remote_room >= 3'd2;

  always_comb begin
    reply_hold = 1'b0;
    reply_resend = 1'b0;
    reply_store = 1'b0;
    resend_set = 1'b0;
    stage_push = 1'b0;
    stage_fence = 1'b0;
    complete_own = 1'b0;
    complete_partner = 1'b0;
    release_set[0] = 1'b0;
    release_set_slot[0] = stage_slot;
    case (stage_kind)
      KIND_PLAIN: begin
        if (stage_success) begin
          release_set[0] = 1'b1;
        end else if (stage_path && retry_allowed) begin
          reply_resend = 1'b1;
          resend_set = 1'b1;
        end else begin
          stage_fence = 1'b1;
          release_set[0] = 1'b1;
        end
      end
      KIND_FUA: begin
        if (stage_path && retry_allowed) begin
          reply_resend = 1'b1;
          resend_set = 1'b1;
        end else begin
          stage_fence = stage_path;
          if (direct_one) begin
            complete_own = 1'b1;
            release_set[0] = 1'b1;
          end else begin
            reply_store = 1'b1;
            stage_push = 1'b1;
          end
        end
      end
      default: begin
        if (!read_replied) begin
          reply_hold = 1'b1;
          reply_store = 1'b1;
        end else if (stage_path && partner_path && retry_allowed) begin
          reply_resend = 1'b1;
          resend_set = 1'b1;
        end else begin
          stage_fence = stage_path && partner_path;
          if (direct_two) begin
            complete_own = 1'b1;
            complete_partner = 1'b1;
            release_set[0] = 1'b1;
          end else begin
            reply_store = 1'b1;
            stage_push = 1'b1;
          end
        end
      end
    endcase
    if (!stage_valid) begin
      reply_resend = 1'b0;
      resend_set = 1'b0;
      stage_push = 1'b0;
      stage_fence = 1'b0;
      complete_own = 1'b0;
      complete_partner = 1'b0;
      release_set[0] = 1'b0;
    end
  end

  assign reply_valid = stage_valid;
  assign resend_set_slot = stage_unit;

  // fence, seen here at once and in the queue-state file a few cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_pulse <= 1'b0;
      fence_recent <= '0;
    end else begin
      fence_pulse <= stage_fence;
      for (int n = 0; n < NAMESPACES; n++) begin
        if (fence[n]) begin
          fence_recent[n] <= 1'b0;
        end else if (stage_fence && stage_nsidx == NS_W'(n)) begin
          fence_recent[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fence_pulse_nsidx <= stage_nsidx;
  end

  assign fence_set_valid = fence_pulse && rst_n;
  assign fence_set_nsidx = fence_pulse_nsidx;
  assign fence_view = fence | fence_recent;

  // context reads and remote completions

  // one read a cycle: a pair's partner, then a new response, then the completion sequencer
  assign sequence_read = (sequence_state == SEQUENCE_FIRST || sequence_state == SEQUENCE_LAST) && !(stage_valid && stage_pair) && !rx_valid && remote_room != 0;
  assign response_read_valid = rst_n && ((stage_valid && stage_pair) || rx_valid || sequence_read);

  always_comb begin
    response_read_slot = lookup_slot;
    if (stage_valid && stage_pair) begin
      response_read_slot = stage_partner;
    end else if (!rx_valid) begin
      response_read_slot = sequence_state == SEQUENCE_FIRST ? sequence_partner : sequence_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_first <= '0;
      context_second_valid <= 1'b0;
      context_second_complete <= 1'b0;
      context_second_status <= '0;
    end else begin
      context_first.valid <= response_read_valid;
      context_first.own <= rx_valid && (!(stage_valid && stage_pair) || stage_partner == lookup_slot);
      context_first.complete <= (stage_valid && stage_pair) ? complete_partner : sequence_read;
      if (stage_valid && stage_pair) begin
        context_first.status <= read_status;
      end else begin
        context_first.status <= sequence_state == SEQUENCE_FIRST ? sequence_partner_status : sequence_status;
      end
      context_second_valid <= context_first.valid;
      context_second_complete <= context_first.own ? complete_own : context_first.complete;
      context_second_status <= context_first.own ? stage_status : context_first.status;
    end
  end

  // room left in the remote FIFO after the completions already on their way
  assign remote_room = 3'(REMOTE_DEPTH) - remote_count - 3'(context_first.valid && !context_first.own && context_first.complete) - 3'(context_second_valid && context_second_complete);

  // context data, cycle 3 for a new response
  assign remote_incoming = context_second_valid && context_second_complete;
  assign remote_incoming_data.queue = response_read_data.queue;
  assign remote_incoming_data.cid = response_read_data.cid;
  assign remote_incoming_data.status = context_second_status;

  // bypass FIFO: an incoming completion goes straight out when the FIFO is empty
  assign remote_valid = rst_n && (remote_count != 0 || remote_incoming);
  assign remote_data = remote_count != 0 ? remote_memory[remote_read_pointer] : remote_incoming_data;
  assign remote_pop = remote_count != 0 && remote_ready;
  assign remote_push = remote_incoming && !(remote_count == 0 && remote_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_count <= '0;
      remote_read_pointer <= '0;
      remote_write_pointer <= '0;
    end else begin
      remote_count <= remote_count + 3'(remote_push) - 3'(remote_pop);
      if (remote_push) begin
        remote_write_pointer <= remote_write_pointer + 2'd1;
      end
      if (remote_pop) begin
        remote_read_pointer <= remote_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remote_push) begin
      remote_memory[remote_write_pointer] <= remote_incoming_data;
    end
  end

  // completion sequencer, for completions that could not go out directly

  assign sequence_request = (sequence_state == SEQUENCE_IDLE && complete_valid) || sequence_state == SEQUENCE_PARTNER;
  assign complete_pop = sequence_granted && sequence_state == SEQUENCE_IDLE;
  assign sequence_release = (sequence_state == SEQUENCE_RELEASE || sequence_state == SEQUENCE_RELEASE_PARTNER) && !complete_partner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
    end else begin
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (sequence_granted) begin
            sequence_state <= read_info.kind == KIND_FUSED_WRITE ? SEQUENCE_PARTNER : SEQUENCE_LAST;
          end
        end
        SEQUENCE_PARTNER: begin
          if (sequence_granted) begin
            sequence_state <= SEQUENCE_FIRST;
          end
        end
        SEQUENCE_FIRST: begin
          if (sequence_read) begin
            sequence_state <= SEQUENCE_LAST;
          end
        end
        SEQUENCE_LAST: begin
          if (sequence_read) begin
            sequence_state <= SEQUENCE_RELEASE;
          end
        end
        SEQUENCE_RELEASE: begin
          if (sequence_release) begin
            sequence_state <= sequence_pair ? SEQUENCE_RELEASE_PARTNER : SEQUENCE_IDLE;
          end
        end
        default: begin
          if (sequence_release) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
      endcase
    end
  end

  // a unit dropped at a queue head completes as fenced
  always_ff @(posedge clk) begin
    if (sequence_granted && sequence_state == SEQUENCE_IDLE) begin
      sequence_unit <= complete_slot;
      sequence_partner <= read_info.partner;
      sequence_pair <= read_info.kind == KIND_FUSED_WRITE;
      sequence_dropped <= read_dropped;
      sequence_status <= read_dropped ? STATUS_NS_FENCED : read_status;
    end
    if (sequence_granted && sequence_state == SEQUENCE_PARTNER) begin
      sequence_partner_status <= sequence_dropped ? STATUS_NS_FENCED : read_status;
    end
  end

  // shared record read and second release port

  assign read_valid = (stage_valid && stage_pair) || select_request || sequence_request;
  assign select_granted = select_request && !(stage_valid && stage_pair);
  assign sequence_granted = sequence_request && !(stage_valid && stage_pair) && !select_request;

  always_comb begin
    read_slot = sequence_state == SEQUENCE_IDLE ? complete_slot : sequence_partner;
    if (stage_valid && stage_pair) begin
      read_slot = stage_partner;
    end else if (select_request) begin
      read_slot = select_read_slot;
    end
  end

  // the partner of a direct pair, then the sequencer, then a plain write dropped at its head
  always_comb begin
    release_set[1] = 1'b0;
    release_set_slot[1] = select_unit;
    if (complete_partner) begin
      release_set[1] = 1'b1;
      release_set_slot[1] = stage_partner;
    end else if (sequence_release) begin
      release_set[1] = 1'b1;
      release_set_slot[1] = sequence_state == SEQUENCE_RELEASE ? sequence_unit : sequence_partner;
    end else if (select_drop_release) begin
      release_set[1] = 1'b1;
    end
  end

  assign complete_push = stage_push || (select_drop && !select_drop_release);
  assign complete_push_slot = stage_push ? stage_unit : select_unit;

  // selection: resend set first, then the forward queue's head behind the overlap guard

  assign select_pair = select_kind == KIND_FUSED_WRITE;

  // a forward unit is popped while its head is read, so its last step also needs the shared read
  always_comb begin
    select_request = 1'b0;
    select_read_slot = forward_slot;
    select_commit = 1'b0;
    select_drop = 1'b0;
    select_drop_release = 1'b0;
    case (select_state)
      SELECT_IDLE: begin
        if (!unit_valid && !abort_pending) begin
          if (resend_valid) begin
            select_request = 1'b1;
            select_read_slot = resend_slot;
          end else if (forward_valid && !drain_wait) begin
            select_request = 1'b1;
          end
        end
      end
      SELECT_PARTNER: begin
        select_request = 1'b1;
        select_read_slot = select_partner;
      end
      SELECT_CHECK: begin
        if (guard_checked && select_fenced) begin
          select_drop = !stage_valid && !(sequence_state == SEQUENCE_RELEASE || sequence_state == SEQUENCE_RELEASE_PARTNER);
          select_drop_release = select_drop && select_kind == KIND_PLAIN;
        end else if (guard_checked) begin
          select_commit = select_resend || !guard_hit;
        end
        select_request = !select_resend && (select_drop || select_commit);
      end
      default: begin
      end
    endcase
  end

  assign select_done = (select_drop || select_commit) && (select_resend || select_granted);
  assign forward_pop = select_done && !select_resend;
  assign resend_take = select_done && select_resend;
  assign drop_valid = select_done && select_drop;
  assign drop_slot = select_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_state <= SELECT_IDLE;
    end else begin
      case (select_state)
        SELECT_IDLE: begin
          if (select_granted) begin
            select_state <= read_info.kind == KIND_FUSED_WRITE ? SELECT_PARTNER : SELECT_MASK;
          end
        end
        SELECT_PARTNER: begin
          if (select_granted) begin
            select_state <= SELECT_CHECK;
          end
        end
        SELECT_MASK: begin
          select_state <= SELECT_CHECK;
        end
        default: begin
          if (select_done) begin
            select_state <= SELECT_IDLE;
          end else if (!select_resend && resend_valid && !select_fenced) begin
            // a resend goes ahead of a forward head that the guard holds
            select_state <= SELECT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (select_state == SELECT_IDLE && select_granted) begin
      select_resend <= resend_valid;
      select_unit <= select_read_slot;
      select_kind <= read_info.kind;
      select_partner <= read_info.partner;
      select_nsidx <= read_info.nsidx;
      select_region <= read_info.region;
      select_span <= read_info.span;
      select_sends <= read_sends;
      select_first_block <= read_first_block;
      select_blocks <= read_blocks;
    end
    if (select_state == SELECT_PARTNER && select_granted) begin
      select_partner_first_block <= read_first_block;
      select_partner_blocks <= read_blocks;
    end
    if (select_state == SELECT_PARTNER || select_state == SELECT_MASK) begin
      select_mask <= region_mask(select_region, select_span);
    end
  end

  // The guard and the fence are checked one cycle behind, to keep the table reads off the shared
  // record read. Only this unit's commit sets busy bits, so a stale guard result is never too early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_checked <= 1'b0;
    end else begin
      guard_checked <= select_state == SELECT_CHECK && !select_done;
    end
  end

  always_ff @(posedge clk) begin
    guard_hit <= |(busy[select_nsidx] & select_mask);
    select_fenced <= fence_view[select_nsidx];
  end

  // commit: the unit's regions become busy and its capsules go to the builder
  assign send_valid = select_done && select_commit;
  assign send_slot = select_unit;
  assign send_pair = select_pair;
  assign send_partner = select_partner;
  assign send_count = select_resend ? select_sends + 3'd1 : select_sends;
  assign send_guard = !select_resend;

  // busy regions, set at commit and cleared at the unit's release
  assign unguard_mask = region_mask(unguard_region, unguard_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        busy[n] <= '0;
      end
    end else begin
      for (int n = 0; n < NAMESPACES; n++) begin
        busy[n] <= (busy[n] & ~(unguard_valid && unguard_nsidx == NS_W'(n) ? unguard_mask : '0)) | (send_valid && send_guard && select_nsidx == NS_W'(n) ? select_mask : '0);
      end
    end
  end

  // capsule builder

  // unit register, compare half first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
      unit_index <= 1'b0;
    end else begin
      if (send_valid) begin
        unit_valid <= 1'b1;
        unit_index <= 1'b0;
      end else if (header_state == HEADER_FREE && unit_valid) begin
        if (unit_pair && !unit_index) begin
          unit_index <= 1'b1;
        end else begin
          unit_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      unit_pair <= select_pair;
      unit_sends <= send_count;
      unit_slot[0] <= select_pair ? select_partner : select_unit;
      unit_first_block[0] <= select_pair ? select_partner_first_block : select_first_block;
      unit_blocks[0] <= select_pair ? select_partner_blocks : select_blocks;
      unit_slot[1] <= select_unit;
      unit_first_block[1] <= select_first_block;
      unit_blocks[1] <= select_blocks;
    end
  end

  // header fetch from the command context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_state <= HEADER_FREE;
    end else begin
      case (header_state)
        HEADER_FREE: begin
          if (unit_valid) begin
            header_state <= HEADER_REQUEST;
          end
        end
        HEADER_REQUEST: begin
          if (header_read_ready) begin
            header_state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          header_state <= HEADER_DATA;
        end
        HEADER_DATA: begin
          header_state <= HEADER_READY;
        end
        HEADER_READY: begin
          if (issue_state == ISSUE_IDLE && issue_credit && !abort_pending) begin
            header_state <= HEADER_ISSUED;
          end
        end
        default: begin
          if (beat_tags[4].valid && beat_tags[4].second) begin
            header_state <= HEADER_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_state == HEADER_FREE && unit_valid) begin
      header_slot <= unit_slot[unit_index];
      header_sends <= unit_sends;
      header_first_block <= unit_first_block[unit_index];
      header_blocks <= unit_blocks[unit_index];
    end
    if (header_state == HEADER_DATA) begin
      header_nsid <= header_read_data.nsid;
      header_slba <= header_read_data.slba;
      header_nlb <= header_read_data.nlb;
      header_fua <= header_read_data.fua;
      header_fuse <= header_read_data.fuse;
    end
  end

  assign header_read_valid = rst_n && header_state == HEADER_REQUEST;
  assign header_read_slot = header_slot;

  // header beats: the host's fields, opcode from FUSE, capsule tag in the CID field
  assign capsule_tag = {4'd0, epoch, header_sends, header_slot};

  always_comb begin
    header_first_beat = '0;
    header_first_beat[7:0] = header_fuse == 2'b01 ? 8'h05 : 8'h01;
    header_first_beat[9:8] = header_fuse;
    header_first_beat[31:16] = capsule_tag;
    header_first_beat[63:32] = header_nsid;
    header_second_beat = '0;
    header_second_beat[127:64] = header_slba;
    header_second_beat[143:128] = 16'(header_nlb);
    header_second_beat[158] = header_fua;
  end

  // beat issue, one beat a cycle while the credit lasts
  assign issue_credit = credit_count < 3'(CREDITS);

  always_comb begin
    issue_beat = 1'b0;
    issue_tag = '0;
    case (issue_state)
      ISSUE_IDLE: begin
        issue_beat = header_state == HEADER_READY && issue_credit && !abort_pending;
        issue_tag.first = 1'b1;
      end
      ISSUE_SECOND: begin
        issue_beat = issue_credit;
        issue_tag.second = 1'b1;
      end
      default: begin
        issue_beat = issue_credit;
        issue_tag.data = 1'b1;
        issue_tag.last = issue_beat_index == 4'd15 && issue_blocks_left == 7'd1;
      end
    endcase
    issue_tag.valid = issue_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
    end else if (issue_beat) begin
      case (issue_state)
        ISSUE_IDLE: begin
          issue_state <= ISSUE_SECOND;
        end
        ISSUE_SECOND: begin
          issue_state <= ISSUE_DATA;
        end
        default: begin
          if (issue_tag.last) begin
            issue_state <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  // block chain walk; the next block is read from the link table while the current one is sent
  always_ff @(posedge clk) begin
    issue_next_block <= link_read_next;
    if (issue_beat) begin
      if (issue_state == ISSUE_IDLE) begin
        issue_slot <= header_slot;
        issue_block <= header_first_block;
        issue_blocks_left <= header_blocks;
        issue_beat_index <= '0;
      end else if (issue_state == ISSUE_DATA) begin
        issue_beat_index <= issue_beat_index + 4'd1;
        if (issue_beat_index == 4'd15) begin
          issue_block <= issue_next_block;
          issue_blocks_left <= issue_blocks_left - 7'd1;
        end
      end
    end
  end

  assign link_read_block = issue_block;

  // buffer read request, beat k of block b in bank k mod 8 at row 2b + k/8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_valid_q <= 1'b0;
    end else begin
      buffer_read_valid_q <= issue_beat && issue_state == ISSUE_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat && issue_state == ISSUE_DATA) begin
      buffer_read_bank <= issue_beat_index[2:0];
      buffer_read_row <= {issue_block, issue_beat_index[3]};
    end
  end

  assign buffer_read_valid = buffer_read_valid_q && rst_n;

  // tags in step with the buffer's four-cycle read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        beat_tags[s] <= '0;
      end
    end else begin
      beat_tags[0] <= issue_tag;
      for (int s = 1; s < 5; s++) begin
        beat_tags[s] <= beat_tags[s-1];
      end
    end
  end

  // slots whose blocks may still be read
  assign active_valid[0] = issue_state != ISSUE_IDLE;
  assign active_slot[0] = issue_slot;
  assign active_valid[1] = header_state != HEADER_FREE && header_state != HEADER_ISSUED;
  assign active_slot[1] = header_slot;

  // final west/east mux
  always_comb begin
    incoming_valid = beat_tags[4].valid;
    incoming_beat.last = beat_tags[4].last;
    incoming_beat.user = {1'b0, beat_tags[4].first};
    if (beat_tags[4].data) begin
      incoming_beat.data = buffer_read_east ? buffer_read_data_east : buffer_read_data_west;
    end else if (beat_tags[4].first) begin
      incoming_beat.data = header_first_beat;
    end else begin
      incoming_beat.data = header_second_beat;
    end
  end

  // port register, skid FIFO and abort beat

  assign tx_accept = out_valid && fab_tx_tready && rst_n;
  assign out_free = !out_valid || tx_accept;
  assign skid_pop = out_free && skid_count != 0;
  assign skid_push = incoming_valid && !(out_free && skid_count == 0);

  // after a core reset that cut a capsule, one abort beat goes out first
  assign abort_load = abort_check && capsule_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_check <= 1'b1;
      abort_pending <= 1'b0;
    end else begin
      abort_check <= 1'b0;
      if (abort_load) begin
        abort_pending <= 1'b1;
      end else if (tx_accept && out_beat.user[1]) begin
        abort_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abort_load) begin
      out_valid <= 1'b1;
    end else if (out_free) begin
      out_valid <= skid_count != 0 || incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat.last <= 1'b0;
      out_beat.user <= 2'b00;
    end else if (abort_load) begin
      out_beat.data <= '0;
      out_beat.last <= 1'b1;
      out_beat.user <= 2'b10;
    end else if (skid_pop) begin
      out_beat <= skid_memory[skid_read_pointer];
    end else if (out_free && incoming_valid) begin
      out_beat <= incoming_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read_pointer <= '0;
      skid_write_pointer <= '0;
    end else begin
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
      if (skid_push) begin
        skid_write_pointer <= skid_write_pointer == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_write_pointer + 3'd1;
      end
      if (skid_pop) begin
        skid_read_pointer <= skid_read_pointer == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_read_pointer + 3'd1;
      end
    end
  end

  // Every arriving beat is written at the write pointer, which moves only on a push, so the entry
  // gates need no port-timed enable.
  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    logic  entry_clk;
    beat_t entry;

    nwp_clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming_valid && skid_write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming_beat;
    end

    assign skid_memory[k] = entry;
  end


  // beats issued and not yet taken by the transport engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + 3'(issue_beat || abort_load) - 3'(tx_accept);
    end
  end

  assign fab_tx_tvalid = out_valid && rst_n;
  assign fab_tx_tdata = out_beat.data;
  assign fab_tx_tlast = out_beat.last;
  assign fab_tx_tuser = out_beat.user;

  // the buffer's read data arrives exactly with the tag of its beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (buffer_read_data_valid == (beat_tags[4].valid && beat_tags[4].data));
    end
  end

endmodule
