// Sangamon-ILKN bridge top level
module ilkn_bridge
  import ilkn_pkg::*;
(
  // Clock and reset
  input  logic                    core_clk,
  input  logic                    rst_n,

  // Transmit ingress stream
  input  logic                    s_tx_tvalid,
  output logic                    s_tx_tready,
  input  logic [127:0]            s_tx_tdata,
  input  logic [15:0]             s_tx_tkeep,
  input  logic                    s_tx_tlast,
  input  logic [CHANNEL_BITS-1:0] s_tx_tdest,

  // Transmit credits
  output logic                    tx_credit_valid,
  output logic [CHANNEL_BITS-1:0] tx_credit_channel,

  // Receive egress stream
  output logic                    m_rx_tvalid,
  input  logic                    m_rx_tready,
  output logic [127:0]            m_rx_tdata,
  output logic [15:0]             m_rx_tkeep,
  output logic                    m_rx_tlast,
  output logic                    m_rx_tuser,
  output logic [CHANNEL_BITS-1:0] m_rx_tdest,

  // Receive credits
  input  logic                    rx_credit_valid,
  input  logic [CHANNEL_BITS-1:0] rx_credit_channel,

  // Status
  output logic                    link_up,
  output logic                    link_error,

  // Test
  input  logic                    scan_clk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,

  // PHY transmit lanes
  output logic [15:0]             tx_lane0_data,
  output logic [15:0]             tx_lane1_data,
  output logic [15:0]             tx_lane2_data,
  output logic [15:0]             tx_lane3_data,
  output logic [15:0]             tx_lane4_data,
  output logic [15:0]             tx_lane5_data,
  output logic [15:0]             tx_lane6_data,
  output logic [15:0]             tx_lane7_data,
  output logic                    tx_clk_a,
  output logic                    tx_clk_b,

  // PHY receive lanes
  input  logic [15:0]             rx_lane0_data,
  input  logic [15:0]             rx_lane1_data,
  input  logic [15:0]             rx_lane2_data,
  input  logic [15:0]             rx_lane3_data,
  input  logic [15:0]             rx_lane4_data,
  input  logic [15:0]             rx_lane5_data,
  input  logic [15:0]             rx_lane6_data,
  input  logic [15:0]             rx_lane7_data,
  input  logic                    rx_clk_a,
  input  logic                    rx_clk_b,
  input  logic                    rx_rst_a_n,
  input  logic                    rx_rst_b_n
);

  // Clocks and resets
  logic clock;
  logic reset;
  logic port_enable;
  logic rx_clock_a;
  logic rx_clock_b;
  logic rx_reset_a;
  logic rx_reset_b;

  clk_rst clocks (
    .core_clk     (core_clk),
    .rx_clk_a     (rx_clk_a),
    .rx_clk_b     (rx_clk_b),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .rx_rst_a_n   (rx_rst_a_n),
    .rx_rst_b_n   (rx_rst_b_n),
    .core_clock   (clock),
    .core_reset   (reset),
    .port_enable  (port_enable),
    .rx_clock_a   (rx_clock_a),
    .rx_clock_b   (rx_clock_b),
    .rx_reset_a   (rx_reset_a),
    .rx_reset_b   (rx_reset_b),
    .tx_clk_a     (tx_clk_a),
    .tx_clk_b     (tx_clk_b)
  );

  // Loop indices over the lanes
  genvar lane;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // Configuration
  logic [11:0] metaframe_length;
  logic        lane_restart;
  logic [6:0]  rx_reserve;
  logic [4:0]  xoff_threshold;
  logic        cfg_command_valid;
  logic [127:0] cfg_command_data;
  logic        cfg_credit_return;
  logic        cfg_response_valid;
  logic [127:0] cfg_response_data;
  logic        cfg_response_taken;

  // Transmit ingress, queue and scheduler
  logic                    tx_tready_raw;
  logic                    tx_credit_valid_raw;
  logic                    tx_free_valid;
  logic [BLOCK_BITS-1:0]   tx_free_block;
  logic                    tx_alloc;
  logic                    tx_bank_write_valid;
  logic [2:0]              tx_bank_write_bank;
  logic [7:0]              tx_bank_write_address;
  logic [127:0]            tx_bank_write_data;
  logic                    tx_bank_write_accept;
  logic                    tx_enqueue_valid;
  logic [CHANNEL_BITS-1:0] tx_enqueue_channel;
  logic [BLOCK_BITS-1:0]   tx_enqueue_block;
  block_meta_t             tx_enqueue_meta;
  logic [CHANNELS-1:0]     tx_queued;
  logic [CHANNELS-1:0]     remote_xon;
  logic                    burst_room;
  logic                    grant_valid;
  logic [CHANNEL_BITS-1:0] grant_channel;
  logic [BLOCK_BITS-1:0]   grant_block;
  block_meta_t             grant_meta;
  logic                    tx_release_valid;
  logic [BLOCK_BITS-1:0]   tx_release_block;
  logic [7:0]              tx_free_count;

  tx_ingress ingress (
    .clock              (clock),
    .reset              (reset),
    .s_tx_tvalid        (s_tx_tvalid),
    .s_tx_tready        (tx_tready_raw),
    .s_tx_tdata         (s_tx_tdata),
    .s_tx_tkeep         (s_tx_tkeep),
    .s_tx_tlast         (s_tx_tlast),
    .s_tx_tdest         (s_tx_tdest),
    .free_valid         (tx_free_valid),
    .free_block         (tx_free_block),
    .alloc              (tx_alloc),
    .bank_write_valid   (tx_bank_write_valid),
    .bank_write_bank    (tx_bank_write_bank),
    .bank_write_address (tx_bank_write_address),
    .bank_write_data    (tx_bank_write_data),
    .bank_write_accept  (tx_bank_write_accept),
    .enqueue_valid      (tx_enqueue_valid),
    .enqueue_channel    (tx_enqueue_channel),
    .enqueue_block      (tx_enqueue_block),
    .enqueue_meta       (tx_enqueue_meta),
    .grant_valid        (grant_valid),
    .grant_channel      (grant_channel),
    .cfg_command_valid  (cfg_command_valid),
    .cfg_command_data   (cfg_command_data),
    .cfg_credit_return  (cfg_credit_return),
    .credit_valid       (tx_credit_valid_raw),
    .credit_channel     (tx_credit_channel)
  );

  tx_queue queue (
    .clock           (clock),
    .reset           (reset),
    .free_valid      (tx_free_valid),
    .free_block      (tx_free_block),
    .alloc           (tx_alloc),
    .enqueue_valid   (tx_enqueue_valid),
    .enqueue_channel (tx_enqueue_channel),
    .enqueue_block   (tx_enqueue_block),
    .enqueue_meta    (tx_enqueue_meta),
    .dequeue_valid   (grant_valid),
    .dequeue_channel (grant_channel),
    .head_block      (grant_block),
    .head_meta       (grant_meta),
    .release_valid   (tx_release_valid),
    .release_block   (tx_release_block),
    .queued          (tx_queued),
    .free_count      (tx_free_count)
  );

  tx_sched sched (
    .clock         (clock),
    .reset         (reset),
    .queued        (tx_queued),
    .xon           (remote_xon),
    .burst_room    (burst_room),
    .grant_valid   (grant_valid),
    .grant_channel (grant_channel)
  );

  // Received calendar
  logic [LANES-1:0]                fast_xoff_valid;
  logic [LANES-1:0][PAGE_BITS-1:0] fast_xoff_page;
  logic [LANES-1:0][15:0]          fast_xoff_bits;
  logic [LANES-1:0]                fast_xoff_stop;
  logic                            calendar_valid;
  logic [PAGE_BITS-1:0]            calendar_page;
  logic [15:0]                     calendar_xon;
  logic                            calendar_stop;
  logic                            rx_link_up;

  tx_calendar calendar (
    .clock          (clock),
    .reset          (reset),
    .fast_valid     (fast_xoff_valid),
    .fast_page      (fast_xoff_page),
    .fast_xoff      (fast_xoff_bits),
    .fast_stop      (fast_xoff_stop),
    .checked_valid  (calendar_valid),
    .checked_page   (calendar_page),
    .checked_xon    (calendar_xon),
    .checked_stop   (calendar_stop),
    .link_up        (rx_link_up),
    .xon            (remote_xon)
  );

  // Transmit banks
  logic         tx_bank_read_valid;
  logic [2:0]   tx_bank_read_bank;
  logic [7:0]   tx_bank_read_address;
  logic [127:0] tx_bank_read_data;

  ilkn_banks #(.READ_FIRST(1)) tx_banks (
    .clock         (clock),
    .write_valid   (tx_bank_write_valid),
    .write_bank    (tx_bank_write_bank),
    .write_address (tx_bank_write_address),
    .write_data    (tx_bank_write_data),
    .write_accept  (tx_bank_write_accept),
    .read_valid    (tx_bank_read_valid),
    .read_bank     (tx_bank_read_bank),
    .read_address  (tx_bank_read_address),
    .read_accept   (),
    .read_data     (tx_bank_read_data)
  );

  // Burst former
  logic [CHANNELS-1:0] local_xon;
  logic                local_stop;
  logic                stripe_ready;
  logic [1:0]          tx_word_valid;
  logic [127:0]        tx_word_data;
  logic [1:0]          tx_word_control;

  tx_burst burst (
    .clock          (clock),
    .reset          (reset),
    .grant_valid    (grant_valid),
    .grant_channel  (grant_channel),
    .grant_block    (grant_block),
    .grant_meta     (grant_meta),
    .burst_room     (burst_room),
    .read_valid     (tx_bank_read_valid),
    .read_bank      (tx_bank_read_bank),
    .read_address   (tx_bank_read_address),
    .read_data      (tx_bank_read_data),
    .release_valid  (tx_release_valid),
    .release_block  (tx_release_block),
    .local_xon      (local_xon),
    .local_stop     (local_stop),
    .link_up        (rx_link_up),
    .word_ready     (stripe_ready),
    .word_valid     (tx_word_valid),
    .word_data      (tx_word_data),
    .word_control   (tx_word_control)
  );

  // Transmit lanes
  logic                   block_strobe;
  logic [1:0]             frame_kind;
  logic [LANES-1:0][63:0] stripe_word;
  logic [LANES-1:0]       stripe_control;
  logic [LANES-1:0][15:0] tx_lane_data;

  tx_stripe stripe (
    .clock            (clock),
    .reset            (reset),
    .restart          (lane_restart),
    .metaframe_length (metaframe_length),
    .word_valid       (tx_word_valid),
    .word_data        (tx_word_data),
    .word_control     (tx_word_control),
    .word_ready       (stripe_ready),
    .block_strobe     (block_strobe),
    .frame_kind       (frame_kind),
    .lane_word        (stripe_word),
    .lane_control     (stripe_control)
  );

  for (lane = 0; lane < LANES; lane++) begin : tx_lanes
    tx_lane tx (
      .clock        (clock),
      .reset        (reset),
      .restart      (lane_restart),
      .block_strobe (block_strobe),
      .frame_kind   (frame_kind),
      .word         (stripe_word[lane]),
      .control      (stripe_control[lane]),
      .lane_data    (tx_lane_data[lane])
    );
  end

  assign tx_lane0_data = tx_lane_data[0];
  assign tx_lane1_data = tx_lane_data[1];
  assign tx_lane2_data = tx_lane_data[2];
  assign tx_lane3_data = tx_lane_data[3];
  assign tx_lane4_data = tx_lane_data[4];
  assign tx_lane5_data = tx_lane_data[5];
  assign tx_lane6_data = tx_lane_data[6];
  assign tx_lane7_data = tx_lane_data[7];

  // Receive lanes
  logic [LANES-1:0][15:0]  rx_lane_data;
  logic [LANES-1:0][3:0]   fifo_write_pointer;
  logic [LANES-1:0][3:0]   fifo_read_pointer;
  logic [LANES-1:0][255:0] fifo_entries;
  logic [LANES-1:0]        fifo_write_active;
  logic [LANES-1:0]        fifo_read_active;
  logic [LANES-1:0]        lane_word_valid;
  logic [LANES-1:0][63:0]  lane_word;
  logic [LANES-1:0][2:0]   lane_word_kind;
  logic [LANES-1:0]        lane_word_locked;
  logic [LANES-1:0]        lane_frame_locked;
  logic [LANES-1:0]        lane_crc32_error;

  assign rx_lane_data = {rx_lane7_data, rx_lane6_data, rx_lane5_data, rx_lane4_data,
                         rx_lane3_data, rx_lane2_data, rx_lane1_data, rx_lane0_data};

  for (lane = 0; lane < LANES; lane++) begin : rx_lanes
    rx_capture capture (
      .rx_clock      (lane < 4 ? rx_clock_a : rx_clock_b),
      .rx_reset      (lane < 4 ? rx_reset_a : rx_reset_b),
      .lane_data     (rx_lane_data[lane]),
      .read_pointer  (fifo_read_pointer[lane]),
      .read_active   (fifo_read_active[lane]),
      .write_pointer (fifo_write_pointer[lane]),
      .write_active  (fifo_write_active[lane]),
      .entries       (fifo_entries[lane])
    );

    rx_lane decode (
      .clock            (clock),
      .reset            (reset),
      .restart          (lane_restart),
      .metaframe_length (metaframe_length),
      .write_pointer    (fifo_write_pointer[lane]),
      .write_active     (fifo_write_active[lane]),
      .entries          (fifo_entries[lane]),
      .read_pointer     (fifo_read_pointer[lane]),
      .read_active      (fifo_read_active[lane]),
      .word_valid       (lane_word_valid[lane]),
      .word             (lane_word[lane]),
      .word_kind        (lane_word_kind[lane]),
      .word_locked      (lane_word_locked[lane]),
      .frame_locked     (lane_frame_locked[lane]),
      .crc32_error      (lane_crc32_error[lane]),
      .xoff_valid       (fast_xoff_valid[lane]),
      .xoff_page        (fast_xoff_page[lane]),
      .xoff_bits        (fast_xoff_bits[lane]),
      .xoff_stop        (fast_xoff_stop[lane])
    );
  end

  // Deskew and destriping
  logic [1:0]   rx_word_valid;
  logic [127:0] rx_word_data;
  logic [1:0]   rx_word_control;
  logic         align_lost;

  rx_align align (
    .clock        (clock),
    .reset        (reset),
    .word_valid   (lane_word_valid),
    .word         (lane_word),
    .word_kind    (lane_word_kind),
    .frame_locked (lane_frame_locked),
    .out_valid    (rx_word_valid),
    .out_data     (rx_word_data),
    .out_control  (rx_word_control),
    .link_up      (rx_link_up),
    .align_lost   (align_lost)
  );

  // Control word decode and CRC24 check
  logic                    control_valid;
  logic                    control_crc_ok;
  logic                    control_burst;
  logic                    control_sop;
  logic                    control_eop;
  logic [3:0]              control_bytes;
  logic [CHANNEL_BITS-1:0] control_channel;
  logic                    control_channel_valid;
  logic                    beat_valid;
  logic [127:0]            beat_data;
  logic                    crc24_error;

  rx_burst rx_decode (
    .clock           (clock),
    .reset           (reset),
    .link_up         (rx_link_up),
    .word_valid      (rx_word_valid),
    .word_data       (rx_word_data),
    .word_control    (rx_word_control),
    .control_valid   (control_valid),
    .control_crc_ok  (control_crc_ok),
    .control_burst   (control_burst),
    .control_sop     (control_sop),
    .control_eop     (control_eop),
    .control_bytes   (control_bytes),
    .control_channel (control_channel),
    .control_channel_valid (control_channel_valid),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .calendar_valid  (calendar_valid),
    .calendar_page   (calendar_page),
    .calendar_xon    (calendar_xon),
    .calendar_stop   (calendar_stop),
    .crc24_error     (crc24_error)
  );

  // Receive queue manager
  logic                    rx_bank_write_valid;
  logic [2:0]              rx_bank_write_bank;
  logic [7:0]              rx_bank_write_address;
  logic [127:0]            rx_bank_write_data;
  logic [CHANNELS-1:0]     rx_queued;
  logic [CHANNELS-1:0]     close_request;
  logic                    rx_dequeue_valid;
  logic [CHANNEL_BITS-1:0] rx_dequeue_channel;
  logic [BLOCK_BITS-1:0]   rx_head_block;
  block_meta_t             rx_head_meta;
  logic                    rx_release_valid;
  logic [BLOCK_BITS-1:0]   rx_release_block;
  logic [7:0]              rx_free_count;
  logic                    rx_overflow;
  logic                    rx_discard;

  rx_queue rx_queue_manager (
    .clock              (clock),
    .reset              (reset),
    .link_up            (rx_link_up),
    .align_lost         (align_lost),
    .control_valid      (control_valid),
    .control_crc_ok     (control_crc_ok),
    .control_burst      (control_burst),
    .control_sop        (control_sop),
    .control_eop        (control_eop),
    .control_bytes      (control_bytes),
    .control_channel    (control_channel),
    .control_channel_valid (control_channel_valid),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .bank_write_valid   (rx_bank_write_valid),
    .bank_write_bank    (rx_bank_write_bank),
    .bank_write_address (rx_bank_write_address),
    .bank_write_data    (rx_bank_write_data),
    .dequeue_valid      (rx_dequeue_valid),
    .dequeue_channel    (rx_dequeue_channel),
    .head_block         (rx_head_block),
    .head_meta          (rx_head_meta),
    .release_valid      (rx_release_valid),
    .release_block      (rx_release_block),
    .queued             (rx_queued),
    .close_request      (close_request),
    .reserve            (rx_reserve),
    .xoff_threshold     (xoff_threshold),
    .local_xon          (local_xon),
    .local_stop         (local_stop),
    .free_count         (rx_free_count),
    .overflow           (rx_overflow),
    .discard            (rx_discard)
  );

  // Receive banks
  logic         rx_bank_read_valid;
  logic [2:0]   rx_bank_read_bank;
  logic [7:0]   rx_bank_read_address;
  logic         rx_bank_read_accept;
  logic [127:0] rx_bank_read_data;

  ilkn_banks #(.READ_FIRST(0)) rx_banks (
    .clock         (clock),
    .write_valid   (rx_bank_write_valid),
    .write_bank    (rx_bank_write_bank),
    .write_address (rx_bank_write_address),
    .write_data    (rx_bank_write_data),
    .write_accept  (),
    .read_valid    (rx_bank_read_valid),
    .read_bank     (rx_bank_read_bank),
    .read_address  (rx_bank_read_address),
    .read_accept   (rx_bank_read_accept),
    .read_data     (rx_bank_read_data)
  );

  // Receive egress
  logic m_rx_tvalid_raw;

  rx_egress egress (
    .clock             (clock),
    .reset             (reset),
    .queued            (rx_queued),
    .close_request     (close_request),
    .dequeue_valid     (rx_dequeue_valid),
    .dequeue_channel   (rx_dequeue_channel),
    .head_block        (rx_head_block),
    .head_meta         (rx_head_meta),
    .release_valid     (rx_release_valid),
    .release_block     (rx_release_block),
    .read_valid        (rx_bank_read_valid),
    .read_bank         (rx_bank_read_bank),
    .read_address      (rx_bank_read_address),
    .read_accept       (rx_bank_read_accept),
    .read_data         (rx_bank_read_data),
    .rx_credit_valid   (rx_credit_valid & port_enable),
    .rx_credit_channel (rx_credit_channel),
    .response_valid    (cfg_response_valid),
    .response_data     (cfg_response_data),
    .response_taken    (cfg_response_taken),
    .m_rx_tvalid       (m_rx_tvalid_raw),
    .m_rx_tready       (m_rx_tready),
    .m_rx_tdata        (m_rx_tdata),
    .m_rx_tkeep        (m_rx_tkeep),
    .m_rx_tlast        (m_rx_tlast),
    .m_rx_tuser        (m_rx_tuser),
    .m_rx_tdest        (m_rx_tdest)
  );

  // Configuration registers
  cfg_regs registers (
    .clock             (clock),
    .reset             (reset),
    .command_valid     (cfg_command_valid),
    .command_data      (cfg_command_data),
    .credit_return     (cfg_credit_return),
    .response_valid    (cfg_response_valid),
    .response_data     (cfg_response_data),
    .response_taken    (cfg_response_taken),
    .link_up           (rx_link_up),
    .word_locked       (lane_word_locked),
    .frame_locked      (lane_frame_locked),
    .crc24_error       (crc24_error),
    .crc32_error       (lane_crc32_error),
    .align_lost        (align_lost),
    .rx_overflow       (rx_overflow),
    .rx_discard        (rx_discard),
    .rx_free_count     (rx_free_count),
    .tx_free_count     (tx_free_count),
    .metaframe_length  (metaframe_length),
    .lane_restart      (lane_restart),
    .rx_reserve        (rx_reserve),
    .xoff_threshold    (xoff_threshold),
    .link_error        (link_error)
  );

  // Gate handshakes with the asynchronously asserted reset
  assign s_tx_tready     = tx_tready_raw & port_enable;
  assign tx_credit_valid = tx_credit_valid_raw & port_enable;
  assign m_rx_tvalid     = m_rx_tvalid_raw & port_enable;
  assign link_up         = rx_link_up;

endmodule
