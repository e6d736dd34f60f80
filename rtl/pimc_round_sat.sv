// ===========================================================================
// pimc_round_sat.sv : final add, round half away from zero, saturate
// ===========================================================================

module pimc_round_sat #(
  parameter int WIDTH     = 35,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT_MIN = 16,
  parameter int SHIFT_MAX = 16,
  parameter bit EXTRA     = 1'b0,
  localparam int RANGE    = SHIFT_MAX - SHIFT_MIN + 1
) (
  input  logic [WIDTH-1:0]           sum_row,
  input  logic [WIDTH-1:0]           carry_row,
  input  logic [WIDTH-1:0]           extra_row,
  input  logic [2*(WIDTH+RANGE)-1:0] controls,
  output logic [OUT_WIDTH-1:0]       result
);

  logic [WIDTH-1:0]     first;
  logic [WIDTH-1:0]     second;
  logic [WIDTH-1:0]     total;
  logic [WIDTH-1:0]     total_plus_one;
  logic [WIDTH-1:0]     half_sum;
  logic [WIDTH-1:0]     low_mask;
  logic [WIDTH-1:0]     high_mask;
  logic                 tie;
  logic                 increment;
  logic [OUT_WIDTH-1:0] scaled_zero;
  logic [OUT_WIDTH-1:0] scaled_one;
  logic                 overflow_zero;
  logic                 overflow_one;
  logic [OUT_WIDTH-1:0] result_zero;
  logic [OUT_WIDTH-1:0] result_one;

  // Third row that the tree left out to save a level
  if (EXTRA) begin : g_extra
    pimc_csa32 #(.WIDTH(WIDTH)) u_csa32 (
      .in0   (sum_row),
      .in1   (carry_row),
      .in2   (extra_row),
      .sum   (first),
      .carry (second)
    );
  end else begin : g_pair
    assign first  = sum_row;
    assign second = carry_row;
  end

  pimc_cla #(.WIDTH(WIDTH)) u_cla (
    .a            (first),
    .b            (second),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  // Shift masks. A variable shift comes decoded from pimc_round_controls,
  // so the registers in front can be cloned per candidate.
  logic [RANGE-1:0] select_zero;
  logic [RANGE-1:0] select_one;

  if (SHIFT_MIN == SHIFT_MAX) begin : g_fixed_masks
    always_comb begin
      for (int k = 0; k < WIDTH; k++) begin
        low_mask[k]  = (k < SHIFT_MIN);
        high_mask[k] = (k >= SHIFT_MIN + OUT_WIDTH - 1);
      end
    end

    assign select_zero = 1'b1;
    assign select_one  = 1'b1;
  end else begin : g_variable_masks
    assign {high_mask, select_one, low_mask, select_zero} = controls;
  end

  // The rows already hold 2^(s-1) - 1, which rounds every value correctly
  // except a tie of a positive value, which needs one more. A tie leaves
  // the low s bits all ones, so in carry-save form every low bit propagates.
  assign half_sum  = first ^ second;
  assign tie       = &(half_sum | ~low_mask);
  assign increment = tie & ~total[WIDTH-1];

  // Scale by a one-hot select of the output window
  always_comb begin
    scaled_zero = '0;
    scaled_one  = '0;
    for (int r = 0; r < RANGE; r++) begin
      for (int b = 0; b < OUT_WIDTH; b++) begin
        if (SHIFT_MIN + r + b < WIDTH) begin
          scaled_zero[b] = scaled_zero[b] | (select_zero[r] & total[SHIFT_MIN+r+b]);
          scaled_one[b]  = scaled_one[b] | (select_one[r] & total_plus_one[SHIFT_MIN+r+b]);
        end else begin
          scaled_zero[b] = scaled_zero[b] | (select_zero[r] & total[WIDTH-1]);
          scaled_one[b]  = scaled_one[b] | (select_one[r] & total_plus_one[WIDTH-1]);
        end
      end
    end
  end

  // Saturate. A value is in range when the bits under the high mask are all
  // equal, which is read beside the shifter and without waiting for the
  // sign. Both candidates are finished, so the late increment only selects.
  assign overflow_zero = ~(&(total | ~high_mask)) & ~(&(~total | ~high_mask));
  assign overflow_one  = ~(&(total_plus_one | ~high_mask)) & ~(&(~total_plus_one | ~high_mask));

  assign result_zero = overflow_zero ? {total[WIDTH-1], {(OUT_WIDTH-1){~total[WIDTH-1]}}} : scaled_zero;
  assign result_one  = overflow_one ? {total_plus_one[WIDTH-1], {(OUT_WIDTH-1){~total_plus_one[WIDTH-1]}}} : scaled_one;

  assign result = increment ? result_one : result_zero;

endmodule
