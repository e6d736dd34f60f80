// ===========================================================================
// pimc_booth_sum.sv : sum of Booth products in carry-save form
// ===========================================================================

module pimc_booth_sum #(
  parameter int PRODUCTS     = 2,
  parameter int MCAND        = 18,
  parameter int DIGITS       = 8,
  parameter int WIDTH        = 35,
  parameter int COPIES       = 1,
  parameter int MCAND_COPIES = COPIES,
  parameter int EXTRA_ROWS   = 1,
  parameter int DEPTH        = 0,
  localparam int ROWS        = PRODUCTS * DIGITS + EXTRA_ROWS,
  localparam int EXTRA_WIDTH = (EXTRA_ROWS > 0 ? EXTRA_ROWS : 1) * WIDTH
) (
  input  logic [MCAND_COPIES*PRODUCTS*MCAND-1:0] multiplicands,
  input  logic [COPIES*PRODUCTS*3*DIGITS-1:0]    digits,
  input  logic [EXTRA_WIDTH-1:0]                 extra_rows,
  output logic [ROWS*WIDTH-1:0]                  partial,
  output logic [WIDTH-1:0]                       sum,
  output logic [WIDTH-1:0]                       carry
);

  logic [ROWS*WIDTH-1:0] rows;

  // Copy c of product p is at index c*PRODUCTS + p
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [MCAND_COPIES*MCAND-1:0] product_multiplicand;
    logic [COPIES*3*DIGITS-1:0]    product_digits;

    for (genvar c = 0; c < MCAND_COPIES; c++) begin : g_multiplicand
      assign product_multiplicand[c*MCAND +: MCAND] = multiplicands[(c*PRODUCTS+p)*MCAND +: MCAND];
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_digits
      assign product_digits[c*3*DIGITS +: 3*DIGITS] = digits[(c*PRODUCTS+p)*3*DIGITS +: 3*DIGITS];
    end

    pimc_booth_rows #(
      .MCAND        (MCAND),
      .DIGITS       (DIGITS),
      .WIDTH        (WIDTH),
      .COPIES       (COPIES),
      .MCAND_COPIES (MCAND_COPIES)
    ) u_rows (
      .multiplicand (product_multiplicand),
      .digits       (product_digits),
      .rows         (rows[p*DIGITS*WIDTH +: DIGITS*WIDTH])
    );
  end

  // Extra rows go last, so they pass the first levels untouched
  if (EXTRA_ROWS > 0) begin : g_extra
    assign rows[ROWS*WIDTH-1 -: EXTRA_ROWS*WIDTH] = extra_rows;
  end

  pimc_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_tree (
    .rows    (rows),
    .partial (partial),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
