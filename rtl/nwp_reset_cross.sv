// The other domain's reset: asserts at once and releases after two clock edges
// It only qualifies the power-on class, so an overlap of the two resets is seen in both domains
// however short the other pulse is.
module nwp_reset_cross (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
