// ===========================================================================
// pimc_cla.sv : carry-lookahead adder giving a + b and a + b + 1
// ===========================================================================

module pimc_cla #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  logic [LEVELS:0][WIDTH-1:0] generate_group;
  logic [LEVELS:0][WIDTH-1:0] propagate_group;

  assign half_sum           = a ^ b;
  assign generate_group[0]  = a & b;
  assign propagate_group[0] = half_sum;

  // Kogge-Stone prefix: after the last level, generate and propagate cover
  // bits i down to 0. It takes the place of the dynamic final-sum adder of
  // "Design of New Partial Product Compressor and ENMODL CLA for High Speed
  // and Low Power Multiplier", section IV.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_group[l+1][i]  = generate_group[l][i] | (propagate_group[l][i] & generate_group[l][i-SPAN]);
        assign propagate_group[l+1][i] = propagate_group[l][i] & propagate_group[l][i-SPAN];
      end else begin : g_keep
        assign generate_group[l+1][i]  = generate_group[l][i];
        assign propagate_group[l+1][i] = propagate_group[l][i];
      end
    end
  end

  // Carries for carry-in 0 and carry-in 1
  assign carry_zero = {generate_group[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one  = {generate_group[LEVELS][WIDTH-2:0] | propagate_group[LEVELS][WIDTH-2:0], 1'b1};

  assign sum          = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
