// ===========================================================================
// pimc_clock_gate.sv : integrated clock gate wrapper
// ===========================================================================

module pimc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
