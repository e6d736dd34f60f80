// ===========================================================================
// pimc_booth_rows.sv : Booth partial-product rows of one product
// ===========================================================================

module pimc_booth_rows #(
  parameter int MCAND        = 16,
  parameter int DIGITS       = 8,
  parameter int WIDTH        = 32,
  parameter int COPIES       = 1,
  parameter int MCAND_COPIES = COPIES
) (
  input  logic [MCAND_COPIES*MCAND-1:0] multiplicand,
  input  logic [COPIES*3*DIGITS-1:0]    digits,
  output logic [DIGITS*WIDTH-1:0]       rows
);

  // Sign extension is folded into constant bits: s s ~s above row 0, ~s 1
  // above every other row, and ones up to the top of the last row. The +1
  // of a negative digit goes into the next row, two columns below its
  // start, and the last digit's +1 is left to the caller.
  //
  // With register copies, copy c of the digits drives part c of each row
  // and copy c of the multiplicand drives group c of the rows.
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    localparam int SOURCE       = (j * MCAND_COPIES) / DIGITS;
    localparam int CARRY_COLUMN = (j == 0) ? 0 : 2 * j - 2;

    logic [MCAND+1:0] extended;
    logic [MCAND:0]   product;
    logic             carry_in;
    logic [WIDTH-1:0] row;

    assign extended = {multiplicand[SOURCE*MCAND+MCAND-1], multiplicand[SOURCE*MCAND +: MCAND], 1'b0};

    // Select 0, a or 2a, then invert for a negative digit
    for (genvar k = 0; k <= MCAND; k++) begin : g_bit
      localparam int COPY = (k * COPIES) / (MCAND + 1);

      logic negative;
      logic single;
      logic double;

      assign negative = digits[COPY*3*DIGITS + 3*j];
      assign single   = digits[COPY*3*DIGITS + 3*j+1];
      assign double   = digits[COPY*3*DIGITS + 3*j+2];

      assign product[k] = ((single & extended[k+1]) | (double & extended[k])) ^ negative;
    end

    if (j == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_next
      assign carry_in = digits[3*(j-1)];
    end

    // Place the row
    always_comb begin
      row = '0;
      for (int k = 0; k < MCAND; k++) begin
        if (2*j + k < WIDTH) begin
          row[2*j+k] = product[k];
        end
      end
      if (j == 0) begin
        if (MCAND < WIDTH)     row[MCAND]   = product[MCAND];
        if (MCAND + 1 < WIDTH) row[MCAND+1] = product[MCAND];
        if (MCAND + 2 < WIDTH) row[MCAND+2] = ~product[MCAND];
      end else begin
        if (2*j + MCAND < WIDTH)     row[2*j+MCAND]   = ~product[MCAND];
        if (2*j + MCAND + 1 < WIDTH) row[2*j+MCAND+1] = 1'b1;
        row[CARRY_COLUMN] = carry_in;
      end
      if (j == DIGITS - 1) begin
        for (int k = 2*j + MCAND + 2; k < WIDTH; k++) begin
          row[k] = 1'b1;
        end
      end
    end

    assign rows[j*WIDTH +: WIDTH] = row;
  end

endmodule
