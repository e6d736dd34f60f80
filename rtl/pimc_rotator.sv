// ===========================================================================
// pimc_rotator.sv : phasor lookup and complex rotation
// ===========================================================================

module pimc_rotator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         kernel_valid,
  input  logic [1:0]   kernel_slot,
  input  logic [3:0]   kernel_shift,
  input  logic         kernel_snap,
  input  logic         kernel_commit,
  input  logic         kernel_clear,
  input  logic [143:0] kernel_p,

  input  logic         nco_valid,
  input  logic [15:0]  nco_cos,
  input  logic [15:0]  nco_sin,
  input  logic         nco_negate_cos,
  input  logic         nco_negate_sin,

  output logic         rotate_valid,
  output logic [1:0]   rotate_slot,
  output logic [3:0]   rotate_shift,
  output logic         rotate_snap,
  output logic         rotate_commit,
  output logic         rotate_clear,
  output logic [107:0] rotate_z
);

  localparam int COPIES = 2;

  // ==========================================================================
  // Slot tokens
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= kernel_valid;
    end
  end

  // ==========================================================================
  // Phasor recoding, alongside the cross product's second half
  // ==========================================================================
  logic [23:0] recode_cos;
  logic [23:0] recode_sin;
  logic [23:0] digits_cos;
  logic [23:0] digits_sin;

  pimc_booth_recode #(.WIDTH(16)) u_recode_cos (.multiplier(nco_cos), .digits(recode_cos));
  pimc_booth_recode #(.WIDTH(16)) u_recode_sin (.multiplier(nco_sin), .digits(recode_sin));

  // A negative phasor part negates every digit
  assign digits_cos = recode_cos ^ {8{2'b00, nco_negate_cos}};
  assign digits_sin = recode_sin ^ {8{2'b00, nco_negate_sin}};

  // Real = pi*cos - pq*sin, imag = pi*sin + pq*cos, product 0 in the low half
  logic [COPIES*48-1:0] phasor_real;
  logic [COPIES*48-1:0] phasor_imag;

  for (genvar c = 0; c < COPIES; c++) begin : g_phasor
    logic clk_phasor_real;
    logic clk_phasor_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(nco_valid | rst), .test_enable(scan_en), .gclk(clk_phasor_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(nco_valid | rst), .test_enable(scan_en), .gclk(clk_phasor_imag));

    (* keep *) logic [47:0] real_digits;
    (* keep *) logic [47:0] imag_digits;

    always_ff @(posedge clk_phasor_real) real_digits <= {digits_sin ^ {8{3'b001}}, digits_cos};
    always_ff @(posedge clk_phasor_imag) imag_digits <= {digits_cos, digits_sin};

    assign phasor_real[c*48 +: 48] = real_digits;
    assign phasor_imag[c*48 +: 48] = imag_digits;
  end

  // ==========================================================================
  // Rotation, first half
  // ==========================================================================
  logic [34:0] rotate_real_extra;
  logic [34:0] rotate_real_sum;
  logic [34:0] rotate_real_carry;
  logic [34:0] rotate_imag_extra;
  logic [34:0] rotate_imag_sum;
  logic [34:0] rotate_imag_carry;

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(35), .SHIFT_MIN(15), .SHIFT_MAX(15)) u_rotate_real_extra (
    .digits      (phasor_real[47:0]),
    .extra_shift (4'd0),
    .extra_row   (rotate_real_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(18), .DIGITS(8), .WIDTH(35), .COPIES(COPIES), .EXTRA_ROWS(0)) u_rotate_real (
    .multiplicands (kernel_p[71:0]),
    .digits        (phasor_real),
    .extra_rows    ('0),
    .partial       (),
    .sum           (rotate_real_sum),
    .carry         (rotate_real_carry)
  );

  pimc_booth_extra #(.PRODUCTS(2), .DIGITS(8), .WIDTH(35), .SHIFT_MIN(15), .SHIFT_MAX(15)) u_rotate_imag_extra (
    .digits      (phasor_imag[47:0]),
    .extra_shift (4'd0),
    .extra_row   (rotate_imag_extra)
  );

  pimc_booth_sum #(.PRODUCTS(2), .MCAND(18), .DIGITS(8), .WIDTH(35), .COPIES(COPIES), .EXTRA_ROWS(0)) u_rotate_imag (
    .multiplicands (kernel_p[143:72]),
    .digits        (phasor_imag),
    .extra_rows    ('0),
    .partial       (),
    .sum           (rotate_imag_sum),
    .carry         (rotate_imag_carry)
  );

  logic        clk_rotate_cs;
  logic [34:0] rotate_cs_real_sum;
  logic [34:0] rotate_cs_real_carry;
  logic [34:0] rotate_cs_real_extra;
  logic [34:0] rotate_cs_imag_sum;
  logic [34:0] rotate_cs_imag_carry;
  logic [34:0] rotate_cs_imag_extra;

  pimc_clock_gate u_gate_rotate_cs (.clk(clk), .enable(kernel_valid | rst), .test_enable(scan_en), .gclk(clk_rotate_cs));

  always_ff @(posedge clk_rotate_cs) begin
    rotate_cs_real_sum   <= rotate_real_sum;
    rotate_cs_real_carry <= rotate_real_carry;
    rotate_cs_real_extra <= rotate_real_extra;
    rotate_cs_imag_sum   <= rotate_imag_sum;
    rotate_cs_imag_carry <= rotate_imag_carry;
    rotate_cs_imag_extra <= rotate_imag_extra;
    {rotate_clear, rotate_commit, rotate_snap, rotate_shift, rotate_slot} <= {kernel_clear, kernel_commit, kernel_snap, kernel_shift, kernel_slot};
  end

  // ==========================================================================
  // Rotation, second half
  // ==========================================================================
  logic [17:0] rotate_real;
  logic [17:0] rotate_imag;

  pimc_round_sat #(.WIDTH(35), .OUT_WIDTH(18), .SHIFT_MIN(15), .SHIFT_MAX(15), .EXTRA(1'b1)) u_rotate_real_round (
    .sum_row     (rotate_cs_real_sum),
    .carry_row   (rotate_cs_real_carry),
    .extra_row   (rotate_cs_real_extra),
    .controls    ('0),
    .result      (rotate_real)
  );

  pimc_round_sat #(.WIDTH(35), .OUT_WIDTH(18), .SHIFT_MIN(15), .SHIFT_MAX(15), .EXTRA(1'b1)) u_rotate_imag_round (
    .sum_row     (rotate_cs_imag_sum),
    .carry_row   (rotate_cs_imag_carry),
    .extra_row   (rotate_cs_imag_extra),
    .controls    ('0),
    .result      (rotate_imag)
  );

  // One copy for each of the filter's two trees, one for its delay lines
  for (genvar c = 0; c < 3; c++) begin : g_z
    logic clk_z;

    pimc_clock_gate u_gate (.clk(clk), .enable(rotate_valid | rst), .test_enable(scan_en), .gclk(clk_z));

    (* keep *) logic [35:0] z_copy;

    always_ff @(posedge clk_z) z_copy <= {rotate_imag, rotate_real};

    assign rotate_z[c*36 +: 36] = z_copy;
  end

endmodule
