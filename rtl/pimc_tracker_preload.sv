// ===========================================================================
// pimc_tracker_preload.sv : saturating left shift of a preload word
// ===========================================================================

module pimc_tracker_preload (
  input  logic [31:0] word,
  input  logic [6:0]  shift,
  output logic [71:0] row,
  output logic        overflow
);

  logic [30:0] magnitude_bits;
  logic [4:0]  sign_bits;

  // Redundant sign bits: leading zeros of the bits below the sign, taken
  // relative to the sign
  assign magnitude_bits = word[30:0] ^ {31{word[31]}};

  pimc_tracker_leading #(.WIDTH(31)) u_leading (
    .value (magnitude_bits),
    .zeros (sign_bits)
  );

  // The shifted word fits in 71 bits while shift <= 39 + sign_bits
  assign row      = {{40{word[31]}}, word} << shift;
  assign overflow = (|word) & ({1'b0, shift} > 8'd39 + {3'b0, sign_bits});

endmodule
