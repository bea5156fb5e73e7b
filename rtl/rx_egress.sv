// Receive egress
module rx_egress
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  // Queue manager
  input  logic [CHANNELS-1:0]     queued,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0]     close_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    dequeue_valid,
  output logic [CHANNEL_BITS-1:0] dequeue_channel,
  input  logic [BLOCK_BITS-1:0]   head_block,
  input  block_meta_t             head_meta,
  output logic                    release_valid,
  output logic [BLOCK_BITS-1:0]   release_block,

  // Receive banks
  output logic                    read_valid,
  output logic [2:0]              read_bank,
  output logic [7:0]              read_address,
  input  logic                    read_accept,
  input  logic [127:0]            read_data,

  // Fabric credits
  input  logic                    rx_credit_valid,
  input  logic [CHANNEL_BITS-1:0] rx_credit_channel,

  // Configuration responses
  input  logic                    response_valid,
  input  logic [127:0]            response_data,
  output logic                    response_taken,

  // Egress stream
  output logic                    m_rx_tvalid,
  input  logic                    m_rx_tready,
  output logic [127:0]            m_rx_tdata,
  output logic [15:0]             m_rx_tkeep,
  output logic                    m_rx_tlast,
  output logic                    m_rx_tuser,
  output logic [CHANNEL_BITS-1:0] m_rx_tdest
);

  localparam int GROUPS = (CHANNELS + 7) / 8;
  localparam int OUTPUT_DEPTH = 4;

  // Kinds of output item
  localparam logic [1:0] KIND_BLOCK    = 2'd0;
  localparam logic [1:0] KIND_CLOSE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  // Find the lowest set bit, in groups of eight
  function automatic logic [CHANNEL_BITS-1:0] lowest_set(input logic [CHANNELS-1:0] request);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0][2:0] group_lowest;
    int group;
    padded = '0;
    padded[CHANNELS-1:0] = request;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*8 +: 8];
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (padded[g*8 + i])
          group_lowest[g] = 3'(i);
    end
    group = 0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (group_any[g])
        group = g;
    return CHANNEL_BITS'(group * 8) | CHANNEL_BITS'(group_lowest[group]);
  endfunction

  // Register the fabric credits
  logic                    credit_in_valid;
  logic [CHANNEL_BITS-1:0] credit_in_channel;

  always_ff @(posedge clock) begin
    if (reset)
      credit_in_valid <= 1'b0;
    else
      credit_in_valid <= rx_credit_valid;
  end

  always_ff @(posedge clock) begin
    credit_in_channel <= rx_credit_channel;
  end

  // Selection pipeline state
  logic                    decide_valid;
  logic                    commit_valid;
  logic [CHANNEL_BITS-1:0] select_channel;
  logic [1:0]              commit_kind;
  logic [BLOCK_BITS-1:0]   commit_block;
  /* verilator lint_off UNUSEDSIGNAL */
  block_meta_t             commit_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]              pending_count;
  logic                    response_busy;
  logic                    commit_close;

  assign commit_close = commit_valid & (commit_kind == KIND_CLOSE);

  // Keep credits, close requests and open packets per channel
  logic [CHANNELS-1:0][3:0] credit;
  logic [CHANNELS-1:0][1:0] close_count;
  logic [CHANNELS-1:0]      output_open;
  logic [CHANNELS-1:0]      wanted;
  logic [CHANNELS-1:0]      eligible_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_state
    logic       grow;
    logic       spend;
    logic       selected;
    logic [3:0] kept;

    assign selected = select_channel == CHANNEL_BITS'(c);
    assign grow = credit_in_valid & (credit_in_channel == CHANNEL_BITS'(c));
    assign spend = decide_valid & selected;
    assign kept = credit[c] - {3'b000, spend};

    // Count credits, ignoring one above 15
    always_ff @(posedge clock) begin
      if (reset)
        credit[c] <= 4'd0;
      else if (grow && kept != 4'd15)
        credit[c] <= kept + 4'd1;
      else
        credit[c] <= kept;
    end

    if (c < CHANNELS - 1) begin : data_channel
      logic       close_done;
      logic [1:0] close_left;

      // Count the closes still owed
      assign close_done = commit_close & selected & (close_count[c] != 2'd0);
      assign close_left = close_count[c] - {1'b0, close_done};

      always_ff @(posedge clock) begin
        if (reset)
          close_count[c] <= 2'd0;
        else if (close_request[c] && close_left != 2'd3)
          close_count[c] <= close_left + 2'd1;
        else
          close_count[c] <= close_left;
      end

      // Track the packet open on the output
      always_ff @(posedge clock) begin
        if (reset)
          output_open[c] <= 1'b0;
        else if (commit_valid && selected && commit_kind == KIND_BLOCK)
          output_open[c] <= ~commit_meta.eop;
        else if (commit_close && selected)
          output_open[c] <= 1'b0;
      end

      assign wanted[c] = queued[c] | (close_count[c] != 2'd0);
    end else begin : response_channel
      assign close_count[c] = 2'd0;
      assign output_open[c] = 1'b0;
      assign wanted[c] = response_valid & ~response_busy;
    end

    // Leave out the channel that the pipeline holds
    assign eligible_next[c] = (credit[c] != 4'd0) & wanted[c] & ~((decide_valid | commit_valid) & selected);
  end

  // Register eligibility
  logic [CHANNELS-1:0] eligible;

  always_ff @(posedge clock) begin
    if (reset)
      eligible <= '0;
    else
      eligible <= eligible_next;
  end

  // Pick round robin after the last channel picked
  logic [CHANNELS-1:0]     above_last;
  logic [CHANNELS-1:0]     eligible_above;
  logic                    can_pick;
  logic                    pick;
  logic [CHANNEL_BITS-1:0] pick_channel;

  assign eligible_above = eligible & above_last;
  assign can_pick = ~decide_valid & ({1'b0, pending_count} + {2'b00, commit_valid} <= 3'd1);
  assign pick = can_pick & (|eligible);
  assign pick_channel = (|eligible_above) ? lowest_set(eligible_above) : lowest_set(eligible);

  always_ff @(posedge clock) begin
    if (reset) begin
      decide_valid <= 1'b0;
      select_channel <= '0;
    end else begin
      decide_valid <= pick;
      if (pick)
        select_channel <= pick_channel;
    end
  end

  // Move the round robin start one cycle after the pick
  always_ff @(posedge clock) begin
    if (reset)
      above_last <= '1;
    else if (decide_valid)
      above_last <= {CHANNELS{1'b1}} << (select_channel + 1'b1);
  end

  // Decide between the head block and a close; the queue manager relies on the channel staying put until the dequeue
  logic has_block;
  logic close_now;
  logic is_response;

  assign dequeue_channel = select_channel;
  assign is_response = select_channel == CHANNEL_BITS'(CHANNELS - 1);
  assign has_block = queued[select_channel] & ~is_response;
  assign close_now = (~has_block & (close_count[select_channel] != 2'd0))
                   | (has_block & head_meta.sop & output_open[select_channel]);

  always_ff @(posedge clock) begin
    if (reset)
      commit_valid <= 1'b0;
    else
      commit_valid <= decide_valid;
  end

  always_ff @(posedge clock) begin
    if (is_response)
      commit_kind <= KIND_RESPONSE;
    else if (close_now)
      commit_kind <= KIND_CLOSE;
    else
      commit_kind <= KIND_BLOCK;
    commit_block <= head_block;
    commit_meta <= head_meta;
  end

  // Dequeue the block as it is committed
  assign dequeue_valid = commit_valid & (commit_kind == KIND_BLOCK);

  // Hold the response until it is read from the configuration buffer
  always_ff @(posedge clock) begin
    if (reset)
      response_busy <= 1'b0;
    else if (commit_valid && commit_kind == KIND_RESPONSE)
      response_busy <= 1'b1;
    else if (response_taken)
      response_busy <= 1'b0;
  end

  // Queue committed items for the reader
  typedef struct packed {
    logic [1:0]              kind;
    logic [CHANNEL_BITS-1:0] channel;
    logic [BLOCK_BITS-1:0]   block;
    logic [3:0]              final_beat;
    logic                    eop;
    logic [3:0]              last_bytes;
  } item_t;

  item_t [1:0] pending;
  logic        pending_write_index;
  logic        pending_read_index;
  item_t       committed;
  logic        pending_pop;

  assign committed.kind = commit_kind;
  assign committed.channel = select_channel;
  assign committed.block = commit_block;
  assign committed.final_beat = (commit_kind == KIND_BLOCK) ? 4'(commit_meta.beats - 5'd1) : 4'd0;
  assign committed.eop = commit_meta.eop;
  assign committed.last_bytes = commit_meta.last_bytes;

  always_ff @(posedge clock) begin
    if (commit_valid)
      pending[pending_write_index] <= committed;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_write_index <= 1'b0;
      pending_read_index <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      if (commit_valid)
        pending_write_index <= ~pending_write_index;
      if (pending_pop)
        pending_read_index <= ~pending_read_index;
      pending_count <= pending_count + {1'b0, commit_valid} - {1'b0, pending_pop};
    end
  end

  // Reader state
  logic       active;
  item_t      current;
  logic [3:0] beat;
  logic [2:0] reserved;
  logic       room;
  logic       issue;
  logic       fire;
  logic       final_beat;
  logic       done;
  logic       current_is_block;

  assign current_is_block = current.kind == KIND_BLOCK;
  assign room = reserved < 3'(OUTPUT_DEPTH);
  assign issue = active & room;
  assign final_beat = beat == current.final_beat;

  // Read the banks, retrying a read that lost to a write
  assign read_valid = issue & current_is_block;
  assign read_bank = beat[2:0];
  assign read_address = {current.block, beat[3]};
  assign fire = issue & (~current_is_block | read_accept);
  assign done = fire & final_beat;
  assign pending_pop = (pending_count != 2'd0) & (~active | done);

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      beat <= 4'd0;
    end else if (pending_pop) begin
      active <= 1'b1;
      beat <= 4'd0;
    end else if (done) begin
      active <= 1'b0;
    end else if (fire) begin
      beat <= beat + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (pending_pop)
      current <= pending[pending_read_index];
  end

  // Release a block once its last beat is read
  always_ff @(posedge clock) begin
    if (reset)
      release_valid <= 1'b0;
    else
      release_valid <= done & current_is_block;
  end

  always_ff @(posedge clock) begin
    release_block <= current.block;
  end

  // Tag each beat while its bank read is under way
  typedef struct packed {
    logic [1:0]              kind;
    logic                    last;
    logic                    user;
    logic [15:0]             keep;
    logic [CHANNEL_BITS-1:0] dest;
  } tag_t;

  tag_t        fired;
  tag_t        tag_first;
  tag_t        tag_second;
  logic        tag_first_valid;
  logic        tag_second_valid;
  logic        ends_packet;
  logic [15:0] last_keep;

  assign ends_packet = current_is_block & final_beat & current.eop;
  assign last_keep = (current.last_bytes == 4'd0) ? 16'hFFFF : 16'((17'h1 << current.last_bytes) - 17'h1);

  assign fired.kind = current.kind;
  assign fired.last = ~current_is_block | ends_packet;
  assign fired.user = current.kind == KIND_CLOSE;
  assign fired.keep = (current.kind == KIND_CLOSE) ? 16'h0 : (ends_packet ? last_keep : 16'hFFFF);
  assign fired.dest = current.channel;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_first_valid <= 1'b0;
      tag_second_valid <= 1'b0;
    end else begin
      tag_first_valid <= fire;
      tag_second_valid <= tag_first_valid;
    end
  end

  always_ff @(posedge clock) begin
    tag_first <= fired;
    tag_second <= tag_first;
  end

  // Take the response data when its beat enters the output buffer
  assign response_taken = tag_second_valid & (tag_second.kind == KIND_RESPONSE);

  // Output buffer
  typedef struct packed {
    logic [127:0]            data;
    logic [15:0]             keep;
    logic                    last;
    logic                    user;
    logic [CHANNEL_BITS-1:0] dest;
  } beat_t;

  beat_t [OUTPUT_DEPTH-1:0] output_entries;
  beat_t                    arriving;
  logic [1:0]               output_write_index;
  logic [1:0]               output_read_index;
  logic [2:0]               output_count;
  logic                     output_pop;

  always_comb begin
    case (tag_second.kind)
      KIND_BLOCK:    arriving.data = read_data;
      KIND_RESPONSE: arriving.data = response_data;
      default:       arriving.data = 128'h0;
    endcase
  end

  assign arriving.keep = tag_second.keep;
  assign arriving.last = tag_second.last;
  assign arriving.user = tag_second.user;
  assign arriving.dest = tag_second.dest;

  always_ff @(posedge clock) begin
    if (tag_second_valid)
      output_entries[output_write_index] <= arriving;
  end

  assign output_pop = m_rx_tvalid & m_rx_tready;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_write_index <= 2'd0;
      output_read_index <= 2'd0;
      output_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (tag_second_valid)
        output_write_index <= output_write_index + 2'd1;
      if (output_pop)
        output_read_index <= output_read_index + 2'd1;
      output_count <= output_count + {2'b00, tag_second_valid} - {2'b00, output_pop};
      reserved <= reserved + {2'b00, fire} - {2'b00, output_pop};
    end
  end

  assign m_rx_tvalid = output_count != 3'd0;
  assign m_rx_tdata = output_entries[output_read_index].data;
  assign m_rx_tkeep = output_entries[output_read_index].keep;
  assign m_rx_tlast = output_entries[output_read_index].last;
  assign m_rx_tuser = output_entries[output_read_index].user;
  assign m_rx_tdest = output_entries[output_read_index].dest;

endmodule
