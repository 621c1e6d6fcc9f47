`timescale 1ns/1ps
// Scan shift of every chain of the placed netlist, compared at scan_out against the traced reference
module nwp_scan_flush_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 2048;
  localparam int WALK_PERIOD = 64;

  // shift mode: both clocks at 100 MHz
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        host_sq_tready;
  logic        host_wd_tready;
  logic        host_cq_tvalid;
  logic [255:0] host_cq_tdata;
  logic [1:0]  host_cq_tkeep;
  logic [29:0] host_cq_tuser;
  logic        host_db_tready;
  logic        fab_tx_tvalid;
  logic [255:0] fab_tx_tdata;
  logic        fab_tx_tlast;
  logic [1:0]  fab_tx_tuser;
  logic        fab_rx_tready;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  // functional inputs held quiet, resets released
  nwp dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .host_sq_tvalid (1'b0),
    .host_sq_tready (host_sq_tready),
    .host_sq_tdata  (512'd0),
    .host_sq_tuser  (7'd0),
    .host_wd_tvalid (1'b0),
    .host_wd_tready (host_wd_tready),
    .host_wd_tdata  (256'd0),
    .host_wd_tlast  (1'b0),
    .host_cq_tvalid (host_cq_tvalid),
    .host_cq_tready (1'b0),
    .host_cq_tdata  (host_cq_tdata),
    .host_cq_tkeep  (host_cq_tkeep),
    .host_cq_tuser  (host_cq_tuser),
    .host_db_tvalid (1'b0),
    .host_db_tready (host_db_tready),
    .host_db_tdata  (32'd0),
    .fab_tx_tvalid  (fab_tx_tvalid),
    .fab_tx_tready  (1'b0),
    .fab_tx_tdata   (fab_tx_tdata),
    .fab_tx_tlast   (fab_tx_tlast),
    .fab_tx_tuser   (fab_tx_tuser),
    .fab_rx_tvalid  (1'b0),
    .fab_rx_tready  (fab_rx_tready),
    .fab_rx_tdata   (128'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (8'h5A),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Alternating bits, then pairs, then a one walking through zeros at a place of its own in each chain.
  function automatic logic pattern(int chain, int index);
    if (index < PATTERN_BITS / 4)
      return 1'((index + chain) & 1);
    if (index < PATTERN_BITS / 2)
      return 1'(((index + chain) >> 1) & 1);
    return (index % WALK_PERIOD) == (3 * chain) % WALK_PERIOD;
  endfunction

  task automatic fail(string message);
    $display("FLUSH FAIL %s", message);
    $fatal(1, message);
  endtask

  // chain reference: one line per chain, its index, length and inversion
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  task automatic read_reference();
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    int chains_read = 0;
    if (!$value$plusargs("chains=%s", path))
      fail("no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || inversion > 1)
        fail($sformatf("bad reference line: %0d %0d %0d", chain, flops, inversion));
      length[chain] = flops;
      inverts[chain] = inversion;
      longest = flops > longest ? flops : longest;
      chains_read++;
    end
    if (!$feof(file))
      fail($sformatf("unparsed text in %s", path));
    $fclose(file);
    if (chains_read != CHAINS)
      fail($sformatf("%s lists %0d chains, not %0d", path, chains_read, CHAINS));
    if (longest >= PATTERN_BITS)
      fail($sformatf("the pattern of %0d bits is no longer than the longest chain (%0d)", PATTERN_BITS, longest));
  endtask

  // shift and compare
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int failing;
    read_reference();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Inputs change and outputs are read at the falling edge, so bit t leaves a chain of n flops in cycle t + n.
    cycles = PATTERN_BITS + longest + 4;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern(chain, index) ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = index;
              $display("FLUSH MISMATCH chain %0d: bit %0d left as %b, expected %b (cycle %0d)", chain, index,
                       scan_out[chain], expected, cycle);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern(chain, cycle) : 1'b0;
      end
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FLUSH CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d", chain, length[chain],
               inverts[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != PATTERN_BITS)
        failing++;
    end
    $display("FLUSH SUMMARY %0d chains, %0d shift cycles, %0d chains failing", CHAINS, cycles, failing);
    if (failing > 0)
      fail($sformatf("%0d of %0d chains did not flush", failing, CHAINS));
    $display("FLUSH PASS");
    $finish;
  end

endmodule
