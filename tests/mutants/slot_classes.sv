// Slot state classes that the responses and the shared read can see, for the mutant proofs
module slot_state_classes
  import nwp_pkg::*;
(
  input logic       [2:0] state [SLOTS],
  input slot_info_t       info [SLOTS]
);

  localparam logic [2:0] STATE_SENT = 3'd4;
  localparam logic [2:0] STATE_REPLIED = 3'd5;

  // A proof compares these between the original and the mutant in place of the state codes,
  // because the other codes are never read.
  (* keep *) logic [SLOTS-1:0] sent;
  (* keep *) logic [SLOTS-1:0] replied;
  (* keep *) logic [SLOTS-1:0] fused_replied;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      sent[i] = state[i] == STATE_SENT;
      replied[i] = state[i] == STATE_REPLIED;
      fused_replied[i] = replied[i] && (info[i].kind == KIND_COMPARE || info[i].kind == KIND_FUSED_WRITE);
    end
  end

endmodule

bind nwp_slot_table slot_state_classes u_classes (
  .state (state),
  .info  (info)
);
