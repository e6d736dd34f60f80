// ===========================================================================
// pimc_tracker_mac.sv : tracker 32x32 multiply-accumulate, 72-bit accumulator
// ===========================================================================

module pimc_tracker_mac #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,

  // Operation, registered at edge k
  input  logic                 issue_valid,
  input  logic [31:0]          issue_a,
  input  logic [31:0]          issue_b,
  input  logic                 issue_negate,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_alpha,
  input  logic [31:0]          issue_word,
  input  logic [6:0]           issue_word_shift,
  input  logic [6:0]           issue_out_shift,
  input  logic [TAG_WIDTH-1:0] issue_tag,

  // Result in cycle k + 5, for registers loaded at edge k + 6
  output logic                 result_valid,
  output logic [31:0]          result_value,
  output logic [TAG_WIDTH-1:0] result_tag,

  // Exponent of the accumulated alpha, from edge k + 5 of its last operation
  output logic [6:0]           alpha_position,
  input  logic [TAG_WIDTH-1:0] mantissa_tag
);

  localparam int ACC = 72;

  // =========================================================================
  // Operand registers
  // =========================================================================

  logic                 s0_valid;
  logic [31:0]          s0_a;
  logic [31:0]          s0_b;
  logic                 s0_negate;
  logic                 s0_first;
  logic                 s0_last;
  logic                 s0_alpha;
  logic [31:0]          s0_word;
  logic [6:0]           s0_word_shift;
  logic [6:0]           s0_out_shift;
  logic [TAG_WIDTH-1:0] s0_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s0_valid <= 1'b0;
    else
      s0_valid <= issue_valid;
  end

  // Data registers load in every cycle, the clock being gated when the
  // tracker is idle
  always_ff @(posedge clk) begin
    s0_a          <= issue_a;
    s0_b          <= issue_b;
    s0_negate     <= issue_negate;
    s0_first      <= issue_first;
    s0_last       <= issue_last;
    s0_alpha      <= issue_alpha;
    s0_word       <= issue_word;
    s0_word_shift <= issue_word_shift;
    s0_out_shift  <= issue_out_shift;
    s0_tag        <= issue_tag;
  end

  // =========================================================================
  // Stage 1: Booth rows, first tree levels, preload shift
  // =========================================================================

  logic [47:0]     digits_raw;
  logic [47:0]     digits;
  logic [16*ACC-1:0] rows;
  logic [ACC-1:0]  low_sum;
  logic [ACC-1:0]  low_carry;
  logic [ACC-1:0]  high_sum;
  logic [ACC-1:0]  high_carry;
  logic [ACC-1:0]  preload_row;

  pimc_booth_recode #(.WIDTH(32)) u_recode (
    .multiplier (s0_b),
    .digits     (digits_raw)
  );

  // A subtraction flips the sign of every digit. A zero digit then gives an
  // all-ones row, which the +1 carried into the next row cancels.
  for (genvar j = 0; j < 16; j++) begin : g_digit
    assign digits[3*j]   = digits_raw[3*j] ^ s0_negate;
    assign digits[3*j+1] = digits_raw[3*j+1];
    assign digits[3*j+2] = digits_raw[3*j+2];
  end

  pimc_booth_rows #(
    .MCAND  (32),
    .DIGITS (16),
    .WIDTH  (ACC)
  ) u_rows (
    .multiplicand (s0_a),
    .digits       (digits),
    .rows         (rows)
  );

  pimc_csa_tree #(.ROWS(8), .WIDTH(ACC)) u_tree_low (
    .rows    (rows[8*ACC-1:0]),
    .partial (),
    .sum     (low_sum),
    .carry   (low_carry)
  );

  pimc_csa_tree #(.ROWS(8), .WIDTH(ACC)) u_tree_high (
    .rows    (rows[16*ACC-1:8*ACC]),
    .partial (),
    .sum     (high_sum),
    .carry   (high_carry)
  );

  logic preload_overflow;

  pimc_tracker_preload u_preload (
    .word     (s0_word),
    .shift    (s0_word_shift),
    .row      (preload_row),
    .overflow (preload_overflow)
  );

  logic                 s1_valid;
  logic [ACC-1:0]       s1_low_sum;
  logic [ACC-1:0]       s1_low_carry;
  logic [ACC-1:0]       s1_high_sum;
  logic [ACC-1:0]       s1_high_carry;
  logic [ACC-1:0]       s1_preload;
  logic                 s1_preload_overflow;
  logic                 s1_preload_sign;
  logic                 s1_last_digit;
  logic                 s1_first;
  logic                 s1_last;
  logic                 s1_alpha;
  logic [6:0]           s1_out_shift;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    s1_low_sum    <= low_sum;
    s1_low_carry  <= low_carry;
    s1_high_sum   <= high_sum;
    s1_high_carry <= high_carry;
    s1_preload    <= preload_row;
    s1_preload_overflow <= preload_overflow;
    s1_preload_sign     <= s0_word[31];
    s1_last_digit <= digits[45];
    s1_first      <= s0_first;
    s1_last       <= s0_last;
    s1_alpha      <= s0_alpha;
    s1_out_shift  <= s0_out_shift;
    s1_tag        <= s0_tag;
  end

  // =========================================================================
  // Stage 2: rest of the tree
  // =========================================================================

  logic [ACC-1:0]   last_digit_row;
  logic [ACC-1:0]   preload_saturated;
  logic [6*ACC-1:0] stage2_rows;
  logic [ACC-1:0]   tree_sum;
  logic [ACC-1:0]   tree_carry;

  // A preload beyond ±2^70 saturates
  assign preload_saturated = s1_preload_overflow ? {{2{s1_preload_sign}}, {70{~s1_preload_sign}}} : s1_preload;
  assign last_digit_row    = ACC'(s1_last_digit) << 30;
  assign stage2_rows       = {last_digit_row, preload_saturated, s1_high_carry, s1_high_sum, s1_low_carry, s1_low_sum};

  pimc_csa_tree #(.ROWS(6), .WIDTH(ACC)) u_tree_rest (
    .rows    (stage2_rows),
    .partial (),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  logic                 s2_valid;
  logic [ACC-1:0]       s2_sum;
  logic [ACC-1:0]       s2_carry;
  logic                 s2_first;
  logic                 s2_last;
  logic                 s2_alpha;
  logic [6:0]           s2_out_shift;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_sum       <= tree_sum;
    s2_carry     <= tree_carry;
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_alpha     <= s1_alpha;
    s2_out_shift <= s1_out_shift;
    s2_tag       <= s1_tag;
  end

  // =========================================================================
  // Stage 3: carry-save accumulator
  // =========================================================================

  logic [ACC-1:0] acc_sum;
  logic [ACC-1:0] acc_carry;
  logic [ACC-1:0] held_sum;
  logic [ACC-1:0] held_carry;
  logic [ACC-1:0] next_sum;
  logic [ACC-1:0] next_carry;

  assign held_sum   = s2_first ? '0 : acc_sum;
  assign held_carry = s2_first ? '0 : acc_carry;

  pimc_csa42 #(.WIDTH(ACC)) u_accumulate (
    .in0   (s2_sum),
    .in1   (s2_carry),
    .in2   (held_sum),
    .in3   (held_carry),
    .sum   (next_sum),
    .carry (next_carry)
  );

  logic                 s3_done;
  logic                 s3_alpha;
  logic [6:0]           s3_out_shift;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      acc_sum   <= next_sum;
      acc_carry <= next_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      s3_done <= 1'b0;
    else
      s3_done <= s2_valid & s2_last;
  end

  always_ff @(posedge clk) begin
    s3_alpha     <= s2_alpha;
    s3_out_shift <= s2_out_shift;
    s3_tag       <= s2_tag;
  end

  // =========================================================================
  // Stage 4: carry-lookahead sum
  // =========================================================================

  logic [ACC-1:0] total;
  logic [ACC-1:0] total_unused;

  pimc_cla #(.WIDTH(ACC)) u_cla (
    .a            (acc_sum),
    .b            (acc_carry),
    .sum          (total),
    .sum_plus_one (total_unused)
  );

  logic                 s4_done;
  logic                 s4_alpha;
  logic [ACC-1:0]       s4_total;
  logic [6:0]           s4_out_shift;
  logic [TAG_WIDTH-1:0] s4_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s4_done <= 1'b0;
    else
      s4_done <= s3_done;
  end

  // The accumulator holds between operations, so the sum stays valid for
  // the mantissa one cycle later
  always_ff @(posedge clk) begin
    s4_total     <= total;
    s4_alpha     <= s3_alpha;
    s4_out_shift <= s3_out_shift;
    s4_tag       <= s3_tag;
  end

  // =========================================================================
  // Alpha exponent
  // =========================================================================

  // Alpha below 2^35, negative included, is taken as 2^35. Its mantissa
  // leaves one cycle after a normal result, through the same output shift.
  logic       alpha_small;
  logic [6:0] leading_one;
  logic       mantissa_pending;
  logic       mantissa_small;
  logic [6:0] mantissa_shift;

  assign alpha_small = s4_total[ACC-1] | ~|s4_total[ACC-2:35];

  always_comb begin
    leading_one = 7'd35;
    for (int k = 36; k < ACC - 1; k++) begin
      if (s4_total[k])
        leading_one = 7'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      mantissa_pending <= 1'b0;
    else
      mantissa_pending <= s4_done & s4_alpha;
  end

  always_ff @(posedge clk) begin
    if (s4_done && s4_alpha) begin
      alpha_position <= alpha_small ? 7'd35 : leading_one;
      mantissa_shift <= alpha_small ? 7'd5 : leading_one - 7'd30;
      mantissa_small <= alpha_small;
    end
  end

  // =========================================================================
  // Stage 5: output shift
  // =========================================================================

  logic                 shift_valid;
  logic [ACC-1:0]       shift_value;
  logic [6:0]           shift_amount;
  logic [TAG_WIDTH-1:0] shift_tag;

  always_comb begin
    if (mantissa_pending) begin
      shift_valid  = 1'b1;
      shift_value  = mantissa_small ? (ACC'(1) << 35) : s4_total;
      shift_amount = mantissa_shift;
      shift_tag    = mantissa_tag;
    end else begin
      shift_valid  = s4_done & ~s4_alpha;
      shift_value  = s4_total;
      shift_amount = s4_out_shift;
      shift_tag    = s4_tag;
    end
  end

  logic [33:0] rounded_high;
  logic        rounded_overflow;
  logic        rounded_up;

  pimc_tracker_round u_round (
    .value     (shift_value),
    .shift     (shift_amount),
    .high      (rounded_high),
    .overflow  (rounded_overflow),
    .round_up  (rounded_up)
  );

  logic                 s5_valid;
  logic [33:0]          s5_high;
  logic                 s5_overflow;
  logic                 s5_round_up;
  logic [TAG_WIDTH-1:0] s5_tag;

  always_ff @(posedge clk) begin
    if (rst || flush)
      s5_valid <= 1'b0;
    else
      s5_valid <= shift_valid;
  end

  always_ff @(posedge clk) begin
    s5_high     <= rounded_high;
    s5_overflow <= rounded_overflow;
    s5_round_up <= rounded_up;
    s5_tag      <= shift_tag;
  end

  // =========================================================================
  // Stage 6: round and saturate
  // =========================================================================

  logic [34:0] unrounded;
  logic [34:0] incremented;
  logic [33:0] halved;
  logic        too_large;

  pimc_cla #(.WIDTH(35)) u_increment (
    .a            ({s5_high[33], s5_high}),
    .b            (35'd0),
    .sum          (unrounded),
    .sum_plus_one (incremented)
  );

  assign halved      = s5_round_up ? incremented[34:1] : unrounded[34:1];
  assign too_large   = s5_overflow | (halved[33:31] != {3{halved[33]}});

  assign result_valid = s5_valid;
  assign result_tag   = s5_tag;
  assign result_value = too_large ? {halved[33], {31{~halved[33]}}} : halved[31:0];

endmodule
