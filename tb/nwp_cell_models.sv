`timescale 1ns/1ps
// Kit cells that the RTL instantiates, for simulation outside sign-off

// integrated clock gate, whose enable latch is open while the clock is low
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
