`timescale 1ns/1ps
// Monarda-NWP self-checking top-level testbench
module nwp_tb;
  import nwp_tb_pkg::*;

  // clocks and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The neighbours take their side of a port 1 ps before each rising edge, so that a reset pin
  // dropped between that sample and the edge reaches the block's flops at the edge and the
  // neighbour's only after it, as a pin falling late in the cycle does in silicon.
  localparam real SAMPLE_LEAD_NS = 0.001;

  // The bench's copy of each domain's reset synchronizer. A pin is taken at a rising edge and acts at
  // the next one, and the models change state at the falling edge after that, when no port moves.
  bit core_first_stage = 1'b0;
  bit core_second_stage = 1'b0;
  bit ring_first_stage = 1'b0;
  bit ring_second_stage = 1'b0;
  bit core_force_request = 1'b0;
  bit ring_force_request = 1'b0;

  // resets dropped at a chosen handshake: the kind to wait for, and whether it was met
  int core_window = 0;
  bit core_window_hit = 1'b0;
  logic [15:0] ring_window_address = '0;
  bit ring_window_armed = 1'b0;
  bit ring_window_hit = 1'b0;

  localparam int WINDOW_RESPONSE = 1;
  localparam int WINDOW_STALE_RESPONSE = 2;
  localparam int WINDOW_FIRST_BEAT = 3;
  localparam int WINDOW_LAST_BEAT = 4;

  // model side of the ports
  logic         host_sq_tvalid;
  logic         host_sq_tready;
  logic [511:0] host_sq_tdata;
  logic [6:0]   host_sq_tuser;
  logic         host_wd_tvalid;
  logic         host_wd_tready;
  logic [255:0] host_wd_tdata;
  logic         host_wd_tlast;
  logic         host_cq_tvalid;
  logic         host_cq_tready;
  logic [255:0] host_cq_tdata;
  logic [1:0]   host_cq_tkeep;
  logic [29:0]  host_cq_tuser;
  logic         host_db_tvalid;
  logic         host_db_tready;
  logic [31:0]  host_db_tdata;
  logic         fab_tx_tvalid;
  logic         fab_tx_tready;
  logic [255:0] fab_tx_tdata;
  logic         fab_tx_tlast;
  logic [1:0]   fab_tx_tuser;
  logic         fab_rx_tvalid;
  logic         fab_rx_tready;
  logic [127:0] fab_rx_tdata;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [16:0]  scan_out;

  // valids held high through a reset
  bit force_core_valids = 1'b0;
  bit force_ring_valid = 1'b0;

  // the transport engine's and the ring neighbour's samples of the block's outputs
  logic         engine_tx_tvalid;
  logic [255:0] engine_tx_tdata;
  logic         engine_tx_tlast;
  logic [1:0]   engine_tx_tuser;
  logic         engine_rx_tready;
  logic         neighbour_valid;
  logic [63:0]  neighbour_data;

  function automatic void sample_fabric_port();
    engine_tx_tvalid = fab_tx_tvalid;
    engine_tx_tdata = fab_tx_tdata;
    engine_tx_tlast = fab_tx_tlast;
    engine_tx_tuser = fab_tx_tuser;
    engine_rx_tready = fab_rx_tready;
  endfunction

  function automatic void sample_ring_port();
    neighbour_valid = ring_out_valid;
    neighbour_data = ring_out_data;
  endfunction

  function automatic bit core_window_met();
    bit response;
    bit capsule_beat;
    response = fab_rx_tvalid === 1'b1 && engine_rx_tready === 1'b1 && u_target.rx_busy;
    capsule_beat = engine_tx_tvalid === 1'b1 && fab_tx_tready === 1'b1;
    case (core_window)
      WINDOW_RESPONSE: return response && u_target.rx_owed && !u_target.rx_stale;
      WINDOW_STALE_RESPONSE: return response && u_target.rx_owed && u_target.rx_stale;
      WINDOW_FIRST_BEAT: return capsule_beat && engine_tx_tuser == 2'b01;
      WINDOW_LAST_BEAT: return capsule_beat && engine_tx_tuser == 2'b00 && engine_tx_tlast === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      sample_fabric_port();
      if (core_window != 0 && core_window_met()) begin
        rst_n = 1'b0;
        core_window = 0;
        core_window_hit = 1'b1;
      end
      #(SAMPLE_LEAD_NS);
      core_second_stage = core_first_stage;
      core_first_stage = rst_n;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      core_domain_step();
    end
  end

  // ring clock at 10 ns with a phase offset, asynchronous to clk
  initial begin
    #3.3;
    forever begin
      #(5.0 - SAMPLE_LEAD_NS);
      sample_ring_port();
      if (ring_window_armed && ring_in_valid === 1'b1 && ring_in_data[63:53] == {RING_ID, 3'b100}
          && ring_in_data[47:32] == ring_window_address) begin
        ring_rst_n = 1'b0;
        ring_window_armed = 1'b0;
        ring_window_hit = 1'b1;
      end
      #(SAMPLE_LEAD_NS);
      ring_second_stage = ring_first_stage;
      ring_first_stage = ring_rst_n;
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      ring_domain_step();
    end
  end

  nwp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .host_sq_tvalid (host_sq_tvalid | force_core_valids),
    .host_sq_tready (host_sq_tready),
    .host_sq_tdata  (host_sq_tdata),
    .host_sq_tuser  (host_sq_tuser),
    .host_wd_tvalid (host_wd_tvalid | force_core_valids),
    .host_wd_tready (host_wd_tready),
    .host_wd_tdata  (host_wd_tdata),
    .host_wd_tlast  (host_wd_tlast),
    .host_cq_tvalid (host_cq_tvalid),
    .host_cq_tready (host_cq_tready),
    .host_cq_tdata  (host_cq_tdata),
    .host_cq_tkeep  (host_cq_tkeep),
    .host_cq_tuser  (host_cq_tuser),
    .host_db_tvalid (host_db_tvalid | force_core_valids),
    .host_db_tready (host_db_tready),
    .host_db_tdata  (host_db_tdata),
    .fab_tx_tvalid  (fab_tx_tvalid),
    .fab_tx_tready  (fab_tx_tready),
    .fab_tx_tdata   (fab_tx_tdata),
    .fab_tx_tlast   (fab_tx_tlast),
    .fab_tx_tuser   (fab_tx_tuser),
    .fab_rx_tvalid  (fab_rx_tvalid | force_core_valids),
    .fab_rx_tready  (fab_rx_tready),
    .fab_rx_tdata   (fab_rx_tdata),
    .ring_in_valid  (ring_in_valid | force_ring_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (RING_ID),
    .scan_en        (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  nwp_host_model u_host (
    .clk            (clk),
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
    .host_db_tdata  (host_db_tdata)
  );

  nwp_target_model u_target (
    .clk            (clk),
    .fab_tx_tvalid  (engine_tx_tvalid),
    .fab_tx_tready  (fab_tx_tready),
    .fab_tx_tdata   (engine_tx_tdata),
    .fab_tx_tlast   (engine_tx_tlast),
    .fab_tx_tuser   (engine_tx_tuser),
    .fab_rx_tvalid  (fab_rx_tvalid),
    .fab_rx_tready  (engine_rx_tready),
    .fab_rx_tdata   (fab_rx_tdata)
  );

  nwp_ring_model u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (neighbour_valid),
    .ring_out_data  (neighbour_data)
  );

  // Entering reset, the models drop what the block drops: every transfer up to the second edge after
  // the pin has been taken by both sides. Both pins low together are a power-on.
  longint core_release_cycle = 0;

  function automatic void core_domain_step();
    if (!core_second_stage && !core_in_reset) begin
      core_in_reset = 1'b1;
      force_core_valids = core_force_request;
      if (ring_rst_n === 1'b0) begin
        model.power_on();
        u_target.power_on();
      end else begin
        model.core_reset();
        u_target.core_reset();
      end
      u_host.core_reset();
    end else if (core_second_stage && core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
    end
  endfunction

  function automatic void ring_domain_step();
    if (!ring_second_stage && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      force_ring_valid = ring_force_request;
    end else if (ring_second_stage && ring_in_reset) begin
      ring_in_reset = 1'b0;
    end
  endfunction

  // port rules checked on every clk edge
  bit powered = 1'b0;
  int reset_edges = 0;
  bit db_ready_seen = 1'b0;
  bit load_timeout_reported = 1'b0;
  bit rx_ready_reported = 1'b0;
  int pin_edges = 0;

  always @(posedge clk) begin
    longint since_release;
    string pin_note;
    cycle <= cycle + 1;
    since_release = cycle - core_release_cycle;

    // a core reset pin that fell before this edge leaves the ports open up to its second edge
    pin_edges = rst_n === 1'b1 ? 0 : pin_edges + 1;
    pin_note = pin_edges > 0 ? $sformatf(" (edge %0d after the reset pin fell; the ports close only after the second)", pin_edges) : "";

    if (core_in_reset) begin
      reset_edges++;
      db_ready_seen = 1'b0;
      load_timeout_reported = 1'b0;
      rx_ready_reported = 1'b0;
      if (powered || reset_edges > 2) begin
        if (host_sq_tready !== 1'b0 || host_wd_tready !== 1'b0 || host_db_tready !== 1'b0 || fab_rx_tready !== 1'b0)
          fail($sformatf("a ready is not low in core reset: sq %b, wd %b, db %b, rx %b",
                         host_sq_tready, host_wd_tready, host_db_tready, fab_rx_tready));
        if (host_cq_tvalid !== 1'b0 || fab_tx_tvalid !== 1'b0)
          fail($sformatf("an output valid is not low in core reset: cq %b, tx %b", host_cq_tvalid, fab_tx_tvalid));
      end
    end else begin
      reset_edges = 0;
      if ($isunknown({host_sq_tready, host_wd_tready, host_db_tready, fab_rx_tready, host_cq_tvalid, fab_tx_tvalid}))
        fail($sformatf("unknown control output after reset: sq %b, wd %b, db %b, rx %b, cq %b, tx %b",
                       host_sq_tready, host_wd_tready, host_db_tready, fab_rx_tready, host_cq_tvalid, fab_tx_tvalid));

      // the configuration takes a ring crossing, so host readies cannot rise at once
      if (since_release <= 2 && (host_sq_tready === 1'b1 || host_wd_tready === 1'b1 || host_db_tready === 1'b1))
        fail($sformatf("host ready high %0d cycles after the core reset ended, before the configuration can be loaded",
                       since_release));
      // fab_rx_tready may only fall while a host completion queue stays full, and rises at the second
      // or third edge after the pin
      if (since_release >= 1 && fab_rx_tready !== 1'b1 && cycle - u_host.cq_full_cycle > 64 && !rx_ready_reported) begin
        fail($sformatf("fab_rx_tready is low %0d cycles after the core reset ended, with no completion queue full%s",
                       since_release, pin_note));
        rx_ready_reported = 1'b1;
      end
      if (host_db_tready === 1'b1)
        db_ready_seen = 1'b1;
      else if (db_ready_seen)
        fail($sformatf("host_db_tready fell outside reset after the configuration was loaded%s", pin_note));
      if (!db_ready_seen && since_release > 600 && !load_timeout_reported) begin
        fail("host readies still low 600 cycles after the core reset ended; the configuration was never loaded");
        load_timeout_reported = 1'b1;
      end
    end
  end

  // commands
  int next_id = 1;

  function automatic logic [31:0] ns_value(int index);
    return 32'(index + 1);
  endfunction

  function automatic nwp_command make_command(int queue, logic [7:0] opcode, logic [1:0] fuse, logic [31:0] nsid,
                                              logic [63:0] slba, int nlb, bit fua);
    nwp_command command;
    command = new(next_id++);
    command.queue = queue;
    command.cid = u_host.new_cid(queue);
    command.opcode = opcode;
    command.fuse = fuse;
    command.nsid = nsid;
    command.slba = slba;
    command.nlb = 16'(nlb);
    command.fua = fua;
    for (int k = 0; k < 16; k++)
      command.entry[32*k +: 32] = random32();
    command.entry[7:0] = opcode;
    command.entry[9:8] = fuse;
    command.entry[31:16] = command.cid;
    command.entry[63:32] = nsid;
    command.entry[383:320] = slba;
    command.entry[399:384] = 16'(nlb);
    command.entry[414] = fua;
    command.beats = (nlb + 1) * BEATS_PER_LBA;
    return command;
  endfunction

  function automatic nwp_command write_command(int queue, int nsidx, logic [63:0] slba, int nlb, bit fua = 1'b0);
    return make_command(queue, 8'h01, 2'b00, ns_value(nsidx), slba, nlb, fua);
  endfunction

  function automatic nwp_command fua_command(int queue, int nsidx, logic [63:0] slba, int nlb);
    return make_command(queue, 8'h01, 2'b00, ns_value(nsidx), slba, nlb, 1'b1);
  endfunction

  function automatic nwp_command compare_command(int queue, int nsidx, logic [63:0] slba, int nlb);
    return make_command(queue, 8'h05, 2'b01, ns_value(nsidx), slba, nlb, 1'b0);
  endfunction

  function automatic nwp_command pair_write_command(int queue, int nsidx, logic [63:0] slba, int nlb);
    return make_command(queue, 8'h01, 2'b10, ns_value(nsidx), slba, nlb, 1'b0);
  endfunction

  function automatic void submit(nwp_command command);
    u_host.enqueue(command);
  endfunction

  function automatic void script(nwp_command command, logic [14:0] first, logic [14:0] second = ST_AUTO,
                                 logic [14:0] third = ST_AUTO, logic [14:0] fourth = ST_AUTO);
    command.script.delete();
    command.script.push_back(first);
    if (second != ST_AUTO)
      command.script.push_back(second);
    if (third != ST_AUTO)
      command.script.push_back(third);
    if (fourth != ST_AUTO)
      command.script.push_back(fourth);
  endfunction

  // a directed case ended as the specification says
  function automatic void expect_outcome(nwp_command command, logic [14:0] status, bit forwarded, int sends = -1);
    if (!command.completed || command.cq_status != status || command.forwarded != forwarded
        || (sends >= 0 && command.sends != sends))
      fail($sformatf("%s: completed %0b with status %0h, forwarded %0b after %0d resends; expected status %0h, forwarded %0b%s",
                     command.name(), command.completed, command.cq_status, command.forwarded, command.sends, status,
                     forwarded, sends >= 0 ? $sformatf(", %0d resends", sends) : ""));
  endfunction

  // activity bits rather than handle tests, because Verilator drops a comparison of
  // another module's class handle with null inside a function
  function automatic bit host_idle();
    return u_host.submit_queue.size() == 0 && u_host.data_queue.size() == 0 && !u_host.sq_active
           && !u_host.wd_active && u_host.doorbell_queue.size() == 0 && !u_host.db_busy;
  endfunction

  function automatic bit target_idle();
    return !u_target.receiving && u_target.live.size() == 0 && u_target.responses.size() == 0
           && !u_target.rx_busy && !u_target.expect_abort;
  endfunction

  function automatic bit all_idle();
    return model.idle() && host_idle() && target_idle();
  endfunction

  // where everything stands, for hang reports
  function automatic string state_summary();
    string held;
    string text;
    held = "";
    for (int q = 0; q < NUM_QP; q++)
      if (u_host.cq_hold[q])
        held = {held, $sformatf(" %0d", q)};
    if (held == "")
      held = " none";
    text = $sformatf("host: %0d submissions queued, data %s beat %0d, %0d doorbells queued, CQs held:%s; ",
                     u_host.submit_queue.size(), u_host.wd_active ? u_host.wd_current.name() : "idle",
                     u_host.wd_beat, u_host.doorbell_queue.size(), held);
    text = {text, $sformatf("target: %0d capsules, %0d unanswered, %0d responses waiting", u_target.capsules,
                            u_target.live.size(), u_target.responses.size())};
    if (u_target.hold_all)
      text = {text, " (held)"};
    text = {text, $sformatf("; forwarding queue %0d; ", model.forward_queue.size())};
    text = {text, $sformatf("ports: sq v%b r%b, wd v%b r%b, db v%b r%b, cq v%b r%b, tx v%b r%b, rx v%b r%b",
                            host_sq_tvalid, host_sq_tready, host_wd_tvalid, host_wd_tready, host_db_tvalid,
                            host_db_tready, host_cq_tvalid, host_cq_tready, fab_tx_tvalid, fab_tx_tready,
                            fab_rx_tvalid, fab_rx_tready)};
    return text;
  endfunction

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(nwp_command command, int limit = 30000);
    int waited;
    waited = 0;
    while (!command.completed && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("no completion for %s within %0d cycles (accepted %0b, data done %0b, fate %s, forwarded %0b)",
                       command.name(), limit, command.accepted, command.data_done, command.fate.name(), command.forwarded));
        return;
      end
    end
  endtask

  task automatic wait_accepted(nwp_command command, int limit = 20000);
    int waited;
    waited = 0;
    while (!command.accepted && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("submission of %s not accepted within %0d cycles", command.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_data(nwp_command command, int limit = 40000);
    int waited;
    waited = 0;
    while (!command.data_done && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("write data of %s not all accepted within %0d cycles (accepted %0b)", command.name(), limit,
                       command.accepted));
        return;
      end
    end
  endtask

  // the capsule has been taken whole and its response is pending at the target
  task automatic wait_sent(nwp_command command, int limit = 20000);
    int waited;
    waited = 0;
    while (!(command.awaiting && u_target.receiving_command != command) && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("capsule of %s not sent within %0d cycles (data done %0b)", command.name(), limit, command.data_done));
        return;
      end
    end
  endtask

  // before the last data beat, which the host holds back
  task automatic wait_last_pending(nwp_command command, int limit = 20000);
    int waited;
    waited = 0;
    while (!(u_host.wd_current == command && u_host.wd_beat == command.beats - 1 && !u_host.wd_busy) && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("write data of %s did not reach its last beat within %0d cycles", command.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (!all_idle() && errors == 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("traffic did not finish within %0d cycles; waiting for %s; %s",
                       limit, model.waiting_for(), state_summary()));
        return;
      end
    end
    // ring reads may lag the core by about 100 ns
    wait_cycles(250);
  endtask

  // register ring
  task automatic ring_read(logic [15:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %4h (%s) reads %h, expected %h under mask %h", address, what, value, expected, mask));
  endtask

  task automatic poll_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                               int reads = 60);
    logic [31:0] value;
    for (int k = 0; k < reads; k++) begin
      ring_read(address, value);
      if ((value & mask) == (expected & mask))
        return;
    end
    fail($sformatf("register %4h (%s) still reads %h, expected %h under mask %h", address, what, value, expected, mask));
  endtask

  task automatic configure(logic [31:0] control, int namespaces);
    if (control != CONTROL_DEFAULT)
      ring_write(REG_CONTROL, control);
    for (int n = 0; n < namespaces; n++)
      ring_write(REG_NSID + 16'(n), ns_value(n));
    confirm(control, namespaces);
  endtask

  // the core holds what was written once the ring reads it back
  task automatic confirm(logic [31:0] control, int namespaces);
    poll_register(REG_CONTROL, control, 32'h0000_7F7F, "CONTROL after configuration");
    for (int n = 0; n < namespaces; n++)
      poll_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID entry after configuration");
    model.set_control(control);
    for (int n = 0; n < namespaces; n++)
      model.nsid_table[n] = ns_value(n);
    wait_cycles(200);
  endtask

  task automatic set_control(logic [31:0] control);
    ring_write(REG_CONTROL, control);
    poll_register(REG_CONTROL, control, 32'h0000_7F7F, "CONTROL");
    model.set_control(control);
    wait_cycles(200);
  endtask

  task automatic wait_fence(int index);
    int waited;
    waited = 0;
    while (!model.fence[index] && waited < 20000 && errors == 0) begin
      @(posedge clk);
      waited++;
    end
    if (!model.fence[index])
      fail($sformatf("bench scenario fault: namespace entry %0d was expected to be fenced", index));
    poll_register(REG_FENCE, 32'(1) << index, 32'(1) << index, "FENCE after the last resend or a final status");
    while (cycle - model.fence_set_cycle[index] < FENCE_WINDOW)
      @(posedge clk);
  endtask

  task automatic clear_fence(int index);
    model.fence_clearing[index] = 1'b1;
    ring_write(REG_FENCE, 32'(1) << index);
    poll_register(REG_FENCE, 32'h0, 32'(1) << index, "FENCE after a write of 1");
    model.fence[index] = 1'b0;
    model.fence_clearing[index] = 1'b0;
  endtask

  task automatic check_idle_registers();
    expect_register(REG_STATUS, 32'h0001_8080, 32'h0001_FFFF, "STATUS, idle: 128 free slots and blocks, loaded");
    expect_register(REG_NS_BUSY, 32'h0, 32'h0000_FFFF, "NS_BUSY, idle");
    expect_register(REG_DROP_SQ, model.drop_sq > 16'hFFFF ? 32'hFFFF : 32'(model.drop_sq), '1, "DROP_SQ");
    expect_register(REG_DROP_DB, model.drop_db > 16'hFFFF ? 32'hFFFF : 32'(model.drop_db), '1, "DROP_DB");
    expect_register(REG_DROP_RSP, model.drop_rsp > 16'hFFFF ? 32'hFFFF : 32'(model.drop_rsp), '1, "DROP_RSP");
    expect_register(REG_FENCE, 32'(model.fence_bits()), 32'h0000_FFFF, "FENCE");
    expect_register(REG_NS_REFUSED, 32'(model.refused_bits()), 32'h0000_FFFF, "NS_REFUSED");
  endtask

  // the target holds, for every LBA, the data of the last write forwarded to it
  task automatic check_storage();
    int latest [longint];
    int checked;
    foreach (model.executed[k]) begin
      nwp_command command;
      command = model.executed[k];
      for (int l = 0; l <= int'(command.nlb); l++) begin
        longint key;
        key = u_target.storage_key(command.nsid, command.slba + 64'(l), 0);
        if (!latest.exists(key) || model.executed[latest[key]].forward_seq < command.forward_seq)
          latest[key] = k;
      end
    end
    checked = 0;
    foreach (latest[key]) begin
      nwp_command command;
      int l;
      command = model.executed[latest[key]];
      l = int'(((key >> 4) & 48'hFFFF_FFFF_FFFF) - longint'(command.slba[47:0]));
      for (int b = 0; b < BEATS_PER_LBA; b++)
        if (u_target.storage[key + longint'(b)] != data_beat(command.data_source, l * BEATS_PER_LBA + b)) begin
          fail($sformatf("target data of NSID %0h LBA %0h is not that of %s, the last write forwarded to it",
                         command.nsid, command.slba + 64'(l), command.name()));
          return;
        end
      checked++;
    end
    note($sformatf("target data checked on %0d LBAs", checked));
  endtask

  // resets
  // A test can end on a ring clock edge, so the pins change well clear of both clocks' rising
  // edges, and the models follow each domain's own reset as it acts.
  task automatic power_on();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    @(posedge ring_clk);
    #2.5;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    powered = 1'b1;
    while (host_db_tready !== 1'b1 && errors == 0)
      @(posedge clk);
    wait_cycles(20);
  endtask

  // Power-on with the core leaving reset first. Its configuration comes from the ring node, so
  // the host readies stay low for as long as the ring is held in reset.
  task automatic power_on_core_first(int ring_hold_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int k = 1; k <= ring_hold_cycles; k++) begin
      @(posedge clk);
      if ((host_sq_tready !== 1'b0 || host_wd_tready !== 1'b0 || host_db_tready !== 1'b0) && errors == 0)
        fail($sformatf("a host ready rose %0d cycles after a power-on while the ring node, which holds the configuration, was still in reset",
                       k));
      // the load timeout counts from the ring's release
      core_release_cycle = cycle;
    end
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    while (host_db_tready !== 1'b1 && errors == 0)
      @(posedge clk);
    wait_cycles(20);
  endtask

  // Power-on with the ring leaving reset first. While the core is still in reset, no snapshot
  // of it can exist, so every register reads its reset value.
  task automatic power_on_ring_first();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    expect_register(REG_ID, ID_VALUE, '1, "ID with the core in reset");
    expect_register(REG_CONTROL, CONTROL_DEFAULT, '1, "CONTROL with the core in reset");
    expect_register(REG_STATUS, 32'h0, 32'h0001_FFFF, "STATUS with the core in power-on reset");
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE with the core in power-on reset");
    expect_register(REG_NS_BUSY, 32'h0, '1, "NS_BUSY with the core in power-on reset");
    expect_register(REG_DROP_SQ, 32'h0, '1, "DROP_SQ with the core in power-on reset");
    expect_register(REG_DROP_DB, 32'h0, '1, "DROP_DB with the core in power-on reset");
    expect_register(REG_DROP_RSP, 32'h0, '1, "DROP_RSP with the core in power-on reset");
    expect_register(REG_NS_REFUSED, 32'h0, '1, "NS_REFUSED with the core in power-on reset");
    expect_register(REG_NSID, 32'h0, '1, "NSID 0 with the core in power-on reset");
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (host_db_tready !== 1'b1 && errors == 0)
      @(posedge clk);
    wait_cycles(20);
    poll_register(REG_STATUS, 32'h0001_8080, 32'h0001_FFFF, "STATUS after the core left reset");
  endtask

  // the pin's release, and the domain leaving reset two edges later
  task automatic end_core_reset(int hold_cycles);
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    force_core_valids = 1'b0;
    core_force_request = 1'b0;
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic core_reset(int hold_cycles, bit hold_valids);
    @(posedge clk);
    #(period_ns * 0.3);
    core_force_request = hold_valids;
    rst_n = 1'b0;
    end_core_reset(hold_cycles);
  endtask

  // A core reset whose pin falls after the transport engine has sampled a chosen handshake and
  // before the block's flops take that edge
  task automatic core_reset_in_window(int kind, int hold_cycles, string what, int limit = 20000);
    longint start;
    core_window_hit = 1'b0;
    core_window = kind;
    start = cycle;
    while (!core_window_hit && cycle - start < limit && errors == 0)
      @(posedge clk);
    if (!core_window_hit) begin
      core_window = 0;
      if (errors == 0)
        fail($sformatf("bench scenario fault: no %s within %0d cycles for a core reset", what, limit));
      return;
    end
    note($sformatf("core reset pin fell just before the edge of %s", what));
    end_core_reset(hold_cycles);
  endtask

  task automatic end_ring_reset(int hold_cycles);
    repeat (hold_cycles) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    force_ring_valid = 1'b0;
    ring_force_request = 1'b0;
    while (ring_in_reset)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset(int hold_cycles, bit hold_valid);
    @(posedge ring_clk);
    #2.5;
    ring_force_request = hold_valid;
    ring_rst_n = 1'b0;
    end_ring_reset(hold_cycles);
  endtask

  // A ring write whose frame is in the ring node at the edge where the ring reset pin falls. The
  // node must serve it whole or not at all, and the ring model sends a lost frame again.
  task automatic ring_write_in_reset(logic [15:0] address, logic [31:0] value);
    ring_window_hit = 1'b0;
    ring_window_address = address;
    ring_window_armed = 1'b1;
    fork
      ring_write(address, value);
      begin
        for (int k = 0; k < 400 && !ring_window_hit; k++)
          @(posedge ring_clk);
        if (ring_window_hit)
          end_ring_reset(5);
        else
          fail($sformatf("bench scenario fault: the ring write of register %4h never reached the node", address));
        ring_window_armed = 1'b0;
      end
    join
    poll_register(address, value, '1, "register written by a frame served as the ring reset fell");
  endtask

  // plain and FUA writes on a few queues
  function automatic void start_traffic(int count, int first_lba, int fua_percent = 25);
    for (int i = 0; i < count; i++) begin
      nwp_command command;
      command = write_command(i % 4, i % 4, 64'(first_lba + i * 16), random_range(0, 7), chance(fua_percent));
      submit(command);
    end
  endfunction

  // sustained 4 KB plain writes over four queues
  task automatic test_workload();
    int queues [4];
    nwp_command list [$];
    int count;
    longint start_cycle;
    longint end_cycle;
    longint host_start;
    longint fabric_start;
    real host_pct;
    real fabric_pct;
    real cycles;

    queues = '{0, 11, 22, 33};
    count = 96;
    configure(CONTROL_DEFAULT, 4);
    u_target.delay_min = 40;
    u_target.delay_max = 160;
    u_ring.filler_percent = 10;
    for (int i = 0; i < count; i++) begin
      nwp_command command;
      command = write_command(queues[i % 4], i % 4, 64'((i / 4) * 8), 7);
      list.push_back(command);
      submit(command);
    end

    wait_data(list[15]);
    start_cycle = cycle;
    host_start = u_host.data_beats;
    fabric_start = u_target.data_beats;
    wait_data(list[count - 9]);
    end_cycle = cycle;
    cycles = real'(end_cycle - start_cycle);
    host_pct = 100.0 * real'(u_host.data_beats - host_start) / cycles;
    fabric_pct = 100.0 * real'(u_target.data_beats - fabric_start) / cycles;
    note($sformatf("steady window %0.1f to %0.1f ns: host data %0.1f%%, fabric data %0.1f%% of %0d cycles",
                   real'(start_cycle) * period_ns, real'(end_cycle) * period_ns, host_pct, fabric_pct, end_cycle - start_cycle));

    wait_idle();
    check_storage();
    check_idle_registers();
    $display("FIGURE throughput_pct %0.1f", host_pct < fabric_pct ? host_pct : fabric_pct);
  endtask

  // uncontended latencies
  task automatic test_latency();
    longint worst_local;
    longint worst_remote;
    nwp_command command;
    nwp_command compare;
    nwp_command write_half;
    nwp_command stored;

    configure(CONTROL_DEFAULT, 4);
    u_target.delay_min = 20;
    u_target.delay_max = 40;
    worst_local = 0;
    worst_remote = 0;

    for (int i = 0; i < 6; i++) begin
      command = write_command((i * 13) % NUM_QP, i % 4, 64'(1000 + i * 64), i % 2 == 1 ? 7 : 0);
      submit(command);
      wait_done(command);
      wait_idle();
      if (command.cq_valid_cycle - command.last_beat_cycle > worst_local)
        worst_local = command.cq_valid_cycle - command.last_beat_cycle;
    end

    for (int i = 0; i < 6; i++) begin
      command = fua_command((i * 7 + 3) % NUM_QP, i % 4, 64'(2000 + i * 64), i % 2 == 1 ? 7 : 0);
      submit(command);
      wait_done(command);
      wait_idle();
      if (command.cq_valid_cycle - command.response_cycle > worst_remote)
        worst_remote = command.cq_valid_cycle - command.response_cycle;
    end

    // Fused pairs complete on their later response. The answers are scheduled spaced apart in
    // either order, and on consecutive cycles.
    for (int i = 0; i < 4; i++) begin
      longint decided;
      longint start;
      stored = write_command(5, 1, 64'(3000 + i * 64), 3);
      submit(stored);
      wait_idle();
      compare = compare_command(6, 1, 64'(3000 + i * 64), 3);
      if (i != 1)
        compare.data_source = stored.data_source;
      write_half = pair_write_command(6, 1, 64'(3000 + i * 64), 3);
      compare.response_held = 1'b1;
      write_half.response_held = 1'b1;
      submit(compare);
      submit(write_half);
      wait_sent(write_half);
      start = cycle + 10;
      compare.response_at = start + (i == 0 ? 12 : i == 2 ? 1 : 0);
      write_half.response_at = start + (i == 1 ? 12 : i == 3 ? 1 : 0);
      compare.response_held = 1'b0;
      write_half.response_held = 1'b0;
      wait_done(write_half);
      wait_done(compare);
      wait_idle();
      decided = compare.response_cycle > write_half.response_cycle ? compare.response_cycle : write_half.response_cycle;
      if (compare.cq_valid_cycle - decided > worst_remote)
        worst_remote = compare.cq_valid_cycle - decided;
      if (write_half.cq_valid_cycle - decided > worst_remote)
        worst_remote = write_half.cq_valid_cycle - decided;
    end

    check_idle_registers();
    $display("FIGURE local_latency_cycles %0d", worst_local);
    $display("FIGURE remote_latency_cycles %0d", worst_remote);
  endtask

  // FUA writes and fused pairs, whole and broken
  task automatic test_fused();
    nwp_command stored [2];
    nwp_command c [24];
    nwp_command command;

    configure(CONTROL_DEFAULT, 6);
    u_target.delay_min = 10;
    u_target.delay_max = 120;
    u_target.ready_percent = 80;
    u_host.data_gap_percent = 10;
    u_host.cq_ready_percent = 90;

    // data for the compares
    stored[0] = write_command(1, 1, 64'h0, 7);
    stored[1] = write_command(1, 1, 64'h40, 3);
    submit(stored[0]);
    submit(stored[1]);
    wait_idle();

    // FUA success, final status without fence, and resends
    c[0] = fua_command(2, 2, 64'h0, 7);
    c[1] = fua_command(2, 2, 64'h8, 0);
    script(c[1], ST_WRITE_FAULT);
    c[2] = fua_command(3, 2, 64'h10, 3);
    script(c[2], ST_PATH_ERROR, ST_PATH_OTHER, ST_SUCCESS);
    for (int k = 0; k < 3; k++)
      submit(c[k]);
    wait_idle();
    expect_outcome(c[0], ST_SUCCESS, 1'b1, 0);
    expect_outcome(c[1], ST_WRITE_FAULT, 1'b1, 0);
    expect_outcome(c[2], ST_SUCCESS, 1'b1, 2);
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE after an FUA final status");

    // FUA with every send a path error fences its namespace and completes with that status
    c[3] = fua_command(3, 3, 64'h0, 0);
    script(c[3], ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_OTHER);
    submit(c[3]);
    wait_idle();
    expect_outcome(c[3], ST_PATH_OTHER, 1'b1, 3);
    wait_fence(3);
    c[4] = write_command(3, 3, 64'h100, 0);
    c[5] = fua_command(4, 3, 64'h108, 0);
    submit(c[4]);
    submit(c[5]);
    wait_idle();
    expect_outcome(c[4], ST_NS_FENCED, 1'b0);
    expect_outcome(c[5], ST_NS_FENCED, 1'b0);
    clear_fence(3);
    command = write_command(3, 3, 64'h100, 0);
    submit(command);
    wait_idle();

    // pair whose compare matches, then one whose compare fails without resend or fence
    c[6] = compare_command(4, 1, 64'h0, 7);
    c[6].data_source = stored[0].data_source;
    c[7] = pair_write_command(4, 1, 64'h0, 7);
    c[8] = compare_command(4, 1, 64'h40, 3);
    c[9] = pair_write_command(4, 1, 64'h40, 3);
    for (int k = 6; k < 10; k++)
      submit(c[k]);
    wait_idle();
    expect_outcome(c[6], ST_SUCCESS, 1'b1, 0);
    expect_outcome(c[7], ST_SUCCESS, 1'b1, 0);
    expect_outcome(c[8], ST_COMPARE_FAILURE, 1'b1, 0);
    expect_outcome(c[9], ST_FUSED_FAILED, 1'b1, 0);
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE after a compare failure");

    // path errors on both halves send the pair again, compare first
    c[10] = compare_command(5, 1, 64'h80, 0);
    c[11] = pair_write_command(5, 1, 64'h80, 0);
    script(c[10], ST_PATH_ERROR, ST_SUCCESS);
    script(c[11], ST_PATH_OTHER, ST_SUCCESS);

    // a single path error leaves each half its own status
    c[12] = compare_command(5, 1, 64'h88, 0);
    c[13] = pair_write_command(5, 1, 64'h88, 0);
    script(c[12], ST_PATH_ERROR);
    script(c[13], ST_FUSED_FAILED);
    for (int k = 10; k < 14; k++)
      submit(c[k]);
    wait_idle();
    expect_outcome(c[10], ST_SUCCESS, 1'b1, 1);
    expect_outcome(c[11], ST_SUCCESS, 1'b1, 1);
    expect_outcome(c[12], ST_PATH_ERROR, 1'b1, 0);
    expect_outcome(c[13], ST_FUSED_FAILED, 1'b1, 0);

    // path errors on every send of a pair fence the namespace
    c[14] = compare_command(5, 4, 64'h0, 1);
    c[15] = pair_write_command(5, 4, 64'h0, 1);
    script(c[14], ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR);
    script(c[15], ST_PATH_ERROR, ST_PATH_OTHER, ST_PATH_ERROR, ST_PATH_OTHER);
    submit(c[14]);
    submit(c[15]);
    wait_idle();
    expect_outcome(c[14], ST_PATH_ERROR, 1'b1, 3);
    expect_outcome(c[15], ST_PATH_OTHER, 1'b1, 3);
    wait_fence(4);
    clear_fence(4);

    // first halves followed by a plain write, by another queue and by another first half
    c[16] = compare_command(6, 1, 64'h300, 0);
    submit(c[16]);
    submit(write_command(6, 1, 64'h400, 0));
    c[17] = compare_command(6, 1, 64'h308, 0);
    submit(c[17]);
    submit(write_command(7, 1, 64'h408, 0));
    c[18] = compare_command(6, 1, 64'h310, 0);
    submit(c[18]);
    submit(compare_command(6, 1, 64'h318, 0));
    submit(pair_write_command(6, 1, 64'h318, 0));

    // lone second half
    c[19] = pair_write_command(6, 1, 64'h320, 0);
    submit(c[19]);
    wait_idle();

    // a first half left alone while the submission port idles, then a plain write
    c[0] = compare_command(6, 1, 64'h340, 1);
    submit(c[0]);
    wait_accepted(c[0]);
    c[1] = write_command(6, 1, 64'h348, 1);
    c[1].offer_cycle = cycle + 500;
    submit(c[1]);
    wait_idle();
    expect_outcome(c[0], ST_MISSING_FUSED, 1'b0);
    expect_outcome(c[1], ST_SUCCESS, 1'b1, 0);

    // partner failing the namespace or length rule, which aborts its compare
    c[20] = compare_command(7, 1, 64'h328, 0);
    submit(c[20]);
    c[21] = make_command(7, 8'h01, 2'b10, 32'h0BAD_0001, 64'h328, 0, 1'b0);
    submit(c[21]);
    c[22] = compare_command(7, 1, 64'h330, 0);
    submit(c[22]);
    c[23] = pair_write_command(7, 1, 64'h330, 64);
    c[23].beats = BEATS_PER_LBA;
    submit(c[23]);
    wait_idle();
    for (int k = 16; k < 20; k++)
      expect_outcome(c[k], ST_MISSING_FUSED, 1'b0);
    expect_outcome(c[20], ST_FUSED_FAILED, 1'b0);
    expect_outcome(c[21], ST_INVALID_NS, 1'b0);
    expect_outcome(c[22], ST_FUSED_FAILED, 1'b0);
    expect_outcome(c[23], ST_INVALID_FIELD, 1'b0);

    // a first half failing the namespace or length rule completes at once, and its partner is aborted
    c[0] = make_command(8, 8'h05, 2'b01, 32'h0BAD_0006, 64'h360, 0, 1'b0);
    c[1] = pair_write_command(8, 1, 64'h360, 0);
    c[2] = compare_command(8, 1, 64'h370, 70);
    c[2].beats = 9;
    c[3] = pair_write_command(8, 1, 64'h370, 0);
    for (int k = 0; k < 4; k++)
      submit(c[k]);
    wait_idle();
    expect_outcome(c[0], ST_INVALID_NS, 1'b0);
    expect_outcome(c[1], ST_FUSED_FAILED, 1'b0);
    expect_outcome(c[2], ST_INVALID_FIELD, 1'b0);
    expect_outcome(c[3], ST_FUSED_FAILED, 1'b0);

    // pairs judged at the last beat of the write half, each half on its own length
    c[0] = compare_command(7, 2, 64'h500, 1);
    c[0].beats = 2 * BEATS_PER_LBA - 1;
    c[1] = pair_write_command(7, 2, 64'h500, 1);
    c[2] = compare_command(8, 2, 64'h510, 1);
    c[3] = pair_write_command(8, 2, 64'h510, 1);
    c[3].beats = 2 * BEATS_PER_LBA + 2;

    // FUA with a length mismatch
    c[4] = fua_command(8, 2, 64'h600, 0);
    c[4].beats = BEATS_PER_LBA + 1;
    c[5] = write_command(8, 2, 64'h608, 0);
    for (int k = 0; k < 6; k++)
      submit(c[k]);
    wait_idle();
    expect_outcome(c[0], ST_DATA_TRANSFER, 1'b0);
    expect_outcome(c[1], ST_FUSED_FAILED, 1'b0);
    expect_outcome(c[2], ST_FUSED_FAILED, 1'b0);
    expect_outcome(c[3], ST_DATA_TRANSFER, 1'b0);
    expect_outcome(c[4], ST_DATA_TRANSFER, 1'b0);
    expect_outcome(c[5], ST_SUCCESS, 1'b1, 0);

    // A write half rejected for a fence when its compare met it keeps that rejection when the fence
    // is cleared before the intake has room to take it. Ten entries waiting for their data hold the
    // write half in the intake, and the second round sets FUA on it.
    set_control(32'h0000_3808);
    for (int round = 0; round < 2; round++) begin
      nwp_command blocker;
      nwp_command waiting [10];
      nwp_command compare;
      nwp_command write_half;

      blocker = write_command(5, 3, 64'(16'h900 + round * 64), 0);
      script(blocker, ST_UNRECOVERED_READ);
      blocker.response_held = 1'b1;
      submit(blocker);
      wait_sent(blocker);
      for (int k = 0; k < 10; k++) begin
        waiting[k] = write_command(10 + k % 2, 1, 64'(16'hA00 + round * 128 + k * 8), 0);
        waiting[k].hold_last = k < 2;
        submit(waiting[k]);
      end
      compare = compare_command(6, 3, 64'(16'hB00 + round * 16), 1);
      write_half = make_command(6, 8'h01, 2'b10, ns_value(3), 64'(16'hB00 + round * 16), 1, round == 1);
      write_half.take_fence_given = 1'b1;
      write_half.take_fence = 1'b1;
      submit(compare);
      submit(write_half);
      wait_accepted(write_half);
      wait_cycles(100);

      // the final status fences NSID 4, then one record leaves and the compare meets its partner
      blocker.response_held = 1'b0;
      wait_fence(3);
      waiting[0].last_cycle = cycle + 2;
      wait_done(compare, 3000);

      // the fence is cleared while the write half waits, then the intake gets room for it
      clear_fence(3);
      waiting[1].last_cycle = cycle + 2;
      wait_idle();
      expect_outcome(compare, ST_FUSED_FAILED, 1'b0);
      expect_outcome(write_half, ST_NS_FENCED, 1'b0);
      expect_outcome(blocker, ST_SUCCESS, 1'b1, 0);
    end
    set_control(CONTROL_DEFAULT);

    check_storage();
    check_idle_registers();
  endtask

  // resends, fences and the namespace table
  task automatic test_retry();
    nwp_command command;
    nwp_command first;
    nwp_command long_write;
    nwp_command held [4];
    nwp_command compare;
    nwp_command write_half;
    logic [31:0] old_nsid;
    logic [31:0] new_nsid;

    configure(CONTROL_DEFAULT, 8);
    u_target.delay_min = 10;
    u_target.delay_max = 100;
    u_target.ready_percent = 90;
    u_host.data_gap_percent = 5;

    // resends up to the last one, which succeeds
    command = write_command(1, 1, 64'h0, 7);
    script(command, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_OTHER, ST_SUCCESS);
    submit(command);
    command = fua_command(1, 1, 64'h40, 0);
    script(command, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR, ST_SUCCESS);
    submit(command);
    wait_idle();
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE after successful last resends");

    // a failed last resend fences the namespace until the ring clears it
    command = write_command(1, 2, 64'h0, 0);
    script(command, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR, ST_PATH_ERROR);
    submit(command);
    wait_idle();
    wait_fence(2);
    submit(write_command(1, 2, 64'h8, 0));
    submit(fua_command(2, 2, 64'h10, 3));
    submit(write_command(2, 1, 64'h80, 0));
    wait_idle();
    expect_register(REG_FENCE, 32'h4, 32'h0000_FFFF, "FENCE with namespace entry 2 fenced");
    clear_fence(2);
    submit(write_command(1, 2, 64'h8, 0));
    wait_idle();

    // a final status fences at once
    command = write_command(3, 3, 64'h0, 0);
    script(command, ST_WRITE_FAULT);
    submit(command);
    wait_idle();
    wait_fence(3);
    clear_fence(3);

    // DR-1, a write overlapping one still being resent waits for it
    first = write_command(4, 4, 64'h40, 7);
    script(first, ST_PATH_ERROR, ST_SUCCESS);
    first.response_delay = 300;
    submit(first);
    wait_done(first);
    command = write_command(4, 4, 64'h44, 7);
    command.response_delay = 5;
    submit(command);
    command = write_command(5, 4, 64'h46, 1);
    command.response_delay = 0;
    submit(command);
    submit(write_command(5, 4, 64'h400, 7));
    wait_idle();
    expect_outcome(first, ST_SUCCESS, 1'b1, 1);
    check_storage();

    // overlapping writes answered out of order, one of them resent
    u_target.delay_min = 0;
    u_target.delay_max = 400;
    for (int i = 0; i < 16; i++) begin
      command = write_command(4 + i % 3, 4, 64'(random_range(0, 47)), random_range(0, 7), i % 4 == 3);
      if (i == 5 || i == 11)
        script(command, ST_PATH_ERROR, ST_SUCCESS);
      submit(command);
    end
    wait_idle();
    check_storage();
    u_target.delay_min = 10;
    u_target.delay_max = 100;

    // DR-8, a namespace fenced while a 32 KB write's data arrives
    command = write_command(6, 5, 64'h0, 0);
    script(command, ST_WRITE_FAULT);
    command.response_delay = 30;
    long_write = write_command(6, 5, 64'h200, 63);
    u_host.data_gap_percent = 50;
    submit(command);
    submit(long_write);
    wait_done(long_write);
    expect_outcome(long_write, ST_NS_FENCED, 1'b0);
    u_host.data_gap_percent = 5;
    if (!(model.fence_set_cycle[5] > long_write.accept_cycle && model.fence_set_cycle[5] < long_write.last_beat_cycle - FENCE_WINDOW))
      fail("bench scenario fault: the fence did not fall inside the 32 KB write's data");
    wait_idle();
    wait_fence(5);
    clear_fence(5);

    // a fused pair fenced during its data completes with 4082h on both halves
    command = write_command(8, 7, 64'h0, 0);
    script(command, ST_WRITE_FAULT);
    command.response_delay = 20;
    compare = compare_command(8, 7, 64'h40, 31);
    write_half = pair_write_command(8, 7, 64'h40, 31);
    u_host.data_gap_percent = 50;
    submit(command);
    submit(compare);
    submit(write_half);
    wait_done(write_half);
    expect_outcome(compare, ST_NS_FENCED, 1'b0);
    expect_outcome(write_half, ST_NS_FENCED, 1'b0);
    u_host.data_gap_percent = 5;
    wait_idle();
    wait_fence(7);
    clear_fence(7);

    // A length mismatch takes precedence over a fence met at the last beat, of a plain write and of
    // either half of a pair. The other half of the pair meets the fence on its own.
    for (int k = 0; k < 3; k++) begin
      command = write_command(8, 7, 64'(16'h100 + k * 8), 0);
      script(command, ST_WRITE_FAULT);
      command.response_delay = 20;
      submit(command);
      u_host.data_gap_percent = 50;
      if (k == 0) begin
        long_write = write_command(8, 7, 64'h200, 31);
        long_write.beats = 32 * BEATS_PER_LBA + 5;
        submit(long_write);
        wait_done(long_write);
        expect_outcome(long_write, ST_DATA_TRANSFER, 1'b0);
      end else begin
        compare = compare_command(8, 7, 64'(16'h200 + k * 64), 15);
        write_half = pair_write_command(8, 7, 64'(16'h200 + k * 64), 15);
        if (k == 1)
          compare.beats = 16 * BEATS_PER_LBA - 3;
        else
          write_half.beats = 16 * BEATS_PER_LBA - 3;
        submit(compare);
        submit(write_half);
        wait_done(write_half);
        expect_outcome(compare, k == 1 ? ST_DATA_TRANSFER : ST_NS_FENCED, 1'b0);
        expect_outcome(write_half, k == 1 ? ST_NS_FENCED : ST_DATA_TRANSFER, 1'b0);
        long_write = write_half;
      end
      if (!(model.fence[7] && model.fence_set_cycle[7] < long_write.last_beat_cycle - FENCE_WINDOW))
        fail("bench scenario fault: the fence did not fall before the last beat of the mismatched command");
      u_host.data_gap_percent = 5;
      wait_idle();
      wait_fence(7);
      clear_fence(7);
    end

    // a fence keeps busy regions, so a write behind an unanswered one still waits
    first = write_command(14, 1, 64'h800, 7);
    first.response_held = 1'b1;
    submit(first);
    wait_sent(first);
    command = write_command(14, 1, 64'h808, 7);
    script(command, ST_WRITE_FAULT);
    submit(command);
    wait_done(command);
    wait_fence(1);
    clear_fence(1);
    held[0] = write_command(14, 1, 64'h800, 7);
    held[0].response_delay = 0;
    submit(held[0]);
    wait_done(held[0]);
    wait_cycles(500);
    if (held[0].forwarded)
      fail($sformatf("%s was forwarded while an earlier write to its region was unanswered", held[0].name()));
    first.response_held = 1'b0;
    wait_idle();
    check_storage();

    // commands waiting behind the guard when their namespace is fenced are not forwarded
    first = write_command(10, 0, 64'h0, 7);
    script(first, ST_WRITE_FAULT);
    first.response_delay = 400;
    submit(first);
    wait_done(first);
    held[0] = write_command(10, 0, 64'h4, 7);
    held[1] = fua_command(11, 0, 64'h2, 0);
    held[2] = compare_command(11, 0, 64'h0, 3);
    held[3] = pair_write_command(11, 0, 64'h0, 3);
    foreach (held[k])
      submit(held[k]);
    wait_idle();
    expect_outcome(held[0], ST_SUCCESS, 1'b0);
    expect_outcome(held[1], ST_NS_FENCED, 1'b0);
    expect_outcome(held[2], ST_NS_FENCED, 1'b0);
    expect_outcome(held[3], ST_NS_FENCED, 1'b0);
    wait_fence(0);
    clear_fence(0);

    // a path error on a fenced namespace is not resent
    command = write_command(12, 0, 64'h100, 0);
    script(command, ST_WRITE_FAULT);
    command.response_delay = 200;
    submit(command);
    held[0] = fua_command(12, 0, 64'h140, 0);
    script(held[0], ST_PATH_ERROR, ST_SUCCESS);
    held[0].response_delay = 400;
    submit(held[0]);
    held[1] = write_command(12, 0, 64'h180, 0);
    script(held[1], ST_PATH_ERROR, ST_SUCCESS);
    held[1].response_delay = 420;
    submit(held[1]);
    compare = compare_command(13, 0, 64'h1C0, 0);
    write_half = pair_write_command(13, 0, 64'h1C0, 0);
    script(compare, ST_PATH_ERROR, ST_SUCCESS);
    script(write_half, ST_PATH_OTHER, ST_SUCCESS);
    compare.response_delay = 440;
    write_half.response_delay = 440;
    submit(compare);
    submit(write_half);
    wait_idle();
    expect_outcome(held[0], ST_PATH_ERROR, 1'b1, 0);
    expect_outcome(held[1], ST_SUCCESS, 1'b1, 0);
    expect_outcome(compare, ST_PATH_ERROR, 1'b1, 0);
    expect_outcome(write_half, ST_PATH_OTHER, 1'b1, 0);
    wait_fence(0);
    clear_fence(0);

    // DR-9, a busy namespace entry is not rewritten
    old_nsid = ns_value(6);
    new_nsid = 32'h0000_0777;
    command = fua_command(7, 6, 64'h0, 0);
    command.response_held = 1'b1;
    submit(command);
    wait_sent(command);
    poll_register(REG_NS_BUSY, 32'h40, 32'h40, "NS_BUSY with a slot on entry 6");
    ring_write(REG_NSID + 16'd6, new_nsid);
    poll_register(REG_NS_REFUSED, 32'h40, 32'h40, "NS_REFUSED after rewriting a busy entry");
    model.ns_refused[6] = 1'b1;
    expect_register(REG_NSID + 16'd6, old_nsid, '1, "NSID entry 6 after a refused write");
    command.response_held = 1'b0;
    wait_idle();
    poll_register(REG_NS_BUSY, 32'h0, 32'h40, "NS_BUSY after the slot was released");

    // still refused while idle but not fenced
    ring_write(REG_NSID + 16'd6, new_nsid);
    wait_cycles(400);
    expect_register(REG_NSID + 16'd6, old_nsid, '1, "NSID entry 6 after a write while valid and not fenced");
    expect_register(REG_NS_REFUSED, 32'h40, 32'h40, "NS_REFUSED after a write while valid and not fenced");

    // accepted once fenced and idle, and the fence stays with the entry
    command = write_command(7, 6, 64'h8, 0);
    script(command, ST_WRITE_FAULT);
    submit(command);
    wait_idle();
    wait_fence(6);
    ring_write(REG_NSID + 16'd6, new_nsid);
    poll_register(REG_NSID + 16'd6, new_nsid, '1, "NSID entry 6 after a write while fenced and idle");
    poll_register(REG_NS_REFUSED, 32'h0, 32'h40, "NS_REFUSED after an accepted write");
    model.nsid_table[6] = new_nsid;
    model.ns_refused[6] = 1'b0;
    wait_cycles(200);
    submit(make_command(7, 8'h01, 2'b00, new_nsid, 64'h10, 0, 1'b0));
    submit(make_command(7, 8'h01, 2'b00, old_nsid, 64'h18, 0, 1'b0));
    wait_idle();
    clear_fence(6);
    submit(make_command(7, 8'h01, 2'b00, new_nsid, 64'h20, 0, 1'b1));
    wait_idle();

    // with two entries holding one NSID, the lower entry is used
    ring_write(REG_NSID + 16'd9, ns_value(1));
    poll_register(REG_NSID + 16'd9, ns_value(1), '1, "NSID entry 9 written with the NSID of entry 1");
    model.nsid_table[9] = ns_value(1);
    wait_cycles(200);
    command = fua_command(7, 1, 64'h28, 0);
    command.response_held = 1'b1;
    submit(command);
    wait_sent(command);
    poll_register(REG_NS_BUSY, 32'h2, 32'h202, "NS_BUSY with a slot on the NSID of entries 1 and 9");
    command.response_held = 1'b0;
    wait_idle();

    check_storage();
    check_idle_registers();
  endtask

  // every intake rule, data drained, and queue numbers without a queue pair
  task automatic test_reject();
    nwp_command c [40];
    nwp_command command;
    logic [14:0] expected [40];
    int count;

    configure(CONTROL_DEFAULT, 8);
    u_target.ready_percent = 90;
    u_host.data_gap_percent = 10;
    u_host.cq_ready_percent = 90;

    command = write_command(1, 7, 64'h0, 0);
    script(command, ST_WRITE_FAULT);
    submit(command);
    wait_idle();
    wait_fence(7);

    // rule 1, queues from NUM_QP to 127 and their doorbells
    for (int k = 0; k < 4; k++) begin
      int queue;
      queue = k == 0 ? NUM_QP : k == 1 ? NUM_QP + 1 : k == 2 ? 100 : 127;
      command = write_command(queue, 1, 64'(queue * 8), k);
      command.skip_doorbell = 1'b1;
      submit(command);
      submit(write_command(k, 1, 64'(1024 + k * 8), 0));
    end
    command = make_command(90, 8'h02, 2'b11, 32'h0BAD_0002, 64'h0, 70, 1'b0);
    command.skip_doorbell = 1'b1;
    submit(command);
    u_host.ring_raw({1'b0, 7'd64, 8'h00, 16'd5});
    u_host.ring_raw({1'b1, 7'd127, 8'h00, 16'd3});
    u_host.ring_raw({1'b0, 7'(NUM_QP + 5), 8'h00, 16'd1});
    u_host.ring_raw({1'b1, 7'd99, 8'h00, 16'd0});

    count = 0;

    // rule 2, reserved FUSE, a compare that is not a first half, and opcodes other than write and compare
    c[count] = make_command(2, 8'h01, 2'b11, ns_value(1), 64'h100, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(2, 8'h02, 2'b00, ns_value(1), 64'h108, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = make_command(2, 8'h05, 2'b00, ns_value(1), 64'h110, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(2, 8'h00, 2'b00, ns_value(1), 64'h118, 1, 1'b1);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = write_command(2, 1, 64'h120, 0);
    expected[count++] = ST_SUCCESS;

    // rule 3, second half without a first
    c[count] = pair_write_command(3, 1, 64'h200, 1);
    expected[count++] = ST_MISSING_FUSED;
    c[count] = write_command(3, 1, 64'h210, 0);
    expected[count++] = ST_SUCCESS;

    // rule 4, unknown NSID and NSID 0
    c[count] = make_command(3, 8'h01, 2'b00, 32'h0001_2345, 64'h220, 0, 1'b0);
    expected[count++] = ST_INVALID_NS;
    c[count] = make_command(3, 8'h01, 2'b00, 32'h0, 64'h228, 0, 1'b1);
    expected[count++] = ST_INVALID_NS;

    // rule 5, over 32 KB, once with all its data and once with a short burst up to tlast
    c[count] = write_command(4, 1, 64'h1000, 64);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = write_command(4, 1, 64'h2000, 300);
    c[count].beats = 3;
    expected[count++] = ST_INVALID_FIELD;
    c[count] = write_command(4, 1, 64'h230, 0);
    expected[count++] = ST_SUCCESS;

    // rule 6, fenced namespace
    c[count] = write_command(5, 7, 64'h240, 2);
    expected[count++] = ST_NS_FENCED;
    c[count] = fua_command(5, 7, 64'h248, 0);
    expected[count++] = ST_NS_FENCED;

    // the first rule that applies decides
    c[count] = make_command(5, 8'h01, 2'b11, 32'h0BAD_0003, 64'h250, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(5, 8'h01, 2'b00, 32'h0BAD_0004, 64'h258, 70, 1'b0);
    c[count].beats = 5;
    expected[count++] = ST_INVALID_NS;
    c[count] = write_command(5, 7, 64'h260, 64);
    c[count].beats = 7;
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(5, 8'h01, 2'b10, 32'h0BAD_0005, 64'h268, 0, 1'b0);
    expected[count++] = ST_MISSING_FUSED;

    // length mismatch, short and long
    c[count] = write_command(6, 1, 64'h300, 1);
    c[count].beats = 2 * BEATS_PER_LBA - 1;
    expected[count++] = ST_DATA_TRANSFER;
    c[count] = write_command(6, 1, 64'h310, 0);
    expected[count++] = ST_SUCCESS;
    c[count] = write_command(6, 1, 64'h320, 0);
    c[count].beats = BEATS_PER_LBA + 5;
    expected[count++] = ST_DATA_TRANSFER;
    c[count] = write_command(6, 1, 64'h330, 0);
    expected[count++] = ST_SUCCESS;
    c[count] = fua_command(6, 1, 64'h340, 2);
    c[count].beats = 1;
    expected[count++] = ST_DATA_TRANSFER;
    c[count] = fua_command(6, 1, 64'h350, 0);
    expected[count++] = ST_SUCCESS;

    for (int k = 0; k < count; k++)
      submit(c[k]);
    wait_idle();
    for (int k = 0; k < count; k++)
      expect_outcome(c[k], expected[k], expected[k] == ST_SUCCESS);

    // an entry on an empty SQ waits inside the block, and a doorbell for queue NUM_QP + 5 must not release it
    u_host.ring_raw({1'b0, 7'(NUM_QP + 5), 8'h00, 16'd1});
    wait_cycles(50);
    command = write_command(5, 1, 64'h900, 0);
    command.skip_doorbell = 1'b1;
    submit(command);
    wait_cycles(400);
    if (command.completed || command.data_done)
      fail($sformatf("%s was handled on an empty SQ (%0d entries taken, SQ tail doorbell %0d); the only doorbell since was for queue %0d",
                     command.name(), command.sq_count - 1, u_host.sq_rung[5], NUM_QP + 5));
    u_host.ring_sq(5, u_host.sq_accepted[5] + (command.accepted ? 0 : 1));
    wait_done(command);
    wait_idle();
    expect_outcome(command, ST_SUCCESS, 1'b1, 0);

    // rule 2 for a write marked as a first half and a compare marked as a second half
    c[0] = make_command(2, 8'h05, 2'b10, ns_value(1), 64'h130, 0, 1'b0);
    submit(c[0]);
    wait_idle();
    expect_outcome(c[0], ST_INVALID_FIELD, 1'b0);
    c[1] = make_command(2, 8'h01, 2'b01, ns_value(1), 64'h128, 0, 1'b0);
    c[2] = write_command(2, 1, 64'h138, 0);
    submit(c[1]);
    submit(c[2]);
    wait_idle();
    expect_outcome(c[1], ST_INVALID_FIELD, 1'b0);
    expect_outcome(c[2], ST_SUCCESS, 1'b1, 0);

    // NVMe codes of the opcode and fused rules, one entry after another on queue 9 with all data sent
    count = 0;
    c[count] = make_command(9, 8'h02, 2'b00, ns_value(1), 64'h700, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = make_command(9, 8'h09, 2'b00, ns_value(1), 64'h708, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = make_command(9, 8'h81, 2'b00, ns_value(1), 64'h710, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = make_command(9, 8'h02, 2'b11, ns_value(1), 64'h718, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;
    c[count] = make_command(9, 8'h09, 2'b10, ns_value(1), 64'h720, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;

    // a compare with an NSID not in the table, then its write half
    c[count] = make_command(9, 8'h05, 2'b01, 32'd777, 64'h728, 0, 1'b0);
    expected[count++] = ST_INVALID_NS;
    c[count] = pair_write_command(9, 1, 64'h728, 0);
    expected[count++] = ST_FUSED_FAILED;

    // a compare, then its write half with an NSID not in the table
    c[count] = compare_command(9, 1, 64'h730, 0);
    expected[count++] = ST_FUSED_FAILED;
    c[count] = make_command(9, 8'h01, 2'b10, 32'd888, 64'h730, 0, 1'b0);
    expected[count++] = ST_INVALID_NS;

    // pairs of NLB 1 with 16 beats on the compare, then on the write half
    c[count] = compare_command(9, 1, 64'h738, 1);
    c[count].beats = BEATS_PER_LBA;
    expected[count++] = ST_DATA_TRANSFER;
    c[count] = pair_write_command(9, 1, 64'h738, 1);
    expected[count++] = ST_FUSED_FAILED;
    c[count] = compare_command(9, 1, 64'h748, 1);
    expected[count++] = ST_FUSED_FAILED;
    c[count] = pair_write_command(9, 1, 64'h748, 1);
    c[count].beats = BEATS_PER_LBA;
    expected[count++] = ST_DATA_TRANSFER;

    // FUSE 11b, a write as a first half and a compare without FUSE 01b keep 0002h
    c[count] = make_command(9, 8'h01, 2'b11, ns_value(1), 64'h758, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(9, 8'h01, 2'b01, ns_value(1), 64'h760, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;
    c[count] = make_command(9, 8'h05, 2'b00, ns_value(1), 64'h768, 0, 1'b0);
    expected[count++] = ST_INVALID_FIELD;

    // a first half followed by another entry, and a second half with no first half, keep 000Ah
    c[count] = compare_command(9, 1, 64'h770, 0);
    expected[count++] = ST_MISSING_FUSED;
    c[count] = write_command(9, 1, 64'h778, 0);
    expected[count++] = ST_SUCCESS;
    c[count] = pair_write_command(9, 1, 64'h780, 0);
    expected[count++] = ST_MISSING_FUSED;
    c[count] = compare_command(9, 1, 64'h788, 0);
    expected[count++] = ST_MISSING_FUSED;
    c[count] = make_command(9, 8'h02, 2'b10, ns_value(1), 64'h788, 0, 1'b0);
    expected[count++] = ST_INVALID_OPCODE;

    // a failed first half aborts only a partner that comes right after it
    c[count] = make_command(9, 8'h05, 2'b01, 32'd777, 64'h790, 0, 1'b0);
    expected[count++] = ST_INVALID_NS;
    c[count] = write_command(9, 1, 64'h798, 0);
    expected[count++] = ST_SUCCESS;
    c[count] = pair_write_command(9, 1, 64'h790, 0);
    expected[count++] = ST_MISSING_FUSED;
    c[count] = make_command(9, 8'h05, 2'b01, ns_value(1), 64'h7A0, 70, 1'b0);
    c[count].beats = 3;
    expected[count++] = ST_INVALID_FIELD;
    c[count] = pair_write_command(10, 1, 64'h7A0, 0);
    expected[count++] = ST_MISSING_FUSED;

    for (int k = 0; k < count; k++)
      submit(c[k]);
    wait_idle();
    for (int k = 0; k < count; k++)
      expect_outcome(c[k], expected[k], expected[k] == ST_SUCCESS);

    check_storage();
    check_idle_registers();
    clear_fence(7);
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE after clearing");
  endtask

  // The write data port's two-beat input register may take up to two beats of a block
  // that has no free buffer block yet.
  task automatic expect_block_wait(nwp_command command, int block_start, string held);
    int taken;
    taken = u_host.wd_current == command ? u_host.wd_beat : command.beats;
    if (taken < block_start || taken > block_start + 2)
      fail($sformatf("%0d beats of %s were accepted while %s; expected %0d to %0d", taken, command.name(), held,
                     block_start, block_start + 2));
  endtask

  // full completion queue, full buffer, all slots, slot limit, and lanes meeting on one queue
  task automatic test_limits();
    nwp_command list [$];
    nwp_command command;
    nwp_command fua;
    nwp_command plain;
    nwp_command extra;
    longint local_latency;
    longint remote_latency;
    longint delta;
    longint start;
    int base;
    nwp_command c_pair [2];

    configure(32'h0000_7F33, 8);
    u_target.delay_min = 10;
    u_target.delay_max = 60;

    // every command slot and every buffer block taken, and four more entries waiting inside the block
    u_target.hold_all = 1'b1;
    for (int i = 0; i < 134; i++) begin
      command = write_command(i % 16, i % 4, 64'((i / 4) * 8), 0);
      list.push_back(command);
      submit(command);
    end
    wait_accepted(list[127]);
    wait_data(list[127]);
    wait_cycles(500);
    for (int i = 128; i < 132; i++) begin
      if (!list[i].accepted)
        fail($sformatf("%s not taken while the four-entry submission queue had room", list[i].name()));
      if (list[i].completed || list[i].forwarded)
        fail($sformatf("%s was handled while all 128 command slots were taken (128 plain writes held for their responses)",
                       list[i].name()));
    end
    if (list[132].accepted)
      fail($sformatf("%s was accepted at cycle %0d with four entries already waiting for a command slot",
                     list[132].name(), list[132].accept_cycle));
    poll_register(REG_STATUS, 32'h0001_0000, 32'h0001_FFFF, "STATUS with every slot and block taken");
    expect_register(REG_NS_BUSY, 32'hF, 32'hFFFF, "NS_BUSY with slots on entries 0 to 3");
    u_target.hold_all = 1'b0;
    wait_idle();
    list.delete();

    // the whole buffer taken by 8 KB writes
    u_target.hold_all = 1'b1;
    for (int i = 0; i < 9; i++) begin
      command = write_command(20 + i % 2, 4 + i % 2, 64'((i / 2) * 16), 15);
      list.push_back(command);
      submit(command);
    end
    wait_data(list[7]);
    wait_accepted(list[8]);
    wait_cycles(500);
    expect_block_wait(list[8], 0, "eight 8 KB writes waiting for their responses held all 128 buffer blocks");
    poll_register(REG_STATUS, 32'h0, 32'h0000_FF00, "STATUS free blocks with the buffer full");
    u_target.hold_all = 1'b0;
    wait_idle();
    list.delete();

    // the buffer running out at the second block of a command
    u_target.hold_all = 1'b1;
    for (int i = 0; i < 9; i++) begin
      command = write_command(22 + i % 2, 4 + i % 2, 64'(16'h400 + (i / 2) * 16), i == 7 ? 14 : 15);
      list.push_back(command);
      submit(command);
    end
    wait_data(list[7]);
    wait_accepted(list[8]);
    wait_cycles(500);
    expect_block_wait(list[8], 16, "127 buffer blocks were held by writes waiting for their responses");
    poll_register(REG_STATUS, 32'h0, 32'h0000_FF00, "STATUS free blocks with the buffer full in mid-command");
    u_target.hold_all = 1'b0;
    wait_idle();
    check_storage();
    list.delete();

    // a full completion queue waits for its head doorbell
    u_host.cq_hold[30] = 1'b1;
    for (int i = 0; i < 10; i++)
      submit(write_command(30, 0, 64'(2000 + i * 8), 0));
    start = cycle;
    while (u_host.cq_posted[30] < 7 && cycle - start < 20000 && errors == 0)
      @(posedge clk);
    wait_cycles(400);
    if (u_host.cq_posted[30] != 7)
      fail($sformatf("queue 30 with an 8-entry CQ and no head doorbell got %0d completions, expected 7",
                     u_host.cq_posted[30]));
    u_host.release_cq(30);
    wait_idle();

    // a CQ left full while its plain writes are answered at once and submissions go on
    u_host.cq_hold[29] = 1'b1;
    u_target.delay_min = 0;
    u_target.delay_max = 0;
    for (int i = 0; i < 150; i++) begin
      command = write_command(29, i % 8, 64'((i / 8) * 8), 0);
      list.push_back(command);
      submit(command);
    end
    start = cycle;
    while (u_host.cq_posted[29] < 7 && cycle - start < 20000 && errors == 0)
      @(posedge clk);
    wait_cycles(3000);
    begin
      int taken;
      taken = 0;
      foreach (list[k])
        taken += list[k].accepted;
      note($sformatf("queue 29 held full: %0d of 150 submissions taken, %0d completions posted", taken,
                     u_host.cq_posted[29]));
      if (u_host.cq_posted[29] != 7)
        fail($sformatf("queue 29 with an 8-entry CQ and no head doorbell got %0d completions, expected 7",
                       u_host.cq_posted[29]));
    end
    u_host.release_cq(29);
    wait_idle();
    list.delete();
    u_target.delay_min = 10;
    u_target.delay_max = 60;

    // Queue 16's CQ full with an error, a remote and a local completion at the heads of their
    // sources, so that no other queue gets a completion and the remote and error completions of
    // other queues back up behind them.
    u_host.cq_hold[16] = 1'b1;
    for (int i = 0; i < 7; i++)
      submit(write_command(16, 0, 64'(16'h2800 + i * 8), 0));
    start = cycle;
    while (u_host.cq_posted[16] < 7 && cycle - start < 20000 && errors == 0)
      @(posedge clk);
    fua = fua_command(16, 1, 64'h2900, 0);
    fua.response_delay = 0;
    submit(fua);
    command = make_command(16, 8'h02, 2'b00, ns_value(1), 64'h2908, 0, 1'b0);
    submit(command);
    plain = write_command(16, 1, 64'h2910, 0);
    submit(plain);
    wait_data(plain);
    while (fua.response_cycle < 0 && cycle - start < 20000 && errors == 0)
      @(posedge clk);
    wait_cycles(50);
    base = u_host.completions;
    for (int i = 0; i < 24; i++) begin
      command = fua_command(24 + i % 6, 1 + i % 3, 64'(16'h2A00 + i * 8), 0);
      command.response_delay = 0;
      list.push_back(command);
      submit(command);
    end
    for (int i = 0; i < 2; i++) begin
      command = compare_command(17, 3, 64'(16'h2C00 + i * 16), 0);
      list.push_back(command);
      submit(command);
      command = pair_write_command(17, 3, 64'(16'h2C00 + i * 16), 0);
      command.response_delay = 0;
      list.push_back(command);
      submit(command);
    end
    for (int i = 0; i < 6; i++) begin
      command = make_command(24 + i, 8'h00, 2'b00, ns_value(2), 64'(16'h2D00 + i * 8), 0, 1'b0);
      list.push_back(command);
      submit(command);
    end
    begin
      bit rx_low;
      int answered;
      rx_low = 1'b0;
      start = cycle;
      while (cycle - start < 3000 && errors == 0) begin
        @(posedge clk);
        if (fab_rx_tready !== 1'b1)
          rx_low = 1'b1;
      end
      answered = 0;
      foreach (list[k])
        answered += list[k].response_cycle >= 0;
      note($sformatf("queue 16 held full: fab_rx_tready %s, %0d of %0d later commands answered by the target",
                     rx_low ? "fell" : "stayed high", answered, list.size()));
    end
    if (u_host.completions != base)
      fail($sformatf("%0d completions were posted while queue 16's full CQ held the head of every completion source",
                     u_host.completions - base));
    u_host.release_cq(16);
    wait_idle();
    foreach (list[k])
      if (!list[k].completed)
        fail($sformatf("%s did not complete after queue 16's CQ was released", list[k].name()));
    list.delete();

    // the per-queue slot limit, for FUA and for plain writes
    set_control(32'h0000_0433);
    for (int kind = 0; kind < 2; kind++) begin
      u_target.hold_all = 1'b1;
      for (int i = 0; i < 5; i++) begin
        command = write_command(31 + kind, 1, 64'(3000 + kind * 256 + i * 8), 0, kind == 0);
        list.push_back(command);
        submit(command);
      end
      wait_accepted(list[3]);
      wait_cycles(500);
      if (list[4].completed || list[4].forwarded)
        fail($sformatf("%s was handled while its queue held its SLOT_LIMIT of 4", list[4].name()));
      u_target.hold_all = 1'b0;
      wait_idle();
      list.delete();
    end

    // the write half of a pair is not held to the slot limit
    set_control(32'h0000_0133);
    c_pair[0] = compare_command(33, 1, 64'h3800, 1);
    c_pair[1] = pair_write_command(33, 1, 64'h3800, 1);
    submit(c_pair[0]);
    submit(c_pair[1]);
    wait_idle();
    expect_outcome(c_pair[0], ST_COMPARE_FAILURE, 1'b1, 0);
    expect_outcome(c_pair[1], ST_FUSED_FAILED, 1'b1, 0);
    set_control(32'h0000_0433);

    // latencies on queue 18, to line the completion sources up
    plain = write_command(18, 2, 64'h4000, 0);
    submit(plain);
    wait_done(plain);
    wait_idle();
    local_latency = plain.cq_valid_cycle - plain.last_beat_cycle;
    fua = fua_command(18, 2, 64'h4008, 0);
    submit(fua);
    wait_done(fua);
    wait_idle();
    remote_latency = fua.cq_valid_cycle - fua.response_cycle;
    delta = local_latency - remote_latency;

    // DR-5, a local and a remote completion on one nearly full CQ in one cycle
    for (int k = 0; k < 8; k++) begin
      int free_entries;
      int fill;
      free_entries = k % 2 == 0 ? 2 : 1;
      fill = 7 - free_entries;
      u_host.cq_hold[18] = 1'b1;
      base = u_host.cq_posted[18];
      for (int i = 0; i < fill; i++)
        submit(write_command(18, 2, 64'(16'h5000 + k * 128 + i * 8), 0));
      start = cycle;
      while (u_host.cq_posted[18] < base + fill && cycle - start < 20000 && errors == 0)
        @(posedge clk);
      fua = fua_command(18, 2, 64'(16'h6000 + k * 16), 0);
      fua.response_held = 1'b1;
      plain = write_command(18, 2, 64'(16'h6008 + k * 16), 0);
      plain.hold_last = 1'b1;
      submit(fua);
      submit(plain);
      wait_sent(fua);
      wait_last_pending(plain);
      start = cycle + 20;
      plain.last_cycle = start;
      fua.response_at = start + delta + (k / 2) - 2;
      fua.response_held = 1'b0;
      if (free_entries == 2) begin
        wait_done(plain);
        wait_done(fua);
      end else begin
        while (!plain.completed && !fua.completed && cycle - start < 2000 && errors == 0)
          @(posedge clk);
        wait_cycles(300);
        if (plain.completed && fua.completed)
          fail("two completions posted to a CQ with one free entry");
        u_host.release_cq(18);
        wait_done(plain);
        wait_done(fua);
      end
      u_host.release_cq(18);
      wait_idle(20000);
    end

    // DR-7, intake, both poster lanes and a CQ head doorbell on one queue in one cycle
    for (int k = -3; k <= 3; k++) begin
      longint target_cycle;
      u_host.cq_hold[19] = 1'b1;
      base = u_host.cq_posted[19];
      submit(write_command(19, 3, 64'(16'h7000 + (k + 3) * 64), 0));
      submit(write_command(19, 3, 64'(16'h7008 + (k + 3) * 64), 0));
      start = cycle;
      while (u_host.cq_posted[19] < base + 2 && cycle - start < 20000 && errors == 0)
        @(posedge clk);
      fua = fua_command(19, 3, 64'(16'h7010 + (k + 3) * 64), 0);
      fua.response_held = 1'b1;
      plain = write_command(19, 3, 64'(16'h7018 + (k + 3) * 64), 0);
      plain.hold_last = 1'b1;
      submit(fua);
      submit(plain);
      wait_sent(fua);
      wait_last_pending(plain);
      start = cycle + 40;
      target_cycle = start + local_latency - 2 + k;
      extra = write_command(19, 3, 64'(16'h7020 + (k + 3) * 64), 0);
      extra.offer_cycle = target_cycle;
      submit(extra);
      wait_cycles(10);
      plain.last_cycle = start;
      fua.response_at = start + delta;
      fua.response_held = 1'b0;
      u_host.release_cq(19, target_cycle);
      wait_done(plain);
      wait_done(fua);
      wait_done(extra);
      wait_idle(20000);
    end

    // the outstanding count of queue 19 came back to zero
    u_target.hold_all = 1'b1;
    for (int i = 0; i < 5; i++) begin
      command = fua_command(19, 3, 64'(16'h8000 + i * 8), 0);
      list.push_back(command);
      submit(command);
    end
    wait_accepted(list[3]);
    wait_cycles(500);
    if (list[4].completed || list[4].forwarded)
      fail($sformatf("%s was handled while queue 19 held its SLOT_LIMIT of 4 after the lane tests", list[4].name()));
    u_target.hold_all = 1'b0;
    wait_idle();

    check_storage();
    check_idle_registers();
  endtask

  // each reset alone in mid-traffic
  task automatic test_reset();
    nwp_command command;
    nwp_command list [$];
    int stale;
    int drops_before;
    int only_window;
    logic [31:0] value;
    string window_names [5];

    // +window=N runs only that one of the core resets dropped at a handshake below
    window_names = '{"", "a response", "a response for a capsule of the previous epoch",
                     "the first header beat of a capsule", "the last beat of a capsule"};
    if (!$value$plusargs("window=%d", only_window))
      only_window = 0;

    configure(32'h0000_0824, 8);
    u_target.delay_min = 30;
    u_target.delay_max = 200;
    u_host.data_gap_percent = 10;

    // a fence that the core reset must keep
    command = write_command(9, 5, 64'h0, 0);
    script(command, ST_WRITE_FAULT);
    submit(command);
    wait_idle();
    wait_fence(5);

    // DR-3, core reset with responses held across it and a capsule cut
    start_traffic(40, 16'h1000);
    u_target.ready_percent = 40;
    while (u_target.capsules < 6 && errors == 0)
      @(posedge clk);
    u_target.hold_all = 1'b1;
    while (!(u_target.live.size() >= 4 && u_target.receiving && u_target.beat >= 3) && errors == 0)
      @(posedge clk);
    drops_before = model.drop_rsp;
    core_reset(12, 1'b1);
    stale = u_target.stale_at_reset;
    if (u_target.cuts != 1)
      fail($sformatf("bench scenario fault: the transport engine saw %0d capsules cut by the core reset, expected one",
                     u_target.cuts));

    // traffic offered from the first cycle after the reset
    for (int i = 0; i < 6; i++)
      submit(write_command(i % 2, i % 4, 64'(16'h3000 + i * 8), i % 3, i % 2 == 1));
    submit(write_command(1, 5, 64'h100, 0));
    wait_cycles(600);
    if (u_target.aborts != 1)
      fail($sformatf("expected one abort beat after the core reset that cut a capsule, saw %0d", u_target.aborts));
    u_target.hold_all = 1'b0;
    u_target.ready_percent = 90;
    wait_idle();
    if (model.drop_rsp - drops_before != stale)
      fail($sformatf("bench: %0d responses dropped after the core reset, %0d capsules were unanswered",
                     model.drop_rsp - drops_before, stale));
    check_idle_registers();

    // ring reset alone in mid-traffic, with the core keeping its configuration
    start_traffic(30, 16'h4000);
    wait_cycles(600);
    ring_reset(6, 1'b1);
    expect_register(REG_CONTROL, 32'h0000_0824, 32'hFFFF_FF7F, "CONTROL after a ring reset");
    for (int n = 0; n < 8; n++)
      expect_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID entry after a ring reset");
    expect_register(REG_FENCE, 32'h20, 32'h0000_FFFF, "FENCE after a ring reset");
    wait_idle();
    check_idle_registers();

    // Core resets whose pin falls after the transport engine has sampled a handshake and before the
    // block's flops take that edge. What the engine saw decides whether the first beat after the
    // reset is an abort beat, and forwarding must resume once every capsule sent before the reset
    // is answered.
    u_target.ready_percent = 70;
    for (int kind = WINDOW_RESPONSE; kind <= WINDOW_LAST_BEAT; kind++) begin
      int aborts_before;
      int cuts_before;
      int capsules_before;
      longint start;
      if (only_window != 0 && only_window != kind)
        continue;
      aborts_before = u_target.aborts;
      cuts_before = u_target.cuts;
      start_traffic(24, 16'h8000 + kind * 1024, 50);
      capsules_before = u_target.capsules;
      while (u_target.capsules < capsules_before + 4 && errors == 0)
        @(posedge clk);

      // responses owed for capsules of the previous epoch, from a core reset of their own
      if (kind == WINDOW_STALE_RESPONSE) begin
        while (u_target.live.size() < 4 && errors == 0)
          @(posedge clk);
        core_reset(6, 1'b0);
        start_traffic(8, 16'h8800, 50);
      end

      core_reset_in_window(kind, 6, window_names[kind]);
      command = fua_command(2, 1, 64'(16'h9000 + kind * 8), 0);
      submit(command);
      for (int i = 0; i < 4; i++)
        submit(write_command(i, i, 64'(16'h9100 + kind * 64 + i * 8), 1));

      // every capsule sent before the reset answered, then forwarding again
      start = cycle;
      while ((u_target.stale_count() > 0 || u_target.expect_abort) && cycle - start < 5000 && errors == 0)
        @(posedge clk);
      start = cycle;
      while (!command.forwarded && cycle - start < 2000 && errors == 0)
        @(posedge clk);
      if (!command.forwarded && errors == 0)
        fail($sformatf("nothing forwarded 2000 cycles after every capsule sent before the core reset at %s was answered; waiting for %s; %s",
                       window_names[kind], model.waiting_for(), state_summary()));
      wait_idle();
      expect_register(REG_DROP_RSP, 32'(model.drop_rsp), '1, $sformatf("DROP_RSP after the core reset at %s", window_names[kind]));
      if (u_target.aborts - aborts_before != u_target.cuts - cuts_before)
        fail($sformatf("%0d abort beats after the core resets of the case at %s, where the transport engine saw %0d capsules cut",
                       u_target.aborts - aborts_before, window_names[kind], u_target.cuts - cuts_before));
    end
    u_target.ready_percent = 90;
    check_idle_registers();

    // Ring resets whose pin falls as the node takes a write of CONTROL, then of an unused NSID entry.
    // Each is served whole or not at all, and the core gets the value.
    ring_write_in_reset(REG_CONTROL, 32'h0000_7F74);
    model.set_control(32'h0000_7F74);
    ring_write_in_reset(REG_NSID + 16'd12, 32'h0BAD_C0DE);
    model.nsid_table[12] = 32'h0BAD_C0DE;
    wait_cycles(300);
    submit(make_command(3, 8'h01, 2'b00, 32'h0BAD_C0DE, 64'h40, 0, 1'b1));
    for (int i = 0; i < 10; i++)
      submit(write_command(4, i % 8, 64'(16'h9800 + i * 8), 0));
    wait_idle();
    set_control(32'h0000_0824);

    // core reset between capsules, then the held CONTROL of 16-entry queues and 8 slots a queue
    core_reset(8, 1'b1);
    for (int i = 0; i < 20; i++)
      submit(write_command(0, 1, 64'(16'h5000 + i * 8), 0));
    wait_idle();
    expect_register(REG_CONTROL, 32'h0000_0824, 32'hFFFF_FF7F, "CONTROL after a core reset");
    u_target.hold_all = 1'b1;
    for (int i = 0; i < 9; i++) begin
      command = fua_command(1, 2, 64'(16'h6000 + i * 8), 0);
      list.push_back(command);
      submit(command);
    end
    wait_accepted(list[7]);
    wait_cycles(500);
    if (list[8].completed || list[8].forwarded)
      fail($sformatf("%s was handled after a core reset while queue 1 held eight FUA writes, with SLOT_LIMIT 8 held in CONTROL",
                     list[8].name()));
    u_target.hold_all = 1'b0;
    wait_idle();

    // two more core resets wrap the epoch, each followed at once by an offered answer
    for (int i = 0; i < 2; i++) begin
      command = fua_command(2, 3, 64'(16'h7000 + i * 8), 0);
      command.response_held = 1'b1;
      submit(command);
      wait_sent(command);
      core_reset(5, 1'b0);
      command = fua_command(2, 3, 64'(16'h7100 + i * 8), 0);
      submit(command);
      wait_idle();
    end

    // responses for a slot not waiting, with a wrong send count, and from another epoch are dropped
    command = fua_command(2, 3, 64'h7200, 0);
    command.response_held = 1'b1;
    submit(command);
    wait_sent(command);
    u_target.inject({4'h0, 2'(model.epoch), 3'd1, 7'(command.slot)}, ST_SUCCESS);
    u_target.inject({4'h0, 2'(model.epoch + 1), 3'd0, 7'(command.slot)}, ST_SUCCESS);
    u_target.inject({4'h0, 2'(model.epoch), 3'd0, 7'(command.slot + 1)}, ST_SUCCESS);
    wait_cycles(200);
    if (command.completed)
      fail($sformatf("%s completed on a response that had to be dropped", command.name()));
    command.response_held = 1'b0;
    wait_idle();
    expect_outcome(command, ST_SUCCESS, 1'b1, 0);

    check_storage();
    check_idle_registers();
    clear_fence(5);
    ring_read(REG_STATUS, value);
  endtask

  // every register on the ring, and DR-2
  task automatic test_config();
    logic [31:0] value;
    logic [63:0] frame;
    logic [63:0] result;
    logic [15:0] unlisted [6];
    logic [15:0] read_only [7];

    // reset values
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONTROL, CONTROL_DEFAULT, '1, "CONTROL reset value");
    expect_register(REG_FENCE, 32'h0, 32'h0000_FFFF, "FENCE reset value");
    expect_register(REG_NS_BUSY, 32'h0, 32'h0000_FFFF, "NS_BUSY reset value");
    expect_register(REG_DROP_SQ, 32'h0, '1, "DROP_SQ reset value");
    expect_register(REG_DROP_DB, 32'h0, '1, "DROP_DB reset value");
    expect_register(REG_DROP_RSP, 32'h0, '1, "DROP_RSP reset value");
    expect_register(REG_NS_REFUSED, 32'h0, 32'h0000_FFFF, "NS_REFUSED reset value");
    expect_register(REG_STATUS, 32'h0001_8080, 32'h0001_FFFF, "STATUS after power-on");
    for (int n = 0; n < NAMESPACES; n++)
      expect_register(REG_NSID + 16'(n), 32'h0, '1, "NSID reset value");

    // addresses that are not listed
    unlisted = '{16'h0009, 16'h000A, 16'h000F, 16'h0020, 16'h0100, 16'hFFFF};
    foreach (unlisted[k]) begin
      frame = {RING_ID, 1'(k % 2), 1'b0, 1'b0, 5'b0, unlisted[k], random32()};
      u_ring.access(frame, result);
      if (result != {frame[63:55], 2'b11, frame[52:0]})
        fail($sformatf("ring frame %h to an unlisted address came back as %h, expected done and error", frame, result));
    end

    // frames for other nodes and frames already served pass unchanged
    for (int k = 0; k < 4; k++) begin
      frame = {random32(), random32()};
      frame[63:56] = k < 2 ? RING_ID + 8'(k + 1) : RING_ID;
      if (k >= 2)
        frame[54] = 1'b1;
      u_ring.access(frame, result);
      if (result != frame)
        fail($sformatf("ring frame %h not addressed to this node changed to %h", frame, result));
    end

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_NS_BUSY, REG_DROP_SQ, REG_DROP_DB, REG_DROP_RSP, REG_NS_REFUSED, REG_STATUS};
    foreach (read_only[k])
      ring_write(read_only[k], 32'hFFFF_FFFF);
    wait_cycles(400);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_register(REG_NS_BUSY, 32'h0, '1, "NS_BUSY after a write");
    expect_register(REG_DROP_SQ, 32'h0, '1, "DROP_SQ after a write");
    expect_register(REG_DROP_DB, 32'h0, '1, "DROP_DB after a write");
    expect_register(REG_DROP_RSP, 32'h0, '1, "DROP_RSP after a write");
    expect_register(REG_NS_REFUSED, 32'h0, '1, "NS_REFUSED after a write");
    expect_register(REG_STATUS, 32'h0001_8080, 32'h0001_FFFF, "STATUS after a write");

    // CONTROL keeps its defined fields, FENCE ignores zeros and idle namespaces, every NSID entry
    ring_write(REG_CONTROL, 32'hFFFF_9F53);
    poll_register(REG_CONTROL, 32'h0000_1F53, 32'hFFFF_FF7F, "CONTROL with reserved bits written");
    ring_write(REG_FENCE, 32'hFFFF_FFFF);
    wait_cycles(300);
    expect_register(REG_FENCE, 32'h0, '1, "FENCE after writing ones with nothing fenced");
    for (int n = 0; n < NAMESPACES; n++)
      ring_write(REG_NSID + 16'(n), 32'h00A0_0000 + 32'(n * 3 + 1));
    for (int n = 0; n < NAMESPACES; n++)
      poll_register(REG_NSID + 16'(n), 32'h00A0_0000 + 32'(n * 3 + 1), '1, "NSID entry written while unused");

    // power-on brings every register back
    power_on_core_first(1000);
    expect_register(REG_CONTROL, CONTROL_DEFAULT, '1, "CONTROL after power-on");
    for (int n = 0; n < NAMESPACES; n++)
      expect_register(REG_NSID + 16'(n), 32'h0, '1, "NSID after power-on");

    // DR-2, ring reset after an odd number of writes
    ring_write(REG_NSID + 16'd0, ns_value(0));
    ring_write(REG_NSID + 16'd1, ns_value(1));
    ring_write(REG_CONTROL, 32'h0000_1033);
    confirm(32'h0000_1033, 2);
    ring_reset(5, 1'b0);
    expect_register(REG_CONTROL, 32'h0000_1033, 32'hFFFF_FF7F, "CONTROL after a ring reset (odd writes)");
    expect_register(REG_NSID + 16'd0, ns_value(0), '1, "NSID 0 after a ring reset (odd writes)");
    expect_register(REG_NSID + 16'd1, ns_value(1), '1, "NSID 1 after a ring reset (odd writes)");
    wait_cycles(300);
    for (int i = 0; i < 10; i++)
      submit(write_command(3, i % 2, 64'(i * 8), 0));
    wait_idle();

    // ring reset after an even number of writes
    ring_write(REG_NSID + 16'd2, ns_value(2));
    ring_write(REG_NSID + 16'd3, ns_value(3));
    confirm(32'h0000_1033, 4);
    ring_reset(5, 1'b0);
    for (int n = 0; n < 4; n++)
      expect_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID after a ring reset (even writes)");
    wait_cycles(300);
    for (int i = 0; i < 10; i++)
      submit(write_command(4, i % 4, 64'(16'h100 + i * 8), 0));
    wait_idle();

    // core reset after an odd number of writes
    ring_write(REG_NSID + 16'd4, ns_value(4));
    confirm(32'h0000_1033, 5);
    core_reset(10, 1'b1);
    wait_cycles(300);
    expect_register(REG_CONTROL, 32'h0000_1033, 32'hFFFF_FF7F, "CONTROL after a core reset (odd writes)");
    for (int n = 0; n < 5; n++)
      expect_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID after a core reset (odd writes)");
    for (int i = 0; i < 10; i++)
      submit(write_command(5, i % 5, 64'(16'h200 + i * 8), 0));
    wait_idle();

    // core reset after an even number of writes
    ring_write(REG_NSID + 16'd5, ns_value(5));
    ring_write(REG_NSID + 16'd6, ns_value(6));
    confirm(32'h0000_1033, 7);
    core_reset(10, 1'b1);
    wait_cycles(300);
    for (int n = 0; n < 7; n++)
      expect_register(REG_NSID + 16'(n), ns_value(n), '1, "NSID after a core reset (even writes)");
    for (int i = 0; i < 10; i++)
      submit(write_command(6, i % 7, 64'(16'h300 + i * 8), 0));
    wait_idle();

    // a reset that follows a write at once
    ring_write(REG_NSID + 16'd7, ns_value(7));
    ring_reset(5, 1'b0);
    poll_register(REG_NSID + 16'd7, ns_value(7), '1, "NSID 7 written just before a ring reset");
    model.nsid_table[7] = ns_value(7);
    wait_cycles(300);
    submit(write_command(7, 7, 64'h400, 0));
    wait_idle();
    ring_write(REG_NSID + 16'd8, ns_value(8));
    core_reset(10, 1'b0);
    poll_register(REG_NSID + 16'd8, ns_value(8), '1, "NSID 8 written just before a core reset");
    model.nsid_table[8] = ns_value(8);
    wait_cycles(300);
    submit(write_command(7, 8, 64'h408, 0));
    wait_idle();
    check_idle_registers();

    // QSIZE_LOG2 below 2 gives 4-entry queues and above 8 gives 256-entry queues
    set_control(32'h0000_1031);
    for (int i = 0; i < 14; i++)
      submit(write_command(9, i % 4, 64'(16'h500 + i * 8), 0, i % 3 == 0));
    wait_idle();
    set_control(32'h0000_103D);
    for (int i = 0; i < 270; i++)
      submit(write_command(10, i % 4, 64'(16'h600 + i * 8), 0));
    wait_idle();
    check_idle_registers();

    // power-on again, after which the core runs on the defaults and rejects every write
    power_on_ring_first();
    expect_register(REG_NSID + 16'd0, 32'h0, '1, "NSID 0 after the second power-on");
    submit(write_command(3, 0, 64'h0, 0));
    wait_idle();
    check_idle_registers();
    ring_read(REG_ID, value);
  endtask

  // random mix of every command kind and answer, with back-pressure everywhere
  task automatic test_random();
    nwp_command list [$];
    nwp_command command;
    int queues [6];
    longint hold_until [6];
    int count;
    logic [31:0] control;
    longint start;

    control = chance(50) ? 32'h0000_0C24 : 32'h0000_3826;
    configure(control, 8);
    for (int k = 0; k < 6; k++)
      queues[k] = random_range(0, NUM_QP - 1);
    u_target.ready_percent = 70;
    u_target.delay_min = 0;
    u_target.delay_max = 300;
    u_host.data_gap_percent = 15;
    u_host.cq_ready_percent = 75;
    u_host.submit_gap_max = 6;
    u_host.doorbell_gap_max = 3;
    u_ring.filler_percent = 40;
    count = 160;

    for (int i = 0; i < count; i++) begin
      int pick;
      int queue;
      int nsidx;
      logic [63:0] slba;
      int nlb;
      pick = random_range(0, 99);
      queue = queues[random_range(0, 5)];
      nsidx = random_range(0, 7);
      slba = 64'(random_range(0, 255));
      nlb = random_range(0, 15);
      if (pick < 55) begin
        command = write_command(queue, nsidx, slba, nlb);
        if (chance(12))
          script(command, ST_PATH_ERROR, chance(50) ? ST_PATH_OTHER : ST_SUCCESS);
        submit(command);
        list.push_back(command);
      end else if (pick < 70) begin
        command = fua_command(queue, nsidx, slba, nlb);
        if (chance(10))
          script(command, ST_PATH_ERROR);
        else if (chance(10))
          script(command, ST_WRITE_FAULT);
        submit(command);
        list.push_back(command);
      end else if (pick < 80) begin
        nwp_command compare;
        nwp_command write_half;
        compare = compare_command(queue, nsidx, slba, nlb);
        foreach (list[k])
          if (list[k].nsid == compare.nsid && list[k].slba == slba && list[k].nlb == compare.nlb && list[k].opcode == 8'h01)
            compare.data_source = list[k].data_source;
        write_half = pair_write_command(queue, nsidx, slba, nlb);
        if (chance(15)) begin
          script(compare, ST_PATH_ERROR, ST_AUTO);
          script(write_half, ST_PATH_ERROR, ST_AUTO);
        end
        submit(compare);
        submit(write_half);
        list.push_back(write_half);
      end else if (pick < 87) begin
        case (random_range(0, 3))
          0: command = make_command(queue, 8'h02, 2'b00, ns_value(nsidx), slba, nlb, 1'b0);
          1: command = pair_write_command(queue, nsidx, slba, nlb);
          2: command = make_command(queue, 8'h01, 2'b00, 32'h0BAD_0000 + 32'(i), slba, nlb, 1'b0);
          default: begin
            command = write_command(queue, nsidx, slba, random_range(64, 250));
            command.beats = random_range(1, 40);
          end
        endcase
        submit(command);
      end else if (pick < 92) begin
        command = write_command(queue, nsidx, slba, nlb, chance(30));
        command.beats = chance(50) ? random_range(1, command.beats - 1) : command.beats + random_range(1, 20);
        if (command.beats < 1)
          command.beats = 1;
        submit(command);
      end else if (pick < 96) begin
        submit(compare_command(queue, nsidx, slba, nlb));
        command = write_command(queue, nsidx, 64'(random_range(256, 511)), nlb);
        submit(command);
        list.push_back(command);
      end else begin
        command = write_command(random_range(NUM_QP, 127), nsidx, slba, nlb);
        command.skip_doorbell = 1'b1;
        submit(command);
        if (chance(50))
          u_host.ring_raw({1'(random_range(0, 1)), 7'(random_range(NUM_QP, 127)), 8'h00, 16'(random_range(0, 255))});
      end
    end

    // completion queues held now and then, never for long, since a held CQ stops its whole source
    start = cycle;
    while (!all_idle() && cycle - start < 60000 && errors == 0) begin
      wait_cycles(100);
      for (int k = 0; k < 6; k++)
        if (u_host.cq_hold[queues[k]] && cycle >= hold_until[k])
          u_host.release_cq(queues[k]);
      if (chance(8)) begin
        int k;
        k = random_range(0, 5);
        if (!u_host.cq_hold[queues[k]]) begin
          u_host.cq_hold[queues[k]] = 1'b1;
          hold_until[k] = cycle + random_range(200, 1500);
        end
      end
    end
    for (int k = 0; k < 6; k++)
      if (u_host.cq_hold[queues[k]])
        u_host.release_cq(queues[k]);
    u_ring.filler_percent = 20;
    wait_idle();
    check_storage();
    check_idle_registers();
  endtask

  // Every command slot through resends, reuse, drops at the forwarding head and bursts of
  // responses, then every busy region of every namespace entry
  task automatic test_slots();
    nwp_command list [$];
    nwp_command command;
    nwp_command refill;
    nwp_command blocker;
    nwp_command pool [SLOTS];
    nwp_command first [REGIONS];
    nwp_command second [REGIONS];
    longint start;

    configure(32'h0000_7F38, 16);
    u_target.delay_min = 60;
    u_target.delay_max = 240;

    // A pool of held FUA writes takes every slot. Each step answers one of them, sends a write
    // through the one free slot with one resend, and refills that slot with a new held FUA
    // write, so every slot is taken again right after its own resend.
    for (int j = 0; j < SLOTS; j++) begin
      pool[j] = fua_command(j % 16, j / 64, 64'((j % 64) * 8), 0);
      pool[j].response_held = 1'b1;
      pool[j].response_delay = 0;
      submit(pool[j]);
    end
    wait_sent(pool[SLOTS - 1]);
    for (int j = 0; j < SLOTS; j++) begin
      pool[j].response_held = 1'b0;
      command = write_command(16 + j % 16, 2, 64'((j % 64) * 8), 0);
      script(command, ST_PATH_ERROR, ST_SUCCESS);
      command.response_delay = 0;
      submit(command);
      refill = fua_command(32 + j % 2, 3 + j / 64, 64'((j % 64) * 8), 0);
      refill.response_held = 1'b1;
      refill.response_delay = 0;
      submit(refill);
      list.push_back(refill);
      wait_sent(refill);
      expect_outcome(command, ST_SUCCESS, 1'b1, 1);
    end
    foreach (list[k])
      list[k].response_held = 1'b0;
    wait_idle();
    foreach (list[k])
      expect_outcome(list[k], ST_SUCCESS, 1'b1, 0);
    list.delete();
    check_idle_registers();

    // FUA writes queued behind a write whose final error fences their namespace are never
    // forwarded and complete with 4082h, one in every slot but the blocking write's
    blocker = write_command(0, 10, 64'h9000, 0);
    script(blocker, ST_WRITE_FAULT);
    blocker.response_held = 1'b1;
    submit(blocker);
    for (int j = 0; j < 127; j++) begin
      command = fua_command(1 + j % 15, 10, 64'h9000 + 64'(j % 8), 0);
      list.push_back(command);
      submit(command);
    end
    wait_data(list[126]);
    wait_cycles(100);
    blocker.response_held = 1'b0;
    wait_idle();
    expect_outcome(blocker, ST_SUCCESS, 1'b1, 0);
    foreach (list[k])
      expect_outcome(list[k], ST_NS_FENCED, 1'b0);
    list.delete();
    wait_fence(10);
    clear_fence(10);

    // Eight-block writes are answered first, so that freeing their blocks backs up the slot
    // releases. The one-block writes are then answered one a cycle in falling slot order, and
    // each newly answered slot is the lowest one waiting for its release.
    for (int round = 0; round < 4; round++) begin
      u_target.hold_all = 1'b1;
      for (int j = 0; j < 72; j++) begin
        command = write_command(j % 16, 6 + j % 2, 64'(16'hA000 + round * 512 + (j / 2) * 8), j % 9 == round ? 7 : 0);
        list.push_back(command);
        submit(command);
      end
      start = cycle;
      while (u_target.live.size() < 72 && cycle - start < 20000 && errors == 0)
        @(posedge clk);
      start = cycle + 10;
      foreach (list[k]) begin
        int rank;
        rank = 0;
        foreach (list[m])
          if (list[k].nlb == 0 && (list[m].nlb != 0 || list[m].slot > list[k].slot))
            rank++;
        list[k].response_at = start + rank;
      end
      u_target.hold_all = 1'b0;
      wait_idle();
      list.delete();
    end
    check_idle_registers();

    // A write to each region of each namespace entry waits while an earlier write to that
    // region is unanswered. Answers come one region at a time, so each waiting write reaches
    // the head of the forwarding order while its own region alone is busy.
    for (int n = 0; n < NAMESPACES; n++) begin
      for (int r = 0; r < REGIONS; r++) begin
        first[r] = write_command(r % 16, n, 64'(r * 8), 0);
        first[r].response_held = 1'b1;
        first[r].response_delay = 0;
        submit(first[r]);
      end
      for (int r = 0; r < REGIONS; r++) begin
        second[r] = write_command(16 + r % 16, n, 64'(r * 8 + 4), 0);
        second[r].response_delay = 0;
        submit(second[r]);
      end
      wait_data(second[REGIONS - 1]);
      for (int r = 0; r < REGIONS; r++) begin
        start = cycle;
        while (r > 0 && u_target.receiving_command == second[r - 1] && cycle - start < 2000 && errors == 0)
          @(posedge clk);
        wait_cycles(12);
        first[r].response_held = 1'b0;
        while (!second[r].forwarded && cycle - start < 2000 && errors == 0)
          @(posedge clk);
      end
      wait_idle();
    end

    check_storage();
    check_idle_registers();
  endtask

  // Every response arrives a second time two cycles after the first, while its slot is being
  // released, and every copy must be dropped and counted in DROP_RSP. 160 commands pass through
  // every slot at least once.
  task automatic test_duplicates();
    nwp_command command;

    configure(CONTROL_DEFAULT, 4);
    u_target.ready_percent = 100;
    u_target.hold_all = 1'b0;
    u_target.release_gap = 0;
    u_target.delay_min = 0;
    u_target.delay_max = 60;
    u_target.duplicate_gap = 2;
    for (int i = 0; i < 160; i++) begin
      if (i % 10 == 9) begin
        submit(compare_command(i % 4, i % 4, 64'(i * 8), 0));
        submit(pair_write_command(i % 4, i % 4, 64'(i * 8), 0));
      end else begin
        command = write_command(i % 4, i % 4, 64'(i * 8), random_range(0, 3), chance(50));
        submit(command);
      end
    end

    wait_idle();
    u_target.duplicate_gap = 0;
    note($sformatf("%0d responses dropped", model.drop_rsp));
    check_storage();
    check_idle_registers();
  endtask

  // run control
  string test_name = "workload";
  string then_name = "";
  int seed = 1;
  longint watchdog_cycles = 200000;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s); first: %s", errors, first_error);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    seed_random(seed);
    model = new();
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "latency": watchdog_cycles = 40000;
      "random": watchdog_cycles = 100000;
      "slots": watchdog_cycles = 300000;
      default: watchdog_cycles = 150000;
    endcase
    if (then_name != "")
      watchdog_cycles += 60000;
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "fused": test_fused();
      "retry": test_retry();
      "reject": test_reject();
      "limits": test_limits();
      "reset": test_reset();
      "config": test_config();
      "random": test_random();
      "slots": test_slots();
      "duplicates": test_duplicates();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // The sign-off allows twelve runs, so a later test can follow in the same run from a new
    // power-on.
    if (then_name != "" && errors == 0) begin
      power_on();
      case (then_name)
        "duplicates": test_duplicates();
        default: fail($sformatf("unknown test '%s'", then_name));
      endcase
    end
    note($sformatf("%0d cycles, %0d submissions, %0d completions, %0d capsules", cycle, u_host.submissions,
                   u_host.completions, u_target.capsules));
    if (slot_checker_bound) begin
      note($sformatf("slot invariants: %0d takes, %0d dones, %0d response decisions, %0d partner reads checked",
                     slot_take_checks, slot_done_checks, slot_decision_checks, slot_partner_checks));
    end
    finish_run();
  end

  // watchdog, stall detector and early stop
  longint last_transfer_cycle = 0;

  always @(posedge clk) begin
    if ((host_sq_tvalid && host_sq_tready) || (host_wd_tvalid && host_wd_tready) || (host_cq_tvalid && host_cq_tready) || (fab_tx_tvalid && fab_tx_tready) || (fab_rx_tvalid && fab_rx_tready)
        || all_idle())
      last_transfer_cycle = cycle;
    if (cycle - last_transfer_cycle > 10000 && errors == 0) begin
      fail($sformatf("no submission, data, completion, capsule or response for 10000 cycles with work outstanding; waiting for %s; %s",
                     model.waiting_for(), state_summary()));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles; waiting for %s; %s", watchdog_cycles,
                     model.waiting_for(), state_summary()));
      finish_run();
    end
    if (errors >= 5 || (errors > 0 && cycle > first_error_cycle + 300))
      finish_run();
  end

endmodule
