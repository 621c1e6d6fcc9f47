// Environment of the slot table for the mutant proofs, bound into the original copy alone
module slot_table_assumptions
  import nwp_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              done_valid,
  input logic [SLOT_W-1:0] done_slot,
  input logic [2:0]        state [SLOTS]
);

  localparam logic [2:0] STATE_SENT = 3'd4;
  localparam logic [2:0] STATE_REPLIED = 3'd5;

  // functional mode, reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Left out when a proof must show the difference that the invariants exclude.
`ifndef MUTANT_PROOF_FREE

  // no done for a slot that was sent and not yet answered for good
  always_comb begin
    if (rst_n && done_valid) begin
      assume (state[done_slot] != STATE_SENT && state[done_slot] != STATE_REPLIED);
    end
  end

`endif

endmodule

bind nwp_slot_table slot_table_assumptions u_assumptions (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .done_valid (done_valid),
  .done_slot  (done_slot),
  .state      (state)
);
