// ===========================================================================
// pimc_booth_extra.sv : rounding constant and last-digit corrections
// ===========================================================================

module pimc_booth_extra #(
  parameter int PRODUCTS  = 2,
  parameter int DIGITS    = 8,
  parameter int WIDTH     = 35,
  parameter int SHIFT_MIN = 16,
  parameter int SHIFT_MAX = 16
) (
  input  logic [PRODUCTS*3*DIGITS-1:0] digits,
  input  logic [3:0]                   extra_shift,
  output logic [WIDTH-1:0]             extra_row
);

  localparam int COUNT_WIDTH = $clog2(PRODUCTS + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0]       round_row;

  // Negative last digits still owe their +1
  always_comb begin
    count = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      count = count + COUNT_WIDTH'(digits[p*3*DIGITS + 3*(DIGITS-1)]);
    end
  end

  // 2^(s-1) - 1 for a rounding shift s
  always_comb begin
    round_row = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (SHIFT_MIN == SHIFT_MAX) begin
        round_row[k] = (k < SHIFT_MIN - 1);
      end else begin
        round_row[k] = (k < SHIFT_MIN - 1 + int'(extra_shift));
      end
    end
  end

  assign extra_row = round_row + (WIDTH'(count) << (2*DIGITS - 2));

endmodule
