// ===========================================================================
// arith_tb.sv : unit test of adder, Booth tree and rounding
// ===========================================================================

`timescale 1ns/1ps

module arith_tb;

  // ------------------------------------------------------------------------
  // Adder
  // ------------------------------------------------------------------------
  logic [34:0] add_a;
  logic [34:0] add_b;
  logic [34:0] add_sum;
  logic [34:0] add_sum_plus_one;

  pimc_cla #(.WIDTH(35)) u_cla (
    .a            (add_a),
    .b            (add_b),
    .sum          (add_sum),
    .sum_plus_one (add_sum_plus_one)
  );

  // ------------------------------------------------------------------------
  // Two products of 18 by 16 bits, fixed shift 16
  // ------------------------------------------------------------------------
  logic [35:0] pair_mcand;
  logic [31:0] pair_mplier;
  logic        pair_subtract;
  logic [47:0] pair_digits;
  logic [34:0] pair_extra;
  logic [34:0] pair_sum;
  logic [34:0] pair_carry;
  logic [17:0] pair_result;

  pimc_booth_recode #(.WIDTH(16)) u_pair_recode0 (.multiplier(pair_mplier[15:0]),  .digits(pair_digits[23:0]));

  logic [23:0] pair_digits1_raw;
  pimc_booth_recode #(.WIDTH(16)) u_pair_recode1 (.multiplier(pair_mplier[31:16]), .digits(pair_digits1_raw));
  assign pair_digits[47:24] = pair_digits1_raw ^ {8{2'b00, pair_subtract}};

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(35), .SHIFT_MIN(16), .SHIFT_MAX(16)) u_pair_extra (
    .digits      (pair_digits),
    .extra_shift (4'd0),
    .extra_row   (pair_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(18), .DIGITS(8), .WIDTH(35), .COPIES(1), .EXTRA_ROWS(0)) u_pair_sum (
    .multiplicands (pair_mcand),
    .digits        (pair_digits),
    .sum           (pair_sum),
    .carry         (pair_carry)
  );

  pimc_round_sat #(.WIDTH(35), .OUT_WIDTH(18), .SHIFT_MIN(16), .SHIFT_MAX(16), .EXTRA(1'b1)) u_pair_round (
    .sum_row     (pair_sum),
    .carry_row   (pair_carry),
    .extra_row   (pair_extra),
    .controls    ('0),
    .result      (pair_result)
  );

  // ------------------------------------------------------------------------
  // Eight products of 18 by 12 bits, shift 6 to 20
  // ------------------------------------------------------------------------
  logic [143:0] bank_mcand;
  logic [95:0]  bank_mplier;
  logic [143:0] bank_digits;
  logic [3:0]   bank_shift;
  logic [33:0]  bank_extra;
  logic [33:0]  bank_sum;
  logic [33:0]  bank_carry;
  logic [17:0]  bank_result;

  for (genvar p = 0; p < 8; p++) begin : g_bank
    pimc_booth_recode #(.WIDTH(12)) u_recode (
      .multiplier (bank_mplier[12*p +: 12]),
      .digits     (bank_digits[18*p +: 18])
    );
  end

  pimc_booth_extra #(.PRODUCTS(8), .DIGITS(6), .WIDTH(34), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_bank_extra (
    .digits      (bank_digits),
    .extra_shift (bank_shift),
    .extra_row   (bank_extra)
  );

  pimc_booth_sum #(.PRODUCTS(8), .MCAND(18), .DIGITS(6), .WIDTH(34)) u_bank_sum (
    .multiplicands (bank_mcand),
    .digits        (bank_digits),
    .extra_rows    (bank_extra),
    .sum           (bank_sum),
    .carry         (bank_carry)
  );

  logic [97:0] bank_controls;

  pimc_round_controls #(.WIDTH(34), .OUT_WIDTH(18), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_bank_controls (
    .extra_shift (bank_shift),
    .controls    (bank_controls)
  );

  pimc_round_sat #(.WIDTH(34), .OUT_WIDTH(18), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_bank_round (
    .sum_row     (bank_sum),
    .carry_row   (bank_carry),
    .extra_row   ('0),
    .controls    (bank_controls),
    .result      (bank_result)
  );

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------
  localparam int COUNT = 4000;

  logic [4+4*35-1:0]      add_vectors  [COUNT];
  logic [4+36+32+1+18-1:0] pair_vectors [COUNT];
  logic [4+144+96+4+18-1:0] bank_vectors [COUNT];

  int          errors;
  logic [34:0] expect_sum;
  logic [34:0] expect_plus_one;
  logic [17:0] expect_result;

  initial begin
    errors = 0;
    $readmemh("build/dp/unit/arith_add.hex", add_vectors);
    $readmemh("build/dp/unit/arith_pair.hex", pair_vectors);
    $readmemh("build/dp/unit/arith_bank.hex", bank_vectors);

    for (int n = 0; n < COUNT; n++) begin
      if (add_vectors[n][4*35 +: 4] !== 4'h1) begin
        $display("BENCH FAIL add vector %0d missing", n);
        $finish;
      end
      {add_a, add_b, expect_sum, expect_plus_one} = add_vectors[n][4*35-1:0];
      #1;
      if (add_sum !== expect_sum || add_sum_plus_one !== expect_plus_one) begin
        errors = errors + 1;
        $display("add %h + %h: got %h %h, expected %h %h", add_a, add_b, add_sum, add_sum_plus_one, expect_sum, expect_plus_one);
      end
    end

    for (int n = 0; n < COUNT; n++) begin
      if (pair_vectors[n][87 +: 4] !== 4'h1) begin
        $display("BENCH FAIL pair vector %0d missing", n);
        $finish;
      end
      {pair_mcand, pair_mplier, pair_subtract, expect_result} = pair_vectors[n][86:0];
      #1;
      if (pair_result !== expect_result) begin
        errors = errors + 1;
        $display("pair %h %h %b: got %h, expected %h", pair_mcand, pair_mplier, pair_subtract, pair_result, expect_result);
      end
    end

    for (int n = 0; n < COUNT; n++) begin
      if (bank_vectors[n][262 +: 4] !== 4'h1) begin
        $display("BENCH FAIL bank vector %0d missing", n);
        $finish;
      end
      {bank_mcand, bank_mplier, bank_shift, expect_result} = bank_vectors[n][261:0];
      #1;
      if (bank_result !== expect_result) begin
        errors = errors + 1;
        $display("bank %h %h %0d: got %h, expected %h", bank_mcand, bank_mplier, bank_shift, bank_result, expect_result);
      end
    end

    $display("arith: %0d vectors, %0d errors", 3 * COUNT, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
