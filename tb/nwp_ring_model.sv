`timescale 1ns/1ps
// Register ring neighbours, register accesses and the one-cycle pass-through check
module nwp_ring_model
  import nwp_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  class nwp_frame;
    logic [63:0] frame;
    logic [63:0] result;
    bit done;
  endclass

  // frames from other nodes between the accesses
  int filler_percent = 30;

  nwp_frame requests [$];

  // Frames in the pipe, [0] on the wire now and [1] inside the node. A frame leaves the node only
  // if the node was out of reset at the edge that took it and is still out of reset one edge later.
  bit pipe_valid [2];
  logic [63:0] pipe_data [2];
  nwp_frame pipe_request [2];
  bit pipe_open [2];
  int edges = 0;
  longint frames_checked = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int k = 0; k < 2; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_data[k] = '0;
      pipe_request[k] = null;
      pipe_open[k] = 1'b0;
    end
  end

  function automatic bit listed(logic [15:0] address);
    return address <= REG_STATUS || (address >= REG_NSID && address < REG_NSID + 16);
  endfunction

  // what the node must make of a frame, where reads of registers other than ID carry the node's data
  function automatic void check_frame(logic [63:0] frame_in, logic [63:0] frame_out);
    logic [63:0] expected;
    logic [63:0] mask;
    expected = frame_in;
    mask = '1;
    if (frame_in[63:56] == RING_ID && !frame_in[54]) begin
      expected[54] = 1'b1;
      expected[53] = !listed(frame_in[47:32]);
      if (!frame_in[55] && listed(frame_in[47:32])) begin
        if (frame_in[47:32] == REG_ID)
          expected[31:0] = ID_VALUE;
        else
          mask[31:0] = '0;
      end
    end
    if ((frame_out & mask) != (expected & mask))
      fail($sformatf("ring frame %h left the node as %h, expected %h (mask %h)", frame_in, frame_out, expected, mask));
  endfunction

  function automatic logic [63:0] filler();
    logic [63:0] frame;
    frame = {random32(), random32()};
    case (random_range(0, 3))
      0: begin
        frame[63:56] = RING_ID;
        frame[54] = 1'b1;
      end
      1: begin
        frame[63:56] = RING_ID;
        frame[55:48] = 8'h00;
        frame[47:32] = REG_ID;
      end
      default: begin
        if (frame[63:56] == RING_ID)
          frame[63:56] = ~RING_ID;
      end
    endcase
    return frame;
  endfunction

  always @(posedge ring_clk) begin
    // the frame that entered one cycle ago leaves now
    if (edges < 2) begin
      edges++;
    end else if (ring_in_reset || !pipe_open[1]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b %s", ring_out_valid,
                       ring_in_reset ? "during a ring reset" : "for a frame that entered the node in its reset"));
      if (pipe_request[1] != null)
        requests.push_front(pipe_request[1]);
    end else if (ring_out_valid !== pipe_valid[1]) begin
      fail($sformatf("ring_out_valid is %b one ring cycle after a frame entered the node (valid %b)",
                     ring_out_valid, pipe_valid[1]));
      if (pipe_request[1] != null && ring_out_valid !== 1'b1)
        requests.push_front(pipe_request[1]);
    end else if (pipe_valid[1]) begin
      check_frame(pipe_data[1], ring_out_data);
      frames_checked++;
      if (pipe_request[1] != null) begin
        pipe_request[1].result = ring_out_data;
        pipe_request[1].done = 1'b1;
      end
    end

    // the frame on the wire enters the node now
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1] = pipe_data[0];
    pipe_request[1] = pipe_request[0];
    pipe_open[1] = !ring_in_reset;

    // next frame
    pipe_request[0] = null;
    pipe_valid[0] = 1'b0;
    pipe_data[0] = {random32(), random32()};
    if (!ring_in_reset && requests.size() > 0) begin
      pipe_request[0] = requests.pop_front();
      pipe_valid[0] = 1'b1;
      pipe_data[0] = pipe_request[0].frame;
    end else if (chance(filler_percent)) begin
      pipe_valid[0] = 1'b1;
      pipe_data[0] = filler();
    end
    ring_in_valid <= pipe_valid[0];
    ring_in_data <= pipe_data[0];
  end

  // accesses, with a lost request frame sent again
  task automatic access(input logic [63:0] frame, output logic [63:0] result);
    nwp_frame request;
    int waited;
    request = new();
    request.frame = frame;
    requests.push_back(request);
    waited = 0;
    while (!request.done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring frame %h never came back", frame));
        result = '0;
        return;
      end
    end
    result = request.result;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] result;
    access({RING_ID, 1'b0, 1'b0, 1'b0, 5'b0, address, 32'h0}, result);
    if (result[54:53] != 2'b10)
      fail($sformatf("ring read of register %4h returned done %b, error %b", address, result[54], result[53]));
    value = result[31:0];
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [63:0] result;
    access({RING_ID, 1'b1, 1'b0, 1'b0, 5'b0, address, value}, result);
    if (result[54:53] != 2'b10)
      fail($sformatf("ring write of register %4h returned done %b, error %b", address, result[54], result[53]));
  endtask

endmodule
