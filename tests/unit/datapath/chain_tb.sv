// ===========================================================================
// chain_tb.sv : kernel, NCO, rotator and filter together against the model
// ===========================================================================

`timescale 1ns/1ps

module chain_tb;

  localparam int COUNT = 4000;
  localparam int TAPS  = 4;
  localparam int WIDTH = 1+32+32+1+2+32+32+4+1+1+24*TAPS+1+144;

  logic               clk;
  logic               rst;
  logic               frame_start;
  logic [31:0]        cfg_fcw1;
  logic [31:0]        cfg_fcw2;
  logic               hr_valid;
  logic [1:0]         hr_slot;
  logic [31:0]        hr_a;
  logic [31:0]        hr_b;
  logic [3:0]         hr_shift;
  logic               hr_commit;
  logic               hr_clear;
  logic [TAPS*24-1:0] trk_coef;

  logic               square_valid;
  logic [1:0]         square_slot;
  logic [3:0]         square_shift;
  logic               square_commit;
  logic               square_clear;
  logic               kernel_valid;
  logic [1:0]         kernel_slot;
  logic [3:0]         kernel_shift;
  logic               kernel_snap;
  logic               kernel_commit;
  logic               kernel_clear;
  logic [143:0]       kernel_p;
  logic               nco_valid;
  logic [15:0]        nco_cos;
  logic [15:0]        nco_sin;
  logic               nco_negate_cos;
  logic               nco_negate_sin;
  logic               rotate_valid;
  logic [1:0]         rotate_slot;
  logic [3:0]         rotate_shift;
  logic               rotate_snap;
  logic               rotate_commit;
  logic               rotate_clear;
  logic [107:0]       rotate_z;
  logic [35:0]        est0;
  logic [35:0]        est1;
  logic [35:0]        est2;
  logic [35:0]        est3;
  logic               frame_done;
  logic [4*TAPS*24-1:0] bank;
  logic               snap_valid;
  logic [1:0]         snap_src;
  logic [3:0]         snap_shift;
  logic [TAPS*36-1:0] snap_z;

  pimc_kernel u_kernel (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .hr_valid      (hr_valid),
    .hr_slot       (hr_slot),
    .hr_swap       ({8{hr_slot[0]}}),
    .hr_a          (hr_a),
    .hr_b          (hr_b),
    .hr_shift      (hr_shift),
    .hr_snap       (1'b0),
    .hr_commit     (hr_commit),
    .hr_clear      (hr_clear),
    .square_valid   (square_valid),
    .square_slot    (square_slot),
    .square_shift   (square_shift),
    .square_commit  (square_commit),
    .square_clear   (square_clear),
    .kernel_valid  (kernel_valid),
    .kernel_slot   (kernel_slot),
    .kernel_shift  (kernel_shift),
    .kernel_snap   (kernel_snap),
    .kernel_commit (kernel_commit),
    .kernel_clear  (kernel_clear),
    .kernel_p      (kernel_p)
  );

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
    .kernel_slot    (kernel_slot),
    .kernel_shift   (kernel_shift),
    .kernel_snap    (kernel_snap),
    .kernel_commit  (kernel_commit),
    .kernel_clear   (kernel_clear),
    .kernel_p       (kernel_p),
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

  pimc_filter #(.TAPS(TAPS)) u_filter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .square_valid   (square_valid),
    .square_slot    (square_slot),
    .square_shift   (square_shift),
    .square_commit  (square_commit),
    .square_clear   (square_clear),
    .rotate_valid  (rotate_valid),
    .rotate_slot   (rotate_slot),
    .rotate_shift  (rotate_shift),
    .rotate_snap   (rotate_snap),
    .rotate_commit (rotate_commit),
    .rotate_clear  (rotate_clear),
    .rotate_z      (rotate_z),
    .trk_coef      (trk_coef),
    .est0          (est0),
    .est1          (est1),
    .est2          (est2),
    .est3          (est3),
    .frame_done    (frame_done),
    .bank          (bank),
    .snap_valid    (snap_valid),
    .snap_src      (snap_src),
    .snap_shift    (snap_shift),
    .snap_z        (snap_z)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [WIDTH+3:0] vectors [COUNT];
  logic             expect_done;
  logic [143:0]     expect_estimates;

  int errors;
  int frames;

  initial begin
    errors = 0;
    frames = 0;
    rst    = 1'b1;
    {frame_start, cfg_fcw1, cfg_fcw2, hr_valid, hr_slot, hr_a, hr_b, hr_shift, hr_commit, hr_clear, trk_coef} = '0;
    $readmemh("build/dp/unit/chain.hex", vectors);
    repeat (4) @(posedge clk);

    for (int n = 0; n < COUNT; n++) begin
      #0.1;
      rst = 1'b0;
      if (vectors[n][WIDTH +: 4] !== 4'h1) begin
        $display("BENCH FAIL vector %0d missing", n);
        $finish;
      end
      {frame_start, cfg_fcw1, cfg_fcw2, hr_valid, hr_slot, hr_a, hr_b, hr_shift, hr_commit, hr_clear, trk_coef,
       expect_done, expect_estimates} = vectors[n][WIDTH-1:0];
      #0.8;
      if (frame_done !== expect_done) begin
        errors = errors + 1;
        $display("cycle %0d: frame_done %b, expected %b", n, frame_done, expect_done);
      end else if (expect_done) begin
        frames = frames + 1;
        if ({est3, est2, est1, est0} !== expect_estimates) begin
          errors = errors + 1;
          $display("cycle %0d: estimates %h, expected %h", n, {est3, est2, est1, est0}, expect_estimates);
        end
      end
      @(posedge clk);
    end

    $display("chain: %0d frames, %0d errors", frames, errors);
    if (errors == 0 && frames > COUNT / 8) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
