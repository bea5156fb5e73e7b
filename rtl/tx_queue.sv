// Transmit queue manager
module tx_queue
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  // Free list
  output logic                    free_valid,
  output logic [BLOCK_BITS-1:0]   free_block,
  input  logic                    alloc,

  // Enqueue from ingress
  input  logic                    enqueue_valid,
  input  logic [CHANNEL_BITS-1:0] enqueue_channel,
  input  logic [BLOCK_BITS-1:0]   enqueue_block,
  input  block_meta_t             enqueue_meta,

  // Dequeue by the scheduler's grant
  input  logic                    dequeue_valid,
  input  logic [CHANNEL_BITS-1:0] dequeue_channel,
  output logic [BLOCK_BITS-1:0]   head_block,
  output block_meta_t             head_meta,

  // Release by the burst former
  input  logic                    release_valid,
  input  logic [BLOCK_BITS-1:0]   release_block,

  output logic [CHANNELS-1:0]     queued,
  output logic [7:0]              free_count
);

  localparam int DATA_CHANNELS = CHANNELS - 1;
  localparam int FREE_GROUPS   = BLOCKS / 8;

  // Link RAM entry: next block in bits 6:0, its descriptor in bits 17:7
  typedef struct packed {
    block_meta_t           meta;
    logic [BLOCK_BITS-1:0] block;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // Per-channel queue registers
  entry_t [DATA_CHANNELS-1:0]                head;
  entry_t [DATA_CHANNELS-1:0]                next_head;
  logic   [DATA_CHANNELS-1:0][BLOCK_BITS-1:0] tail;
  logic   [DATA_CHANNELS-1:0][7:0]           count;

  // Decode the enqueue and the dequeue
  logic [DATA_CHANNELS-1:0] enqueue_here;
  logic [DATA_CHANNELS-1:0] dequeue_here;
  logic [DATA_CHANNELS-1:0] at_least_one;
  logic [DATA_CHANNELS-1:0] at_least_two;
  logic [DATA_CHANNELS-1:0] at_least_three;
  entry_t                   arriving;

  assign arriving.meta  = enqueue_meta;
  assign arriving.block = enqueue_block;

  always_comb begin
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      enqueue_here[c]   = enqueue_valid & (enqueue_channel == CHANNEL_BITS'(c));
      dequeue_here[c]   = dequeue_valid & (dequeue_channel == CHANNEL_BITS'(c));
      at_least_one[c]   = (count[c] != 8'd0);
      at_least_two[c]   = (count[c] > 8'd1);
      at_least_three[c] = (count[c] > 8'd2);
    end
  end

  // Look up the enqueue and the dequeue channel
  logic                  enqueue_at_least_two;
  logic [BLOCK_BITS-1:0] enqueue_tail;
  logic                  dequeue_at_least_two;
  logic                  dequeue_at_least_three;
  logic [BLOCK_BITS-1:0] dequeue_next;

  always_comb begin
    enqueue_at_least_two   = 1'b0;
    enqueue_tail           = '0;
    dequeue_at_least_two   = 1'b0;
    dequeue_at_least_three = 1'b0;
    dequeue_next           = '0;
    head_block             = '0;
    head_meta              = '0;
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      if (enqueue_channel == CHANNEL_BITS'(c)) begin
        enqueue_at_least_two = at_least_two[c];
        enqueue_tail         = tail[c];
      end
      if (dequeue_channel == CHANNEL_BITS'(c)) begin
        dequeue_at_least_two   = at_least_two[c];
        dequeue_at_least_three = at_least_three[c];
        dequeue_next           = next_head[c].block;
        head_block             = head[c].block;
        head_meta              = head[c].meta;
      end
    end
  end

  // Link the new block behind a tail that is not head
  logic                  link_write;
  logic [BLOCK_BITS-1:0] link_write_address;

  assign link_write         = enqueue_valid & enqueue_at_least_two;
  assign link_write_address = enqueue_tail;

  // Refill next-head when three or more blocks were queued, counting this cycle's enqueue
  logic                  same_channel;
  logic                  refill_read;
  logic                  refill_forward;

  assign same_channel   = enqueue_valid & (enqueue_channel == dequeue_channel);
  assign refill_read    = dequeue_valid & (dequeue_at_least_three | (dequeue_at_least_two & same_channel));
  assign refill_forward = refill_read & link_write & (link_write_address == dequeue_next);

  // Link RAM; entry bits above the descriptor are written as zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_BITS-1:0] link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ilkn_regfile_128x64 tx_link (
    .clock         (clock),
    .write_enable  (link_write),
    .write_address (link_write_address),
    .write_data    (LINK_BITS'(arriving)),
    .read_enable   (refill_read),
    .read_address  (dequeue_next),
    .read_data     (link_read_data)
  );

  // Land the refill one cycle after its read
  logic                    refill_landing;
  logic [CHANNEL_BITS-1:0] refill_channel;
  logic                    refill_forwarded;
  entry_t                  forwarded_entry;
  entry_t                  refill_entry;

  always_ff @(posedge clock) begin
    if (reset)
      refill_landing <= 1'b0;
    else
      refill_landing <= refill_read;
  end

  always_ff @(posedge clock) begin
    if (refill_read) begin
      refill_channel   <= dequeue_channel;
      refill_forwarded <= refill_forward;
      forwarded_entry  <= arriving;
    end
  end

  assign refill_entry = refill_forwarded ? forwarded_entry : entry_t'(link_read_data[ENTRY_BITS-1:0]);

  // Merged update of each channel
  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        if (enqueue_here[c] && !dequeue_here[c])
          count[c] <= count[c] + 8'd1;
        else if (dequeue_here[c] && !enqueue_here[c])
          count[c] <= count[c] - 8'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      // Head: next-head on a dequeue, the new block onto an empty queue
      if (dequeue_here[c]) begin
        if (enqueue_here[c] && !at_least_two[c])
          head[c] <= arriving;
        else
          head[c] <= next_head[c];
      end else if (enqueue_here[c] && !at_least_one[c]) begin
        head[c] <= arriving;
      end

      // Next-head: the refill, or the new block onto a queue of one
      if (refill_landing && refill_channel == CHANNEL_BITS'(c))
        next_head[c] <= refill_entry;
      else if (enqueue_here[c] && !dequeue_here[c] && at_least_one[c] && !at_least_two[c])
        next_head[c] <= arriving;

      if (enqueue_here[c])
        tail[c] <= enqueue_block;
    end
  end

  // Report queues that keep a block after this cycle's dequeue
  always_comb begin
    for (int c = 0; c < DATA_CHANNELS; c++)
      queued[c] = at_least_two[c] | (at_least_one[c] & ~dequeue_here[c]);
    queued[CHANNELS-1] = 1'b0;
  end

  // Free list as a bitmap behind a presented block
  logic [BLOCKS-1:0]      free_map;
  logic [FREE_GROUPS-1:0] group_any;
  logic [FREE_GROUPS-1:0] group_first;
  logic [BLOCKS-1:0]      member_first;
  logic [BLOCKS-1:0]      free_pick;
  logic [BLOCK_BITS-1:0]  free_pick_block;
  logic                   present;

  always_comb begin
    for (int g = 0; g < FREE_GROUPS; g++) begin
      group_any[g] = |free_map[g*8 +: 8];
      for (int i = 0; i < 8; i++)
        member_first[g*8 + i] = free_map[g*8 + i] & ~|(free_map[g*8 +: 8] & 8'((9'd1 << i) - 9'd1));
    end
    for (int g = 0; g < FREE_GROUPS; g++)
      group_first[g] = group_any[g] & ~|(group_any & FREE_GROUPS'((1 << g) - 1));
    for (int b = 0; b < BLOCKS; b++)
      free_pick[b] = group_first[b / 8] & member_first[b];
  end

  always_comb begin
    free_pick_block = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (free_pick[b])
        free_pick_block = free_pick_block | BLOCK_BITS'(b);
    end
  end

  assign present = (~free_valid | alloc) & (|group_any);

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map   <= '1;
      free_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (release_valid && release_block == BLOCK_BITS'(b))
          free_map[b] <= 1'b1;
        else if (present && free_pick[b])
          free_map[b] <= 1'b0;
      end
      if (~free_valid | alloc)
        free_valid <= |group_any;
    end
  end

  always_ff @(posedge clock) begin
    if (present)
      free_block <= free_pick_block;
  end

  // Count free blocks, the presented one included
  always_ff @(posedge clock) begin
    if (reset)
      free_count <= 8'(BLOCKS);
    else if (release_valid && !alloc)
      free_count <= free_count + 8'd1;
    else if (alloc && !release_valid)
      free_count <= free_count - 8'd1;
  end

endmodule
