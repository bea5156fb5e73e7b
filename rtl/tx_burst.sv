// Transmit burst former
module tx_burst
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  // Grants
  input  logic                    grant_valid,
  input  logic [CHANNEL_BITS-1:0] grant_channel,
  input  logic [BLOCK_BITS-1:0]   grant_block,
  input  block_meta_t             grant_meta,
  output logic                    burst_room,

  // Bank read port
  output logic                    read_valid,
  output logic [2:0]              read_bank,
  output logic [7:0]              read_address,
  input  logic [127:0]            read_data,

  // Free list
  output logic                    release_valid,
  output logic [BLOCK_BITS-1:0]   release_block,

  // Calendar to send
  input  logic [CHANNELS-1:0]     local_xon,
  input  logic                    local_stop,
  input  logic                    link_up,

  // Striping layer
  input  logic                    word_ready,
  output logic [1:0]              word_valid,
  output logic [127:0]            word_data,
  output logic [1:0]              word_control
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int PAGE_INDEX   = (PAGES > 1) ? $clog2(PAGES) : 1;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;

  // Burst descriptor
  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [BLOCK_BITS-1:0]   block;
    block_meta_t             meta;
  } burst_t;

  // Beat tags that travel with a read
  typedef struct packed {
    logic                    first;
    logic                    last;
    logic                    sop;
    logic                    eop;
    logic [3:0]              bytes;
    logic [CHANNEL_BITS-1:0] channel;
  } tag_t;

  // Hold the next grant behind the burst being read
  burst_t granted;
  burst_t next_burst;
  logic   next_valid;
  burst_t active;
  logic   active_valid;
  logic [3:0] active_index;

  assign granted.channel = grant_channel;
  assign granted.block   = grant_block;
  assign granted.meta    = grant_meta;

  // Issue one read per cycle while the beat buffer has room
  logic [2:0] reserved;
  logic       issue;
  logic       issue_last;
  logic       active_free;

  assign issue       = active_valid & (reserved != 3'(DEPTH));
  assign issue_last  = issue & ({1'b0, active_index} + 5'd1 >= active.meta.beats);
  assign active_free = ~active_valid | issue_last;

  // Room while the next-burst register stays empty after this cycle
  assign burst_room = active_free ? ~(next_valid & grant_valid) : ~(next_valid | grant_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_valid   <= 1'b0;
      active_valid <= 1'b0;
    end else if (active_free) begin
      active_valid <= next_valid | grant_valid;
      next_valid   <= next_valid & grant_valid;
    end else begin
      next_valid <= next_valid | grant_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (active_free) begin
      active_index <= 4'd0;
      if (next_valid)
        active <= next_burst;
      else
        active <= granted;
    end else if (issue) begin
      active_index <= active_index + 4'd1;
    end
    if (grant_valid && (next_valid || !active_free))
      next_burst <= granted;
  end

  // Read the active block straight from its registers
  tag_t read_tag;

  assign read_valid   = issue;
  assign read_bank    = active_index[2:0];
  assign read_address = {active.block, active_index[3]};

  assign read_tag.first   = (active_index == 4'd0);
  assign read_tag.last    = issue_last;
  assign read_tag.sop     = active.meta.sop;
  assign read_tag.eop     = active.meta.eop;
  assign read_tag.bytes   = active.meta.last_bytes;
  assign read_tag.channel = active.channel;

  // Release the block in the cycle after its last read
  always_ff @(posedge clock) begin
    if (reset)
      release_valid <= 1'b0;
    else
      release_valid <= issue_last;
  end

  always_ff @(posedge clock) begin
    release_block <= active.block;
  end

  // Follow the bank latency of two cycles
  logic [1:0] data_due;
  tag_t [1:0] data_tag;

  always_ff @(posedge clock) begin
    if (reset)
      data_due <= '0;
    else
      data_due <= {data_due[0], issue};
  end

  always_ff @(posedge clock) begin
    data_tag[0] <= read_tag;
    data_tag[1] <= data_tag[0];
  end

  // Beat buffer
  logic [DEPTH-1:0][127:0]   beat_data;
  tag_t [DEPTH-1:0]          beat_tag;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [2:0]                beat_count;
  logic                      beat_ready;
  logic [127:0]              head_data;
  tag_t                      head_tag;
  logic                      pop;

  assign beat_ready = (beat_count != 3'd0);
  assign head_data  = beat_data[read_pointer];
  assign head_tag   = beat_tag[read_pointer];

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (data_due[1] && write_pointer == POINTER_BITS'(i)) begin
        beat_data[i] <= read_data;
        beat_tag[i]  <= data_tag[1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      beat_count    <= '0;
      reserved      <= '0;
    end else begin
      if (data_due[1])
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      beat_count <= beat_count + 3'(data_due[1]) - 3'(pop);
      reserved   <= reserved + 3'(issue) - 3'(pop);
    end
  end

  // Calendar to send, with the configuration channel always off
  localparam logic [PAGES*16-1:0] DATA_XON = (PAGES*16)'({(CHANNELS-1){1'b1}});

  logic [PAGES*16-1:0] xon_padded;
  logic [PAGES*16-1:0] xon_to_send;
  logic [PAGES-1:0]    page_changed;
  logic [PAGES-1:0]    page_changing;
  logic                stop;

  assign xon_padded = (PAGES*16)'(local_xon) & DATA_XON;

  always_comb begin
    for (int p = 0; p < PAGES; p++)
      page_changing[p] = (xon_to_send[p*16 +: 16] != xon_padded[p*16 +: 16]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      xon_to_send <= DATA_XON;
      stop        <= 1'b1;
    end else begin
      xon_to_send <= xon_padded;
      stop        <= local_stop | ~link_up;
    end
  end

  // Word stream state
  logic                  pipeline_advance;
  logic                  carry_valid;
  logic [63:0]           carry_word;
  logic [1:0]            fills;
  logic                  in_burst;
  logic                  close_eop;
  logic [3:0]            close_bytes;
  logic                  odd_word;
  logic [PAGE_INDEX-1:0] rotation_page;
  logic [PAGE_INDEX-1:0] last_changed_page;

  assign pipeline_advance = word_ready | ~word_valid[0];

  // Choose the page of a control word
  logic                  changed_found;
  logic [PAGE_INDEX-1:0] changed_page;
  logic [PAGE_INDEX-1:0] send_page;
  logic [15:0]           send_xon;

  logic [PAGE_INDEX-1:0] candidate_page;

  always_comb begin
    changed_found  = 1'b0;
    changed_page   = '0;
    candidate_page = '0;
    for (int k = PAGES; k >= 1; k--) begin
      if (int'(last_changed_page) + k >= PAGES)
        candidate_page = PAGE_INDEX'(int'(last_changed_page) + k - PAGES);
      else
        candidate_page = PAGE_INDEX'(int'(last_changed_page) + k);
      if (page_changed[candidate_page]) begin
        changed_found = 1'b1;
        changed_page  = candidate_page;
      end
    end
  end

  assign send_page = (odd_word && changed_found) ? changed_page : rotation_page;
  assign send_xon  = xon_to_send[send_page*16 +: 16];

  // Build a control word with its CRC field zero
  logic        burst_next;
  logic [63:0] control_word;

  assign burst_next = beat_ready;

  always_comb begin
    control_word                                = '0;
    control_word[CW_CONTROL]                    = 1'b1;
    control_word[CW_BURST]                      = burst_next;
    control_word[CW_SOP]                        = burst_next & head_tag.sop;
    control_word[CW_EOP]                        = close_eop;
    control_word[CW_BYTES_LSB +: 4]             = close_bytes;
    control_word[CW_STOP]                       = stop;
    control_word[CW_PAGE_LSB +: 3]              = 3'(send_page);
    control_word[CW_XON_LSB +: 16]              = send_xon;
    control_word[CW_CHANNEL_LSB +: 7]           = burst_next ? 7'(head_tag.channel) : 7'd0;
  end

  // Place the next two words
  logic        need_beat;
  logic        generate_words;
  logic        send_control;
  logic        control_in_first;
  logic [63:0] slot0;
  logic [63:0] slot1;

  assign need_beat      = in_burst & (fills == 2'd0 || carry_valid) & ~(carry_valid & fills == 2'd1);
  assign generate_words = pipeline_advance & ~(need_beat & ~beat_ready);

  always_comb begin
    pop              = 1'b0;
    send_control     = 1'b0;
    control_in_first = 1'b0;
    slot0            = '0;
    slot1            = '0;
    if (carry_valid) begin
      slot0 = carry_word;
      if (fills == 2'd1) begin
        slot1 = '0;
      end else if (in_burst) begin
        slot1 = head_data[63:0];
        pop   = generate_words;
      end else begin
        slot1        = control_word;
        send_control = generate_words;
      end
    end else if (fills[1]) begin
      slot0 = '0;
      slot1 = '0;
    end else if (fills[0]) begin
      slot0        = '0;
      slot1        = control_word;
      send_control = generate_words;
    end else if (in_burst) begin
      slot0 = head_data[63:0];
      slot1 = head_data[127:64];
      pop   = generate_words;
    end else begin
      slot0            = control_word;
      slot1            = beat_ready ? head_data[63:0] : 64'd0;
      send_control     = generate_words;
      control_in_first = 1'b1;
      pop              = generate_words & beat_ready;
    end
  end

  // Advance the word stream state
  logic control_second;

  assign control_second = send_control & ~control_in_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      carry_valid <= 1'b0;
      fills       <= 2'd0;
      in_burst    <= 1'b0;
      close_eop   <= 1'b0;
      close_bytes <= 4'd0;
    end else if (generate_words) begin
      // Carry the upper word of a beat that started in the second slot
      carry_valid <= pop & (carry_valid | control_in_first);

      // Count fill words owed before the next control word
      if (carry_valid && fills == 2'd1)
        fills <= 2'd0;
      else if (!carry_valid && fills[1])
        fills <= fills - 2'd2;
      else if (send_control && !beat_ready)
        fills <= control_in_first ? 2'd2 : 2'd3;
      else if (pop && head_tag.first && head_tag.last)
        fills <= 2'd1;
      else if (!carry_valid && fills[0])
        fills <= 2'd0;

      // Follow the beats of the open burst
      if (pop)
        in_burst <= ~head_tag.last;
      else if (control_second)
        in_burst <= beat_ready;

      // Keep the end of the burst for the control word that closes it
      if (pop && head_tag.last) begin
        close_eop   <= head_tag.eop;
        close_bytes <= head_tag.eop ? head_tag.bytes : 4'd0;
      end else if (send_control) begin
        close_eop   <= 1'b0;
        close_bytes <= 4'd0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (generate_words && pop)
      carry_word <= head_data[127:64];
  end

  // Rotate on even words, follow changes on odd words, and clear the flag of the page sent
  always_ff @(posedge clock) begin
    if (reset) begin
      odd_word          <= 1'b0;
      rotation_page     <= '0;
      last_changed_page <= PAGE_INDEX'(PAGES - 1);
      page_changed      <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (page_changing[p])
          page_changed[p] <= 1'b1;
        else if (send_control && send_page == PAGE_INDEX'(p))
          page_changed[p] <= 1'b0;
      end
      if (send_control) begin
        odd_word <= ~odd_word;
        if (odd_word && changed_found)
          last_changed_page <= changed_page;
        if (!odd_word)
          rotation_page <= (rotation_page == PAGE_INDEX'(PAGES - 1)) ? '0 : rotation_page + 1'b1;
      end
    end
  end

  // Stage one: the word pair
  logic        first_valid;
  logic [63:0] first_word0;
  logic [63:0] first_word1;
  logic [1:0]  first_control;

  always_ff @(posedge clock) begin
    if (reset)
      first_valid <= 1'b0;
    else if (pipeline_advance)
      first_valid <= generate_words;
  end

  always_ff @(posedge clock) begin
    if (pipeline_advance) begin
      first_word0   <= slot0;
      first_word1   <= slot1;
      first_control <= {control_second, send_control & control_in_first};
    end
  end

  // CRC24 matrices derived from the word function of the package
  function automatic logic [23:0][63:0] word_rows(input bit two_words);
    logic [23:0][63:0] rows;
    logic [23:0]       column;
    for (int i = 0; i < 64; i++) begin
      column = crc24_word(24'd0, 64'd1 << i);
      if (two_words)
        column = crc24_word(column, 64'd0);
      for (int j = 0; j < 24; j++)
        rows[j][i] = column[j];
    end
    return rows;
  endfunction

  function automatic logic [23:0][23:0] state_rows(input bit two_words);
    logic [23:0][23:0] rows;
    logic [23:0]       column;
    for (int i = 0; i < 24; i++) begin
      column = crc24_word(24'd1 << i, 64'd0);
      if (two_words)
        column = crc24_word(column, 64'd0);
      for (int j = 0; j < 24; j++)
        rows[j][i] = column[j];
    end
    return rows;
  endfunction

  localparam logic [23:0][63:0] LAST_WORD_ROWS  = word_rows(1'b0);
  localparam logic [23:0][63:0] FIRST_WORD_ROWS = word_rows(1'b1);
  localparam logic [23:0][23:0] ONE_STATE_ROWS  = state_rows(1'b0);
  localparam logic [23:0][23:0] TWO_STATE_ROWS  = state_rows(1'b1);
  localparam logic [23:0]       INIT_AFTER_WORD = crc24_word(CRC_INIT, 64'd0);

  // Stage two: the data terms of the CRC24
  logic        second_valid;
  logic [63:0] second_word0;
  logic [63:0] second_word1;
  logic [1:0]  second_control;
  logic [23:0] term_first;
  logic [23:0] term_pair;
  logic [23:0] term_after;

  always_ff @(posedge clock) begin
    if (reset)
      second_valid <= 1'b0;
    else if (pipeline_advance)
      second_valid <= first_valid;
  end

  always_ff @(posedge clock) begin
    if (pipeline_advance) begin
      second_word0   <= first_word0;
      second_word1   <= first_word1;
      second_control <= first_valid ? first_control : 2'b00;
      for (int j = 0; j < 24; j++) begin
        term_first[j] <= ^(first_word0 & LAST_WORD_ROWS[j]);
        term_pair[j]  <= ^(first_word0 & FIRST_WORD_ROWS[j]) ^ ^(first_word1 & LAST_WORD_ROWS[j]);
        term_after[j] <= ^(first_word1 & LAST_WORD_ROWS[j]) ^ INIT_AFTER_WORD[j];
      end
    end
  end

  // Stage three: the running CRC24, inserted into the control word
  logic [23:0] crc_state;
  logic [23:0] crc_one;
  logic [23:0] crc_two;
  logic [23:0] crc_control;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      crc_one[j] = ^(crc_state & ONE_STATE_ROWS[j]) ^ term_first[j];
      crc_two[j] = ^(crc_state & TWO_STATE_ROWS[j]) ^ term_pair[j];
    end
  end

  assign crc_control = second_control[0] ? crc_one : crc_two;

  always_ff @(posedge clock) begin
    if (reset)
      crc_state <= CRC_INIT;
    else if (pipeline_advance && second_valid) begin
      if (second_control[0])
        crc_state <= term_after;
      else if (second_control[1])
        crc_state <= CRC_INIT;
      else
        crc_state <= crc_two;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      word_valid <= 2'b00;
    else if (pipeline_advance)
      word_valid <= {2{second_valid}};
  end

  always_ff @(posedge clock) begin
    if (pipeline_advance) begin
      word_control     <= second_control;
      word_data[63:0]  <= second_control[0] ? {second_word0[63:24], crc_control} : second_word0;
      word_data[127:64] <= second_control[1] ? {second_word1[63:24], crc_control} : second_word1;
    end
  end

endmodule
