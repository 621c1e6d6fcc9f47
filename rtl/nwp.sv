// Monarda-NWP write proxy, top level
module nwp #(
  parameter int NUM_QP = 34
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // submissions in
  input  logic         host_sq_tvalid,
  output logic         host_sq_tready,
  input  logic [511:0] host_sq_tdata,
  input  logic [6:0]   host_sq_tuser,

  // write data in
  input  logic         host_wd_tvalid,
  output logic         host_wd_tready,
  input  logic [255:0] host_wd_tdata,
  input  logic         host_wd_tlast,

  // completions out
  output logic         host_cq_tvalid,
  input  logic         host_cq_tready,
  output logic [255:0] host_cq_tdata,
  output logic [1:0]   host_cq_tkeep,
  output logic [29:0]  host_cq_tuser,

  // doorbells in
  input  logic         host_db_tvalid,
  output logic         host_db_tready,
  input  logic [31:0]  host_db_tdata,

  // capsules out
  output logic         fab_tx_tvalid,
  input  logic         fab_tx_tready,
  output logic [255:0] fab_tx_tdata,
  output logic         fab_tx_tlast,
  output logic [1:0]   fab_tx_tuser,

  // responses in
  input  logic         fab_rx_tvalid,
  output logic         fab_rx_tready,
  input  logic [127:0] fab_rx_tdata,

  // register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [7:0]   ring_id,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import nwp_pkg::*;

  // resets
  logic core_rst_n;
  logic core_por_n;
  logic ring_rst_in_core_n;
  logic ring_rst_sync_n;
  logic ring_por_n;
  logic core_rst_in_ring_n;

  nwp_reset_sync u_core_reset (
    .clk      (clk),
    .arst_n   (rst_n),
    .rst_n    (core_rst_n)
  );

  nwp_reset_cross u_ring_reset_in_core (
    .clk      (clk),
    .arst_n   (ring_rst_n),
    .rst_n    (ring_rst_in_core_n)
  );

  nwp_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .arst_n   (ring_rst_n),
    .rst_n    (ring_rst_sync_n)
  );

  nwp_reset_cross u_core_reset_in_ring (
    .clk      (ring_clk),
    .arst_n   (rst_n),
    .rst_n    (core_rst_in_ring_n)
  );

  // power-on state is cleared only while both resets are asserted
  assign core_por_n = core_rst_n | ring_rst_in_core_n;
  assign ring_por_n = ring_rst_sync_n | core_rst_in_ring_n;

  // configuration and status
  control_t                        control;
  logic [NAMESPACES-1:0][31:0]     nsid_table;
  logic [NAMESPACES-1:0]           fence_clear;
  logic                            config_loaded;
  logic [NAMESPACES-1:0]           fence;
  logic [NAMESPACES-1:0]           ns_busy;
  logic [7:0]                      free_slots;
  logic [7:0]                      free_blocks;
  logic                            drop_sq;
  logic                            drop_db;
  logic                            drop_rsp;

  // intake to queue-state file
  logic [QID_W-1:0]                intake_read_queue;
  logic [QPTR_W-1:0]               intake_sq_head;
  logic [QPTR_W-1:0]               intake_sq_tail;
  logic [COUNT_W-1:0]              intake_outstanding;
  logic                            intake_update_valid;
  logic [QID_W-1:0]                intake_update_queue;
  logic                            intake_update_took_slot;

  // slot allocation and slot records
  logic                            slot_available;
  logic [SLOT_W-1:0]               slot_free_id;
  logic                            slot_take;
  logic                            take_valid;
  logic [SLOT_W-1:0]               take_slot;
  slot_info_t                      take_info;

  // command context
  logic                            context_write_valid;
  logic [SLOT_W-1:0]               context_write_slot;
  context_t                        context_write_data;
  logic                            context_write_ready;
  logic                            header_read_valid;
  logic [SLOT_W-1:0]               header_read_slot;
  logic                            header_read_ready;
  context_t                        header_read_data;
  logic                            response_read_valid;
  logic [SLOT_W-1:0]               response_read_slot;
  context_t                        response_read_data;

  // data order
  logic                            order_valid;
  order_t                          order_data;
  logic                            order_ready;

  // completion sources
  logic                            error_valid;
  completion_t                     error_data;
  logic                            error_ready;
  logic                            local_valid;
  completion_t                     local_data;
  logic                            local_ready;
  logic                            remote_valid;
  completion_t                     remote_data;
  logic                            remote_ready;

  // staging buffer
  logic                            buffer_write_valid;
  logic [BANK_W-1:0]               buffer_write_bank;
  logic [ROW_W-1:0]                buffer_write_row;
  logic [255:0]                    buffer_write_data;
  logic                            buffer_write_ready;
  logic                            buffer_read_valid;
  logic [BANK_W-1:0]               buffer_read_bank;
  logic [ROW_W-1:0]                buffer_read_row;
  logic [255:0]                    buffer_read_data_west;
  logic [255:0]                    buffer_read_data_east;
  logic                            buffer_read_east;
  logic                            buffer_read_data_valid;

  // block chains
  logic                            done_valid;
  logic [SLOT_W-1:0]               done_slot;
  logic [BLOCK_W-1:0]              done_first_block;
  logic [BLOCK_W-1:0]              done_blocks;
  logic                            done_forward;
  logic [BLOCK_W-1:0]              link_read_block;
  logic [BLOCK_W-1:0]              link_read_next;
  logic                            release_valid;
  logic [BLOCK_W-1:0]              release_first_block;
  logic [BLOCK_W-1:0]              release_blocks;
  logic                            release_ready;

  // fabric unit to queue-state file
  logic                            fence_set_valid;
  logic [NS_W-1:0]                 fence_set_nsidx;
  logic                            slot_release_valid;
  logic [QID_W-1:0]                slot_release_queue;

  // poster lanes on the queue-state file
  logic [1:0]                      lane_next_valid;
  logic [1:0][QID_W-1:0]           lane_next_queue;
  logic [1:0][QPTR_W-1:0]          lane_cq_tail;
  logic [1:0][QPTR_W-1:0]          lane_cq_head;
  logic [1:0]                      lane_phase;
  logic [1:0][QPTR_W-1:0]          lane_sq_head;
  logic [1:0]                      lane_commit;
  logic [1:0][QPTR_W-1:0]          lane_new_tail;
  logic [1:0]                      lane_new_phase;

  // units
  nwp_intake #(
    .NUM_QP (NUM_QP)
  ) u_intake (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .config_loaded          (config_loaded),
    .control                (control),
    .nsid_table             (nsid_table),
    .fence                  (fence),
    .host_sq_tvalid         (host_sq_tvalid),
    .host_sq_tready         (host_sq_tready),
    .host_sq_tdata          (host_sq_tdata),
    .host_sq_tuser          (host_sq_tuser),
    .read_queue             (intake_read_queue),
    .sq_head                (intake_sq_head),
    .sq_tail                (intake_sq_tail),
    .outstanding            (intake_outstanding),
    .update_valid           (intake_update_valid),
    .update_queue           (intake_update_queue),
    .update_took_slot       (intake_update_took_slot),
    .slot_available         (slot_available),
    .slot_free_id           (slot_free_id),
    .slot_take              (slot_take),
    .take_valid             (take_valid),
    .take_slot              (take_slot),
    .take_info              (take_info),
    .context_write_valid    (context_write_valid),
    .context_write_slot     (context_write_slot),
    .context_write_data     (context_write_data),
    .context_write_ready    (context_write_ready),
    .order_valid            (order_valid),
    .order_data             (order_data),
    .order_ready            (order_ready),
    .error_valid            (error_valid),
    .error_data             (error_data),
    .error_ready            (error_ready),
    .drop_sq                (drop_sq)
  );

  nwp_write_path u_write_path (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .config_loaded          (config_loaded),
    .fence                  (fence),
    .host_wd_tvalid         (host_wd_tvalid),
    .host_wd_tready         (host_wd_tready),
    .host_wd_tdata          (host_wd_tdata),
    .host_wd_tlast          (host_wd_tlast),
    .order_valid            (order_valid),
    .order_data             (order_data),
    .order_ready            (order_ready),
    .buffer_write_valid     (buffer_write_valid),
    .buffer_write_bank      (buffer_write_bank),
    .buffer_write_row       (buffer_write_row),
    .buffer_write_data      (buffer_write_data),
    .buffer_write_ready     (buffer_write_ready),
    .local_valid            (local_valid),
    .local_data             (local_data),
    .local_ready            (local_ready),
    .done_valid             (done_valid),
    .done_slot              (done_slot),
    .done_first_block       (done_first_block),
    .done_blocks            (done_blocks),
    .done_forward           (done_forward),
    .link_read_block        (link_read_block),
    .link_read_next         (link_read_next),
    .release_valid          (release_valid),
    .release_first_block    (release_first_block),
    .release_blocks         (release_blocks),
    .release_ready          (release_ready),
    .free_blocks            (free_blocks)
  );

  nwp_stage_buffer u_buffer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .write_valid            (buffer_write_valid),
    .write_bank             (buffer_write_bank),
    .write_row              (buffer_write_row),
    .write_data             (buffer_write_data),
    .write_ready            (buffer_write_ready),
    .read_valid             (buffer_read_valid),
    .read_bank              (buffer_read_bank),
    .read_row               (buffer_read_row),
    .read_data_west         (buffer_read_data_west),
    .read_data_east         (buffer_read_data_east),
    .read_east              (buffer_read_east),
    .read_data_valid        (buffer_read_data_valid)
  );

  nwp_context u_context (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .write_valid            (context_write_valid),
    .write_slot             (context_write_slot),
    .write_data             (context_write_data),
    .write_ready            (context_write_ready),
    .response_read_valid    (response_read_valid),
    .response_read_slot     (response_read_slot),
    .response_read_data     (response_read_data),
    .header_read_valid      (header_read_valid),
    .header_read_slot       (header_read_slot),
    .header_read_ready      (header_read_ready),
    .header_read_data       (header_read_data)
  );

  nwp_fabric u_fabric (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .por_n                  (core_por_n),
    .scan_en                (scan_en),
    .control                (control),
    .fence                  (fence),
    .fab_tx_tvalid          (fab_tx_tvalid),
    .fab_tx_tready          (fab_tx_tready),
    .fab_tx_tdata           (fab_tx_tdata),
    .fab_tx_tlast           (fab_tx_tlast),
    .fab_tx_tuser           (fab_tx_tuser),
    .fab_rx_tvalid          (fab_rx_tvalid),
    .fab_rx_tready          (fab_rx_tready),
    .fab_rx_tdata           (fab_rx_tdata),
    .slot_available         (slot_available),
    .slot_free_id           (slot_free_id),
    .slot_take              (slot_take),
    .take_valid             (take_valid),
    .take_slot              (take_slot),
    .take_info              (take_info),
    .done_valid             (done_valid),
    .done_slot              (done_slot),
    .done_first_block       (done_first_block),
    .done_blocks            (done_blocks),
    .done_forward           (done_forward),
    .buffer_read_valid      (buffer_read_valid),
    .buffer_read_bank       (buffer_read_bank),
    .buffer_read_row        (buffer_read_row),
    .buffer_read_data_west  (buffer_read_data_west),
    .buffer_read_data_east  (buffer_read_data_east),
    .buffer_read_east       (buffer_read_east),
    .buffer_read_data_valid (buffer_read_data_valid),
    .link_read_block        (link_read_block),
    .link_read_next         (link_read_next),
    .release_valid          (release_valid),
    .release_first_block    (release_first_block),
    .release_blocks         (release_blocks),
    .release_ready          (release_ready),
    .header_read_valid      (header_read_valid),
    .header_read_slot       (header_read_slot),
    .header_read_ready      (header_read_ready),
    .header_read_data       (header_read_data),
    .response_read_valid    (response_read_valid),
    .response_read_slot     (response_read_slot),
    .response_read_data     (response_read_data),
    .remote_valid           (remote_valid),
    .remote_data            (remote_data),
    .remote_ready           (remote_ready),
    .fence_set_valid        (fence_set_valid),
    .fence_set_nsidx        (fence_set_nsidx),
    .slot_release_valid     (slot_release_valid),
    .slot_release_queue     (slot_release_queue),
    .ns_busy                (ns_busy),
    .free_slots             (free_slots),
    .drop_rsp               (drop_rsp)
  );

  nwp_qsf #(
    .NUM_QP (NUM_QP)
  ) u_qsf (
    .clk                    (clk),
    .scan_en                (scan_en),
    .rst_n                  (core_rst_n),
    .por_n                  (core_por_n),
    .config_loaded          (config_loaded),
    .control                (control),
    .host_db_tvalid         (host_db_tvalid),
    .host_db_tready         (host_db_tready),
    .host_db_tdata          (host_db_tdata),
    .drop_db                (drop_db),
    .intake_read_queue      (intake_read_queue),
    .intake_sq_head         (intake_sq_head),
    .intake_sq_tail         (intake_sq_tail),
    .intake_outstanding     (intake_outstanding),
    .intake_update_valid    (intake_update_valid),
    .intake_update_queue    (intake_update_queue),
    .intake_update_took_slot(intake_update_took_slot),
    .slot_release_valid     (slot_release_valid),
    .slot_release_queue     (slot_release_queue),
    .fence_set_valid        (fence_set_valid),
    .fence_set_nsidx        (fence_set_nsidx),
    .fence_clear            (fence_clear),
    .fence                  (fence),
    .lane_next_valid        (lane_next_valid),
    .lane_next_queue        (lane_next_queue),
    .lane_cq_tail           (lane_cq_tail),
    .lane_cq_head           (lane_cq_head),
    .lane_phase             (lane_phase),
    .lane_sq_head           (lane_sq_head),
    .lane_commit            (lane_commit),
    .lane_new_tail          (lane_new_tail),
    .lane_new_phase         (lane_new_phase)
  );

  nwp_poster u_poster (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .control                (control),
    .error_valid            (error_valid),
    .error_data             (error_data),
    .error_ready            (error_ready),
    .local_valid            (local_valid),
    .local_data             (local_data),
    .local_ready            (local_ready),
    .remote_valid           (remote_valid),
    .remote_data            (remote_data),
    .remote_ready           (remote_ready),
    .lane_next_valid        (lane_next_valid),
    .lane_next_queue        (lane_next_queue),
    .lane_cq_tail           (lane_cq_tail),
    .lane_cq_head           (lane_cq_head),
    .lane_phase             (lane_phase),
    .lane_sq_head           (lane_sq_head),
    .lane_commit            (lane_commit),
    .lane_new_tail          (lane_new_tail),
    .lane_new_phase         (lane_new_phase),
    .host_cq_tvalid         (host_cq_tvalid),
    .host_cq_tready         (host_cq_tready),
    .host_cq_tdata          (host_cq_tdata),
    .host_cq_tkeep          (host_cq_tkeep),
    .host_cq_tuser          (host_cq_tuser)
  );

  nwp_ring u_ring (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_sync_n),
    .ring_por_n             (ring_por_n),
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .core_por_n             (core_por_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .ring_id                (ring_id),
    .control                (control),
    .nsid_table             (nsid_table),
    .fence_clear            (fence_clear),
    .config_loaded          (config_loaded),
    .fence                  (fence),
    .ns_busy                (ns_busy),
    .free_slots             (free_slots),
    .free_blocks            (free_blocks),
    .drop_sq                (drop_sq),
    .drop_db                (drop_db),
    .drop_rsp               (drop_rsp)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
