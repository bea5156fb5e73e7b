// Transmit scheduler
module tx_sched
  import ilkn_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  input  logic [CHANNELS-1:0]     queued,
  input  logic [CHANNELS-1:0]     xon,
  input  logic                    burst_room,

  output logic                    grant_valid,
  output logic [CHANNEL_BITS-1:0] grant_channel
);

  localparam int DATA_CHANNELS = CHANNELS - 1;
  localparam int GROUPS        = (DATA_CHANNELS + 7) / 8;
  localparam int WIDTH         = GROUPS * 8;

  localparam logic [CHANNELS-1:0] DATA_MASK = {1'b0, {DATA_CHANNELS{1'b1}}};

  // Register eligibility of the data channels
  logic [WIDTH-1:0] eligible;

  always_ff @(posedge clock) begin
    if (reset)
      eligible <= '0;
    else
      eligible <= WIDTH'(queued & xon & {CHANNELS{burst_room}} & DATA_MASK);
  end

  // Channels after the last one granted
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] eligible_after;

  assign eligible_after = eligible & after_last;

  // Find the lowest set bit of a vector in two levels
  function automatic logic [WIDTH-1:0] lowest_first(input logic [WIDTH-1:0] request);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [WIDTH-1:0]  member_first;
    logic [WIDTH-1:0]  pick;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |request[g*8 +: 8];
      for (int i = 0; i < 8; i++)
        member_first[g*8 + i] = request[g*8 + i] & ~|(request[g*8 +: 8] & 8'((9'd1 << i) - 9'd1));
    end
    for (int g = 0; g < GROUPS; g++)
      group_first[g] = group_any[g] & ~|(group_any & GROUPS'((1 << g) - 1));
    for (int c = 0; c < WIDTH; c++)
      pick[c] = group_first[c / 8] & member_first[c];
    return pick;
  endfunction

  // Pick round robin: after the last grant if any, else from the lowest channel
  logic [WIDTH-1:0]        pick_after;
  logic [WIDTH-1:0]        pick_any;
  logic [WIDTH-1:0]        pick;
  logic [CHANNEL_BITS-1:0] pick_channel;

  assign pick_after = lowest_first(eligible_after);
  assign pick_any   = lowest_first(eligible);
  assign pick       = (|eligible_after) ? pick_after : pick_any;

  always_comb begin
    pick_channel = '0;
    for (int c = 0; c < WIDTH; c++) begin
      if (pick[c])
        pick_channel = pick_channel | CHANNEL_BITS'(c);
    end
  end

  // Register the grant; none in the cycle after a grant
  always_ff @(posedge clock) begin
    if (reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= ~grant_valid & (|eligible);
  end

  always_ff @(posedge clock) begin
    if (!grant_valid)
      grant_channel <= pick_channel;
  end

  // Move the round-robin mask behind the grant
  always_ff @(posedge clock) begin
    if (reset) begin
      after_last <= '0;
    end else if (grant_valid) begin
      for (int c = 0; c < WIDTH; c++)
        after_last[c] <= (CHANNEL_BITS'(c) > grant_channel);
    end
  end

endmodule
