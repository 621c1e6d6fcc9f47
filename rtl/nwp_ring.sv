// The ring node serves the frames addressed to this block and passes every frame on one ring_clk
// cycle later. Register writes are copied into a transfer register that the core captures by a
// four-phase handshake, under the namespace table's refuse rule. Core status comes back by a second
// handshake that runs all the time, into shadow registers from which ring reads are answered.
module nwp_ring
  import nwp_pkg::*;
(
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_por_n,
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          core_por_n,

  // ring frames
  input  logic                          ring_in_valid,
  input  logic [63:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [63:0]                   ring_out_data,
  input  logic [7:0]                    ring_id,

  // configuration in the core
  output control_t                      control,
  output logic [NAMESPACES-1:0][31:0]   nsid_table,
  output logic [NAMESPACES-1:0]         fence_clear,
  output logic                          config_loaded,

  // status from the core
  input  logic [NAMESPACES-1:0]         fence,
  input  logic [NAMESPACES-1:0]         ns_busy,
  input  logic [7:0]                    free_slots,
  input  logic [7:0]                    free_blocks,
  input  logic                          drop_sq,
  input  logic                          drop_db,
  input  logic                          drop_rsp
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_FENCE = 16'h0002;
  localparam logic [15:0] ADDRESS_NS_BUSY = 16'h0003;
  localparam logic [15:0] ADDRESS_DROP_SQ = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_DB = 16'h0005;
  localparam logic [15:0] ADDRESS_DROP_RSP = 16'h0006;
  localparam logic [15:0] ADDRESS_NS_REFUSED = 16'h0007;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [11:0] ADDRESS_NSID_PAGE = 12'h001;
  localparam logic [31:0] BLOCK_ID = 32'h4E57_5001;
  localparam control_t CONTROL_RESET = '{qsize_log2: 4'd8, retry_limit: 3'd3, slot_limit: 7'd56};

  typedef struct packed {
    logic [NAMESPACES-1:0]  fence;
    logic [NAMESPACES-1:0]  ns_busy;
    logic [15:0]            drop_sq;
    logic [15:0]            drop_db;
    logic [15:0]            drop_rsp;
    logic [7:0]             free_slots;
    logic [7:0]             free_blocks;
    logic                   config_loaded;
  } status_t;

  // ring domain

  // frame decode
  logic [31:0]             frame_data;
  logic [15:0]             frame_address;
  logic                    frame_done;
  logic                    frame_write;
  logic [7:0]              frame_node;
  logic                    serve;
  logic                    address_known;
  logic [NS_W-1:0]         nsid_index;
  logic                    control_write;
  logic                    fence_write;
  logic                    nsid_write;
  logic [31:0]             read_value;
  logic [63:0]             frame_out;

  assign frame_data = ring_in_data[31:0];
  assign frame_address = ring_in_data[47:32];
  assign frame_done = ring_in_data[54];
  assign frame_write = ring_in_data[55];
  assign frame_node = ring_in_data[63:56];
  assign serve = ring_rst_n && ring_in_valid && frame_node == ring_id && !frame_done;
  assign address_known = frame_address <= ADDRESS_STATUS || frame_address[15:4] == ADDRESS_NSID_PAGE;
  assign nsid_index = frame_address[NS_W-1:0];
  assign control_write = serve && frame_write && frame_address == ADDRESS_CONTROL;
  assign fence_write = serve && frame_write && frame_address == ADDRESS_FENCE;
  assign nsid_write = serve && frame_write && frame_address[15:4] == ADDRESS_NSID_PAGE;

  // shadow registers, written by the status handshake below
  logic                               shadow_valid;
  status_t                            shadow_status;
  logic [NAMESPACES-1:0][31:0]        shadow_nsid;
  logic [NAMESPACES-1:0]              shadow_refused;
  control_t                           control_register;

  logic [31:0] shadow_value;

  always_comb begin
    case (frame_address)
      ADDRESS_FENCE:      shadow_value = 32'(shadow_status.fence);
      ADDRESS_NS_BUSY:    shadow_value = 32'(shadow_status.ns_busy);
      ADDRESS_DROP_SQ:    shadow_value = 32'(shadow_status.drop_sq);
      ADDRESS_DROP_DB:    shadow_value = 32'(shadow_status.drop_db);
      ADDRESS_DROP_RSP:   shadow_value = 32'(shadow_status.drop_rsp);
      ADDRESS_NS_REFUSED: shadow_value = 32'(shadow_refused);
      ADDRESS_STATUS:     shadow_value = {15'd0, shadow_status.config_loaded, shadow_status.free_blocks, shadow_status.free_slots};
      default:            shadow_value = shadow_nsid[nsid_index];
    endcase
  end

  always_comb begin
    if (frame_address == ADDRESS_ID) begin
      read_value = BLOCK_ID;
    end else if (frame_address == ADDRESS_CONTROL) begin
      read_value = {17'd0, control_register.slot_limit, 1'b0, control_register.retry_limit, control_register.qsize_log2};
    end else if (shadow_valid) begin
      read_value = shadow_value;
    end else begin
      read_value = '0;
    end
  end

  // served frame: done, and error for an unknown address, which leaves the data as it was
  always_comb begin
    frame_out = ring_in_data;
    if (serve) begin
      frame_out[54] = 1'b1;
      if (!address_known) begin
        frame_out[53] = 1'b1;
      end else if (!frame_write) begin
        frame_out[31:0] = read_value;
      end
    end
  end

  logic ring_out_register_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_register_valid <= 1'b0;
    end else begin
      ring_out_register_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= frame_out;
  end

  assign ring_out_valid = ring_out_register_valid && ring_rst_n;

  // configuration registers, kept through a ring reset alone
  logic [NAMESPACES-1:0][31:0]        nsid_register;
  logic [NAMESPACES-1:0]              nsid_written;
  logic [NAMESPACES-1:0]              clear_pending;
  logic [NAMESPACES-1:0]              nsid_write_mask;
  logic [NAMESPACES-1:0]              clear_write_mask;
  logic                               dirty;

  assign nsid_write_mask = nsid_write ? NAMESPACES'(1) << nsid_index : '0;
  assign clear_write_mask = fence_write ? frame_data[NAMESPACES-1:0] : '0;

  // configuration handshake, ring side
  logic                               config_request;
  logic                               config_ack_ring;
  logic                               config_loaded_ring;
  logic                               config_start;
  logic                               config_done;
  control_t                           transfer_control;
  logic [NAMESPACES-1:0][31:0]        transfer_nsid;
  logic [NAMESPACES-1:0]              transfer_written;
  logic [NAMESPACES-1:0]              transfer_clear;
  logic                               config_ack;

  nwp_sync u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_ring)
  );

  nwp_sync u_config_loaded_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_loaded),
    .q     (config_loaded_ring)
  );

  // A handshake starts after a write, after a ring reset (dirty resets high) and while the core
  // asks for its configuration.
  assign config_start = ring_rst_n && !config_request && !config_ack_ring && (dirty || !config_loaded_ring);
  assign config_done = config_request && config_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      control_register <= CONTROL_RESET;
    end else if (control_write) begin
      control_register.qsize_log2 <= frame_data[3:0];
      control_register.retry_limit <= frame_data[6:4];
      control_register.slot_limit <= frame_data[14:8];
    end
  end

  // An entry reaches the core only once written, so the NSID registers need no reset.
  always_ff @(posedge ring_clk) begin
    for (int n = 0; n < NAMESPACES; n++) begin
      if (nsid_write_mask[n]) begin
        nsid_register[n] <= frame_data;
      end
    end
  end

  // Pending write masks move into the transfer copy when a handshake starts. The copy's masks are
  // cleared only when the handshake completes, so a ring reset in mid-handshake loses no write.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      nsid_written <= '0;
      clear_pending <= '0;
      transfer_written <= '0;
      transfer_clear <= '0;
    end else begin
      nsid_written <= (config_start ? '0 : nsid_written) | nsid_write_mask;
      clear_pending <= (config_start ? '0 : clear_pending) | clear_write_mask;
      if (config_start) begin
        transfer_written <= transfer_written | nsid_written;
        transfer_clear <= transfer_clear | clear_pending;
      end else if (config_done) begin
        transfer_written <= '0;
        transfer_clear <= '0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      transfer_control <= control_register;
      transfer_nsid <= nsid_register;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      dirty <= (dirty && !config_start) || control_write || fence_write || nsid_write;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_done) begin
        config_request <= 1'b0;
      end
    end
  end

  // status handshake, ring side
  logic                               status_request;
  logic                               status_request_ring;
  logic                               status_ack;
  logic                               status_capture;
  status_t                            status_copy;
  logic [NAMESPACES-1:0]              ns_refused;

  nwp_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_capture = status_request_ring && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= 1'b1;
    end else if (!status_request_ring) begin
      status_ack <= 1'b0;
    end
  end

  // Until the first snapshot after power-on, reads of core values return their reset value 0.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      shadow_valid <= 1'b0;
    end else if (status_capture) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_capture) begin
      shadow_status <= status_copy;
      shadow_nsid <= nsid_table;
      shadow_refused <= ns_refused;
    end
  end

  // core domain

  // configuration handshake, core side
  logic                               config_request_core;
  logic                               status_ack_core;
  logic                               status_hold;
  logic                               capture;
  logic [NAMESPACES-1:0]              nsid_accept;

  nwp_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  // The ring samples the namespace table and refused bits without a copy, so we hold them from
  // the status request until its acknowledge and let a capture wait meanwhile.
  assign status_hold = status_request && !status_ack_core;
  assign capture = config_request_core && !config_ack && !status_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_loaded <= 1'b0;
      fence_clear <= '0;
    end else begin
      if (capture) begin
        config_ack <= 1'b1;
      end else if (!config_request_core) begin
        config_ack <= 1'b0;
      end
      config_loaded <= config_loaded || capture;
      fence_clear <= capture ? transfer_clear : '0;
    end
  end

  // refuse rule: a valid entry changes only while its namespace is fenced and idle
  for (genvar n = 0; n < NAMESPACES; n++) begin : g_nsid
    assign nsid_accept[n] = nsid_table[n] == '0 || transfer_nsid[n] == nsid_table[n] || (fence[n] && !ns_busy[n]);
  end

  // configuration in use, kept through a core reset alone
  always_ff @(posedge clk) begin
    if (!core_por_n) begin
      control <= CONTROL_RESET;
    end else if (capture) begin
      control <= transfer_control;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NAMESPACES; n++) begin
      if (!core_por_n) begin
        nsid_table[n] <= '0;
        ns_refused[n] <= 1'b0;
      end else if (capture && transfer_written[n]) begin
        if (nsid_accept[n]) begin
          nsid_table[n] <= transfer_nsid[n];
        end
        ns_refused[n] <= !nsid_accept[n];
      end
    end
  end

  // drop counters, saturating
  logic [15:0] drop_sq_count;
  logic [15:0] drop_db_count;
  logic [15:0] drop_rsp_count;

  always_ff @(posedge clk) begin
    if (!core_por_n) begin
      drop_sq_count <= '0;
      drop_db_count <= '0;
      drop_rsp_count <= '0;
    end else begin
      if (drop_sq && drop_sq_count != 16'hFFFF) begin
        drop_sq_count <= drop_sq_count + 16'd1;
      end
      if (drop_db && drop_db_count != 16'hFFFF) begin
        drop_db_count <= drop_db_count + 16'd1;
      end
      if (drop_rsp && drop_rsp_count != 16'hFFFF) begin
        drop_rsp_count <= drop_rsp_count + 16'd1;
      end
    end
  end

  // status handshake, core side
  logic status_load;

  nwp_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  assign status_load = !status_request && !status_ack_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_ack_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_copy.fence <= fence;
      status_copy.ns_busy <= ns_busy;
      status_copy.drop_sq <= drop_sq_count;
      status_copy.drop_db <= drop_db_count;
      status_copy.drop_rsp <= drop_rsp_count;
      status_copy.free_slots <= free_slots;
      status_copy.free_blocks <= free_blocks;
      status_copy.config_loaded <= config_loaded;
    end
  end

endmodule
