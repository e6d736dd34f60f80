// ===========================================================================
// pimc_tracker_round.sv : accumulator output shift for rounding
// ===========================================================================

module pimc_tracker_round (
  input  logic [71:0] value,
  input  logic [6:0]  shift,
  output logic [33:0] high,
  output logic        overflow,
  output logic        round_up
);

  // The result is (high + round_up) >>> 1 with high = 2·value >>> shift.
  // A negative value whose dropped bits are all zero is an exact negative
  // tie or an exact quotient, and it must not be rounded up.
  logic [72:0] doubled;
  logic [72:0] shifted;
  logic [72:0] low_mask;
  logic        dropped_zero;

  assign doubled  = {value, 1'b0};
  assign shifted  = $signed(doubled) >>> shift;
  assign low_mask = ~({73{1'b1}} << shift);

  assign dropped_zero = ~|(doubled & low_mask);
  assign round_up     = ~(value[71] & dropped_zero);
  assign overflow     = shifted[72:33] != {40{shifted[72]}};
  assign high         = overflow ? {value[71], {33{~value[71]}}} : shifted[33:0];

endmodule
