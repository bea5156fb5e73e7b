// Clocks and resets
module clk_rst (
  input  logic core_clk,
  input  logic rx_clk_a,
  input  logic rx_clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rx_rst_a_n,
  input  logic rx_rst_b_n,
  output logic core_clock,
  output logic core_reset,
  output logic port_enable,
  output logic rx_clock_a,
  output logic rx_clock_b,
  output logic rx_reset_a,
  output logic rx_reset_b,
  output logic tx_clk_a,
  output logic tx_clk_b
);

  // Select the scan clock at each root
  ilkn_clock_mux core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clock)
  );

  ilkn_clock_mux rx_clock_a_mux (
    .functional_clock (rx_clk_a),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (rx_clock_a)
  );

  ilkn_clock_mux rx_clock_b_mux (
    .functional_clock (rx_clk_b),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (rx_clock_b)
  );

  // Synchronize the core reset
  logic core_reset_n;

  ilkn_reset_sync core_reset_sync (
    .clock         (core_clock),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_n)
  );

  assign core_reset  = ~core_reset_n;
  assign port_enable = core_reset_n;

  // Synchronize the receive group resets, each also taken by rst_n
  logic rx_group_a_reset_n;
  logic rx_group_b_reset_n;
  logic rx_reset_a_n;
  logic rx_reset_b_n;

  assign rx_group_a_reset_n = rst_n & rx_rst_a_n;
  assign rx_group_b_reset_n = rst_n & rx_rst_b_n;

  ilkn_reset_sync rx_reset_a_sync (
    .clock         (rx_clock_a),
    .async_reset_n (rx_group_a_reset_n),
    .test_mode     (test_mode),
    .sync_reset_n  (rx_reset_a_n)
  );

  ilkn_reset_sync rx_reset_b_sync (
    .clock         (rx_clock_b),
    .async_reset_n (rx_group_b_reset_n),
    .test_mode     (test_mode),
    .sync_reset_n  (rx_reset_b_n)
  );

  assign rx_reset_a = ~rx_reset_a_n;
  assign rx_reset_b = ~rx_reset_b_n;

  // Forward the core clock inverted, one cell per lane group
  ilkn_clock_invert fwd_a (
    .clock    (core_clock),
    .inverted (tx_clk_a)
  );

  ilkn_clock_invert fwd_b (
    .clock    (core_clock),
    .inverted (tx_clk_b)
  );

endmodule
