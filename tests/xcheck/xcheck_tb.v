// Four-state reset check of ilkn_bridge
`timescale 1ns/1ps
module xcheck_tb;

  reg         core_clk = 1'b0;
  reg         rx_clk_a = 1'b0;
  reg         rx_clk_b = 1'b0;
  reg         scan_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         rx_rst_a_n = 1'b0;
  reg         rx_rst_b_n = 1'b0;
  reg         skip_reset = 1'b0;
  integer     cycle = 0;
  integer     failures = 0;

  wire        s_tx_tready;
  wire        tx_credit_valid;
  wire [5:0]  tx_credit_channel;
  wire        m_rx_tvalid;
  wire [127:0] m_rx_tdata;
  wire [15:0] m_rx_tkeep;
  wire        m_rx_tlast;
  wire        m_rx_tuser;
  wire [5:0]  m_rx_tdest;
  wire        link_up;
  wire        link_error;
  wire [7:0]  scan_out;
  wire [15:0] tx_lane0_data, tx_lane1_data, tx_lane2_data, tx_lane3_data;
  wire [15:0] tx_lane4_data, tx_lane5_data, tx_lane6_data, tx_lane7_data;
  wire        tx_clk_a;
  wire        tx_clk_b;

  // Clocks at the core period, rx groups at other phases
  always #0.4445 core_clk = ~core_clk;
  initial begin
    #0.2;
    forever #0.4445 rx_clk_a = ~rx_clk_a;
  end
  initial begin
    #0.35;
    forever #0.4445 rx_clk_b = ~rx_clk_b;
  end

  // Loop the transmit lanes back to the receive lanes
  ilkn_bridge dut (
    .core_clk (core_clk), .rst_n (rst_n),
    .s_tx_tvalid (1'b0), .s_tx_tready (s_tx_tready), .s_tx_tdata (128'd0),
    .s_tx_tkeep (16'd0), .s_tx_tlast (1'b0), .s_tx_tdest (6'd0),
    .tx_credit_valid (tx_credit_valid), .tx_credit_channel (tx_credit_channel),
    .m_rx_tvalid (m_rx_tvalid), .m_rx_tready (1'b1), .m_rx_tdata (m_rx_tdata),
    .m_rx_tkeep (m_rx_tkeep), .m_rx_tlast (m_rx_tlast), .m_rx_tuser (m_rx_tuser),
    .m_rx_tdest (m_rx_tdest),
    .rx_credit_valid (1'b0), .rx_credit_channel (6'd0),
    .link_up (link_up), .link_error (link_error),
    .scan_clk (scan_clk), .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0),
    .scan_out (scan_out),
    .tx_lane0_data (tx_lane0_data), .tx_lane1_data (tx_lane1_data),
    .tx_lane2_data (tx_lane2_data), .tx_lane3_data (tx_lane3_data),
    .tx_lane4_data (tx_lane4_data), .tx_lane5_data (tx_lane5_data),
    .tx_lane6_data (tx_lane6_data), .tx_lane7_data (tx_lane7_data),
    .tx_clk_a (tx_clk_a), .tx_clk_b (tx_clk_b),
    .rx_lane0_data (tx_lane0_data), .rx_lane1_data (tx_lane1_data),
    .rx_lane2_data (tx_lane2_data), .rx_lane3_data (tx_lane3_data),
    .rx_lane4_data (tx_lane4_data), .rx_lane5_data (tx_lane5_data),
    .rx_lane6_data (tx_lane6_data), .rx_lane7_data (tx_lane7_data),
    .rx_clk_a (rx_clk_a), .rx_clk_b (rx_clk_b),
    .rx_rst_a_n (rx_rst_a_n), .rx_rst_b_n (rx_rst_b_n)
  );

  // Report an unknown control output
  task check(input [8*24-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("xcheck: cycle %0d: %0s is unknown", cycle, name);
      end
    end
  endtask

  // Hold every reset for 8 cycles unless the bad-input case is asked for
  initial begin
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;
    $display("xcheck: reset %0s", skip_reset ? "skipped (bad input)" : "held for 8 cycles");
    rst_n = skip_reset;
    rx_rst_a_n = skip_reset;
    rx_rst_b_n = skip_reset;
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    rx_rst_a_n = 1'b1;
    rx_rst_b_n = 1'b1;
  end

  // Check control outputs from four cycles after release
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > 12) begin
      check("s_tx_tready", s_tx_tready);
      check("tx_credit_valid", tx_credit_valid);
      if (tx_credit_valid === 1'b1)
        check("tx_credit_channel", ^tx_credit_channel);
      check("m_rx_tvalid", m_rx_tvalid);
      if (m_rx_tvalid === 1'b1) begin
        check("m_rx_tlast", m_rx_tlast);
        check("m_rx_tuser", m_rx_tuser);
        check("m_rx_tdest", ^m_rx_tdest);
        check("m_rx_tkeep", ^m_rx_tkeep);
      end
      check("link_up", link_up);
      check("link_error", link_error);
      check("tx_clk_a", tx_clk_a);
      check("tx_clk_b", tx_clk_b);
      check("scan_out", ^scan_out);
      check("tx_lane0_data", ^tx_lane0_data);
      check("tx_lane3_data", ^tx_lane3_data);
      check("tx_lane4_data", ^tx_lane4_data);
      check("tx_lane7_data", ^tx_lane7_data);
    end
    if (cycle == 2000) begin
      $display("xcheck: %0d cycles checked, %0d unknown outputs seen", cycle - 12, failures);
      if (failures == 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
      $finish;
    end
  end

endmodule
