// Write path
// Data beats are taken in the order of the accepted submissions, whose records arrive on the
// data-order FIFO, and written to the staging buffer with a new 512-byte block at every 16-beat
// boundary. At a command's last beat the length is checked and the fence bit read again, and the
// outcome goes to the slot table as a done record and, for a plain write or an error, to the poster as
// a local completion. Released chains are walked back into the free-block FIFO one block a cycle.
module nwp_write_path
  import nwp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  config_loaded,
  input  logic [NAMESPACES-1:0] fence,

  input  logic                  host_wd_tvalid,
  output logic                  host_wd_tready,
  input  logic [255:0]          host_wd_tdata,
  input  logic                  host_wd_tlast,

  input  logic                  order_valid,
  input  order_t                order_data,
  output logic                  order_ready,

  output logic                  buffer_write_valid,
  output logic [BANK_W-1:0]     buffer_write_bank,
  output logic [ROW_W-1:0]      buffer_write_row,
  output logic [255:0]          buffer_write_data,
  input  logic                  buffer_write_ready,

  output logic                  local_valid,
  output completion_t           local_data,
  input  logic                  local_ready,

  output logic                  done_valid,
  output logic [SLOT_W-1:0]     done_slot,
  output logic [BLOCK_W-1:0]    done_first_block,
  output logic [BLOCK_W-1:0]    done_blocks,
  output logic                  done_forward,

  input  logic [BLOCK_W-1:0]    link_read_block,
  output logic [BLOCK_W-1:0]    link_read_next,

  input  logic                  release_valid,
  input  logic [BLOCK_W-1:0]    release_first_block,
  input  logic [BLOCK_W-1:0]    release_blocks,
  output logic                  release_ready,

  output logic [7:0]            free_blocks
);

  localparam int ORDER_DEPTH = 8;
  localparam int LOCAL_DEPTH = 4;
  localparam int CHAIN_DEPTH = 4;

  // port register and skid register
  logic         ready_q;
  logic         port_take;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_take;
  logic         beat_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [255:0] skid_data;
  logic         skid_last;

  assign host_wd_tready = ready_q && rst_n;
  assign port_take = host_wd_tvalid && host_wd_tready;
  assign beat_free = !beat_valid || beat_take;
  assign skid_valid_next = !beat_free && (skid_valid || port_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid || port_take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The data registers load whenever they are free, whatever the port offers, so the handshake
  // drives only the valid flags and not 514 enables from the port.
  always_ff @(posedge clk) begin
    if (beat_free && skid_valid) begin
      beat_data <= skid_data;
      beat_last <= skid_last;
    end else if (beat_free) begin
      beat_data <= host_wd_tdata;
      beat_last <= host_wd_tlast;
    end
    if (!skid_valid) begin
      skid_data <= host_wd_tdata;
      skid_last <= host_wd_tlast;
    end
  end

  // commands whose last beat has not reached the port
  logic       order_push;
  logic [3:0] orders_open;
  logic [3:0] orders_open_next;

  assign order_push = order_valid && order_ready;
  assign orders_open_next = orders_open + 4'(order_push) - 4'(port_take && host_wd_tlast);

  // A beat is taken only when its command's record is in, and only when the skid register is free
  // for it, so the ready can come from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orders_open <= '0;
      ready_q <= 1'b0;
    end else begin
      orders_open <= orders_open_next;
      ready_q <= config_loaded && !skid_valid_next && orders_open_next != '0;
    end
  end

  // data-order FIFO
  order_t     order_memory [ORDER_DEPTH];
  logic [2:0] order_write_pointer;
  logic [2:0] order_read_pointer;
  logic [3:0] order_count;
  logic       order_pop;

  order_t     command;
  logic       command_valid;
  logic       command_end;

  assign order_ready = rst_n && order_count != 4'(ORDER_DEPTH);
  assign order_pop = order_count != '0 && (!command_valid || command_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
      command_valid <= 1'b0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 3'd1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 3'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(order_pop);
      if (order_pop) begin
        command_valid <= 1'b1;
      end else if (command_end) begin
        command_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_memory[order_write_pointer] <= order_data;
    end
    if (order_pop) begin
      command <= order_memory[order_read_pointer];
    end
  end

  // beat decode
  logic               spare_valid;
  logic [BLOCK_W-1:0] spare_block;
  logic [9:0]         beat_index;
  logic               overrun;
  logic [BLOCK_W-1:0] current_block;
  logic [BLOCK_W-1:0] first_block;
  logic               slot_command;
  logic               write_beat;
  logic               boundary;
  logic               need_block;
  logic               final_beat;
  logic               event_room;
  logic               beat_ready;
  logic               block_take;

  assign slot_command = command.kind != KIND_DRAIN;
  assign write_beat = command_valid && slot_command && !overrun;
  assign boundary = beat_index[3:0] == 4'd0;
  assign need_block = write_beat && boundary;
  assign final_beat = beat_index == {command.nlb, 4'hF};

  // The last beat of a slot-holding command waits for room in the completion stage.
  assign beat_ready = beat_valid && command_valid
                   && (!need_block || spare_valid)
                   && (!(beat_last && slot_command) || event_room);

  assign buffer_write_valid = beat_ready && write_beat && rst_n;
  assign buffer_write_bank = beat_index[2:0];
  assign buffer_write_row = {boundary ? spare_block : current_block, beat_index[3]};
  assign buffer_write_data = beat_data;

  assign beat_take = beat_ready && (!write_beat || buffer_write_ready);
  assign command_end = beat_take && beat_last;
  assign block_take = beat_take && need_block;

  // command progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      overrun <= 1'b0;
    end else if (command_end) begin
      beat_index <= '0;
      overrun <= 1'b0;
    end else if (beat_take && write_beat) begin
      beat_index <= beat_index + 10'd1;
      if (final_beat) begin
        overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      current_block <= spare_block;
    end
    if (block_take && beat_index == '0) begin
      first_block <= spare_block;
    end
  end

  // link table
  logic [BLOCK_W-1:0] link_table [BLOCKS];
  logic               walk_valid;
  logic [BLOCK_W-1:0] walk_block;

  always_ff @(posedge clk) begin
    if (block_take && beat_index != '0) begin
      link_table[current_block] <= spare_block;
    end
  end

  assign link_read_next = link_table[link_read_block];

  // last beat outcome
  logic               length_bad;
  logic               fenced;
  logic [BLOCK_W-1:0] chain_first;
  logic [BLOCK_W-1:0] chain_blocks;
  logic               compare_end;
  logic               event_load;

  assign length_bad = overrun || !final_beat;
  assign fenced = fence[command.nsidx];
  assign chain_first = (write_beat && beat_index == '0) ? spare_block : first_block;
  assign chain_blocks = write_beat ? BLOCK_W'(beat_index[9:4]) + BLOCK_W'(1) : BLOCK_W'(command.nlb) + BLOCK_W'(1);
  assign compare_end = command_end && command.kind == KIND_COMPARE;
  assign event_load = command_end && slot_command && command.kind != KIND_COMPARE;

  // compare half of a fused pair, held until its write half ends
  logic [SLOT_W-1:0]  held_slot;
  logic [QID_W-1:0]   held_queue;
  logic [15:0]        held_cid;
  logic [NS_W-1:0]    held_nsidx;
  logic [BLOCK_W-1:0] held_first;
  logic [BLOCK_W-1:0] held_blocks;
  logic               held_length_bad;

  always_ff @(posedge clk) begin
    if (compare_end) begin
      held_slot <= command.slot;
      held_queue <= command.queue;
      held_cid <= command.cid;
      held_nsidx <= command.nsidx;
      held_first <= chain_first;
      held_blocks <= chain_blocks;
      held_length_bad <= length_bad;
    end
  end

  // completion stage
  logic               event_valid;
  logic               event_pair;
  logic               event_step;
  logic               event_local;
  logic               event_error;
  logic [14:0]        event_status;
  logic [14:0]        event_compare_status;
  logic [SLOT_W-1:0]  event_slot;
  logic [QID_W-1:0]   event_queue;
  logic [15:0]        event_cid;
  logic [BLOCK_W-1:0] event_first;
  logic [BLOCK_W-1:0] event_blocks;
  logic               pair_length_bad;
  logic               pair_fenced;
  logic               event_error_next;
  logic [14:0]        event_status_next;
  logic [14:0]        compare_status_next;
  logic               compare_step;
  logic               local_push;
  completion_t        local_entry;
  logic [2:0]         local_count;

  assign pair_length_bad = length_bad || (command.kind == KIND_FUSED_WRITE && held_length_bad);
  assign pair_fenced = fenced || (command.kind == KIND_FUSED_WRITE && fence[held_nsidx]);
  assign event_error_next = pair_length_bad || pair_fenced;

  // Each half of a pair is judged on its own, and a half that passes takes the other's failure.
  always_comb begin
    if (length_bad) begin
      event_status_next = STATUS_DATA_TRANSFER;
    end else if (fenced) begin
      event_status_next = STATUS_NS_FENCED;
    end else begin
      event_status_next = STATUS_FUSED_FAILED;
    end
    if (held_length_bad) begin
      compare_status_next = STATUS_DATA_TRANSFER;
    end else if (fence[held_nsidx]) begin
      compare_status_next = STATUS_NS_FENCED;
    end else begin
      compare_status_next = STATUS_FUSED_FAILED;
    end
  end

  // A fused pair takes two cycles here and may post two completions, so a new outcome is taken only
  // with two free local entries beyond the one that may be posted in this cycle.
  assign event_room = !(event_valid && event_pair && !event_step) && local_count <= 3'(LOCAL_DEPTH - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_step <= 1'b0;
    end else if (event_load) begin
      event_valid <= 1'b1;
      event_step <= 1'b0;
    end else if (event_valid && event_pair && !event_step) begin
      event_step <= 1'b1;
    end else begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      event_pair <= command.kind == KIND_FUSED_WRITE;
      event_local <= command.kind == KIND_PLAIN || event_error_next;
      event_error <= event_error_next;
      event_status <= event_error_next ? event_status_next : STATUS_SUCCESS;
      event_compare_status <= event_error_next ? compare_status_next : STATUS_SUCCESS;
      event_slot <= command.slot;
      event_queue <= command.queue;
      event_cid <= command.cid;
      event_first <= chain_first;
      event_blocks <= chain_blocks;
    end
  end

  assign compare_step = event_pair && !event_step;
  assign local_push = event_valid && event_local;

  always_comb begin
    if (compare_step) begin
      local_entry.queue = held_queue;
      local_entry.cid = held_cid;
    end else begin
      local_entry.queue = event_queue;
      local_entry.cid = event_cid;
    end
    local_entry.status = compare_step ? event_compare_status : event_status;
  end

  // done records
  logic done_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      done_slot <= compare_step ? held_slot : event_slot;
      done_first_block <= compare_step ? held_first : event_first;
      done_blocks <= compare_step ? held_blocks : event_blocks;
      done_forward <= !event_error;
    end
  end

  assign done_valid = done_valid_q && rst_n;

  // local completion FIFO
  completion_t local_memory [LOCAL_DEPTH];
  logic [1:0]  local_write_pointer;
  logic [1:0]  local_read_pointer;
  logic        local_pop;

  assign local_valid = local_count != '0 && rst_n;
  assign local_data = local_memory[local_read_pointer];
  assign local_pop = local_valid && local_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_pointer <= '0;
      local_read_pointer <= '0;
      local_count <= '0;
    end else begin
      if (local_push) begin
        local_write_pointer <= local_write_pointer + 2'd1;
      end
      if (local_pop) begin
        local_read_pointer <= local_read_pointer + 2'd1;
      end
      local_count <= local_count + 3'(local_push) - 3'(local_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (local_push) begin
      local_memory[local_write_pointer] <= local_entry;
    end
  end

  // free blocks
  // Blocks are first handed out in order from a counter, so the FIFO needs no initial contents; it
  // holds only blocks that came back.
  logic [BLOCK_W-1:0] free_memory [BLOCKS];
  logic [BLOCK_W-1:0] free_write_pointer;
  logic [BLOCK_W-1:0] free_read_pointer;
  logic [7:0]         free_fifo_count;
  logic [7:0]         fresh_count;
  logic               fresh_left;
  logic               free_push;
  logic               free_pop;
  logic [7:0]         free_count;

  assign fresh_left = !fresh_count[7];
  assign free_pop = !spare_valid && !fresh_left && free_fifo_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      fresh_count <= '0;
      free_write_pointer <= '0;
      free_read_pointer <= '0;
      free_fifo_count <= '0;
      free_count <= 8'(BLOCKS);
    end else begin
      if (block_take) begin
        spare_valid <= 1'b0;
      end else if (!spare_valid && (fresh_left || free_fifo_count != '0)) begin
        spare_valid <= 1'b1;
      end
      if (!spare_valid && fresh_left) begin
        fresh_count <= fresh_count + 8'd1;
      end
      if (free_push) begin
        free_write_pointer <= free_write_pointer + BLOCK_W'(1);
      end
      if (free_pop) begin
        free_read_pointer <= free_read_pointer + BLOCK_W'(1);
      end
      free_fifo_count <= free_fifo_count + 8'(free_push) - 8'(free_pop);
      free_count <= free_count + 8'(free_push) - 8'(block_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid && fresh_left) begin
      spare_block <= fresh_count[BLOCK_W-1:0];
    end else if (free_pop) begin
      spare_block <= free_memory[free_read_pointer];
    end
    if (free_push) begin
      free_memory[free_write_pointer] <= walk_block;
    end
  end

  assign free_blocks = free_count;

  // released chains
  logic [BLOCK_W-1:0] chain_first_memory [CHAIN_DEPTH];
  logic [BLOCK_W-1:0] chain_blocks_memory [CHAIN_DEPTH];
  logic [1:0]         chain_write_pointer;
  logic [1:0]         chain_read_pointer;
  logic [2:0]         chain_count;
  logic               chain_push;
  logic               chain_pop;
  logic [BLOCK_W-1:0] walk_remaining;
  logic               walk_last;

  assign release_ready = rst_n && chain_count != 3'(CHAIN_DEPTH);
  assign chain_push = release_valid && release_ready;
  assign walk_last = walk_remaining <= BLOCK_W'(1);
  assign chain_pop = chain_count != '0 && (!walk_valid || walk_last);
  assign free_push = walk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_write_pointer <= '0;
      chain_read_pointer <= '0;
      chain_count <= '0;
      walk_valid <= 1'b0;
    end else begin
      if (chain_push) begin
        chain_write_pointer <= chain_write_pointer + 2'd1;
      end
      if (chain_pop) begin
        chain_read_pointer <= chain_read_pointer + 2'd1;
      end
      chain_count <= chain_count + 3'(chain_push) - 3'(chain_pop);
      if (chain_pop) begin
        walk_valid <= 1'b1;
      end else if (walk_last) begin
        walk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_push) begin
      chain_first_memory[chain_write_pointer] <= release_first_block;
      chain_blocks_memory[chain_write_pointer] <= release_blocks;
    end
    if (chain_pop) begin
      walk_block <= chain_first_memory[chain_read_pointer];
      walk_remaining <= chain_blocks_memory[chain_read_pointer];
    end else if (walk_valid) begin
      walk_block <= link_table[walk_block];
      walk_remaining <= walk_remaining - BLOCK_W'(1);
    end
  end

endmodule
