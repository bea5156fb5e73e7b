// Reset synchronizer
module ilkn_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two clock edges
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the reset inactive in test mode
  assign sync_reset_n = second_stage | test_mode;

endmodule
