// Reset synchronizer: asserts and releases at the second clock edge after the pin
// The pin is taken at a clock edge both ways, so that every port and the logic behind it enter reset
// at the same edge and no handshake is seen by one side alone.
module nwp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= arst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
