`timescale 1ns/1ps
// Four-state check that no control output of nwp is unknown once its reset has acted
module nwp_xcheck_tb #(
  parameter int NUM_QP = 64
);

  localparam logic [7:0] RING_ID = 8'h5A;
  localparam int HOLD_EDGES = 4;
  localparam int RESET_NS = 60;

  // clocks, the ring's with an offset so the two stay apart
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.476 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ports
  logic         host_sq_tvalid = 1'b0;
  logic         host_sq_tready;
  logic [511:0] host_sq_tdata = '0;
  logic [6:0]   host_sq_tuser = '0;
  logic         host_wd_tvalid = 1'b0;
  logic         host_wd_tready;
  logic [255:0] host_wd_tdata = '0;
  logic         host_wd_tlast = 1'b0;
  logic         host_cq_tvalid;
  logic         host_cq_tready = 1'b1;
  logic [255:0] host_cq_tdata;
  logic [1:0]   host_cq_tkeep;
  logic [29:0]  host_cq_tuser;
  logic         host_db_tvalid = 1'b0;
  logic         host_db_tready;
  logic [31:0]  host_db_tdata = '0;
  logic         fab_tx_tvalid;
  logic         fab_tx_tready = 1'b1;
  logic [255:0] fab_tx_tdata;
  logic         fab_tx_tlast;
  logic [1:0]   fab_tx_tuser;
  logic         fab_rx_tvalid = 1'b0;
  logic         fab_rx_tready;
  logic [127:0] fab_rx_tdata = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  nwp #(
    .NUM_QP (NUM_QP)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .host_sq_tvalid (host_sq_tvalid),
    .host_sq_tready (host_sq_tready),
    .host_sq_tdata  (host_sq_tdata),
    .host_sq_tuser  (host_sq_tuser),
    .host_wd_tvalid (host_wd_tvalid),
    .host_wd_tready (host_wd_tready),
    .host_wd_tdata  (host_wd_tdata),
    .host_wd_tlast  (host_wd_tlast),
    .host_cq_tvalid (host_cq_tvalid),
    .host_cq_tready (host_cq_tready),
    .host_cq_tdata  (host_cq_tdata),
    .host_cq_tkeep  (host_cq_tkeep),
    .host_cq_tuser  (host_cq_tuser),
    .host_db_tvalid (host_db_tvalid),
    .host_db_tready (host_db_tready),
    .host_db_tdata  (host_db_tdata),
    .fab_tx_tvalid  (fab_tx_tvalid),
    .fab_tx_tready  (fab_tx_tready),
    .fab_tx_tdata   (fab_tx_tdata),
    .fab_tx_tlast   (fab_tx_tlast),
    .fab_tx_tuser   (fab_tx_tuser),
    .fab_rx_tvalid  (fab_rx_tvalid),
    .fab_rx_tready  (fab_rx_tready),
    .fab_rx_tdata   (fab_rx_tdata),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (RING_ID),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the check starts once each reset has been held for HOLD_EDGES edges of its own clock
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit checking = 1'b0;
  longint checked_cycles = 0;
  int completions = 0;
  int capsules = 0;

  always @(posedge clk)
    if (!rst_n)
      core_reset_edges++;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_reset_edges++;

  always @(negedge clk)
    if (core_reset_edges >= HOLD_EDGES && ring_reset_edges >= HOLD_EDGES)
      checking = 1'b1;

  // control outputs, sampled in the middle of every core cycle
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"host_sq_tready", "host_wd_tready", "host_db_tready", "host_cq_tvalid",
                             "host_cq_tkeep", "host_cq_tuser", "fab_tx_tvalid", "fab_tx_tlast",
                             "fab_tx_tuser", "fab_rx_tready", "ring_out_valid", "scan_out",
                             "ring_out_valid (ring_clk)"};
  realtime first_unknown [OUTPUTS];
  longint unknown_cycles [OUTPUTS];
  longint unknown_valid_cycles [OUTPUTS];

  initial
    for (int k = 0; k < OUTPUTS; k++) begin
      first_unknown[k] = -1.0;
      unknown_cycles[k] = 0;
      unknown_valid_cycles[k] = 0;
    end

  function automatic void sample(int index, logic [63:0] value, logic port_valid);
    if (!$isunknown(value))
      return;
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("XCHECK UNKNOWN %s = %b at %0.3f ns (its port's valid %b)", names[index], value, $realtime,
               port_valid);
    end
    if (port_valid !== 1'b0 && unknown_valid_cycles[index] == 0)
      $display("XCHECK UNKNOWN %s = %b at %0.3f ns, with its port's valid not low", names[index], value, $realtime);
    unknown_cycles[index]++;
    if (port_valid !== 1'b0)
      unknown_valid_cycles[index]++;
  endfunction

  always @(negedge clk)
    if (checking) begin
      checked_cycles++;
      sample(0, 64'(host_sq_tready), host_sq_tvalid);
      sample(1, 64'(host_wd_tready), host_wd_tvalid);
      sample(2, 64'(host_db_tready), host_db_tvalid);
      sample(3, 64'(host_cq_tvalid), host_cq_tvalid);
      sample(4, 64'(host_cq_tkeep), host_cq_tvalid);
      sample(5, 64'(host_cq_tuser), host_cq_tvalid);
      sample(6, 64'(fab_tx_tvalid), fab_tx_tvalid);
      sample(7, 64'(fab_tx_tlast), fab_tx_tvalid);
      sample(8, 64'(fab_tx_tuser), fab_tx_tvalid);
      sample(9, 64'(fab_rx_tready), fab_rx_tvalid);
      sample(10, 64'(ring_out_valid), ring_out_valid);
      sample(11, 64'(scan_out), 1'b1);
    end

  // and the ring's output in the middle of its own cycle
  always @(negedge ring_clk)
    if (checking)
      sample(12, 64'(ring_out_valid), ring_out_valid);

  // verdict
  function automatic int report();
    int failing;
    failing = 0;
    for (int k = 0; k < OUTPUTS; k++)
      if (unknown_cycles[k] > 0) begin
        failing++;
        $display("XCHECK OUTPUT %s unknown in %0d samples (%0d with its valid not low), first at %0.3f ns",
                 names[k], unknown_cycles[k], unknown_valid_cycles[k], first_unknown[k]);
      end
    $display("XCHECK SUMMARY %0d core cycles checked, %0d completions, %0d capsules, %0d outputs unknown",
             checked_cycles, completions, capsules, failing);
    return failing;
  endfunction

  task automatic fail(string message);
    void'(report());
    $display("XCHECK FAIL %s at %0.3f ns", message, $realtime);
    $fatal(1, message);
  endtask

  // bounded waits
  typedef enum int {SQ_READY, WD_READY, DB_READY, RX_READY} ready_t;

  function automatic logic ready(ready_t port);
    case (port)
      SQ_READY: return host_sq_tready;
      WD_READY: return host_wd_tready;
      DB_READY: return host_db_tready;
      default:  return fab_rx_tready;
    endcase
  endfunction

  // Inputs change at the falling edge, so a ready seen just after it holds for the next rising edge.
  task automatic wait_ready(ready_t port, int cycles, string what);
    #0.1;
    for (int k = 0; k < cycles; k++) begin
      if (ready(port) === 1'b1)
        return;
      @(negedge clk);
      #0.1;
    end
    fail($sformatf("%s did not happen within %0d cycles", what, cycles));
  endtask

  // host side
  task automatic doorbell(bit kind, int queue, int value);
    @(negedge clk);
    host_db_tvalid = 1'b1;
    host_db_tdata = {kind, 7'(queue), 8'h00, 16'(value)};
    wait_ready(DB_READY, 2000, "doorbell handshake");
    @(negedge clk);
    host_db_tvalid = 1'b0;
    host_db_tdata = '0;
  endtask

  task automatic submit(int queue, int cid, bit fua, int slba);
    logic [511:0] entry;
    entry = '0;
    entry[7:0] = 8'h01;
    entry[31:16] = 16'(cid);
    entry[63:32] = 32'd1;
    entry[383:320] = 64'(slba);
    entry[414] = fua;
    @(negedge clk);
    host_sq_tvalid = 1'b1;
    host_sq_tdata = entry;
    host_sq_tuser = 7'(queue);
    wait_ready(SQ_READY, 2000, "submission handshake");
    @(negedge clk);
    host_sq_tvalid = 1'b0;
    host_sq_tdata = '0;
    host_sq_tuser = '0;
  endtask

  // one 512-byte LBA is 16 beats
  task automatic write_data(int cid);
    for (int beat = 0; beat < 16; beat++) begin
      @(negedge clk);
      host_wd_tvalid = 1'b1;
      host_wd_tdata = {8{16'(cid), 16'(beat)}};
      host_wd_tlast = beat == 15;
      wait_ready(WD_READY, 2000, "write data handshake");
    end
    @(negedge clk);
    host_wd_tvalid = 1'b0;
    host_wd_tdata = '0;
    host_wd_tlast = 1'b0;
  endtask

  // ring frames, driven for one ring cycle
  task automatic ring_frame(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {RING_ID, write, 1'b0, 1'b0, 5'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  int ring_frames_served = 0;

  always @(negedge ring_clk)
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_data[63:56] == RING_ID && ring_out_data[54])
      ring_frames_served++;

  // transport engine: one success response for every capsule, a few cycles after its last beat
  logic [15:0] capsule_tags [$];
  logic [15:0] capsule_tag;
  bit capsule_first = 1'b1;

  always @(negedge clk) begin
    #0.1;
    if (fab_tx_tvalid === 1'b1 && fab_tx_tready) begin
      if (capsule_first)
        capsule_tag = fab_tx_tdata[31:16];
      capsule_first = fab_tx_tlast;
      if (fab_tx_tlast) begin
        capsule_tags.push_back(capsule_tag);
        capsules++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (capsule_tags.size() > 0) begin
        repeat (20) @(negedge clk);
        fab_rx_tvalid = 1'b1;
        fab_rx_tdata = '0;
        fab_rx_tdata[111:96] = capsule_tags.pop_front();
        wait_ready(RX_READY, 2000, "response handshake");
        @(negedge clk);
        fab_rx_tvalid = 1'b0;
        fab_rx_tdata = '0;
      end
    end
  end

  // completions: the host takes every beat
  always @(negedge clk) begin
    #0.1;
    if (host_cq_tvalid === 1'b1 && host_cq_tready)
      completions += host_cq_tkeep == 2'b11 ? 2 : 1;
  end

  // run
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #1.7;
    ring_rst_n = 1'b1;

    // idle until the core has its configuration
    wait_ready(DB_READY, 3000, "configuration load after reset");
    repeat (500) @(negedge clk);

    // namespace entry 0 holds NSID 1, then a read of ID
    ring_frame(1'b1, 16'h0010, 32'd1);
    ring_frame(1'b0, 16'h0000, 32'd0);
    repeat (40) @(negedge ring_clk);
    if (ring_frames_served != 2)
      fail($sformatf("the ring node served %0d of 2 frames", ring_frames_served));

    // a plain write and an FUA write on queue 0
    doorbell(1'b0, 0, 2);
    fork
      begin
        submit(0, 1, 1'b0, 0);
        submit(0, 2, 1'b1, 8);
      end
      begin
        write_data(1);
        write_data(2);
      end
    join
    for (int k = 0; k < 4000 && (completions < 2 || capsules < 2 || capsule_tags.size() > 0); k++)
      @(negedge clk);
    if (completions != 2 || capsules != 2)
      fail($sformatf("traffic ended with %0d of 2 completions and %0d of 2 capsules", completions, capsules));
    doorbell(1'b1, 0, 2);
    repeat (200) @(negedge clk);

    // verdict
    begin
      int failing;
      failing = report();
      if (failing > 0) begin
        $display("XCHECK FAIL %0d control outputs were unknown after reset", failing);
        $fatal(1, "control outputs unknown after reset");
      end
      if (checked_cycles < 1000)
        fail("too few cycles checked");
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    fail("watchdog: the bench did not finish");
  end

endmodule
