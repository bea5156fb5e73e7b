// Transmit lane encoder
module tx_lane
  import ilkn_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        restart,
  input  logic        block_strobe,
  input  logic [1:0]  frame_kind,
  input  logic [63:0] word,
  input  logic        control,
  output logic [15:0] lane_data
);

  localparam logic [1:0] FRAME_NONE       = 2'd0;
  localparam logic [1:0] FRAME_SYNC       = 2'd1;
  localparam logic [1:0] FRAME_SKIP       = 2'd2;
  localparam logic [1:0] FRAME_DIAGNOSTIC = 2'd3;

  localparam logic [31:0] CRC_ONES = 32'hFFFF_FFFF;

  localparam logic [31:0] CRC_SYNC_START = crc32_word(32'hFFFF_FFFF, 64'h0);

  // Split the CRC32 step into its data and state terms, which the package's parity form keeps linear
  function automatic logic [31:0] crc_data_term(input logic [63:0] data);
    return crc32_word(32'h0000_0000, data);
  endfunction

  function automatic logic [31:0] crc_state_step(input logic [31:0] state);
    return crc32_word(state, 64'h0);
  endfunction

  // Count the ones of a quarter word
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++)
      total = total + {4'd0, bits[i]};
    return total;
  endfunction

  // Select the payload and header
  logic        payload_valid_q;
  logic [63:0] payload_q;
  logic [1:0]  header_q;
  logic [1:0]  kind_q;
  logic [31:0] previous_crc_q;
  logic [63:0] payload_next;

  always_comb begin
    case (frame_kind)
      FRAME_SYNC:       payload_next = SYNC_WORD;
      FRAME_SKIP:       payload_next = SKIP_WORD;
      FRAME_DIAGNOSTIC: payload_next = {DIAG_TAG, 24'h00_0000, previous_crc_q};
      default:          payload_next = word;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset)
      payload_valid_q <= 1'b0;
    else
      payload_valid_q <= block_strobe;
  end

  // The payload holds until the next strobe, at least four cycles later, and the later stages
  // read it in place.
  always_ff @(posedge clock) begin
    if (block_strobe) begin
      payload_q <= payload_next;
      kind_q    <= frame_kind;
      if (frame_kind != FRAME_NONE || control)
        header_q <= HEADER_CONTROL;
      else
        header_q <= HEADER_DATA;
    end
  end

  // Count ones per quarter word
  logic             count_valid_q;
  logic [3:0][4:0]  quarter_ones_q;

  always_ff @(posedge clock) begin
    if (reset)
      count_valid_q <= 1'b0;
    else
      count_valid_q <= payload_valid_q;
  end

  always_ff @(posedge clock) begin
    if (payload_valid_q) begin
      for (int q = 0; q < 4; q++)
        quarter_ones_q[q] <= count_ones(payload_q[16*q +: 16]);
    end
  end

  // Count the word's ones
  logic       disparity_valid_q;
  logic [6:0] word_ones_q;
  logic [6:0] word_ones;

  assign word_ones = {2'b00, quarter_ones_q[0]} + {2'b00, quarter_ones_q[1]}
                   + {2'b00, quarter_ones_q[2]} + {2'b00, quarter_ones_q[3]};

  always_ff @(posedge clock) begin
    if (reset)
      disparity_valid_q <= 1'b0;
    else
      disparity_valid_q <= count_valid_q;
  end

  always_ff @(posedge clock) begin
    if (count_valid_q)
      word_ones_q <= word_ones;
  end

  // Form both disparity steps from the registered count. A plain block adds the word disparity and a
  // zero in bit 66, an inverted one the inverse and a one there. The steps are odd, so their constant
  // bit 0 stays behind the register, which synthesis would otherwise share between them.
  logic              disparity_zero;
  logic              disparity_negative;
  logic signed [8:0] twice_ones;
  logic signed [8:0] plain_sum;
  logic signed [8:0] inverted_sum;
  logic signed [7:0] step_plain;
  logic signed [7:0] step_inverted;

  assign disparity_zero     = (word_ones_q == 7'd32);
  assign disparity_negative = (word_ones_q < 7'd32);
  assign twice_ones         = $signed({1'b0, word_ones_q, 1'b0});
  assign plain_sum          = twice_ones - 9'sd65;
  assign inverted_sum       = 9'sd65 - twice_ones;
  assign step_plain         = plain_sum[7:0];
  assign step_inverted      = inverted_sum[7:0];

  // Update the CRC32 from the sync word to the word before the diagnostic word
  logic [31:0] crc_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      crc_q <= CRC_ONES;
    end else if (payload_valid_q && kind_q == FRAME_SYNC) begin
      crc_q <= CRC_SYNC_START ^ crc_data_term(payload_q);
    end else if (payload_valid_q && kind_q != FRAME_DIAGNOSTIC) begin
      crc_q <= crc_state_step(crc_q) ^ crc_data_term(payload_q);
    end
  end

  // Send all ones in the first diagnostic word after a reset or restart. A restart leaves crc_q
  // running, since a framing that stays in place still ends its metaframe. A diagnostic word loaded
  // in the restart's own cycle was formed before it, so its update must not replace the ones.
  logic restart_q;

  always_ff @(posedge clock) begin
    if (reset)
      restart_q <= 1'b0;
    else
      restart_q <= restart;
  end

  always_ff @(posedge clock) begin
    if (reset || restart)
      previous_crc_q <= CRC_ONES;
    else if (payload_valid_q && kind_q == FRAME_DIAGNOSTIC && !restart_q)
      previous_crc_q <= crc_q;
  end

  // Choose the inversion and update the running disparity
  logic               load_q;
  logic               invert_q;
  logic signed [7:0]  running_q;
  logic               invert_next;
  logic signed [8:0]  running_sum;
  logic signed [7:0]  running_next;

  assign invert_next  = !disparity_zero && (running_q != 8'sd0)
                     && (disparity_negative == running_q[7]);
  assign running_sum  = {running_q[7], running_q}
                      + (invert_next ? {step_inverted[7], step_inverted} : {step_plain[7], step_plain});

  always_comb begin
    if (running_sum > 9'sd127)
      running_next = 8'sd127;
    else if (running_sum < -9'sd127)
      running_next = -8'sd127;
    else
      running_next = running_sum[7:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      load_q    <= 1'b0;
      invert_q  <= 1'b0;
      running_q <= 8'sd0;
    end else begin
      load_q <= disparity_valid_q;
      if (disparity_valid_q) begin
        invert_q  <= invert_next;
        running_q <= running_next;
      end
    end
  end

  // Insert the block above the bits left and send the lowest 16
  logic [66:0] block;
  logic [81:0] inserted;
  logic [81:0] merged;
  logic [65:0] gearbox_bits_q;
  logic [6:0]  gearbox_fill_q;
  logic [15:0] lane_data_q;

  assign block    = {invert_q, header_q, payload_q ^ {64{invert_q}}};
  assign inserted = load_q ? ({15'h0000, block} << gearbox_fill_q[3:0]) : 82'h0;
  assign merged   = {16'h0000, gearbox_bits_q} | inserted;

  always_ff @(posedge clock) begin
    if (reset) begin
      gearbox_bits_q <= 66'h0;
      gearbox_fill_q <= 7'd0;
      lane_data_q    <= 16'h0000;
    end else begin
      gearbox_bits_q <= merged[81:16];
      lane_data_q    <= merged[15:0];
      if (load_q)
        gearbox_fill_q <= gearbox_fill_q + 7'd51;
      else if (gearbox_fill_q >= 7'd16)
        gearbox_fill_q <= gearbox_fill_q - 7'd16;
      else
        gearbox_fill_q <= 7'd0;
    end
  end

  assign lane_data = lane_data_q;

endmodule
