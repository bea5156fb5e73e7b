// Receive queue manager
module rx_queue
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    link_up,
  input  logic                    align_lost,

  // Checked control words and beats, a beat ahead of a control word in its cycle
  input  logic                    control_valid,
  input  logic                    control_crc_ok,
  input  logic                    control_burst,
  input  logic                    control_sop,
  input  logic                    control_eop,
  input  logic [3:0]              control_bytes,
  input  logic [CHANNEL_BITS-1:0] control_channel,
  input  logic                    control_channel_valid,
  input  logic                    beat_valid,
  input  logic [127:0]            beat_data,

  // Receive bank writes, never refused
  output logic                    bank_write_valid,
  output logic [2:0]              bank_write_bank,
  output logic [7:0]              bank_write_address,
  output logic [127:0]            bank_write_data,

  // Egress
  input  logic                    dequeue_valid,
  input  logic [CHANNEL_BITS-1:0] dequeue_channel,
  output logic [BLOCK_BITS-1:0]   head_block,
  output block_meta_t             head_meta,
  input  logic                    release_valid,
  input  logic [BLOCK_BITS-1:0]   release_block,
  output logic [CHANNELS-1:0]     queued,
  output logic [CHANNELS-1:0]     close_request,

  // Flow control
  input  logic [6:0]              reserve,
  input  logic [4:0]              xoff_threshold,
  output logic [CHANNELS-1:0]     local_xon,
  output logic                    local_stop,

  // Counters
  output logic [7:0]              free_count,
  output logic                    overflow,
  output logic                    discard
);

  localparam int BLOCK_GROUPS = BLOCKS / 8;

  // Find the lowest set bit of the free map, in groups of eight
  function automatic logic [BLOCK_BITS-1:0] lowest_free(input logic [BLOCKS-1:0] map);
    logic [BLOCK_GROUPS-1:0]      group_any;
    logic [BLOCK_GROUPS-1:0][2:0] group_lowest;
    int group;
    for (int g = 0; g < BLOCK_GROUPS; g++) begin
      group_any[g] = |map[g*8 +: 8];
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (map[g*8 + i])
          group_lowest[g] = 3'(i);
    end
    group = 0;
    for (int g = BLOCK_GROUPS - 1; g >= 0; g--)
      if (group_any[g])
        group = g;
    return BLOCK_BITS'(group * 8) | BLOCK_BITS'(group_lowest[group]);
  endfunction

  // Accept words only while the link is up
  logic control_seen;
  logic beat_seen;

  assign control_seen = control_valid & link_up;
  assign beat_seen = beat_valid & link_up;

  // Burst under reassembly
  logic                    burst_active;
  logic                    burst_keep;
  logic                    burst_sop;
  logic [BLOCK_BITS-1:0]   burst_block;
  logic [CHANNEL_BITS-1:0] burst_channel;
  logic [4:0]              burst_beats;

  // Free blocks
  logic [BLOCKS-1:0]       free_map;
  logic                    candidate_valid;
  logic [BLOCK_BITS-1:0]   candidate;
  logic                    allocated_last;

  // Packets open per channel
  logic [CHANNELS-1:0]     open;

  // Write the beats of a kept burst
  logic beat_write;

  assign beat_write = beat_seen & burst_active & burst_keep & ~burst_beats[4];

  always_ff @(posedge clock) begin
    if (reset)
      bank_write_valid <= 1'b0;
    else
      bank_write_valid <= beat_write;
  end

  always_ff @(posedge clock) begin
    bank_write_bank <= burst_beats[2:0];
    bank_write_address <= {burst_block, burst_beats[3]};
    bank_write_data <= beat_data;
  end

  // Count the beats of the burst up to 17, this cycle's beat included
  logic [4:0] beats_seen;

  assign beats_seen = (beat_seen && burst_active && burst_beats != 5'd17) ? burst_beats + 5'd1 : burst_beats;

  // Close the burst at the next control word
  logic        closing;
  logic        well_formed;
  logic        link;
  logic        dropped;
  logic        crc_failure;
  logic        broken;
  block_meta_t burst_meta;

  assign closing = control_seen & burst_active;
  assign well_formed = (beats_seen == 5'd16) | (control_eop & (beats_seen != 5'd0) & (beats_seen <= 5'd16));
  assign link = closing & burst_keep & control_crc_ok & well_formed;
  assign dropped = closing & ~link;
  assign crc_failure = control_seen & ~control_crc_ok;
  assign broken = closing & burst_keep & control_crc_ok & ~well_formed & open[burst_channel];

  assign burst_meta.beats = beats_seen;
  assign burst_meta.sop = burst_sop;
  assign burst_meta.eop = control_eop;
  assign burst_meta.last_bytes = control_eop ? control_bytes : 4'd0;

  // Find whether the opened channel has a packet open after the closing step
  logic opened_open;
  logic same_channel;

  assign same_channel = burst_channel == control_channel;

  always_comb begin
    if (link && same_channel)
      opened_open = ~control_eop;
    else if (broken && same_channel)
      opened_open = 1'b0;
    else
      opened_open = open[control_channel];
  end

  // Open the next burst
  logic opening;
  logic checked_opening;
  logic orphan;
  logic restart;
  logic starved;
  logic lost_segment;
  logic allocate;

  assign opening = control_seen & control_burst;
  assign checked_opening = opening & control_crc_ok & control_channel_valid;
  assign orphan = checked_opening & ~control_sop & ~opened_open;
  assign restart = checked_opening & control_sop & opened_open;
  assign starved = checked_opening & ~orphan & ~(candidate_valid & ~allocated_last);
  assign lost_segment = starved & ~control_sop & opened_open;
  assign allocate = checked_opening & ~orphan & ~starved;

  // Return the block of a dropped burst
  logic give_back;

  assign give_back = burst_active & burst_keep & (dropped | ~link_up);

  // Update the burst state
  always_ff @(posedge clock) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_keep <= 1'b0;
      burst_beats <= 5'd0;
    end else if (!link_up) begin
      burst_active <= 1'b0;
      burst_keep <= 1'b0;
      burst_beats <= 5'd0;
    end else if (control_seen) begin
      burst_active <= opening;
      burst_keep <= allocate;
      burst_beats <= 5'd0;
    end else begin
      burst_beats <= beats_seen;
    end
  end

  always_ff @(posedge clock) begin
    if (control_seen) begin
      burst_block <= candidate;
      burst_channel <= control_channel;
      burst_sop <= control_sop;
    end
  end

  // Count dropped bursts and overflows
  always_ff @(posedge clock) begin
    if (reset) begin
      discard <= 1'b0;
      overflow <= 1'b0;
      allocated_last <= 1'b0;
    end else begin
      discard <= dropped | (burst_active & ~link_up);
      overflow <= starved;
      allocated_last <= allocate;
    end
  end

  // Close packets, and track the packet open on each channel
  logic [CHANNELS-1:0] close_pending;

  for (genvar c = 0; c < CHANNELS; c++) begin : packets
    if (c < CHANNELS - 1) begin : data_channel
      logic closed_alone;
      logic linked_here;

      assign linked_here = link & (burst_channel == CHANNEL_BITS'(c));
      assign closed_alone = (broken & (burst_channel == CHANNEL_BITS'(c)))
                          | ((restart | lost_segment) & (control_channel == CHANNEL_BITS'(c)));

      always_ff @(posedge clock) begin
        if (reset) begin
          open[c] <= 1'b0;
          close_pending[c] <= 1'b0;
        end else begin
          close_pending[c] <= ((crc_failure | align_lost) & open[c]) | closed_alone;
          if (crc_failure || align_lost || closed_alone)
            open[c] <= 1'b0;
          else if (linked_here)
            open[c] <= ~control_eop;
        end
      end
    end else begin : configuration_channel
      assign open[c] = 1'b0;
      assign close_pending[c] = 1'b0;
    end
  end

  // Pulse the closes together with the links of the same control word
  always_ff @(posedge clock) begin
    if (reset)
      close_request <= '0;
    else
      close_request <= close_pending;
  end

  // Register the enqueue
  logic                    enqueue_valid;
  logic [CHANNEL_BITS-1:0] enqueue_channel;
  logic [BLOCK_BITS-1:0]   enqueue_block;
  block_meta_t             enqueue_meta;

  always_ff @(posedge clock) begin
    if (reset)
      enqueue_valid <= 1'b0;
    else
      enqueue_valid <= link;
  end

  always_ff @(posedge clock) begin
    enqueue_channel <= burst_channel;
    enqueue_block <= burst_block;
    enqueue_meta <= burst_meta;
  end

  // Keep the free map and pick the next free block
  always_ff @(posedge clock) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (allocate)
        free_map[candidate] <= 1'b0;
      if (give_back)
        free_map[burst_block] <= 1'b1;
      if (release_valid)
        free_map[release_block] <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      candidate_valid <= |free_map;
      candidate <= lowest_free(free_map);
    end
  end

  // Count the free blocks a cycle after the map changes, off the reassembly path
  logic gave_back;
  logic released;

  always_ff @(posedge clock) begin
    if (reset) begin
      gave_back <= 1'b0;
      released <= 1'b0;
      free_count <= 8'(BLOCKS);
    end else begin
      gave_back <= give_back;
      released <= release_valid;
      free_count <= free_count - {7'h0, allocated_last} + {7'h0, gave_back} + {7'h0, released};
    end
  end

  // Per-channel queue registers
  logic [CHANNELS-1:0][BLOCK_BITS-1:0] head;
  logic [CHANNELS-1:0][BLOCK_BITS-1:0] next_head;
  logic [CHANNELS-1:0][BLOCK_BITS-1:0] tail;
  block_meta_t [CHANNELS-1:0]          head_meta_table;
  /* verilator lint_off UNUSEDSIGNAL */
  block_meta_t [CHANNELS-1:0]          next_meta_table;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHANNELS-1:0][7:0]            count;

  // Link RAM write of an enqueue onto two or more blocks
  logic                  link_write;
  logic [BLOCK_BITS-1:0] link_write_address;
  logic [63:0]           link_write_data;
  logic [7:0]            enqueue_count;

  assign enqueue_count = count[enqueue_channel];
  assign link_write = enqueue_valid & (enqueue_count >= 8'd2);
  assign link_write_address = tail[enqueue_channel];
  assign link_write_data = {46'h0, enqueue_meta, enqueue_block};

  // Link RAM refill read of a dequeue that leaves two or more blocks, an enqueue of the cycle counted
  logic [CHANNELS-1:0]   depth_two;
  logic [CHANNELS-1:0]   depth_many;
  logic                  same_queue;
  logic                  refill;
  logic [BLOCK_BITS-1:0] refill_address;
  logic                  refill_forward;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign same_queue = enqueue_valid & (enqueue_channel == dequeue_channel);
  assign refill = dequeue_valid & (depth_many[dequeue_channel] | (same_queue & depth_two[dequeue_channel]));
  assign refill_address = next_head[dequeue_channel];

  // Forward the link write, which only a queue of two with an enqueue and a dequeue can read back
  assign refill_forward = dequeue_valid & same_queue & depth_two[dequeue_channel];

  ilkn_regfile_128x64 rx_link (
    .clock         (clock),
    .write_enable  (link_write),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (refill),
    .read_address  (refill_address),
    .read_data     (link_read_data)
  );

  // Land the refill one cycle later, taking a forwarded write instead of the stale entry
  logic                    landing;
  logic [CHANNEL_BITS-1:0] landing_channel;
  logic                    landing_forwarded;
  logic [17:0]             forwarded_entry;
  logic [17:0]             landing_entry;

  always_ff @(posedge clock) begin
    if (reset)
      landing <= 1'b0;
    else
      landing <= refill;
  end

  always_ff @(posedge clock) begin
    landing_channel <= dequeue_channel;
    landing_forwarded <= refill_forward;
    forwarded_entry <= link_write_data[17:0];
  end

  assign landing_entry = landing_forwarded ? forwarded_entry : link_read_data[17:0];

  // Decode the dequeue channel a cycle early; the egress holds it from the cycle before each dequeue
  logic [CHANNELS-2:0] dequeue_select;

  always_ff @(posedge clock) begin
    for (int c = 0; c < CHANNELS - 1; c++)
      dequeue_select[c] <= dequeue_channel == CHANNEL_BITS'(c);
  end

  // Merge enqueue, dequeue and refill per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : queues
    if (c < CHANNELS - 1) begin : data_channel
      logic enqueue_here;
      logic dequeue_here;
      logic landing_here;

      assign enqueue_here = enqueue_valid & (enqueue_channel == CHANNEL_BITS'(c));
      assign dequeue_here = dequeue_valid & dequeue_select[c];
      assign landing_here = landing & (landing_channel == CHANNEL_BITS'(c));

      // Head and its descriptor
      always_ff @(posedge clock) begin
        if (dequeue_here && enqueue_here && count[c] == 8'd1) begin
          head[c] <= enqueue_block;
          head_meta_table[c] <= enqueue_meta;
        end else if (dequeue_here) begin
          head[c] <= next_head[c];
          head_meta_table[c] <= next_meta_table[c];
        end else if (enqueue_here && count[c] == 8'd0) begin
          head[c] <= enqueue_block;
          head_meta_table[c] <= enqueue_meta;
        end
      end

      // Next-head, filled by an enqueue onto one block or by a refill
      always_ff @(posedge clock) begin
        if (landing_here) begin
          next_head[c] <= landing_entry[BLOCK_BITS-1:0];
          next_meta_table[c] <= landing_entry[17:BLOCK_BITS];
        end else if (enqueue_here && !dequeue_here && count[c] == 8'd1) begin
          next_head[c] <= enqueue_block;
          next_meta_table[c] <= enqueue_meta;
        end
      end

      always_ff @(posedge clock) begin
        if (enqueue_here)
          tail[c] <= enqueue_block;
      end

      // Count the queued blocks, the decode selecting a ready increment or decrement
      logic [7:0] count_up;
      logic [7:0] count_down;

      assign count_up = count[c] + 8'd1;
      assign count_down = count[c] - 8'd1;

      always_ff @(posedge clock) begin
        if (reset)
          count[c] <= 8'd0;
        else if (enqueue_here && !dequeue_here)
          count[c] <= count_up;
        else if (dequeue_here && !enqueue_here)
          count[c] <= count_down;
      end

      // Send XOFF at the threshold
      always_ff @(posedge clock) begin
        if (reset)
          local_xon[c] <= 1'b0;
        else
          local_xon[c] <= count[c] < {3'b000, xoff_threshold};
      end

      assign queued[c] = count[c] != 8'd0;
      assign depth_two[c] = count[c] == 8'd2;
      assign depth_many[c] = count[c] >= 8'd3;
    end else begin : configuration_channel
      assign depth_two[c] = 1'b0;
      assign depth_many[c] = 1'b0;
      assign head[c] = '0;
      assign next_head[c] = '0;
      assign tail[c] = '0;
      assign head_meta_table[c] = '0;
      assign next_meta_table[c] = '0;
      assign count[c] = 8'd0;
      assign local_xon[c] = 1'b0;
      assign queued[c] = 1'b0;
    end
  end

  assign head_block = head[dequeue_channel];
  assign head_meta = head_meta_table[dequeue_channel];

  // Raise the stop bit at the reserve
  always_ff @(posedge clock) begin
    if (reset)
      local_stop <= 1'b1;
    else
      local_stop <= free_count <= {1'b0, reserve};
  end

endmodule
