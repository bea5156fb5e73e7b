// Transmit ingress
module tx_ingress
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  // Fabric stream
  input  logic                    s_tx_tvalid,
  output logic                    s_tx_tready,
  input  logic [127:0]            s_tx_tdata,
  input  logic [15:0]             s_tx_tkeep,
  input  logic                    s_tx_tlast,
  input  logic [CHANNEL_BITS-1:0] s_tx_tdest,

  // Free list
  input  logic                    free_valid,
  input  logic [BLOCK_BITS-1:0]   free_block,
  output logic                    alloc,

  // Bank write port
  output logic                    bank_write_valid,
  output logic [2:0]              bank_write_bank,
  output logic [7:0]              bank_write_address,
  output logic [127:0]            bank_write_data,
  input  logic                    bank_write_accept,

  // Queue
  output logic                    enqueue_valid,
  output logic [CHANNEL_BITS-1:0] enqueue_channel,
  output logic [BLOCK_BITS-1:0]   enqueue_block,
  output block_meta_t             enqueue_meta,

  // Grants, for the credit return
  input  logic                    grant_valid,
  input  logic [CHANNEL_BITS-1:0] grant_channel,

  // Configuration commands
  output logic                    cfg_command_valid,
  output logic [127:0]            cfg_command_data,
  input  logic                    cfg_credit_return,

  // Fabric credits
  output logic                    credit_valid,
  output logic [CHANNEL_BITS-1:0] credit_channel
);

  localparam int DATA_CHANNELS = CHANNELS - 1;
  localparam int POOL_UNITS    = BLOCKS - DATA_CHANNELS - 4;
  localparam int POOL_BITS     = $clog2(BLOCKS + 1);

  // Input buffer of two beats behind the registered ready
  logic [1:0]                   buffer_valid;
  logic [1:0][127:0]            buffer_data;
  logic [1:0][15:0]             buffer_keep;
  logic [1:0]                   buffer_last;
  logic [1:0][CHANNEL_BITS-1:0] buffer_dest;
  logic                         take;
  logic                         consume;
  logic                         head_empties;

  assign take         = s_tx_tvalid & s_tx_tready;
  assign head_empties = consume | ~buffer_valid[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= '0;
      s_tx_tready  <= 1'b1;
    end else begin
      if (head_empties) begin
        buffer_valid[0] <= buffer_valid[1] | take;
        buffer_valid[1] <= buffer_valid[1] & take;
      end else begin
        buffer_valid[1] <= buffer_valid[1] | take;
      end
      s_tx_tready <= head_empties | ~(buffer_valid[1] | take);
    end
  end

  // Move beats through the buffer
  always_ff @(posedge clock) begin
    if (head_empties) begin
      if (buffer_valid[1]) begin
        buffer_data[0] <= buffer_data[1];
        buffer_keep[0] <= buffer_keep[1];
        buffer_last[0] <= buffer_last[1];
        buffer_dest[0] <= buffer_dest[1];
      end else begin
        buffer_data[0] <= s_tx_tdata;
        buffer_keep[0] <= s_tx_tkeep;
        buffer_last[0] <= s_tx_tlast;
        buffer_dest[0] <= s_tx_tdest;
      end
    end
    if (take && (buffer_valid[1] || !head_empties)) begin
      buffer_data[1] <= s_tx_tdata;
      buffer_keep[1] <= s_tx_tkeep;
      buffer_last[1] <= s_tx_tlast;
      buffer_dest[1] <= s_tx_tdest;
    end
  end

  // Open segment
  logic                    segment_open;
  logic [CHANNEL_BITS-1:0] segment_channel;
  logic [BLOCK_BITS-1:0]   segment_block;
  logic [3:0]              segment_beats;
  logic                    segment_sop;
  logic [DATA_CHANNELS-1:0] in_packet;

  // Classify the head beat
  logic                    head_valid;
  logic [CHANNEL_BITS-1:0] head_dest;
  logic                    head_config;
  logic                    head_data;
  logic                    head_continues;
  logic                    head_starts;
  logic                    head_closes_other;
  logic                    head_packet_open;

  assign head_valid        = buffer_valid[0];
  assign head_dest         = buffer_dest[0];
  assign head_config       = (head_dest == CHANNEL_BITS'(CONFIG_CHANNEL));
  assign head_data         = (head_dest < CHANNEL_BITS'(CONFIG_CHANNEL));
  assign head_continues    = segment_open & (segment_channel == head_dest);
  assign head_starts       = head_data & ~segment_open;
  assign head_closes_other = segment_open & ~head_continues & (head_data | head_config);

  always_comb begin
    head_packet_open = 1'b0;
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      if (head_dest == CHANNEL_BITS'(c))
        head_packet_open = in_packet[c];
    end
  end

  // Decide what the head beat does this cycle
  logic request_free;
  logic do_close;
  logic do_write;
  logic do_config;
  logic do_drop;

  assign do_close  = head_valid & head_closes_other & request_free;
  assign do_write  = head_valid & head_data & ~head_closes_other & request_free & (head_continues | free_valid);
  assign do_config = head_valid & head_config & ~segment_open;
  assign do_drop   = head_valid & ~head_data & ~head_config;
  assign consume   = do_write | do_config | do_drop;
  assign alloc     = do_write & head_starts;

  // Place the beat in its block
  logic [3:0]            beat_index;
  logic [BLOCK_BITS-1:0] beat_block;
  logic                  beat_ends;
  logic                  beat_sop;
  logic [3:0]            keep_count;

  assign beat_index = head_continues ? segment_beats : 4'd0;
  assign beat_block = head_continues ? segment_block : free_block;
  assign beat_ends  = buffer_last[0] | (beat_index == 4'd15);
  assign beat_sop   = head_continues ? segment_sop : ~head_packet_open;

  // Count valid bytes from the highest kept byte
  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 16; i++) begin
      if (buffer_keep[0][i])
        keep_count = 4'(i + 1);
    end
  end

  // Track segments and packets
  always_ff @(posedge clock) begin
    if (reset) begin
      segment_open <= 1'b0;
      in_packet    <= '0;
    end else if (do_close) begin
      segment_open <= 1'b0;
    end else if (do_write) begin
      segment_open <= ~beat_ends;
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        if (head_dest == CHANNEL_BITS'(c))
          in_packet[c] <= ~buffer_last[0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (do_write) begin
      segment_channel <= head_dest;
      segment_block   <= beat_block;
      segment_beats   <= beat_index + 1'b1;
      segment_sop     <= beat_sop;
    end
  end

  // Write request, held while it loses to a bank read
  logic                    request_write;
  logic                    request_enqueue;
  logic [2:0]              request_bank;
  logic [7:0]              request_address;
  logic [127:0]            request_data;
  logic [CHANNEL_BITS-1:0] request_channel;
  logic [BLOCK_BITS-1:0]   request_block;
  block_meta_t             request_meta;

  assign request_free = ~request_write | bank_write_accept;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_write   <= 1'b0;
      request_enqueue <= 1'b0;
    end else if (request_free) begin
      request_write   <= do_write;
      request_enqueue <= do_close | (do_write & beat_ends);
    end
  end

  always_ff @(posedge clock) begin
    if (do_write) begin
      request_bank    <= beat_index[2:0];
      request_address <= {beat_block, beat_index[3]};
      request_data    <= buffer_data[0];
    end
    if (do_close) begin
      request_channel         <= segment_channel;
      request_block           <= segment_block;
      request_meta.beats      <= {1'b0, segment_beats};
      request_meta.sop        <= segment_sop;
      request_meta.eop        <= 1'b0;
      request_meta.last_bytes <= 4'd0;
    end else if (do_write && beat_ends) begin
      request_channel         <= head_dest;
      request_block           <= beat_block;
      request_meta.beats      <= {1'b0, beat_index} + 5'd1;
      request_meta.sop        <= beat_sop;
      request_meta.eop        <= buffer_last[0];
      request_meta.last_bytes <= buffer_last[0] ? keep_count : 4'd0;
    end
  end

  assign bank_write_valid   = request_write;
  assign bank_write_bank    = request_bank;
  assign bank_write_address = request_address;
  assign bank_write_data    = request_data;

  // Enqueue once the last write of the block is in its bank
  always_ff @(posedge clock) begin
    if (reset)
      enqueue_valid <= 1'b0;
    else
      enqueue_valid <= request_enqueue & request_free;
  end

  always_ff @(posedge clock) begin
    if (request_enqueue && request_free) begin
      enqueue_channel <= request_channel;
      enqueue_block   <= request_block;
      enqueue_meta    <= request_meta;
    end
  end

  // Pass configuration commands on
  always_ff @(posedge clock) begin
    if (reset)
      cfg_command_valid <= 1'b0;
    else
      cfg_command_valid <= do_config;
  end

  always_ff @(posedge clock) begin
    if (do_config)
      cfg_command_data <= buffer_data[0];
  end

  // Register credit events
  logic                    start_valid;
  logic [CHANNEL_BITS-1:0] start_channel;
  logic                    granted;
  logic [CHANNEL_BITS-1:0] granted_channel;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_valid <= 1'b0;
      granted     <= 1'b0;
    end else begin
      start_valid <= alloc;
      granted     <= grant_valid;
    end
  end

  always_ff @(posedge clock) begin
    start_channel   <= head_dest;
    granted_channel <= grant_channel;
  end

  // Credit state per data channel
  logic [DATA_CHANNELS-1:0][1:0] committed;
  logic [DATA_CHANNELS-1:0]      borrowed;
  logic [DATA_CHANNELS-1:0][1:0] waiting_count;
  logic [DATA_CHANNELS-1:0]      waiting;
  logic [POOL_BITS-1:0]          pool;
  logic                          pool_empty;
  logic [2:0]                    config_waiting;

  // Look up the granted and the starting channel
  logic granted_committed;
  logic start_borrowed_before;

  always_comb begin
    granted_committed     = 1'b0;
    start_borrowed_before = 1'b0;
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      if (granted_channel == CHANNEL_BITS'(c))
        granted_committed = (committed[c] != 2'd0);
      if (start_channel == CHANNEL_BITS'(c))
        start_borrowed_before = borrowed[c];
    end
  end

  // Return a granted unit to its channel or to the pool
  logic grant_returns;
  logic grant_to_pool;
  logic pool_ready;

  assign grant_returns = granted & ~granted_committed;
  assign grant_to_pool = granted & granted_committed;
  assign pool_ready    = ~pool_empty | grant_to_pool;

  // Top up a channel that starts a segment
  logic start_borrowed;
  logic top_up;

  assign start_borrowed = start_borrowed_before & ~(grant_to_pool & (granted_channel == start_channel));
  assign top_up         = start_valid & ~start_borrowed & pool_ready;

  // Pick the lowest waiting channel in two levels
  localparam int GROUPS = (DATA_CHANNELS + 7) / 8;

  logic [GROUPS*8-1:0]     waiting_padded;
  logic [GROUPS-1:0]       group_waiting;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS*8-1:0]     member_first;
  logic [GROUPS*8-1:0]     waiting_pick;
  logic                    any_waiting;
  logic [CHANNEL_BITS-1:0] waiting_channel;

  always_comb begin
    for (int c = 0; c < DATA_CHANNELS; c++)
      waiting[c] = (waiting_count[c] != 2'd0);
  end

  assign waiting_padded = (GROUPS*8)'(waiting);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_waiting[g] = |waiting_padded[g*8 +: 8];
      for (int i = 0; i < 8; i++)
        member_first[g*8 + i] = waiting_padded[g*8 + i] & ~|(waiting_padded[g*8 +: 8] & 8'((9'd1 << i) - 9'd1));
    end
    for (int g = 0; g < GROUPS; g++)
      group_first[g] = group_waiting[g] & ~|(group_waiting & GROUPS'((1 << g) - 1));
    for (int c = 0; c < GROUPS*8; c++)
      waiting_pick[c] = group_first[c / 8] & member_first[c];
  end

  always_comb begin
    waiting_channel = '0;
    for (int c = 0; c < GROUPS*8; c++) begin
      if (waiting_pick[c])
        waiting_channel = waiting_channel | CHANNEL_BITS'(c);
    end
  end

  assign any_waiting = |group_waiting;

  // Give free cycles to top-ups and initial credits, then to configuration credits
  logic port_free;
  logic send_config;
  logic send_data;

  assign port_free   = ~grant_returns;
  assign send_data   = port_free & any_waiting;
  assign send_config = port_free & ~any_waiting & (config_waiting != 3'd0);

  // Drive the credit port
  always_ff @(posedge clock) begin
    if (reset)
      credit_valid <= 1'b0;
    else
      credit_valid <= grant_returns | send_config | send_data;
  end

  always_ff @(posedge clock) begin
    if (grant_returns)
      credit_channel <= granted_channel;
    else if (send_config)
      credit_channel <= CHANNEL_BITS'(CONFIG_CHANNEL);
    else
      credit_channel <= waiting_channel;
  end

  // Update the credit state of each data channel
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        committed[c]     <= 2'd1;
        waiting_count[c] <= 2'd1;
      end
      borrowed <= '0;
    end else begin
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        logic       returned;
        logic       spent;
        logic       topped;
        logic       sent;
        logic [2:0] committed_next;

        returned = grant_returns & (granted_channel == CHANNEL_BITS'(c));
        spent    = start_valid & (start_channel == CHANNEL_BITS'(c)) & (committed[c] != 2'd0);
        topped   = top_up & (start_channel == CHANNEL_BITS'(c));
        sent     = send_data & waiting_pick[c];

        committed_next = 3'(committed[c]) + 3'(returned) + 3'(topped) - 3'(spent);
        committed[c]   <= committed_next[2] ? 2'd3 : committed_next[1:0];

        if (topped && !sent && waiting_count[c] != 2'd3)
          waiting_count[c] <= waiting_count[c] + 2'd1;
        else if (sent && !topped)
          waiting_count[c] <= waiting_count[c] - 2'd1;

        if (topped)
          borrowed[c] <= 1'b1;
        else if (grant_to_pool && granted_channel == CHANNEL_BITS'(c))
          borrowed[c] <= 1'b0;
      end
    end
  end

  // Update the pool and the configuration credits
  always_ff @(posedge clock) begin
    if (reset) begin
      pool           <= POOL_BITS'(POOL_UNITS);
      pool_empty     <= (POOL_UNITS == 0);
      config_waiting <= 3'd4;
    end else begin
      if (grant_to_pool && !top_up) begin
        pool       <= pool + 1'b1;
        pool_empty <= 1'b0;
      end else if (top_up && !grant_to_pool) begin
        pool       <= pool - 1'b1;
        pool_empty <= (pool == POOL_BITS'(1));
      end

      if (cfg_credit_return && !send_config)
        config_waiting <= config_waiting + 3'd1;
      else if (send_config && !cfg_credit_return)
        config_waiting <= config_waiting - 3'd1;
    end
  end

endmodule
