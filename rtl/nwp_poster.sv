// The completion poster takes requests from three source queues (error, remote, local) and posts up
// to two a cycle, one source per lane. Each lane views the head of its source for one cycle, in which
// the queue-state file is read, the CQ credit checked and the new tail written back. A head that finds
// its CQ full stays queued, and the lanes may turn to other sources in the next cycle.
module nwp_poster
  import nwp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  control_t                      control,

  // completion sources
  input  logic                          error_valid,
  input  completion_t                   error_data,
  output logic                          error_ready,
  input  logic                          local_valid,
  input  completion_t                   local_data,
  output logic                          local_ready,
  input  logic                          remote_valid,
  input  completion_t                   remote_data,
  output logic                          remote_ready,

  // lanes on the queue-state file
  output logic [1:0]                    lane_next_valid,
  output logic [1:0][QID_W-1:0]         lane_next_queue,
  input  logic [1:0][QPTR_W-1:0]        lane_cq_tail,
  input  logic [1:0][QPTR_W-1:0]        lane_cq_head,
  input  logic [1:0]                    lane_phase,
  input  logic [1:0][QPTR_W-1:0]        lane_sq_head,
  output logic [1:0]                    lane_commit,
  output logic [1:0][QPTR_W-1:0]        lane_new_tail,
  output logic [1:0]                    lane_new_phase,

  // completions to the host
  output logic                          host_cq_tvalid,
  input  logic                          host_cq_tready,
  output logic [255:0]                  host_cq_tdata,
  output logic [1:0]                    host_cq_tkeep,
  output logic [29:0]                   host_cq_tuser
);

  localparam int SOURCES = 3;
  localparam int SOURCE_ERROR = 0;
  localparam int SOURCE_REMOTE = 1;
  localparam int SOURCE_LOCAL = 2;
  localparam int DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int FILL_W = 3;

  typedef struct packed {
    logic [QPTR_W-1:0]  sq_head;
    logic [QID_W-1:0]   queue;
    logic [15:0]        cid;
    logic               phase;
    logic [14:0]        status;
    logic [QPTR_W-1:0]  slot;
  } entry_t;

  typedef struct packed {
    logic [1:0]         keep;
    entry_t [1:0]       lane;
  } beat_t;

  // True when (a + b) mod size equals c, for c below the size. Each bit is checked against the
  // carry that it must receive if the sum is right, so no carry chain lies on the credit loop.
  function automatic logic sum_equals(logic [QPTR_W-1:0] a, logic [QPTR_W-1:0] b, logic [QPTR_W-1:0] c, logic [QPTR_W-1:0] mask);
    logic [QPTR_W-1:0] carry;
    logic [QPTR_W-1:0] bit_ok;
    carry[0] = 1'b0;
    for (int i = 1; i < QPTR_W; i++) begin
      carry[i] = (a[i-1] & b[i-1]) | ((a[i-1] | b[i-1]) & !c[i-1]);
    end
    for (int i = 0; i < QPTR_W; i++) begin
      bit_ok[i] = !mask[i] || (a[i] ^ b[i] ^ carry[i]) == c[i];
    end
    return &bit_ok;
  endfunction

  // queue size mask
  logic [QPTR_W-1:0] size_mask;

  always_ff @(posedge clk) begin
    if (control.qsize_log2 < 4'd2) begin
      size_mask <= 8'h03;
    end else if (control.qsize_log2 > 4'd8) begin
      size_mask <= 8'hFF;
    end else begin
      size_mask <= 8'hFF >> (4'd8 - control.qsize_log2);
    end
  end

  // source queues
  logic [SOURCES-1:0]                   source_valid;
  completion_t [SOURCES-1:0]            source_data;
  logic [SOURCES-1:0]                   source_ready;
  logic [SOURCES-1:0]                   push;
  logic [SOURCES-1:0]                   pop;
  completion_t                          queue_entry [SOURCES][DEPTH];
  logic [SOURCES-1:0][POINTER_W-1:0]    read_pointer;
  logic [SOURCES-1:0][POINTER_W-1:0]    write_pointer;
  logic [SOURCES-1:0][FILL_W-1:0]       fill;
  completion_t [SOURCES-1:0]            head;
  completion_t [SOURCES-1:0]            second;

  assign source_valid = {local_valid, remote_valid, error_valid};
  assign source_data = {local_data, remote_data, error_data};
  assign error_ready = source_ready[SOURCE_ERROR];
  assign remote_ready = source_ready[SOURCE_REMOTE];
  assign local_ready = source_ready[SOURCE_LOCAL];

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign source_ready[source] = rst_n && fill[source] != FILL_W'(DEPTH);
    assign push[source] = source_valid[source] && source_ready[source];
    assign head[source] = queue_entry[source][read_pointer[source]];
    assign second[source] = queue_entry[source][read_pointer[source] + 1'b1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[source] <= '0;
        write_pointer[source] <= '0;
        fill[source] <= '0;
      end else begin
        read_pointer[source] <= read_pointer[source] + POINTER_W'(pop[source]);
        write_pointer[source] <= write_pointer[source] + POINTER_W'(push[source]);
        fill[source] <= fill[source] + FILL_W'(push[source]) - FILL_W'(pop[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < DEPTH; k++) begin
          queue_entry[source][k].queue <= '0;
        end
      end else if (push[source]) begin
        queue_entry[source][write_pointer[source]] <= source_data[source];
      end
    end
  end

  // lanes
  logic [1:0]                           lane_valid;
  logic [1:0][1:0]                      lane_source;
  logic [1:0][QID_W-1:0]                lane_queue;
  logic                                 lane_same;
  completion_t [1:0]                    lane_request;

  assign lane_request[0] = head[lane_source[0]];
  assign lane_request[1] = head[lane_source[1]];

  // output and skid registers
  logic                                 output_valid;
  beat_t                                output_beat;
  logic                                 skid_valid;
  beat_t                                skid_beat;
  logic                                 output_load;

  // credit check and new tails
  logic                                 output_room;
  logic [1:0]                           cq_full;
  logic                                 cq_second_full;
  logic [1:0]                           tail_at_end;
  logic                                 tail_before_end;
  logic [1:0][QPTR_W-1:0]               tail_plus_one;
  logic [QPTR_W-1:0]                    tail_plus_two;

  assign output_room = !skid_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_credit
    assign cq_full[lane] = sum_equals(lane_cq_tail[lane], 8'd1, lane_cq_head[lane], size_mask);
    assign tail_at_end[lane] = lane_cq_tail[lane] == size_mask;
    assign tail_plus_one[lane] = (lane_cq_tail[lane] + 8'd1) & size_mask;
  end

  assign cq_second_full = sum_equals(lane_cq_tail[1], 8'd2, lane_cq_head[1], size_mask);
  assign tail_before_end = lane_cq_tail[1] == {size_mask[QPTR_W-1:1], 1'b0};
  assign tail_plus_two = (lane_cq_tail[1] + 8'd2) & size_mask;

  // Lane 1 on lane 0's queue reads the same entry, so it needs both of the next two CQ entries free.
  assign lane_commit[0] = lane_valid[0] && output_room && !cq_full[0];
  assign lane_commit[1] = lane_valid[1] && output_room && !cq_full[1] && !(lane_same && cq_second_full);

  assign lane_new_tail[0] = tail_plus_one[0];
  assign lane_new_phase[0] = lane_phase[0] ^ tail_at_end[0];
  assign lane_new_tail[1] = lane_same ? tail_plus_two : tail_plus_one[1];
  assign lane_new_phase[1] = lane_phase[1] ^ (tail_at_end[1] || (lane_same && tail_before_end));

  // completion entries
  entry_t [1:0]                         entry;

  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    assign entry[lane].sq_head = lane_sq_head[lane];
    assign entry[lane].queue = lane_queue[lane];
    assign entry[lane].cid = lane_request[lane].cid;
    assign entry[lane].status = lane_request[lane].status;
  end

  assign entry[0].phase = lane_phase[0];
  assign entry[0].slot = lane_cq_tail[0];
  assign entry[1].phase = lane_same ? lane_phase[1] ^ tail_at_end[1] : lane_phase[1];
  assign entry[1].slot = lane_same ? tail_plus_one[1] : lane_cq_tail[1];

  // A lane 1 entry posted alone moves to lane 0, because lane 1 is only used together with it.
  logic                                 new_valid;
  beat_t                                new_beat;

  assign new_valid = lane_commit[0] || lane_commit[1];
  assign new_beat.keep = {lane_commit[0] && lane_commit[1], new_valid};
  assign new_beat.lane[0] = lane_commit[0] ? entry[0] : entry[1];
  assign new_beat.lane[1] = entry[1];

  // next lane assignment
  // Every lane views the head of its source, so a source whose head was just posted offers its
  // second entry. Lanes take two sources in a rotating order, local on lane 1 if chosen, and never
  // an error and a remote completion of one queue together.
  logic [SOURCES-1:0]                   next_valid;
  logic [SOURCES-1:0][QID_W-1:0]        next_queue;
  logic                                 error_remote_clash;
  logic [1:0]                           lead;
  logic                                 first_found;
  logic                                 second_found;
  logic [1:0]                           first_source;
  logic [1:0]                           second_source;
  logic [1:0][1:0]                      next_source;

  for (genvar source = 0; source < SOURCES; source++) begin : g_next
    assign pop[source] = (lane_commit[0] && lane_source[0] == 2'(source)) || (lane_commit[1] && lane_source[1] == 2'(source));
    assign next_valid[source] = pop[source] ? fill[source] > FILL_W'(1) : fill[source] != '0;
    assign next_queue[source] = pop[source] ? second[source].queue : head[source].queue;
  end

  assign error_remote_clash = next_queue[SOURCE_ERROR] == next_queue[SOURCE_REMOTE];

  always_comb begin
    logic [1:0] source;
    first_found = 1'b0;
    second_found = 1'b0;
    first_source = '0;
    second_source = '0;
    for (int step = 0; step < SOURCES; step++) begin
      source = 2'((int'(lead) + step) % SOURCES);
      if (next_valid[source]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_source = source;
        end else if (!second_found && !(error_remote_clash && first_source != 2'(SOURCE_LOCAL) && source != 2'(SOURCE_LOCAL))) begin
          second_found = 1'b1;
          second_source = source;
        end
      end
    end
  end

  always_comb begin
    if (second_found && first_source == 2'(SOURCE_LOCAL)) begin
      next_source[0] = second_source;
      next_source[1] = first_source;
    end else begin
      next_source[0] = first_source;
      next_source[1] = second_source;
    end
  end

  assign lane_next_valid = {second_found, first_found};
  assign lane_next_queue[0] = next_queue[next_source[0]];
  assign lane_next_queue[1] = next_queue[next_source[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_same <= 1'b0;
      lead <= '0;
    end else begin
      lane_valid <= lane_next_valid;
      lane_same <= second_found && lane_next_queue[0] == lane_next_queue[1];
      lead <= lead == 2'd2 ? 2'd0 : lead + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane_source <= next_source;
    lane_queue <= lane_next_queue;
  end

  // output register, with the skid behind it
  assign output_load = !output_valid || host_cq_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid || new_valid;
      skid_valid <= 1'b0;
    end else if (new_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid loads whenever it is empty, which keeps host_cq_tready off its enables.
  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= skid_valid ? skid_beat : new_beat;
    end
    if (!skid_valid) begin
      skid_beat <= new_beat;
    end
  end

  // host completion port
  assign host_cq_tvalid = output_valid && rst_n;
  assign host_cq_tkeep = output_beat.keep;

  for (genvar lane = 0; lane < 2; lane++) begin : g_port
    assign host_cq_tdata[128*lane +: 64] = '0;
    assign host_cq_tdata[128*lane + 64 +: 16] = 16'(output_beat.lane[lane].sq_head);
    assign host_cq_tdata[128*lane + 80 +: 16] = 16'(output_beat.lane[lane].queue);
    assign host_cq_tdata[128*lane + 96 +: 16] = output_beat.lane[lane].cid;
    assign host_cq_tdata[128*lane + 112] = output_beat.lane[lane].phase;
    assign host_cq_tdata[128*lane + 113 +: 15] = output_beat.lane[lane].status;
    assign host_cq_tuser[15*lane +: 7] = output_beat.lane[lane].queue;
    assign host_cq_tuser[15*lane + 7 +: 8] = output_beat.lane[lane].slot;
  end

endmodule
