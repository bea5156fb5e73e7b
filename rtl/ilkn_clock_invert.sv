// Forwarded clock inverter
module ilkn_clock_invert (
  input  logic clock,
  output logic inverted
);

  assign inverted = ~clock;

endmodule
