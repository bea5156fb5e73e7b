// Receive deskew and destriping
module rx_align
  import ilkn_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic [LANES-1:0]       word_valid,
  input  logic [LANES-1:0][63:0] word,
  input  logic [LANES-1:0][2:0]  word_kind,
  input  logic [LANES-1:0]       frame_locked,
  output logic [1:0]             out_valid,
  output logic [127:0]           out_data,
  output logic [1:0]             out_control,
  output logic                   link_up,
  output logic                   align_lost
);

  localparam logic [2:0] KIND_DATA       = 3'd0;
  localparam logic [2:0] KIND_CONTROL    = 3'd1;
  localparam logic [2:0] KIND_SYNC       = 3'd2;

  // Entry classes
  localparam logic [1:0] ENTRY_DATA    = 2'd0;
  localparam logic [1:0] ENTRY_CONTROL = 2'd1;
  localparam logic [1:0] ENTRY_SYNC    = 2'd2;
  localparam logic [1:0] ENTRY_FRAMING = 2'd3;

  localparam int DEPTH       = 4;
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  logic link_up_q;
  logic locked_q;
  logic overflow_q;
  logic flush;

  // Register the lanes' frame lock
  always_ff @(posedge clock) begin
    if (reset)
      locked_q <= 1'b0;
    else
      locked_q <= &frame_locked;
  end

  // Classify the incoming words
  logic [LANES-1:0][1:0] entry_class;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_kind[lane] == KIND_DATA)
        entry_class[lane] = ENTRY_DATA;
      else if (word_kind[lane] == KIND_CONTROL)
        entry_class[lane] = ENTRY_CONTROL;
      else if (word_kind[lane] == KIND_SYNC)
        entry_class[lane] = ENTRY_SYNC;
      else
        entry_class[lane] = ENTRY_FRAMING;
    end
  end

  // Arm each lane at its first sync word once every lane is frame-locked
  logic [LANES-1:0]       armed_q;
  logic [LANES-1:0]       lane_full;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][63:0] head_word;
  logic [LANES-1:0][1:0]  head_class;
  logic                   row_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : deskew
    logic [63:0] word_q [DEPTH];
    logic [1:0]  class_q [DEPTH];
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [COUNT_BITS-1:0] count_q;
    logic        accept;

    assign lane_full[lane]  = (count_q == COUNT_BITS'(DEPTH));
    assign lane_ready[lane] = (count_q != '0);
    assign accept           = word_valid[lane] && locked_q && !lane_full[lane]
                           && (armed_q[lane] || (!link_up_q && entry_class[lane] == ENTRY_SYNC));

    always_ff @(posedge clock) begin
      if (reset || flush)
        armed_q[lane] <= 1'b0;
      else if (accept)
        armed_q[lane] <= 1'b1;
    end

    // Write the deskew FIFO
    always_ff @(posedge clock) begin
      if (accept) begin
        word_q[write_index_q]  <= word[lane];
        class_q[write_index_q] <= entry_class[lane];
      end
    end

    always_ff @(posedge clock) begin
      if (reset || flush) begin
        write_index_q <= '0;
        read_index_q  <= '0;
        count_q       <= '0;
      end else begin
        if (accept)
          write_index_q <= write_index_q + 1'b1;
        if (row_pop)
          read_index_q <= read_index_q + 1'b1;
        if (accept && !row_pop)
          count_q <= count_q + 1'b1;
        else if (!accept && row_pop)
          count_q <= count_q - 1'b1;
      end
    end

    assign head_word[lane]  = word_q[read_index_q];
    assign head_class[lane] = class_q[read_index_q];
  end

  // Flag a word that finds its FIFO full
  always_ff @(posedge clock) begin
    if (reset || flush)
      overflow_q <= 1'b0;
    else
      overflow_q <= |(word_valid & armed_q & lane_full);
  end

  // Pop one word of every lane together
  logic [LANES-1:0][63:0] row_word_q;
  logic [LANES-1:0][1:0]  row_class_q;
  logic                   row_valid_q;
  logic [1:0]             pair_q;
  logic                   row_all_sync;
  logic                   row_any_sync;
  logic                   row_any_framing;
  logic                   row_stream;
  logic                   row_free;

  logic [LANES-1:0] row_sync;
  logic [LANES-1:0] row_framing;

  for (genvar lane = 0; lane < LANES; lane++) begin : row_classes
    assign row_sync[lane]    = (row_class_q[lane] == ENTRY_SYNC);
    assign row_framing[lane] = (row_class_q[lane] == ENTRY_SYNC) || (row_class_q[lane] == ENTRY_FRAMING);
  end

  assign row_all_sync    = &row_sync;
  assign row_any_sync    = |row_sync;
  assign row_any_framing = |row_framing;

  // Drop a framing row at once and send a stream row in four pairs
  assign row_stream = row_valid_q && !row_any_framing;
  assign row_free   = !row_stream || (pair_q == 2'd3);
  assign row_pop    = (&lane_ready) && row_free;

  always_ff @(posedge clock) begin
    if (row_pop) begin
      row_word_q  <= head_word;
      row_class_q <= head_class;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      row_valid_q <= 1'b0;
      pair_q      <= 2'd0;
    end else if (row_pop) begin
      row_valid_q <= 1'b1;
      pair_q      <= 2'd0;
    end else if (row_free) begin
      row_valid_q <= 1'b0;
      pair_q      <= 2'd0;
    end else begin
      pair_q <= pair_q + 2'd1;
    end
  end

  // Drop alignment on a lock loss, an overflow, or a row whose lanes disagree on sync
  logic row_sync_disagree;
  logic align_start;
  logic align_fail;

  assign row_sync_disagree = row_valid_q && row_any_sync && !row_all_sync;
  assign align_start       = row_valid_q && row_all_sync && !link_up_q;
  assign align_fail        = row_valid_q && !row_all_sync && !link_up_q;
  assign flush             = !locked_q || overflow_q || row_sync_disagree || align_fail;

  logic align_lost_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_up_q    <= 1'b0;
      align_lost_q <= 1'b0;
    end else begin
      align_lost_q <= link_up_q && flush;
      if (flush)
        link_up_q <= 1'b0;
      else if (align_start)
        link_up_q <= 1'b1;
    end
  end

  // Hand the stream on two words per cycle in lane order
  logic [1:0]   out_valid_q;
  logic [127:0] out_data_q;
  logic [1:0]   out_control_q;

  always_ff @(posedge clock) begin
    if (reset || flush)
      out_valid_q <= 2'b00;
    else
      out_valid_q <= {2{row_stream && link_up_q}};
  end

  always_ff @(posedge clock) begin
    if (row_stream) begin
      out_data_q    <= {row_word_q[{pair_q, 1'b1}], row_word_q[{pair_q, 1'b0}]};
      out_control_q <= {row_class_q[{pair_q, 1'b1}] == ENTRY_CONTROL, row_class_q[{pair_q, 1'b0}] == ENTRY_CONTROL};
    end
  end

  assign out_valid   = out_valid_q;
  assign out_data    = out_data_q;
  assign out_control = out_control_q;
  assign link_up     = link_up_q;
  assign align_lost  = align_lost_q;

endmodule
