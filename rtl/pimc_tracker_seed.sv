// ===========================================================================
// pimc_tracker_seed.sv : reciprocal seed table, 64 entries of ten bits
// ===========================================================================

module pimc_tracker_seed (
  input  logic [5:0] index,
  output logic [9:0] seed
);

  // Entry i is round(2^17 / (129 + 2i)), the reciprocal of the middle of
  // mantissa interval i
  function automatic logic [639:0] seed_table();
    logic [639:0] table_bits;
    int divisor;
    for (int i = 0; i < 64; i++) begin
      divisor = 129 + 2 * i;
      table_bits[10*i +: 10] = 10'(((1 << 17) + divisor / 2) / divisor);
    end
    return table_bits;
  endfunction

  localparam logic [639:0] SEEDS = seed_table();

  assign seed = SEEDS[10*index +: 10];

endmodule
