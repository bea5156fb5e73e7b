// Receive lane decoder
module rx_lane
  import ilkn_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 restart,
  input  logic [11:0]          metaframe_length,
  input  logic [3:0]           write_pointer,
  input  logic                 write_active,
  input  logic [255:0]         entries,
  output logic [3:0]           read_pointer,
  output logic                 read_active,
  output logic                 word_valid,
  output logic [63:0]          word,
  output logic [2:0]           word_kind,
  output logic                 word_locked,
  output logic                 frame_locked,
  output logic                 crc32_error,
  output logic                 xoff_valid,
  output logic [PAGE_BITS-1:0] xoff_page,
  output logic [15:0]          xoff_bits,
  output logic                 xoff_stop
);

  localparam logic [2:0] KIND_DATA       = 3'd0;
  localparam logic [2:0] KIND_CONTROL    = 3'd1;
  localparam logic [2:0] KIND_SYNC       = 3'd2;
  localparam logic [2:0] KIND_SKIP       = 3'd3;
  localparam logic [2:0] KIND_DIAGNOSTIC = 3'd4;

  localparam logic [31:0] CRC_ONES = 32'hFFFF_FFFF;

  localparam logic [31:0] CRC_SYNC_START = crc32_word(32'hFFFF_FFFF, 64'h0);

  // Split the CRC32 step into its data and state terms, which the package's parity form keeps linear
  function automatic logic [31:0] crc_data_term(input logic [63:0] data);
    return crc32_word(32'h0000_0000, data);
  endfunction

  function automatic logic [31:0] crc_state_step(input logic [31:0] state);
    return crc32_word(state, 64'h0);
  endfunction

  // Lock loss threshold in blocks of a window of 64
  localparam int LOSS_ERRORS = 16;

  // Metaframes without frame lock before a new search
  localparam int FRAME_TIMEOUT = 5;

  // Synchronize the write side
  logic [3:0] write_pointer_seen;
  logic       write_active_seen;

  ilkn_sync #(.WIDTH(4)) write_pointer_sync (
    .clock    (clock),
    .data_in  (write_pointer),
    .data_out (write_pointer_seen)
  );

  ilkn_sync #(.WIDTH(1)) write_active_sync (
    .clock    (clock),
    .data_in  (write_active),
    .data_out (write_active_seen)
  );

  // Read only once write_active has been seen low since reset and high again
  logic read_active_q;
  logic idle_seen_q;
  logic running;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active_q <= 1'b0;
      idle_seen_q   <= 1'b0;
    end else begin
      read_active_q <= 1'b1;
      if (!write_active_seen)
        idle_seen_q <= 1'b1;
    end
  end

  assign running = read_active_q && idle_seen_q && write_active_seen;

  // Read an entry whenever the synchronized write pointer is ahead
  logic [3:0]  read_count_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  read_count_next;
  logic        entry_available;
  logic        entry_valid_q;
  logic [31:0] entry_q;

  assign entry_available = running && (write_pointer_seen != read_pointer_q);
  assign read_count_next = read_count_q + 4'd1;

  always_ff @(posedge clock) begin
    if (reset || !running) begin
      read_count_q   <= 4'd0;
      read_pointer_q <= 4'd0;
      entry_valid_q  <= 1'b0;
    end else begin
      entry_valid_q <= entry_available;
      if (entry_available) begin
        read_count_q   <= read_count_next;
        read_pointer_q <= read_count_next ^ {1'b0, read_count_next[3:1]};
      end
    end
  end

  // Take the entry behind its synchronized pointer, when it has settled
  always_ff @(posedge clock) begin
    if (entry_available)
      entry_q <= entries[32*read_count_q[2:0] +: 32];
  end

  // Cut blocks from the 98-bit window. The next block starts at offset_q and is whole at
  // offsets 0 to 31, which keeps the block mux to 32 inputs.
  logic [65:0] gearbox_bits_q;
  logic [6:0]  offset_q;
  logic [97:0] window;
  logic        block_complete;
  logic [6:0]  offset_step;
  logic        block_valid_q;
  logic [66:0] block_q;
  logic        primed_q;
  logic        sync_found;
  logic [4:0]  sync_offset;
  logic        word_locked_q;

  assign window         = {entry_q, gearbox_bits_q};
  assign block_complete = entry_valid_q && (offset_q[6:5] == 2'b00);

  always_comb begin
    if (!entry_valid_q)
      offset_step = 7'd0;
    else if (block_complete)
      offset_step = 7'd35;
    else
      offset_step = -7'd32;
  end

  // A sync block found at sync_offset sets the boundary 67 bits later, which is 35 bits into the
  // next window, and goes on as the lane's first block.
  always_ff @(posedge clock) begin
    if (reset || !running) begin
      offset_q      <= 7'd66;
      block_valid_q <= 1'b0;
      primed_q      <= 1'b0;
    end else begin
      if (sync_found)
        offset_q <= {2'b00, sync_offset} + 7'd35;
      else
        offset_q <= offset_q + offset_step;
      block_valid_q <= block_complete || sync_found;
      if (block_complete)
        primed_q <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (entry_valid_q)
      gearbox_bits_q <= window[97:32];
    if (sync_found)
      block_q <= {1'b0, HEADER_CONTROL, SYNC_WORD};
    else if (block_complete)
      block_q <= window[{2'b00, offset_q[4:0]} +: 67];
  end

  // Search the window for the sync block at its 32 new offsets, plain or inverted. The sync word
  // repeats one quarter four times, so each offset joins four quarter matches and the header. A
  // window's quarters from bit 32 up are the next window's from bit 0, so only the top 32 are new.
  // primed_q holds the search until the window carries no bits from before the start.
  localparam logic [15:0] SYNC_QUARTER = SYNC_WORD[15:0];

  logic [47:0] quarter_plain_q;
  logic [47:0] quarter_inverted_q;
  logic [79:0] quarter_plain;
  logic [79:0] quarter_inverted;
  logic [31:0] sync_match;
  logic        searching;

  assign searching = entry_valid_q && primed_q && !word_locked_q;

  always_comb begin
    quarter_plain[47:0]    = quarter_plain_q;
    quarter_inverted[47:0] = quarter_inverted_q;
    for (int q = 48; q < 80; q++) begin
      quarter_plain[q]    = (window[q +: 16] == SYNC_QUARTER);
      quarter_inverted[q] = (window[q +: 16] == ~SYNC_QUARTER);
    end
    for (int o = 0; o < 32; o++) begin
      sync_match[o] = searching && (window[o + 64 +: 2] == HEADER_CONTROL)
                   && ((!window[o + 66] && quarter_plain[o] && quarter_plain[o + 16]
                        && quarter_plain[o + 32] && quarter_plain[o + 48])
                    || (window[o + 66] && quarter_inverted[o] && quarter_inverted[o + 16]
                        && quarter_inverted[o + 32] && quarter_inverted[o + 48]));
    end
  end

  always_ff @(posedge clock) begin
    if (entry_valid_q) begin
      quarter_plain_q    <= quarter_plain[79:32];
      quarter_inverted_q <= quarter_inverted[79:32];
    end
  end

  // Take the earliest offset
  always_comb begin
    sync_offset = 5'd0;
    for (int o = 31; o >= 0; o--) begin
      if (sync_match[o])
        sync_offset = 5'(o);
    end
  end

  assign sync_found = |sync_match;

  // Hold the word lock from the sync word. A locked lane counts bad headers in windows of 64 blocks
  // that follow each other from the lock.
  logic        header_bad;
  logic [5:0]  window_count_q;
  logic [4:0]  bad_count_q;
  logic        frame_timeout;
  logic        sync_missed;

  assign header_bad = (block_q[65] == block_q[64]);

  always_ff @(posedge clock) begin
    if (reset || !running) begin
      word_locked_q  <= 1'b0;
      window_count_q <= 6'd0;
      bad_count_q    <= 5'd0;
    end else if (word_locked_q && (frame_timeout || sync_missed)) begin
      word_locked_q <= 1'b0;
    end else if (sync_found) begin
      word_locked_q  <= 1'b1;
      window_count_q <= 6'd0;
      bad_count_q    <= 5'd0;
    end else if (block_valid_q && word_locked_q) begin
      if (header_bad && bad_count_q == 5'(LOSS_ERRORS - 1)) begin
        word_locked_q <= 1'b0;
      end else begin
        window_count_q <= window_count_q + 6'd1;
        if (window_count_q == 6'd63)
          bad_count_q <= 5'd0;
        else if (header_bad)
          bad_count_q <= bad_count_q + 5'd1;
      end
    end
  end

  // Decode the block
  logic [63:0] decoded;
  logic        control_header;
  logic [2:0]  kind_next;

  assign decoded        = block_q[63:0] ^ {64{block_q[66]}};
  assign control_header = (block_q[65:64] == HEADER_CONTROL);

  always_comb begin
    if (!control_header)
      kind_next = KIND_DATA;
    else if (decoded[CW_CONTROL])
      kind_next = KIND_CONTROL;
    else if (decoded == SYNC_WORD)
      kind_next = KIND_SYNC;
    else if (decoded[63:56] == DIAG_TAG)
      kind_next = KIND_DIAGNOSTIC;
    else
      kind_next = KIND_SKIP;
  end

  logic        word_valid_q;
  logic [63:0] word_q;
  logic [2:0]  word_kind_q;
  logic        frame_locked_q;

  always_ff @(posedge clock) begin
    if (reset || !running)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= block_valid_q && word_locked_q;
  end

  always_ff @(posedge clock) begin
    if (block_valid_q) begin
      word_q      <= decoded;
      word_kind_q <= kind_next;
    end
  end

  // Pass calendar pages on at once
  logic                 xoff_valid_q;
  logic [PAGE_BITS-1:0] xoff_page_q;
  logic [15:0]          xoff_bits_q;
  logic                 xoff_stop_q;

  always_ff @(posedge clock) begin
    if (reset || !running)
      xoff_valid_q <= 1'b0;
    else
      xoff_valid_q <= block_valid_q && word_locked_q && frame_locked_q && control_header && decoded[CW_CONTROL];
  end

  always_ff @(posedge clock) begin
    if (block_valid_q) begin
      xoff_page_q <= decoded[CW_PAGE_LSB +: PAGE_BITS];
      xoff_bits_q <= ~decoded[CW_XON_LSB +: 16];
      xoff_stop_q <= decoded[CW_STOP];
    end
  end

  // Track the metaframe lock
  logic [11:0] metaframe_last_q;
  logic        tracking_q;
  logic [11:0] position_q;
  logic [1:0]  sync_count_q;
  logic [1:0]  miss_count_q;
  logic        word_is_sync;
  logic        position_wrap;
  logic        frame_clear;

  always_ff @(posedge clock) begin
    metaframe_last_q <= metaframe_length - 12'd1;
  end

  assign word_is_sync  = (word_kind_q == KIND_SYNC);
  assign position_wrap = (position_q >= metaframe_last_q);
  assign frame_clear   = reset || !running || restart || !word_locked_q;
  assign sync_missed   = word_valid_q && tracking_q && (position_q == 12'd0) && !word_is_sync && !frame_locked_q;

  always_ff @(posedge clock) begin
    if (frame_clear) begin
      tracking_q     <= 1'b0;
      frame_locked_q <= 1'b0;
      position_q     <= 12'd0;
      sync_count_q   <= 2'd0;
      miss_count_q   <= 2'd0;
    end else if (word_valid_q) begin
      if (!tracking_q) begin
        if (word_is_sync) begin
          tracking_q   <= 1'b1;
          position_q   <= 12'd1;
          sync_count_q <= 2'd1;
        end
      end else begin
        if (position_wrap)
          position_q <= 12'd0;
        else
          position_q <= position_q + 12'd1;
        if (position_q == 12'd0) begin
          if (word_is_sync) begin
            miss_count_q <= 2'd0;
            if (sync_count_q == 2'd3)
              frame_locked_q <= 1'b1;
            else
              sync_count_q <= sync_count_q + 2'd1;
          end else if (!frame_locked_q || miss_count_q == 2'd3) begin
            tracking_q     <= 1'b0;
            frame_locked_q <= 1'b0;
            sync_count_q   <= 2'd0;
            miss_count_q   <= 2'd0;
          end else begin
            miss_count_q <= miss_count_q + 2'd1;
          end
        end
      end
    end
  end

  // Leave a word lock that no longer finds sync words, such as one kept through a frame lock loss
  // after the boundary moved. Five metaframes leave room for the three from word lock to frame lock.
  logic [11:0] timeout_position_q;
  logic [2:0]  timeout_count_q;
  logic        timeout_wrap;

  assign timeout_wrap  = (timeout_position_q >= metaframe_last_q);
  assign frame_timeout = word_valid_q && timeout_wrap && (timeout_count_q == 3'(FRAME_TIMEOUT - 1));

  always_ff @(posedge clock) begin
    if (frame_clear || frame_locked_q || frame_timeout) begin
      timeout_position_q <= 12'd0;
      timeout_count_q    <= 3'd0;
    end else if (word_valid_q) begin
      if (timeout_wrap) begin
        timeout_position_q <= 12'd0;
        timeout_count_q    <= timeout_count_q + 3'd1;
      end else begin
        timeout_position_q <= timeout_position_q + 12'd1;
      end
    end
  end

  // Place each word in its metaframe for the CRC32
  logic crc_step;
  logic crc_first;
  logic crc_last;
  logic locks_now;

  assign crc_step  = word_valid_q && (tracking_q || word_is_sync);
  assign crc_first = tracking_q ? (position_q == 12'd0) : word_is_sync;
  assign crc_last  = tracking_q && position_wrap;
  assign locks_now = tracking_q && (position_q == 12'd0) && word_is_sync && (sync_count_q == 2'd3);

  // Check the diagnostic word against the previous metaframe's CRC32
  logic [31:0] crc_q;
  logic [31:0] previous_crc_q;
  logic        started_locked_q;
  logic        previous_valid_q;
  logic        crc32_error_q;

  always_ff @(posedge clock) begin
    if (frame_clear) begin
      crc_q            <= CRC_ONES;
      started_locked_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else if (crc_step) begin
      if (crc_first) begin
        crc_q            <= CRC_SYNC_START ^ crc_data_term(word_q);
        started_locked_q <= frame_locked_q || locks_now;
      end else if (crc_last) begin
        previous_crc_q   <= crc_q;
        previous_valid_q <= started_locked_q && frame_locked_q;
      end else begin
        crc_q <= crc_state_step(crc_q) ^ crc_data_term(word_q);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_clear)
      crc32_error_q <= 1'b0;
    else
      crc32_error_q <= crc_step && crc_last && previous_valid_q && frame_locked_q && (word_q[31:0] != previous_crc_q);
  end

  assign read_pointer = read_pointer_q;
  assign read_active  = read_active_q;
  assign word_valid   = word_valid_q;
  assign word         = word_q;
  assign word_kind    = word_kind_q;
  assign word_locked  = word_locked_q;
  assign frame_locked = frame_locked_q;
  assign crc32_error  = crc32_error_q;
  assign xoff_valid   = xoff_valid_q;
  assign xoff_page    = xoff_page_q;
  assign xoff_bits    = xoff_bits_q;
  assign xoff_stop    = xoff_stop_q;

endmodule
