// Environment of the fabric unit for the mutant proofs, bound into the original copy alone
module fabric_assumptions
  import nwp_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              por_n,
  input logic              take_valid,
  input logic [SLOT_W-1:0] take_slot,
  input logic [2:0]        state [SLOTS],
  input logic              stage_valid,
  input logic [SLOT_W-1:0] stage_slot,
  input kind_t             stage_kind,
  input logic [SLOT_W-1:0] stage_partner,
  input logic              read_valid,
  input logic [SLOT_W-1:0] read_slot,
  input slot_info_t        read_info
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_SENT = 3'd4;

  logic  stage_pair;
  kind_t other_half;

  assign stage_pair = stage_kind == KIND_COMPARE || stage_kind == KIND_FUSED_WRITE;
  assign other_half = stage_kind == KIND_COMPARE ? KIND_FUSED_WRITE : KIND_COMPARE;

  // functional mode, power-on reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!rst_n && !por_n);
    end
  end

  // Left out when a proof must show the difference that the invariants exclude.
`ifndef MUTANT_PROOF_FREE

  // the intake takes only a free slot
  always_comb begin
    if (rst_n && take_valid) begin
      assume (state[take_slot] == STATE_FREE);
    end
  end

  // Every decided response belongs to a command, and its slot waits for it. These hold in the first
  // cycle of a core reset too, where the decision is still made.
  always_comb begin
    if (stage_valid) begin
      assume (stage_kind inside {KIND_PLAIN, KIND_FUA, KIND_COMPARE, KIND_FUSED_WRITE});
      assume (state[stage_slot] == STATE_SENT);
    end
  end

  // a fused half reads its partner, the other half of the same pair
  always_comb begin
    if (stage_valid && stage_pair) begin
      assume (read_valid && read_slot == stage_partner);
      assume (read_info.kind == other_half && read_info.partner == stage_slot);
    end
  end

`endif

endmodule

bind nwp_fabric fabric_assumptions u_assumptions (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .por_n         (por_n),
  .take_valid    (take_valid),
  .take_slot     (take_slot),
  .state         (u_slot_table.state),
  .stage_valid   (stage_valid),
  .stage_slot    (stage_slot),
  .stage_kind    (stage_kind),
  .stage_partner (stage_partner),
  .read_valid    (read_valid),
  .read_slot     (read_slot),
  .read_info     (read_info)
);
