// ===========================================================================
// rotator_tb.sv : unit test of pimc_nco and pimc_rotator against the model
// ===========================================================================

`timescale 1ns/1ps

module rotator_tb;

  localparam int COUNT = 4000;
  localparam int WIDTH = 1+32+32+1+2+1+9+36+1+9+1+36;

  logic         clk;
  logic         rst;
  logic         frame_start;
  logic [31:0]  cfg_fcw1;
  logic [31:0]  cfg_fcw2;
  logic         hr_valid;
  logic [1:0]   hr_slot;
  logic         nco_valid;
  logic [15:0]  nco_cos;
  logic [15:0]  nco_sin;
  logic         nco_negate_cos;
  logic         nco_negate_sin;
  logic         kernel_valid;
  logic [8:0]   kernel_info;
  logic [35:0]  kernel_value;
  logic         rotate_valid;
  logic [1:0]   rotate_slot;
  logic [3:0]   rotate_shift;
  logic         rotate_snap;
  logic         rotate_commit;
  logic         rotate_clear;
  logic [107:0] rotate_z;

  pimc_nco u_nco (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .frame_start    (frame_start),
    .cfg_fcw1       (cfg_fcw1),
    .cfg_fcw2       (cfg_fcw2),
    .hr_valid       (hr_valid),
    .hr_slot        (hr_slot),
    .nco_valid      (nco_valid),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_negate_cos (nco_negate_cos),
    .nco_negate_sin (nco_negate_sin)
  );

  pimc_rotator u_rotator (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .kernel_valid   (kernel_valid),
    .kernel_slot    (kernel_info[1:0]),
    .kernel_shift   (kernel_info[5:2]),
    .kernel_snap    (kernel_info[6]),
    .kernel_commit  (kernel_info[7]),
    .kernel_clear   (kernel_info[8]),
    .kernel_p       ({4{kernel_value}}),
    .nco_valid      (nco_valid),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_negate_cos (nco_negate_cos),
    .nco_negate_sin (nco_negate_sin),
    .rotate_valid   (rotate_valid),
    .rotate_slot    (rotate_slot),
    .rotate_shift   (rotate_shift),
    .rotate_snap    (rotate_snap),
    .rotate_commit  (rotate_commit),
    .rotate_clear   (rotate_clear),
    .rotate_z       (rotate_z)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [WIDTH+3:0] vectors [COUNT];
  logic             expect_info_valid;
  logic [8:0]       expect_info;
  logic             expect_z_valid;
  logic [35:0]      expect_z;

  int errors;
  int checked;

  initial begin
    errors  = 0;
    checked = 0;
    rst     = 1'b1;
    {frame_start, cfg_fcw1, cfg_fcw2, hr_valid, hr_slot, kernel_valid, kernel_info, kernel_value} = '0;
    $readmemh("build/dp/unit/rotator.hex", vectors);
    repeat (4) @(posedge clk);

    // The vectors start right after reset, with both phases at zero
    for (int n = 0; n < COUNT; n++) begin
      #0.1;
      rst = 1'b0;
      if (vectors[n][WIDTH +: 4] !== 4'h1) begin
        $display("BENCH FAIL vector %0d missing", n);
        $finish;
      end
      {frame_start, cfg_fcw1, cfg_fcw2, hr_valid, hr_slot, kernel_valid, kernel_info, kernel_value,
       expect_info_valid, expect_info, expect_z_valid, expect_z} = vectors[n][WIDTH-1:0];
      #0.8;
      if (rotate_valid !== expect_info_valid) begin
        errors = errors + 1;
        $display("cycle %0d: rotate_valid %b, expected %b", n, rotate_valid, expect_info_valid);
      end else if (expect_info_valid && {rotate_clear, rotate_commit, rotate_snap, rotate_shift, rotate_slot} !== expect_info) begin
        errors = errors + 1;
        $display("cycle %0d: slot information lost", n);
      end
      if (expect_z_valid) begin
        checked = checked + 1;
        if (rotate_z !== {3{expect_z}}) begin
          errors = errors + 1;
          $display("cycle %0d: z %h, expected %h", n, rotate_z[35:0], expect_z);
        end
      end
      @(posedge clk);
    end

    $display("rotator: %0d rotations, %0d errors", checked, errors);
    if (errors == 0 && checked > COUNT / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
