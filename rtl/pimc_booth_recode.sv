// ===========================================================================
// pimc_booth_recode.sv : radix-4 Booth recoding of a multiplier
// ===========================================================================

module pimc_booth_recode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]     multiplier,
  output logic [3*WIDTH/2-1:0] digits
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] padded;

  assign padded = {multiplier, 1'b0};

  // Digit j is {double, single, negative} from bits 2j+1, 2j and 2j-1, as in
  // the Booth encoder of "Design of New Partial Product Compressor and
  // ENMODL CLA for High Speed and Low Power Multiplier", section II. The
  // digit for 111 is a negative zero, whose +1 correction cancels its row.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = padded[2*j+2];
    assign middle = padded[2*j+1];
    assign low    = padded[2*j];

    assign digits[3*j]   = high;
    assign digits[3*j+1] = middle ^ low;
    assign digits[3*j+2] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
