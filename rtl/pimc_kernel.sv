// ===========================================================================
// pimc_kernel.sv : operand select, square and cross product
// ===========================================================================

module pimc_kernel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hr_valid,
  input  logic [1:0]   hr_slot,
  input  logic [7:0]   hr_swap,
  input  logic [31:0]  hr_a,
  input  logic [31:0]  hr_b,
  input  logic [3:0]   hr_shift,
  input  logic         hr_snap,
  input  logic         hr_commit,
  input  logic         hr_clear,

  output logic         square_valid,
  output logic [1:0]   square_slot,
  output logic [3:0]   square_shift,
  output logic         square_commit,
  output logic         square_clear,

  output logic         kernel_valid,
  output logic [1:0]   kernel_slot,
  output logic [3:0]   kernel_shift,
  output logic         kernel_snap,
  output logic         kernel_commit,
  output logic         kernel_clear,
  output logic [143:0] kernel_p
);

  localparam int INFO = 9;

  // Every multiplier operand register exists twice, each copy feeding half
  // of the partial-product array, so that no register needs a buffer tree.
  // A copy sits behind its own clock gate, which also keeps synthesis from
  // merging it with its twin.
  localparam int COPIES = 2;

  // ==========================================================================
  // Slot tokens and clock gates
  // ==========================================================================
  logic valid_read;
  logic valid_square_cs;
  logic valid_square;
  logic valid_cross_cs;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read      <= 1'b0;
      valid_square_cs <= 1'b0;
      valid_square    <= 1'b0;
      valid_cross_cs  <= 1'b0;
      kernel_valid    <= 1'b0;
    end else begin
      valid_read      <= hr_valid;
      valid_square_cs <= valid_read;
      valid_square    <= valid_square_cs;
      valid_cross_cs  <= valid_square;
      kernel_valid    <= valid_cross_cs;
    end
  end

  logic clk_square_cs;
  logic clk_cross_cs;

  pimc_clock_gate u_gate_square_cs (.clk(clk), .enable(valid_read | rst),   .test_enable(scan_en), .gclk(clk_square_cs));
  pimc_clock_gate u_gate_cross_cs  (.clk(clk), .enable(valid_square | rst), .test_enable(scan_en), .gclk(clk_cross_cs));

  // ==========================================================================
  // History read: operand select and Booth recoding
  // ==========================================================================
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [23:0] recode_xi;
  logic [23:0] recode_xq;

  // Kernel 1 (even slots) squares band A, kernel 2 squares band B
  for (genvar lane = 0; lane < 8; lane++) begin : g_swap
    assign operand_x[lane*4 +: 4] = hr_swap[lane] ? hr_b[lane*4 +: 4] : hr_a[lane*4 +: 4];
    assign operand_y[lane*4 +: 4] = hr_swap[lane] ? hr_a[lane*4 +: 4] : hr_b[lane*4 +: 4];
  end

  pimc_booth_recode #(.WIDTH(16)) u_recode_xi (.multiplier(operand_x[15:0]),  .digits(recode_xi));
  pimc_booth_recode #(.WIDTH(16)) u_recode_xq (.multiplier(operand_x[31:16]), .digits(recode_xq));

  // The real tree takes xi*xi - xq*xq, the imaginary tree xi*xq
  logic [COPIES*32-1:0] read_real_operands;
  logic [COPIES*48-1:0] read_real_digits;
  logic [COPIES*16-1:0] read_imag_operands;
  logic [COPIES*24-1:0] read_imag_digits;
  logic [31:0]          read_y;
  logic [INFO-1:0]      info_read;

  for (genvar c = 0; c < COPIES; c++) begin : g_read
    logic clk_read_real;
    logic clk_read_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(hr_valid | rst), .test_enable(scan_en), .gclk(clk_read_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(hr_valid | rst), .test_enable(scan_en), .gclk(clk_read_imag));

    (* keep *) logic [31:0] real_operands;
    (* keep *) logic [47:0] real_digits;
    (* keep *) logic [15:0] imag_operands;
    (* keep *) logic [23:0] imag_digits;

    always_ff @(posedge clk_read_real) begin
      real_operands <= operand_x;
      real_digits   <= {recode_xq ^ {8{3'b001}}, recode_xi};
    end

    always_ff @(posedge clk_read_imag) begin
      imag_operands <= operand_x[15:0];
      imag_digits   <= recode_xq;
    end

    assign read_real_operands[c*32 +: 32] = real_operands;
    assign read_real_digits[c*48 +: 48]   = real_digits;
    assign read_imag_operands[c*16 +: 16] = imag_operands;
    assign read_imag_digits[c*24 +: 24]   = imag_digits;

    if (c == 0) begin : g_first
      always_ff @(posedge clk_read_real) begin
        read_y    <= operand_y;
        info_read <= {hr_clear, hr_commit, hr_snap, hr_shift, hr_slot};
      end
    end
  end

  // ==========================================================================
  // Square, first half: products to carry-save
  // ==========================================================================
  logic [31:0] square_real_extra;
  logic [31:0] square_real_sum;
  logic [31:0] square_real_carry;
  logic [31:0] square_imag_extra;
  logic [31:0] square_imag_sum;
  logic [31:0] square_imag_carry;

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(32), .SHIFT_MIN(14), .SHIFT_MAX(14)) u_square_real_extra (
    .digits      (read_real_digits[47:0]),
    .extra_shift (4'd0),
    .extra_row   (square_real_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(16), .DIGITS(8), .WIDTH(32), .COPIES(COPIES), .EXTRA_ROWS(0)) u_square_real (
    .multiplicands (read_real_operands),
    .digits        (read_real_digits),
    .extra_rows    ('0),
    .partial       (),
    .sum           (square_real_sum),
    .carry         (square_real_carry)
  );

  // 2*xi*xq rounded by 14 equals xi*xq rounded by 13
  pimc_booth_extra #(.PRODUCTS(1), .DIGITS(8), .WIDTH(32), .SHIFT_MIN(13), .SHIFT_MAX(13)) u_square_imag_extra (
    .digits      (read_imag_digits[23:0]),
    .extra_shift (4'd0),
    .extra_row   (square_imag_extra)
  );

  pimc_booth_sum #(.PRODUCTS(1), .MCAND(16), .DIGITS(8), .WIDTH(32), .COPIES(COPIES), .EXTRA_ROWS(0)) u_square_imag (
    .multiplicands (read_imag_operands),
    .digits        (read_imag_digits),
    .extra_rows    ('0),
    .partial       (),
    .sum           (square_imag_sum),
    .carry         (square_imag_carry)
  );

  // The extra rows skip the tree and join again after the register
  logic [31:0]     square_cs_real_sum;
  logic [31:0]     square_cs_real_carry;
  logic [31:0]     square_cs_real_extra;
  logic [31:0]     square_cs_imag_sum;
  logic [31:0]     square_cs_imag_carry;
  logic [31:0]     square_cs_imag_extra;
  logic [31:0]     square_cs_y;
  logic [INFO-1:0] info_square_cs;

  always_ff @(posedge clk_square_cs) begin
    square_cs_real_sum   <= square_real_sum;
    square_cs_real_carry <= square_real_carry;
    square_cs_real_extra <= square_real_extra;
    square_cs_imag_sum   <= square_imag_sum;
    square_cs_imag_carry <= square_imag_carry;
    square_cs_imag_extra <= square_imag_extra;
    square_cs_y          <= read_y;
    info_square_cs       <= info_read;
  end

  // ==========================================================================
  // Square, second half: add, round, saturate; recode Y
  // ==========================================================================
  logic [17:0] square_real;
  logic [17:0] square_imag;
  logic [23:0] recode_yi;
  logic [23:0] recode_yq;

  pimc_round_sat #(.WIDTH(32), .OUT_WIDTH(18), .SHIFT_MIN(14), .SHIFT_MAX(14), .EXTRA(1'b1)) u_square_real_round (
    .sum_row     (square_cs_real_sum),
    .carry_row   (square_cs_real_carry),
    .extra_row   (square_cs_real_extra),
    .controls    ('0),
    .result      (square_real)
  );

  pimc_round_sat #(.WIDTH(32), .OUT_WIDTH(18), .SHIFT_MIN(13), .SHIFT_MAX(13), .EXTRA(1'b1)) u_square_imag_round (
    .sum_row     (square_cs_imag_sum),
    .carry_row   (square_cs_imag_carry),
    .extra_row   (square_cs_imag_extra),
    .controls    ('0),
    .result      (square_imag)
  );

  pimc_booth_recode #(.WIDTH(16)) u_recode_yi (.multiplier(square_cs_y[15:0]),  .digits(recode_yi));
  pimc_booth_recode #(.WIDTH(16)) u_recode_yq (.multiplier(square_cs_y[31:16]), .digits(recode_yq));

  // S times conj(Y): real = si*yi + sq*yq, imag = sq*yi - si*yq. Copy c of
  // a tree's operands is at [c*2*W +: 2*W], product 0 in the low half.
  logic [COPIES*36-1:0] square_real_operands;
  logic [COPIES*48-1:0] square_real_digits;
  logic [COPIES*36-1:0] square_imag_operands;
  logic [COPIES*48-1:0] square_imag_digits;
  logic [INFO-1:0]      info_square;

  for (genvar c = 0; c < COPIES; c++) begin : g_square
    logic clk_square_real;
    logic clk_square_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(valid_square_cs | rst), .test_enable(scan_en), .gclk(clk_square_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(valid_square_cs | rst), .test_enable(scan_en), .gclk(clk_square_imag));

    (* keep *) logic [35:0] real_operands;
    (* keep *) logic [47:0] real_digits;
    (* keep *) logic [35:0] imag_operands;
    (* keep *) logic [47:0] imag_digits;

    always_ff @(posedge clk_square_real) begin
      real_operands <= {square_imag, square_real};
      real_digits   <= {recode_yq, recode_yi};
    end

    always_ff @(posedge clk_square_imag) begin
      imag_operands <= {square_real, square_imag};
      imag_digits   <= {recode_yq ^ {8{3'b001}}, recode_yi};
    end

    assign square_real_operands[c*36 +: 36] = real_operands;
    assign square_real_digits[c*48 +: 48]   = real_digits;
    assign square_imag_operands[c*36 +: 36] = imag_operands;
    assign square_imag_digits[c*48 +: 48]   = imag_digits;

    if (c == 0) begin : g_first
      always_ff @(posedge clk_square_real) begin
        info_square <= info_square_cs;
      end
    end
  end

  // The filter starts its delay-line products from here
  assign square_valid  = valid_square;
  assign square_slot   = info_square[1:0];
  assign square_shift  = info_square[5:2];
  assign square_commit = info_square[7];
  assign square_clear  = info_square[8];

  // ==========================================================================
  // Cross product, first half
  // ==========================================================================
  logic [34:0] cross_real_extra;
  logic [34:0] cross_real_sum;
  logic [34:0] cross_real_carry;
  logic [34:0] cross_imag_extra;
  logic [34:0] cross_imag_sum;
  logic [34:0] cross_imag_carry;

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(35), .SHIFT_MIN(16), .SHIFT_MAX(16)) u_cross_real_extra (
    .digits      (square_real_digits[47:0]),
    .extra_shift (4'd0),
    .extra_row   (cross_real_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(18), .DIGITS(8), .WIDTH(35), .COPIES(COPIES), .EXTRA_ROWS(0)) u_cross_real (
    .multiplicands (square_real_operands),
    .digits        (square_real_digits),
    .extra_rows    ('0),
    .partial       (),
    .sum           (cross_real_sum),
    .carry         (cross_real_carry)
  );

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(35), .SHIFT_MIN(16), .SHIFT_MAX(16)) u_cross_imag_extra (
    .digits      (square_imag_digits[47:0]),
    .extra_shift (4'd0),
    .extra_row   (cross_imag_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(18), .DIGITS(8), .WIDTH(35), .COPIES(COPIES), .EXTRA_ROWS(0)) u_cross_imag (
    .multiplicands (square_imag_operands),
    .digits        (square_imag_digits),
    .extra_rows    ('0),
    .partial       (),
    .sum           (cross_imag_sum),
    .carry         (cross_imag_carry)
  );

  logic [34:0]     cross_cs_real_sum;
  logic [34:0]     cross_cs_real_carry;
  logic [34:0]     cross_cs_real_extra;
  logic [34:0]     cross_cs_imag_sum;
  logic [34:0]     cross_cs_imag_carry;
  logic [34:0]     cross_cs_imag_extra;
  logic [INFO-1:0] info_cross_cs;

  always_ff @(posedge clk_cross_cs) begin
    cross_cs_real_sum   <= cross_real_sum;
    cross_cs_real_carry <= cross_real_carry;
    cross_cs_real_extra <= cross_real_extra;
    cross_cs_imag_sum   <= cross_imag_sum;
    cross_cs_imag_carry <= cross_imag_carry;
    cross_cs_imag_extra <= cross_imag_extra;
    info_cross_cs       <= info_square;
  end

  // ==========================================================================
  // Cross product, second half
  // ==========================================================================
  logic [17:0] cross_real;
  logic [17:0] cross_imag;

  pimc_round_sat #(.WIDTH(35), .OUT_WIDTH(18), .SHIFT_MIN(16), .SHIFT_MAX(16), .EXTRA(1'b1)) u_cross_real_round (
    .sum_row     (cross_cs_real_sum),
    .carry_row   (cross_cs_real_carry),
    .extra_row   (cross_cs_real_extra),
    .controls    ('0),
    .result      (cross_real)
  );

  pimc_round_sat #(.WIDTH(35), .OUT_WIDTH(18), .SHIFT_MIN(16), .SHIFT_MAX(16), .EXTRA(1'b1)) u_cross_imag_round (
    .sum_row     (cross_cs_imag_sum),
    .carry_row   (cross_cs_imag_carry),
    .extra_row   (cross_cs_imag_extra),
    .controls    ('0),
    .result      (cross_imag)
  );

  // One copy for each half of each of the rotator's two trees
  for (genvar c = 0; c < 4; c++) begin : g_cross
    logic clk_cross;

    pimc_clock_gate u_gate (.clk(clk), .enable(valid_cross_cs | rst), .test_enable(scan_en), .gclk(clk_cross));

    (* keep *) logic [35:0] p_copy;

    always_ff @(posedge clk_cross) begin
      p_copy <= {cross_imag, cross_real};
    end

    assign kernel_p[c*36 +: 36] = p_copy;

    if (c == 0) begin : g_first
      always_ff @(posedge clk_cross) begin
        {kernel_clear, kernel_commit, kernel_snap, kernel_shift, kernel_slot} <= info_cross_cs;
      end
    end
  end

endmodule
