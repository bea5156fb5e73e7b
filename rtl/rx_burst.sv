// Receive burst check
module rx_burst
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    link_up,

  // Stream words from the alignment, word 0 first
  input  logic [1:0]              word_valid,
  input  logic [127:0]            word_data,
  input  logic [1:0]              word_control,

  // One report per stream control word
  output logic                    control_valid,
  output logic                    control_crc_ok,
  output logic                    control_burst,
  output logic                    control_sop,
  output logic                    control_eop,
  output logic [3:0]              control_bytes,
  output logic [CHANNEL_BITS-1:0] control_channel,
  output logic                    control_channel_valid,

  // Beats of the open burst, ahead of a control word in the same cycle
  output logic                    beat_valid,
  output logic [127:0]            beat_data,

  // Checked calendar page
  output logic                    calendar_valid,
  output logic [PAGE_BITS-1:0]    calendar_page,
  output logic [15:0]             calendar_xon,
  output logic                    calendar_stop,

  output logic                    crc24_error
);

  localparam logic [23:0] CRC_INIT = 24'hFF_FFFF;

  // CRC24 after the initial value and one zero word, the base of a word after a control word
  localparam logic [23:0] CRC_AFTER_INIT = crc24_word(CRC_INIT, 64'h0);

  // Advance the CRC24 by one zero bit
  function automatic logic [23:0] shift_zero(input logic [23:0] crc_value, input logic [23:0] polynomial);
    return {crc_value[22:0], 1'b0} ^ (crc_value[23] ? polynomial : 24'h0);
  endfunction

  // Build the XOR taps of the CRC24 as constant matrices; data bit i leaves the polynomial shifted i times
  function automatic logic [23:0][63:0] data_taps(input int zero_words);
    logic [23:0][63:0] taps;
    logic [23:0] polynomial;
    logic [23:0] column;
    polynomial = crc24_word(24'h0, 64'h1);
    column = polynomial;
    for (int k = 0; k < 64 * zero_words; k++)
      column = shift_zero(column, polynomial);
    for (int i = 0; i < 64; i++) begin
      for (int j = 0; j < 24; j++)
        taps[j][i] = column[j];
      column = shift_zero(column, polynomial);
    end
    return taps;
  endfunction

  function automatic logic [23:0][23:0] state_taps(input int zero_words);
    logic [23:0][23:0] taps;
    logic [23:0] polynomial;
    logic [23:0] column;
    polynomial = crc24_word(24'h0, 64'h1);
    for (int i = 0; i < 24; i++) begin
      column = 24'h1 << i;
      for (int k = 0; k < 64 * zero_words; k++)
        column = shift_zero(column, polynomial);
      for (int j = 0; j < 24; j++)
        taps[j][i] = column[j];
    end
    return taps;
  endfunction

  localparam logic [23:0][63:0] WORD_TAPS = data_taps(0);
  localparam logic [23:0][63:0] WORD_THEN_ZERO_TAPS = data_taps(1);
  localparam logic [23:0][23:0] STATE_ONE_WORD_TAPS = state_taps(1);
  localparam logic [23:0][23:0] STATE_TWO_WORD_TAPS = state_taps(2);

  // Take the words straight from the alignment output registers
  logic [1:0]       input_valid;
  logic [1:0]       input_control;
  logic [1:0][63:0] input_word;
  logic             input_link_up;

  assign input_valid = word_valid & {2{link_up}};
  assign input_control = word_control;
  assign input_word = word_data;
  assign input_link_up = link_up;

  // Classify the two words
  logic [1:0] is_control;
  logic [1:0] is_data;

  for (genvar i = 0; i < 2; i++) begin : classify
    assign is_control[i] = input_valid[i] & input_control[i] & input_word[i][CW_CONTROL];
    assign is_data[i] = input_valid[i] & ~input_control[i];
  end

  // Fold each word into its CRC24 contributions, the CRC field apart so that a control word can drop it last
  logic [23:0] word0_high;
  logic [23:0] word0_field;
  logic [23:0] word0_then_high;
  logic [23:0] word0_then_field;
  logic [23:0] word1_high;
  logic [23:0] word1_field;
  logic [23:0] word0_alone;
  logic [23:0] word0_then_word;
  logic [23:0] word1_alone;

  for (genvar j = 0; j < 24; j++) begin : fold
    assign word0_high[j] = ^(input_word[0][63:24] & WORD_TAPS[j][63:24]);
    assign word0_field[j] = ^(input_word[0][23:0] & WORD_TAPS[j][23:0]);
    assign word0_then_high[j] = ^(input_word[0][63:24] & WORD_THEN_ZERO_TAPS[j][63:24]);
    assign word0_then_field[j] = ^(input_word[0][23:0] & WORD_THEN_ZERO_TAPS[j][23:0]);
    assign word1_high[j] = ^(input_word[1][63:24] & WORD_TAPS[j][63:24]);
    assign word1_field[j] = ^(input_word[1][23:0] & WORD_TAPS[j][23:0]);
  end

  assign word0_alone = word0_high ^ (is_control[0] ? 24'h0 : word0_field);
  assign word0_then_word = word0_then_high ^ (is_control[0] ? 24'h0 : word0_then_field);
  assign word1_alone = word1_high ^ (is_control[1] ? 24'h0 : word1_field);

  // Select the words that the running CRC24 covers
  logic uses_word0;
  logic uses_word1;
  logic has_control;
  logic data_after_control;

  assign uses_word0 = is_data[0] | is_control[0];
  assign uses_word1 = ~is_control[0] & (is_data[1] | is_control[1]);
  assign has_control = is_control[0] | is_control[1];
  assign data_after_control = is_control[0] & is_data[1];

  // Pair data words into beats
  logic         synced;
  logic         in_burst;
  logic         held_valid;
  logic [63:0]  held_word;
  logic         synced_next;
  logic         in_burst_next;
  logic         held_valid_next;
  logic [63:0]  held_word_next;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic         report;

  assign pair_data[63:0] = held_valid ? held_word : input_word[0];
  assign pair_data[127:64] = (held_valid & is_data[0]) ? input_word[0] : input_word[1];

  always_comb begin
    synced_next = synced;
    in_burst_next = in_burst;
    held_valid_next = held_valid;
    held_word_next = held_word;
    pair_valid = 1'b0;
    report = 1'b0;

    if (!input_link_up) begin
      synced_next = 1'b0;
      in_burst_next = 1'b0;
      held_valid_next = 1'b0;
    end else if (is_control[0]) begin
      // An odd word left before the control word is fill
      report = 1'b1;
      synced_next = 1'b1;
      in_burst_next = synced & input_word[0][CW_BURST];
      held_valid_next = synced & input_word[0][CW_BURST] & is_data[1];
      held_word_next = input_word[1];
    end else if (is_control[1]) begin
      pair_valid = in_burst & held_valid & is_data[0];
      report = 1'b1;
      synced_next = 1'b1;
      in_burst_next = synced & input_word[1][CW_BURST];
      held_valid_next = 1'b0;
    end else if (in_burst) begin
      case ({is_data[1], is_data[0]})
        2'b11: begin
          pair_valid = 1'b1;
          held_word_next = input_word[1];
        end
        2'b01: begin
          pair_valid = held_valid;
          held_valid_next = ~held_valid;
          held_word_next = input_word[0];
        end
        2'b10: begin
          pair_valid = held_valid;
          held_valid_next = ~held_valid;
          held_word_next = input_word[1];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      synced <= 1'b0;
      in_burst <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      synced <= synced_next;
      in_burst <= in_burst_next;
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    held_word <= held_word_next;
  end

  // Stage A registers
  logic         stage_a_control;
  logic         stage_a_report;
  logic         stage_a_unchecked;
  logic         stage_a_word0;
  logic         stage_a_word1;
  logic         stage_a_data_after;
  logic [23:0]  stage_a_word0_alone;
  logic [23:0]  stage_a_word0_then;
  logic [23:0]  stage_a_word1_alone;
  logic [62:0]  stage_a_control_word;
  logic         stage_a_beat_valid;
  logic [127:0] stage_a_beat_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_a_control <= 1'b0;
      stage_a_report <= 1'b0;
      stage_a_unchecked <= 1'b0;
      stage_a_word0 <= 1'b0;
      stage_a_word1 <= 1'b0;
      stage_a_beat_valid <= 1'b0;
    end else begin
      stage_a_control <= has_control & input_link_up;
      stage_a_report <= report & link_up;
      stage_a_unchecked <= ~synced;
      stage_a_word0 <= uses_word0;
      stage_a_word1 <= uses_word1;
      stage_a_beat_valid <= pair_valid & link_up;
    end
  end

  always_ff @(posedge clock) begin
    stage_a_data_after <= data_after_control;
    stage_a_word0_alone <= word0_alone;
    stage_a_word0_then <= word0_then_word;
    stage_a_word1_alone <= word1_alone;
    stage_a_control_word <= is_control[0] ? input_word[0][62:0] : input_word[1][62:0];
    stage_a_beat_data <= pair_data;
  end

  // Advance the running CRC24 by zero, one or two words
  logic [23:0] crc;
  logic [23:0] crc_one_word;
  logic [23:0] crc_two_words;
  logic [23:0] crc_moved;
  logic [23:0] contribution;
  logic [23:0] crc_advanced;
  logic [23:0] crc_restart;

  for (genvar j = 0; j < 24; j++) begin : advance
    assign crc_one_word[j] = ^(crc & STATE_ONE_WORD_TAPS[j]);
    assign crc_two_words[j] = ^(crc & STATE_TWO_WORD_TAPS[j]);
  end

  always_comb begin
    if (stage_a_word0 & stage_a_word1) begin
      crc_moved = crc_two_words;
      contribution = stage_a_word0_then ^ stage_a_word1_alone;
    end else if (stage_a_word0) begin
      crc_moved = crc_one_word;
      contribution = stage_a_word0_alone;
    end else if (stage_a_word1) begin
      crc_moved = crc_one_word;
      contribution = stage_a_word1_alone;
    end else begin
      crc_moved = crc;
      contribution = 24'h0;
    end
  end

  assign crc_advanced = crc_moved ^ contribution;
  assign crc_restart = stage_a_data_after ? (CRC_AFTER_INIT ^ stage_a_word1_alone) : CRC_INIT;

  always_ff @(posedge clock) begin
    if (reset)
      crc <= CRC_INIT;
    else if (stage_a_control)
      crc <= crc_restart;
    else
      crc <= crc_advanced;
  end

  // Stage B registers
  logic         stage_b_report;
  logic         stage_b_unchecked;
  logic [23:0]  stage_b_crc;
  logic [62:0]  stage_b_control_word;
  logic         stage_b_beat_valid;
  logic [127:0] stage_b_beat_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_b_report <= 1'b0;
      stage_b_unchecked <= 1'b0;
      stage_b_beat_valid <= 1'b0;
    end else begin
      stage_b_report <= stage_a_report & link_up;
      stage_b_unchecked <= stage_a_unchecked;
      stage_b_beat_valid <= stage_a_beat_valid & link_up;
    end
  end

  always_ff @(posedge clock) begin
    stage_b_crc <= crc_advanced;
    stage_b_control_word <= stage_a_control_word;
    stage_b_beat_data <= stage_a_beat_data;
  end

  // Compare the CRC24 and decode the fields
  logic                    crc_match;
  logic                    checked;
  logic [6:0]              channel_field;
  logic [PAGE_BITS-1:0]    page_field;

  assign crc_match = stage_b_crc == stage_b_control_word[23:0];
  assign checked = crc_match & ~stage_b_unchecked;
  assign channel_field = stage_b_control_word[CW_CHANNEL_LSB +: 7];
  assign page_field = stage_b_control_word[CW_PAGE_LSB +: PAGE_BITS];

  always_ff @(posedge clock) begin
    if (reset) begin
      control_valid <= 1'b0;
      calendar_valid <= 1'b0;
      crc24_error <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      control_valid <= stage_b_report & link_up;
      calendar_valid <= stage_b_report & link_up & checked & (page_field < PAGE_BITS'(PAGES));
      crc24_error <= stage_b_report & link_up & ~crc_match & ~stage_b_unchecked;
      beat_valid <= stage_b_beat_valid & link_up;
    end
  end

  always_ff @(posedge clock) begin
    control_crc_ok <= checked;
    control_burst <= stage_b_control_word[CW_BURST];
    control_sop <= stage_b_control_word[CW_SOP];
    control_eop <= stage_b_control_word[CW_EOP];
    control_bytes <= stage_b_control_word[CW_BYTES_LSB +: 4];
    control_channel <= channel_field[CHANNEL_BITS-1:0];
    control_channel_valid <= channel_field < 7'(CHANNELS - 1);
    calendar_page <= page_field;
    calendar_xon <= stage_b_control_word[CW_XON_LSB +: 16];
    calendar_stop <= stage_b_control_word[CW_STOP];
    beat_data <= stage_b_beat_data;
  end

endmodule
