`timescale 1ns/1ps
// Fabric transport engine and remote target, which runs capsules on its storage and answers in any order
module nwp_target_model
  import nwp_tb_pkg::*;
(
  input  logic         clk,

  input  logic         fab_tx_tvalid,
  output logic         fab_tx_tready,
  input  logic [255:0] fab_tx_tdata,
  input  logic         fab_tx_tlast,
  input  logic [1:0]   fab_tx_tuser,

  output logic         fab_rx_tvalid,
  input  logic         fab_rx_tready,
  output logic [127:0] fab_rx_tdata
);

  // knobs
  int ready_percent = 100;
  bit stall = 1'b0;
  int delay_min = 20;
  int delay_max = 80;
  bit hold_all = 1'b0;
  int release_gap = 0;
  int duplicate_gap = 0;

  // capsule being received
  nwp_capsule current = null;
  bit receiving = 1'b0;
  nwp_command receiving_command = null;
  int beat = 0;
  int total_beats = 0;
  logic [255:0] header_low = '0;
  logic [63:0] busy_then [NAMESPACES];
  bit expect_abort = 1'b0;
  nwp_capsule cut_capsule = null;
  bit first_after_reset = 1'b0;

  // capsules whose first beat was taken and whose response was not yet accepted
  nwp_capsule live [$];
  nwp_capsule responses [$];
  nwp_capsule rx_current = null;
  bit rx_busy = 1'b0;
  bit rx_owed = 1'b0;
  bit rx_stale = 1'b0;
  int rx_gap = 0;

  // a second copy of the response just accepted, which the engine owes no capsule
  nwp_capsule duplicate = null;
  int duplicate_wait = 0;

  // counts
  longint data_beats = 0;
  int capsules = 0;
  int aborts = 0;
  int cuts = 0;
  int stale_at_reset = 0;
  nwp_capsule last_capsule = null;

  // the remote target's storage, by NSID, LBA and beat
  logic [255:0] storage [longint];

  initial begin
    fab_tx_tready = 1'b0;
    fab_rx_tvalid = 1'b0;
    fab_rx_tdata = '0;
    for (int n = 0; n < NAMESPACES; n++)
      busy_then[n] = '0;
  end

  function automatic longint storage_key(logic [31:0] nsid, logic [63:0] lba, int beat_in_lba);
    return (longint'(nsid[11:0]) << 52) | (longint'(lba[47:0]) << 4) | longint'(beat_in_lba);
  endfunction

  function automatic logic [255:0] read_storage(logic [31:0] nsid, logic [63:0] lba, int beat_in_lba);
    longint key;
    key = storage_key(nsid, lba, beat_in_lba);
    if (storage.exists(key))
      return storage[key];
    return '0;
  endfunction

  function automatic int stale_count();
    int count;
    count = 0;
    foreach (live[k])
      if (live[k].stale)
        count++;
    return count;
  endfunction

  // a core reset cuts the capsule in flight, and every answer still owed becomes stale
  function automatic void core_reset();
    stale_at_reset = live.size();
    foreach (live[k])
      live[k].stale = 1'b1;
    if (rx_current != null)
      rx_stale = rx_current.stale;
    foreach (responses[k])
      if (!responses[k].eligible) begin
        responses[k].eligible = 1'b1;
        responses[k].ready_cycle = cycle + random_range(delay_min, delay_max);
      end
    last_capsule = null;
    if (current != null) begin
      current.cut = 1'b1;
      cut_capsule = current;
      expect_abort = 1'b1;
      cuts++;
      current = null;
      receiving = 1'b0;
      receiving_command = null;
    end
    first_after_reset = 1'b1;
  endfunction

  function automatic void power_on();
    live.delete();
    responses.delete();
    duplicate = null;
    current = null;
    receiving = 1'b0;
    receiving_command = null;
    rx_current = null;
    rx_busy = 1'b0;
    expect_abort = 1'b0;
    cut_capsule = null;
    first_after_reset = 1'b0;
  endfunction

  // a response the engine owes no capsule, for the drop counter
  function automatic void inject(logic [15:0] tag, logic [14:0] status);
    nwp_capsule capsule;
    capsule = new();
    capsule.epoch = model.epoch;
    capsule.tag = tag;
    capsule.injected = 1'b1;
    capsule.complete = 1'b1;
    capsule.eligible = 1'b1;
    capsule.executed = 1'b1;
    capsule.status = status;
    capsule.ready_cycle = cycle;
    responses.push_back(capsule);
  endfunction

  function automatic int response_delay(nwp_command command);
    if (command != null && command.response_delay >= 0)
      return command.response_delay;
    return random_range(delay_min, delay_max);
  endfunction

  function automatic void schedule(nwp_capsule capsule);
    nwp_command command;
    command = capsule.command;
    capsule.complete = 1'b1;
    if (command != null && command.first_half && !capsule.stale) begin
      last_capsule = capsule;
      responses.push_back(capsule);
      return;
    end
    if (command != null && command.second_half && last_capsule != null && last_capsule.command == command.partner) begin
      capsule.partner = last_capsule;
      last_capsule.partner = capsule;
      last_capsule.eligible = 1'b1;
      last_capsule.ready_cycle = cycle + response_delay(command.partner);
    end
    capsule.eligible = 1'b1;
    capsule.ready_cycle = cycle + response_delay(command);
    responses.push_back(capsule);
  endfunction

  // the target runs a command when it answers it
  function automatic logic [14:0] scripted(nwp_capsule capsule);
    nwp_command command;
    command = capsule.command;
    if (capsule.send < command.script.size())
      return command.script[capsule.send];
    return command.first_half || command.second_half ? ST_AUTO : ST_SUCCESS;
  endfunction

  function automatic void write_storage(nwp_command command);
    for (int l = 0; l <= int'(command.nlb); l++)
      for (int b = 0; b < BEATS_PER_LBA; b++)
        storage[storage_key(command.nsid, command.slba + 64'(l), b)] = data_beat(command.data_source, l * BEATS_PER_LBA + b);
    model.executed.push_back(command);
  endfunction

  function automatic bit compare_storage(nwp_command command);
    for (int l = 0; l <= int'(command.nlb); l++)
      for (int b = 0; b < BEATS_PER_LBA; b++)
        if (read_storage(command.nsid, command.slba + 64'(l), b) != data_beat(command.data_source, l * BEATS_PER_LBA + b))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void execute(nwp_capsule capsule);
    nwp_capsule compare;
    nwp_capsule write_half;
    logic [14:0] compare_status;
    logic [14:0] write_status;

    if (capsule.executed)
      return;
    capsule.executed = 1'b1;
    if (capsule.command == null || capsule.cut) begin
      capsule.status = ST_PATH_ERROR;
      return;
    end

    if ((capsule.command.first_half || capsule.command.second_half) && capsule.partner != null) begin
      compare = capsule.command.first_half ? capsule : capsule.partner;
      write_half = compare.partner;
      compare.executed = 1'b1;
      write_half.executed = 1'b1;
      compare_status = scripted(compare);
      write_status = scripted(write_half);
      if (compare_status == ST_AUTO)
        compare_status = compare_storage(compare.command) ? ST_SUCCESS : ST_COMPARE_FAILURE;
      if (write_status == ST_AUTO)
        write_status = compare_status == ST_SUCCESS ? ST_SUCCESS : ST_FUSED_FAILED;
      if (compare_status == ST_SUCCESS && write_status == ST_SUCCESS)
        write_storage(write_half.command);
      compare.status = compare_status;
      write_half.status = write_status;
      return;
    end

    // a fused half without its partner was cut off by a core reset, and is not run
    if (capsule.command.first_half || capsule.command.second_half) begin
      capsule.status = ST_PATH_ERROR;
      return;
    end
    capsule.status = scripted(capsule);
    if (capsule.status == ST_AUTO)
      capsule.status = ST_SUCCESS;
    if (capsule.status == ST_SUCCESS)
      write_storage(capsule.command);
  endfunction

  // capsule beats
  always @(posedge clk) begin
    if (!core_in_reset && fab_tx_tvalid === 1'b1 && fab_tx_tready)
      take_beat();
    fab_tx_tready <= !stall && (ready_percent >= 100 || chance(ready_percent));
  end

  function automatic void take_beat();
    nwp_command command;

    if (current == null) begin
      if (fab_tx_tuser == 2'b10) begin
        if (!expect_abort)
          fail("abort beat from the block, but no capsule was cut by a core reset");
        if (fab_tx_tlast !== 1'b1 || fab_tx_tdata != 0)
          fail($sformatf("abort beat must have tlast 1 and zero data, saw tlast %b", fab_tx_tlast));
        aborts++;
        if (cut_capsule != null) begin
          cut_capsule.ready_cycle = cycle + random_range(delay_min, delay_max);
          cut_capsule.eligible = 1'b1;
          responses.push_back(cut_capsule);
        end
        cut_capsule = null;
        expect_abort = 1'b0;
        first_after_reset = 1'b0;
        return;
      end
      if (expect_abort) begin
        fail($sformatf("first capsule beat after a core reset that cut a capsule (tag %4h) must be an abort beat, saw tuser %b",
                       cut_capsule.tag, fab_tx_tuser));
        expect_abort = 1'b0;
      end
      first_after_reset = 1'b0;
      if (fab_tx_tuser != 2'b01)
        fail($sformatf("first beat of a capsule must have tuser 01b, saw %b", fab_tx_tuser));
      if (fab_tx_tlast === 1'b1)
        fail("first beat of a capsule has tlast set");
      if (stale_count() > 0)
        fail($sformatf("capsule started while %0d capsules sent before the core reset are unanswered", stale_count()));
      current = new();
      current.tag = fab_tx_tdata[31:16];
      current.send = int'(fab_tx_tdata[25:23]);
      current.epoch = model.epoch;
      current.start_cycle = cycle;
      header_low = fab_tx_tdata;
      for (int n = 0; n < NAMESPACES; n++)
        busy_then[n] = model.busy[n];
      live.push_back(current);
      receiving = 1'b1;
      capsules++;
      beat = 1;
      total_beats = 0;
      return;
    end

    if (fab_tx_tuser != 2'b00)
      fail($sformatf("capsule beat %0d has tuser %b, expected 00b", beat, fab_tx_tuser));
    if (beat == 1) begin
      command = model.capsule_header({fab_tx_tdata, header_low}, busy_then);
      current.command = command;
      receiving_command = command;
      total_beats = command != null ? 2 + command.expected_beats() : 0;
    end else begin
      data_beats++;
      command = current.command;
      if (command != null && beat < total_beats && fab_tx_tdata != data_beat(command.data_source, beat - 2))
        fail($sformatf("capsule data beat %0d of %s differs from the host's data", beat - 2, command.name()));
    end
    if (total_beats > 0 && (fab_tx_tlast === 1'b1) != (beat == total_beats - 1))
      fail($sformatf("capsule of %s: tlast %b on beat %0d of %0d", current.command.name(), fab_tx_tlast, beat, total_beats));
    beat++;
    if (fab_tx_tlast === 1'b1 || (total_beats > 0 && beat >= total_beats)) begin
      schedule(current);
      current = null;
      receiving = 1'b0;
      receiving_command = null;
    end
  endfunction

  // responses, in any order
  always @(posedge clk) begin
    if (rx_current != null && !core_in_reset && fab_rx_tready === 1'b1) begin
      foreach (live[k])
        if (live[k] == rx_current) begin
          live.delete(k);
          break;
        end
      model.response(rx_current, rx_current.status);
      if (duplicate_gap > 0 && !rx_current.injected && !rx_current.stale)
        copy_response(rx_current);
      rx_current = null;
      rx_busy = 1'b0;
      fab_rx_tvalid <= 1'b0;
      rx_gap = release_gap;
    end
    if (rx_current == null) begin
      if (rx_gap > 0)
        rx_gap--;
      else
        offer_response();
    end
  end

  // The copy is offered alone, so that it is accepted duplicate_gap cycles after the original.
  function automatic void copy_response(nwp_capsule original);
    duplicate = new();
    duplicate.epoch = original.epoch;
    duplicate.tag = original.tag;
    duplicate.send = original.send;
    duplicate.injected = 1'b1;
    duplicate.complete = 1'b1;
    duplicate.eligible = 1'b1;
    duplicate.executed = 1'b1;
    duplicate.status = original.status;
    duplicate_wait = duplicate_gap;
  endfunction

  function automatic void offer_response();
    int choices [$];
    int pick;
    logic [127:0] data;
    if (duplicate != null) begin
      duplicate_wait--;
      if (duplicate_wait > 0)
        return;
      rx_current = duplicate;
      duplicate = null;
      rx_busy = 1'b1;
      rx_owed = 1'b0;
      rx_stale = 1'b0;
      data = {random32(), random32(), random32(), random32()};
      data[127:113] = rx_current.status;
      data[111:96] = rx_current.tag;
      fab_rx_tvalid <= 1'b1;
      fab_rx_tdata <= data;
      return;
    end
    foreach (responses[k]) begin
      nwp_capsule capsule;
      nwp_command command;
      capsule = responses[k];
      command = capsule.command;
      if (!capsule.eligible)
        continue;
      if (hold_all && !capsule.injected)
        continue;
      if (command != null && command.response_held && !capsule.stale)
        continue;
      if (command != null && command.response_at >= 0 && !capsule.stale) begin
        if (cycle >= command.response_at - 1)
          choices.push_back(k);
        continue;
      end
      if (capsule.ready_cycle <= cycle)
        choices.push_back(k);
    end
    if (choices.size() == 0)
      return;
    // scheduled answers go first, earliest first
    pick = choices[random_range(0, choices.size() - 1)];
    foreach (choices[k]) begin
      nwp_command command;
      nwp_command chosen;
      command = responses[choices[k]].command;
      chosen = responses[pick].command;
      if (command != null && command.response_at >= 0
          && (chosen == null || chosen.response_at < 0 || command.response_at < chosen.response_at))
        pick = choices[k];
    end
    rx_current = responses[pick];
    rx_busy = 1'b1;
    rx_owed = !rx_current.injected;
    rx_stale = rx_current.stale;
    responses.delete(pick);
    execute(rx_current);
    data = {random32(), random32(), random32(), random32()};
    data[127:113] = rx_current.status;
    data[111:96] = rx_current.tag;
    fab_rx_tvalid <= 1'b1;
    fab_rx_tdata <= data;
  endfunction

endmodule
