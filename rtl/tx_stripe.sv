// Transmit striping
module tx_stripe
  import ilkn_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   restart,
  input  logic [11:0]            metaframe_length,
  input  logic [1:0]             word_valid,
  input  logic [127:0]           word_data,
  input  logic [1:0]             word_control,
  output logic                   word_ready,
  output logic                   block_strobe,
  output logic [1:0]             frame_kind,
  output logic [LANES-1:0][63:0] lane_word,
  output logic [LANES-1:0]       lane_control
);

  localparam logic [1:0] FRAME_NONE       = 2'd0;
  localparam logic [1:0] FRAME_SYNC       = 2'd1;
  localparam logic [1:0] FRAME_SKIP       = 2'd2;
  localparam logic [1:0] FRAME_DIAGNOSTIC = 2'd3;

  localparam int SLOTS = 2 * LANES;

  // Track the lane gearbox fill, which takes a block whenever fewer than 16 bits are left
  logic [6:0] gearbox_fill_q;
  logic       block_due;

  assign block_due = (gearbox_fill_q < 7'd16);

  always_ff @(posedge clock) begin
    if (reset)
      gearbox_fill_q <= 7'd0;
    else if (block_due)
      gearbox_fill_q <= gearbox_fill_q + 7'd51;
    else
      gearbox_fill_q <= gearbox_fill_q - 7'd16;
  end

  // Count blocks within the metaframe
  logic [11:0] metaframe_last_q;
  logic [11:0] position_q;
  logic        position_first;
  logic        position_second;
  logic        position_last;

  always_ff @(posedge clock) begin
    metaframe_last_q <= metaframe_length - 12'd1;
  end

  assign position_first  = (position_q == 12'd0);
  assign position_second = (position_q == 12'd1);
  assign position_last   = (position_q >= metaframe_last_q);

  always_ff @(posedge clock) begin
    if (reset || restart)
      position_q <= 12'd0;
    else if (block_due && position_last)
      position_q <= 12'd0;
    else if (block_due)
      position_q <= position_q + 12'd1;
  end

  // Buffer two rows of words in stream order
  logic [SLOTS-1:0][63:0] slot_word_q;
  logic [SLOTS-1:0]       slot_control_q;
  logic [3:0]             write_slot_q;
  logic                   read_row_q;
  logic [4:0]             count_q;

  logic [1:0]  accept;
  logic [1:0]  accept_count;
  logic [63:0] first_word;
  logic        first_control;
  logic [3:0]  second_slot;
  logic        row_ready;
  logic        stream_row;
  logic        row_pop;

  // Take words while two more fit
  assign word_ready = (count_q <= 5'(SLOTS - 2));

  assign accept        = word_valid & {2{word_ready}};
  assign accept_count  = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign first_word    = accept[0] ? word_data[63:0] : word_data[127:64];
  assign first_control = accept[0] ? word_control[0] : word_control[1];
  assign second_slot   = write_slot_q + 4'd1;

  // Pop a full row in a stream row position
  assign row_ready  = (count_q >= 5'(LANES));
  assign stream_row = !position_first && !position_second && !position_last;
  assign row_pop    = block_due && stream_row && row_ready;

  always_ff @(posedge clock) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accept_count != 2'd0 && write_slot_q == 4'(s)) begin
        slot_word_q[s]    <= first_word;
        slot_control_q[s] <= first_control;
      end else if (accept_count == 2'd2 && second_slot == 4'(s)) begin
        slot_word_q[s]    <= word_data[127:64];
        slot_control_q[s] <= word_control[1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_slot_q <= 4'd0;
      read_row_q   <= 1'b0;
      count_q      <= 5'd0;
    end else begin
      write_slot_q <= write_slot_q + {2'b00, accept_count};
      if (row_pop)
        read_row_q <= !read_row_q;
      if (row_pop)
        count_q <= count_q + {3'b000, accept_count} - 5'(LANES);
      else
        count_q <= count_q + {3'b000, accept_count};
    end
  end

  // Choose the frame kind of the due block
  logic [1:0] due_kind;

  always_comb begin
    if (position_first)
      due_kind = FRAME_SYNC;
    else if (position_last)
      due_kind = FRAME_DIAGNOSTIC;
    else if (position_second || !row_ready)
      due_kind = FRAME_SKIP;
    else
      due_kind = FRAME_NONE;
  end

  // Register the strobe and frame kind
  logic       block_strobe_q;
  logic [1:0] frame_kind_q;
  logic       shown_row_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      block_strobe_q <= 1'b0;
      frame_kind_q   <= FRAME_NONE;
      shown_row_q    <= 1'b0;
    end else begin
      block_strobe_q <= block_due;
      if (block_due) begin
        frame_kind_q <= due_kind;
        shown_row_q  <= read_row_q;
      end
    end
  end

  // Show the popped row straight from its slots. Its slots are written again at the earliest
  // at the end of the strobe cycle, the edge at which the lanes take the words.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane]    = slot_word_q[{shown_row_q, 3'(lane)}];
      lane_control[lane] = slot_control_q[{shown_row_q, 3'(lane)}];
    end
  end

  assign block_strobe = block_strobe_q;
  assign frame_kind   = frame_kind_q;

endmodule
