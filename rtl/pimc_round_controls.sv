// ===========================================================================
// pimc_round_controls.sv : decoded shift controls for variable rounding
// ===========================================================================

module pimc_round_controls #(
  parameter int WIDTH     = 34,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT_MIN = 6,
  parameter int SHIFT_MAX = 20,
  localparam int RANGE    = SHIFT_MAX - SHIFT_MIN + 1
) (
  input  logic [3:0]               extra_shift,
  output logic [2*(WIDTH+RANGE)-1:0] controls
);

  logic [RANGE-1:0] select;
  logic [WIDTH-1:0] low_mask;
  logic [WIDTH-1:0] high_mask;

  // One-hot shift, bits below the rounding point, bits above the output
  always_comb begin
    for (int r = 0; r < RANGE; r++) begin
      select[r] = (int'(extra_shift) == r);
    end
    for (int k = 0; k < WIDTH; k++) begin
      low_mask[k]  = (k < SHIFT_MIN + int'(extra_shift));
      high_mask[k] = (k >= SHIFT_MIN + OUT_WIDTH - 1 + int'(extra_shift));
    end
  end

  // The layout that pimc_round_sat takes: one half per candidate
  assign controls = {high_mask, select, low_mask, select};

endmodule
