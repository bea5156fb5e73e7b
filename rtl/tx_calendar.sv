// Received calendar
module tx_calendar
  import ilkn_pkg::*;
#(
  parameter int FAST_HOLD = 64
)
(
  input  logic                            clock,
  input  logic                            reset,

  // Fast XOFF from the lanes
  input  logic [LANES-1:0]                fast_valid,
  input  logic [LANES-1:0][PAGE_BITS-1:0] fast_page,
  input  logic [LANES-1:0][15:0]          fast_xoff,
  input  logic [LANES-1:0]                fast_stop,

  // Checked control words
  input  logic                            checked_valid,
  input  logic [PAGE_BITS-1:0]            checked_page,
  input  logic [15:0]                     checked_xon,
  input  logic                            checked_stop,

  input  logic                            link_up,
  output logic [CHANNELS-1:0]             xon
);

  localparam int DATA_CHANNELS = CHANNELS - 1;
  localparam int HOLD_BITS     = $clog2(FAST_HOLD);

  // Collect the fast XOFF of all lanes per channel
  logic [DATA_CHANNELS-1:0] fast_off;
  logic                     fast_stop_any;

  always_comb begin
    fast_off = '0;
    for (int c = 0; c < DATA_CHANNELS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fast_valid[lane] && fast_page[lane] == PAGE_BITS'(c / 16) && fast_xoff[lane][c % 16])
          fast_off[c] = 1'b1;
      end
    end
  end

  assign fast_stop_any = |(fast_valid & fast_stop);

  // Count the hold period
  logic [HOLD_BITS-1:0] hold_timer;
  logic                 hold_expire;
  logic                 clear_second;

  assign hold_expire = (hold_timer == HOLD_BITS'(FAST_HOLD - 1));

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_timer   <= '0;
      clear_second <= 1'b0;
    end else begin
      hold_timer <= hold_timer + 1'b1;
      if (hold_expire)
        clear_second <= ~clear_second;
    end
  end

  // Clear one hold set per period and set new holds in the set cleared last
  logic                     first_clear;
  logic                     second_clear;
  logic                     first_newest;
  logic [DATA_CHANNELS-1:0] hold_first;
  logic [DATA_CHANNELS-1:0] hold_second;
  logic                     stop_first;
  logic                     stop_second;

  assign first_clear  = hold_expire & ~clear_second;
  assign second_clear = hold_expire & clear_second;
  assign first_newest = clear_second;

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_first  <= '0;
      hold_second <= '0;
      stop_first  <= 1'b0;
      stop_second <= 1'b0;
    end else begin
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        if (fast_off[c] && (first_newest || first_clear) && !second_clear)
          hold_first[c] <= 1'b1;
        else if (first_clear)
          hold_first[c] <= 1'b0;

        if (fast_off[c] && (!first_newest || second_clear) && !first_clear)
          hold_second[c] <= 1'b1;
        else if (second_clear)
          hold_second[c] <= 1'b0;
      end

      if (fast_stop_any && (first_newest || first_clear) && !second_clear)
        stop_first <= 1'b1;
      else if (first_clear)
        stop_first <= 1'b0;

      if (fast_stop_any && (!first_newest || second_clear) && !first_clear)
        stop_second <= 1'b1;
      else if (second_clear)
        stop_second <= 1'b0;
    end
  end

  // Apply checked pages
  logic [DATA_CHANNELS-1:0] checked_on;
  logic                     stop_checked;
  logic [PAGES-1:0]         page_seen;

  always_ff @(posedge clock) begin
    if (reset || !link_up) begin
      checked_on   <= '0;
      stop_checked <= 1'b1;
      page_seen    <= '0;
    end else if (checked_valid) begin
      for (int c = 0; c < DATA_CHANNELS; c++) begin
        if (checked_page == PAGE_BITS'(c / 16))
          checked_on[c] <= checked_xon[c % 16];
      end
      for (int p = 0; p < PAGES; p++) begin
        if (checked_page == PAGE_BITS'(p))
          page_seen[p] <= 1'b1;
      end
      stop_checked <= checked_stop;
    end
  end

  // Register the XON vector for the scheduler
  logic all_on;

  assign all_on = &page_seen & ~stop_checked & ~stop_first & ~stop_second;

  always_ff @(posedge clock) begin
    if (reset) begin
      xon <= '0;
    end else begin
      xon[DATA_CHANNELS-1:0] <= checked_on & ~hold_first & ~hold_second & {DATA_CHANNELS{all_on}};
      xon[CHANNELS-1]        <= 1'b0;
    end
  end

endmodule
