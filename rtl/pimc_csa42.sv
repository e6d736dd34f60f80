// ===========================================================================
// pimc_csa42.sv : row of 4-2 compressors
// ===========================================================================

module pimc_csa42 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] carry_out;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] majority;

  // Two full adders merged as in "Design of New Partial Product Compressor
  // and ENMODL CLA for High Speed and Low Power Multiplier", section III.
  // The lateral carry depends on in0 to in2 only, so it never ripples.
  assign pair_low  = in0 ^ in1;
  assign pair_high = in2 ^ in3;
  assign parity    = pair_low ^ pair_high;
  assign carry_out = (pair_low & in2) | (~pair_low & in0);
  assign carry_in  = {carry_out[WIDTH-2:0], 1'b0};
  assign majority  = (parity & carry_in) | (~parity & in3);

  assign sum   = parity ^ carry_in;
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
