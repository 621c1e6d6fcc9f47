// Slot invariants of the whole design, checked inside the fabric unit during a bench run on the RTL
module nwp_slot_checker
  import nwp_pkg::*;
  import nwp_tb_pkg::fail;
  import nwp_tb_pkg::slot_checker_bound;
  import nwp_tb_pkg::slot_take_checks;
  import nwp_tb_pkg::slot_done_checks;
  import nwp_tb_pkg::slot_decision_checks;
  import nwp_tb_pkg::slot_partner_checks;
(
  input logic              clk,
  input logic              rst_n,
  input logic              take_valid,
  input logic [SLOT_W-1:0] take_slot,
  input logic              done_valid,
  input logic [SLOT_W-1:0] done_slot,
  input logic [2:0]        slot_state [SLOTS],
  input logic              stage_valid,
  input logic [SLOT_W-1:0] stage_slot,
  input kind_t             stage_kind,
  input logic [SLOT_W-1:0] stage_partner,
  input logic              read_valid,
  input logic [SLOT_W-1:0] read_slot,
  input slot_info_t        read_info
);

  // slot state codes of the slot table
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_SENT = 3'd4;
  localparam logic [2:0] STATE_REPLIED = 3'd5;

  logic  stage_pair;
  kind_t other_half;

  assign stage_pair = stage_kind == KIND_COMPARE || stage_kind == KIND_FUSED_WRITE;
  assign other_half = stage_kind == KIND_COMPARE ? KIND_FUSED_WRITE : KIND_COMPARE;

  // Checks start once a reset has acted. A decision in the first cycle of a later core reset is still
  // checked, because the slot table writes its outcome there.
  logic armed = 1'b0;

  initial begin
    slot_checker_bound = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end

    // the intake takes only a free slot
    if (rst_n && take_valid) begin
      slot_take_checks++;
      if (slot_state[take_slot] != STATE_FREE) begin
        fail($sformatf("slot %0d: taken by the intake while its state is %0d", take_slot, slot_state[take_slot]));
      end
    end

    // no done for a slot that is sent or held for its partner
    if (rst_n && done_valid) begin
      slot_done_checks++;
      if (slot_state[done_slot] == STATE_SENT || slot_state[done_slot] == STATE_REPLIED) begin
        fail($sformatf("slot %0d: done of the write path while the slot's state is %0d", done_slot,
                       slot_state[done_slot]));
      end
    end

    // every decided response belongs to a command, and its slot waits for it
    if (armed && stage_valid) begin
      slot_decision_checks++;
      if (!(stage_kind inside {KIND_PLAIN, KIND_FUA, KIND_COMPARE, KIND_FUSED_WRITE})) begin
        fail($sformatf("slot %0d: response decided for a slot of kind %0d", stage_slot, stage_kind));
      end
      if (slot_state[stage_slot] != STATE_SENT) begin
        fail($sformatf("slot %0d: response decided while the slot's state is %0d", stage_slot,
                       slot_state[stage_slot]));
      end
    end

    // a fused half is decided against the other half of its own pair
    if (armed && stage_valid && stage_pair) begin
      slot_partner_checks++;
      if (!(read_valid && read_slot == stage_partner)) begin
        fail($sformatf("slot %0d: partner read of slot %0d (valid %0b), expected slot %0d", stage_slot,
                       read_slot, read_valid, stage_partner));
      end else if (read_info.kind != other_half || read_info.partner != stage_slot) begin
        fail($sformatf("slot %0d: partner slot %0d holds kind %0d with partner %0d", stage_slot, read_slot,
                       read_info.kind, read_info.partner));
      end
    end
  end

endmodule

// Sign-off's bench may not reach inside the design, so this file is listed in tb/files.f alone and
// runs from make slot-invariants.
bind nwp_fabric nwp_slot_checker u_slot_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .take_valid    (take_valid),
  .take_slot     (take_slot),
  .done_valid    (done_valid),
  .done_slot     (done_slot),
  .slot_state    (u_slot_table.state),
  .stage_valid   (stage_valid),
  .stage_slot    (stage_slot),
  .stage_kind    (stage_kind),
  .stage_partner (stage_partner),
  .read_valid    (read_valid),
  .read_slot     (read_slot),
  .read_info     (read_info)
);
