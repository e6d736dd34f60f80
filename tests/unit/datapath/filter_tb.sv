// ===========================================================================
// filter_tb.sv : unit test of pimc_filter against the model
// ===========================================================================

`timescale 1ns/1ps

module filter_tb #(
  parameter int TAPS = 4
);

  localparam int COUNT  = 4000;
  localparam int INPUTS = 55 + 24 * TAPS;
  localparam int WIDTH  = INPUTS + 152 + 132 * TAPS;

  logic                 clk;
  logic                 rst;
  logic                 square_valid;
  logic [1:0]           square_slot;
  logic [3:0]           square_shift;
  logic                 square_commit;
  logic                 square_clear;
  logic                 rotate_valid;
  logic [1:0]           rotate_slot;
  logic [3:0]           rotate_shift;
  logic                 rotate_snap;
  logic                 rotate_commit;
  logic                 rotate_clear;
  logic [35:0]          z;
  logic [TAPS*24-1:0]   trk_coef;
  logic [35:0]          est0;
  logic [35:0]          est1;
  logic [35:0]          est2;
  logic [35:0]          est3;
  logic                 frame_done;
  logic [4*TAPS*24-1:0] bank;
  logic                 snap_valid;
  logic [1:0]           snap_src;
  logic [3:0]           snap_shift;
  logic [TAPS*36-1:0]   snap_z;

  pimc_filter #(.TAPS(TAPS)) dut (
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
    .rotate_z      ({3{z}}),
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

  logic [WIDTH+3:0]     vectors [COUNT];
  logic [143:0]         expect_estimates;
  logic                 expect_done;
  logic [4*TAPS*24-1:0] expect_bank;
  logic                 expect_snap_valid;
  logic [1:0]           expect_snap_src;
  logic [3:0]           expect_snap_shift;
  logic [TAPS*36-1:0]   expect_snap_z;

  int errors;
  int frames;
  int snapshots;

  initial begin
    errors    = 0;
    frames    = 0;
    snapshots = 0;
    rst       = 1'b1;
    {square_valid, square_slot, square_shift, square_commit, square_clear} = '0;
    {rotate_valid, rotate_slot, rotate_shift, rotate_snap, rotate_commit, rotate_clear, z, trk_coef} = '0;
    $readmemh($sformatf("build/dp/unit/filter%0d.hex", TAPS), vectors);
    repeat (4) @(posedge clk);

    for (int n = 0; n < COUNT; n++) begin
      #0.1;
      rst = 1'b0;
      if (vectors[n][WIDTH +: 4] !== 4'h1) begin
        $display("BENCH FAIL vector %0d missing", n);
        $finish;
      end
      {square_valid, square_slot, square_shift, square_commit, square_clear,
       rotate_valid, rotate_slot, rotate_shift, rotate_snap, rotate_commit, rotate_clear, z, trk_coef,
       expect_estimates, expect_done, expect_bank, expect_snap_valid, expect_snap_src, expect_snap_shift,
       expect_snap_z} = vectors[n][WIDTH-1:0];
      #0.8;
      if ({est3, est2, est1, est0} !== expect_estimates) begin
        errors = errors + 1;
        $display("cycle %0d: estimates %h, expected %h", n, {est3, est2, est1, est0}, expect_estimates);
      end
      if (frame_done !== expect_done) begin
        errors = errors + 1;
        $display("cycle %0d: frame_done %b, expected %b", n, frame_done, expect_done);
      end
      if (bank !== expect_bank) begin
        errors = errors + 1;
        $display("cycle %0d: coefficient bank differs", n);
      end
      if (snap_valid !== expect_snap_valid) begin
        errors = errors + 1;
        $display("cycle %0d: snap_valid %b, expected %b", n, snap_valid, expect_snap_valid);
      end else if (snap_valid && {snap_src, snap_shift, snap_z} !== {expect_snap_src, expect_snap_shift, expect_snap_z}) begin
        errors = errors + 1;
        $display("cycle %0d: snapshot %0d %0d %h, expected %0d %0d %h", n, snap_src, snap_shift, snap_z,
                 expect_snap_src, expect_snap_shift, expect_snap_z);
      end
      frames    = frames + int'(frame_done);
      snapshots = snapshots + int'(snap_valid);
      @(posedge clk);
    end

    $display("filter, %0d taps: %0d frames, %0d snapshots, %0d errors", TAPS, frames, snapshots, errors);
    if (errors == 0 && frames > COUNT / 8 && snapshots > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
