// ===========================================================================
// pimc_event_counter.sv : 16-bit saturating status counter
// ===========================================================================

module pimc_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        event_in,
  output logic [15:0] count
);

  logic gclk;

  pimc_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_in | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst)
      count <= '0;
    else if (event_in && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
