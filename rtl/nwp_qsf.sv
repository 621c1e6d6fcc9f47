// The queue-state file holds SQ head, SQ tail, CQ head, CQ tail, phase and outstanding count for
// every queue pair, each entry in flops behind its own clock gate. Every field has its own writer,
// so writes to one entry in one cycle never collide. The poster loads its lane queue numbers a cycle
// ahead, and the registered one-hot selects drive the lane read ports and the gate enables, while the
// late credit result only picks the old or the new CQ tail at the flops.
module nwp_qsf
  import nwp_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  logic                          por_n,
  input  logic                          config_loaded,
  input  control_t                      control,

  // doorbells
  input  logic                          host_db_tvalid,
  output logic                          host_db_tready,
  input  logic [31:0]                   host_db_tdata,
  output logic                          drop_db,

  // intake
  input  logic [QID_W-1:0]              intake_read_queue,
  output logic [QPTR_W-1:0]             intake_sq_head,
  output logic [QPTR_W-1:0]             intake_sq_tail,
  output logic [COUNT_W-1:0]            intake_outstanding,
  input  logic                          intake_update_valid,
  input  logic [QID_W-1:0]              intake_update_queue,
  input  logic                          intake_update_took_slot,

  // slot release
  input  logic                          slot_release_valid,
  input  logic [QID_W-1:0]              slot_release_queue,

  // namespace fences
  input  logic                          fence_set_valid,
  input  logic [NS_W-1:0]               fence_set_nsidx,
  input  logic [NAMESPACES-1:0]         fence_clear,
  output logic [NAMESPACES-1:0]         fence,

  // poster lanes
  input  logic [1:0]                    lane_next_valid,
  input  logic [1:0][QID_W-1:0]         lane_next_queue,
  output logic [1:0][QPTR_W-1:0]        lane_cq_tail,
  output logic [1:0][QPTR_W-1:0]        lane_cq_head,
  output logic [1:0]                    lane_phase,
  output logic [1:0][QPTR_W-1:0]        lane_sq_head,
  input  logic [1:0]                    lane_commit,
  input  logic [1:0][QPTR_W-1:0]        lane_new_tail,
  input  logic [1:0]                    lane_new_phase
);

  typedef struct packed {
    logic [QPTR_W-1:0]  sq_head;
    logic [QPTR_W-1:0]  sq_tail;
    logic [QPTR_W-1:0]  cq_head;
    logic [QPTR_W-1:0]  cq_tail;
    logic               phase;
    logic [COUNT_W-1:0] outstanding;
  } queue_state_t;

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

  // doorbell input register
  logic                    doorbell_ready;
  logic                    doorbell_valid;
  logic                    doorbell_cq;
  logic [QID_W-1:0]        doorbell_queue;
  logic [QPTR_W-1:0]       doorbell_raw_value;
  logic [QPTR_W-1:0]       doorbell_value;
  logic                    doorbell_sq_write;
  logic                    doorbell_cq_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_ready <= 1'b0;
      doorbell_valid <= 1'b0;
    end else begin
      doorbell_ready <= config_loaded;
      doorbell_valid <= host_db_tvalid && host_db_tready;
    end
  end

  // Values of 256 and up equal their low byte modulo any queue size.
  always_ff @(posedge clk) begin
    doorbell_cq <= host_db_tdata[31];
    doorbell_queue <= host_db_tdata[30:24];
    doorbell_raw_value <= host_db_tdata[QPTR_W-1:0];
  end

  assign host_db_tready = doorbell_ready && rst_n;
  assign doorbell_value = doorbell_raw_value & size_mask;
  assign doorbell_sq_write = doorbell_valid && !doorbell_cq;
  assign doorbell_cq_write = doorbell_valid && doorbell_cq;
  assign drop_db = doorbell_valid && 32'(doorbell_queue) >= NUM_QP;

  // lane queue registers, one-hot for the read muxes and write enables
  logic [1:0][QID_W-1:0]   lane_queue;
  logic [1:0][NUM_QP-1:0]  lane_select;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane] <= lane_next_queue[lane];
      for (int entry = 0; entry < NUM_QP; entry++) begin
        if (!rst_n) begin
          lane_select[lane][entry] <= 1'b0;
        end else begin
          lane_select[lane][entry] <= lane_next_valid[lane] && lane_next_queue[lane] == QID_W'(entry);
        end
      end
    end
  end

  // entries
  queue_state_t state [NUM_QP];

  for (genvar entry = 0; entry < NUM_QP; entry++) begin : g_entry
    queue_state_t     current;
    logic             intake_hit;
    logic             release_hit;
    logic             doorbell_hit;
    logic [1:0]       lane_write;
    logic             write_enable;
    logic             entry_clk;

    assign intake_hit = intake_update_valid && intake_update_queue == QID_W'(entry);
    assign release_hit = slot_release_valid && slot_release_queue == QID_W'(entry);
    assign doorbell_hit = doorbell_valid && doorbell_queue == QID_W'(entry);
    assign lane_write[0] = lane_select[0][entry] && lane_commit[0];
    assign lane_write[1] = lane_select[1][entry] && lane_commit[1];

    // The late credit result stays out of the enable and only selects the data at the flops.
    assign write_enable = !rst_n || intake_hit || release_hit || doorbell_hit || lane_select[0][entry] || lane_select[1][entry];

    nwp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        current.sq_head <= '0;
        current.sq_tail <= '0;
        current.cq_head <= '0;
        current.cq_tail <= '0;
        current.phase <= 1'b1;
        current.outstanding <= '0;
      end else begin
        if (intake_hit) begin
          current.sq_head <= (current.sq_head + 1'b1) & size_mask;
        end

        if (doorbell_hit && doorbell_sq_write) begin
          current.sq_tail <= doorbell_value;
        end

        if (doorbell_hit && doorbell_cq_write) begin
          current.cq_head <= doorbell_value;
        end

        // lane 1 carries the merged value when both lanes post to this queue
        if (lane_write[1]) begin
          current.cq_tail <= lane_new_tail[1];
          current.phase <= lane_new_phase[1];
        end else if (lane_write[0]) begin
          current.cq_tail <= lane_new_tail[0];
          current.phase <= lane_new_phase[0];
        end

        if (intake_hit && intake_update_took_slot && !release_hit) begin
          current.outstanding <= current.outstanding + 1'b1;
        end else if (release_hit && !(intake_hit && intake_update_took_slot)) begin
          current.outstanding <= current.outstanding - 1'b1;
        end
      end
    end

    assign state[entry] = current;
  end

  // intake read port
  logic [QPTR_W-1:0] intake_read_sq_tail;
  logic              intake_doorbell_bypass;

  always_comb begin
    intake_sq_head = '0;
    intake_read_sq_tail = '0;
    intake_outstanding = '0;
    for (int entry = 0; entry < NUM_QP; entry++) begin
      if (intake_read_queue == QID_W'(entry)) begin
        intake_sq_head = state[entry].sq_head;
        intake_read_sq_tail = state[entry].sq_tail;
        intake_outstanding = state[entry].outstanding;
      end
    end
  end

  // A doorbell is seen in the cycle after its handshake, one cycle before its entry holds it.
  assign intake_doorbell_bypass = doorbell_sq_write && doorbell_queue == intake_read_queue;
  assign intake_sq_tail = intake_doorbell_bypass ? doorbell_value : intake_read_sq_tail;

  // lane read ports
  logic [1:0][QPTR_W-1:0] lane_read_cq_head;
  logic [1:0]             lane_doorbell_bypass;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_cq_tail[lane] = '0;
      lane_read_cq_head[lane] = '0;
      lane_phase[lane] = 1'b0;
      lane_sq_head[lane] = '0;
      for (int entry = 0; entry < NUM_QP; entry++) begin
        lane_cq_tail[lane] = lane_cq_tail[lane] | ({QPTR_W{lane_select[lane][entry]}} & state[entry].cq_tail);
        lane_read_cq_head[lane] = lane_read_cq_head[lane] | ({QPTR_W{lane_select[lane][entry]}} & state[entry].cq_head);
        lane_phase[lane] = lane_phase[lane] | (lane_select[lane][entry] & state[entry].phase);
        lane_sq_head[lane] = lane_sq_head[lane] | ({QPTR_W{lane_select[lane][entry]}} & state[entry].sq_head);
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_bypass
    assign lane_doorbell_bypass[lane] = doorbell_cq_write && doorbell_queue == lane_queue[lane];
    assign lane_cq_head[lane] = lane_doorbell_bypass[lane] ? doorbell_value : lane_read_cq_head[lane];
  end

  // namespace fences, kept through a core reset
  logic [NAMESPACES-1:0] fence_set;

  always_comb begin
    fence_set = '0;
    if (fence_set_valid) begin
      fence_set[fence_set_nsidx] = 1'b1;
    end
  end

  // A fence and a clear of one namespace in one cycle leave it fenced.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      fence <= '0;
    end else begin
      fence <= (fence & ~fence_clear) | fence_set;
    end
  end

endmodule
