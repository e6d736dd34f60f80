// ===========================================================================
// tb_tracker.sv : tracker unit testbench against model vectors
// ===========================================================================

`timescale 1ns/1ps

module tb_tracker;

  parameter int TAPS = 4;
  parameter int CYCLES = 40000;

  localparam int WIDTH = 6 + 80 + 4 + 36 * TAPS + 96 + 8 + 1 + 24 * TAPS + 1 + 48;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Tracker ports
  logic               rst;
  logic [31:0]        cfg_trk_r;
  logic [31:0]        cfg_trk_q;
  logic [31:0]        cfg_trk_p0;
  logic               cfg_trk_enable;
  logic               trk_init_cmd;
  logic               frame_start;
  logic               trk_snap_req;
  logic [1:0]         trk_snap_src;
  logic               trk_commit_req;
  logic [1:0]         trk_commit_src;
  logic               trk_clear_req;
  logic [3:0]         snap_shift;
  logic [TAPS*36-1:0] snap_z;
  logic [TAPS*24-1:0] trk_coef;
  logic               res_valid;
  logic               res_paired;
  logic [39:0]        res_e0;
  logic [39:0]        res_e1;
  logic [15:0]        cnt_abandoned;
  logic [15:0]        cnt_updates;
  logic [15:0]        recursion_cycles;
  logic               rst_before;
  logic               rst_release;

  // Release pulse as the reset tree gives it
  always_ff @(posedge clk) rst_before <= rst;

  assign rst_release = rst_before & ~rst;
  pimc_tracker #(.TAPS(TAPS)) dut (
    .clk              (clk),
    .rst              (rst),
    .rst_release      (rst_release),
    .scan_en          (1'b0),
    .cfg_trk_r        (cfg_trk_r),
    .cfg_trk_q        (cfg_trk_q),
    .cfg_trk_p0       (cfg_trk_p0),
    .cfg_trk_enable   (cfg_trk_enable),
    .trk_init_cmd     (trk_init_cmd),
    .frame_start      (frame_start),
    .trk_snap_req     (trk_snap_req),
    .trk_snap_src     (trk_snap_src),
    .trk_commit_req   (trk_commit_req),
    .trk_commit_src   (trk_commit_src),
    .trk_clear_req    (trk_clear_req),
    .snap_valid       (1'b0),
    .snap_src         (2'b0),
    .snap_shift       (snap_shift),
    .snap_z           (snap_z),
    .trk_coef         (trk_coef),
    .res_valid        (res_valid),
    .res_paired       (res_paired),
    .res_e0           (res_e0),
    .res_e1           (res_e1),
    .cnt_abandoned    (cnt_abandoned),
    .cnt_updates      (cnt_updates),
    .recursion_cycles (recursion_cycles)
  );

  // Vector fields
  logic [WIDTH-1:0] vectors [CYCLES];
  logic [WIDTH-1:0] line;

  logic               check_req;
  logic               expect_snap;
  logic [1:0]         expect_snap_src;
  logic               expect_commit;
  logic [1:0]         expect_commit_src;
  logic               expect_clear;
  logic               check_coef;
  logic [TAPS*24-1:0] expect_coef;
  logic               check_counters;
  logic [15:0]        expect_abandoned;
  logic [15:0]        expect_updates;
  logic [15:0]        expect_recursion;

  always_comb begin
    {rst, frame_start, cfg_trk_enable, trk_init_cmd, res_valid, res_paired, res_e0, res_e1,
     snap_shift, snap_z, cfg_trk_r, cfg_trk_q, cfg_trk_p0,
     check_req, expect_snap, expect_snap_src, expect_commit, expect_commit_src, expect_clear,
     check_coef, expect_coef, check_counters, expect_abandoned, expect_updates, expect_recursion} = line;
  end

  int errors = 0;
  int commits = 0;
  int snaps = 0;
  int cycle;
  string path;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/trk/short_t4.hex";
    $readmemh(path, vectors);
    line = vectors[0];

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      line = vectors[cycle];
      #0.3;

      if (!rst && check_req) begin
        if (trk_snap_req !== expect_snap)
          fail($sformatf("snap_req %b, expected %b", trk_snap_req, expect_snap));
        if (expect_snap && trk_snap_src !== expect_snap_src)
          fail($sformatf("snap_src %0d, expected %0d", trk_snap_src, expect_snap_src));
        if (trk_commit_req !== expect_commit)
          fail($sformatf("commit_req %b, expected %b", trk_commit_req, expect_commit));
        if (expect_commit && trk_commit_src !== expect_commit_src)
          fail($sformatf("commit_src %0d, expected %0d", trk_commit_src, expect_commit_src));
        if (trk_clear_req !== expect_clear)
          fail($sformatf("clear_req %b, expected %b", trk_clear_req, expect_clear));
        snaps += int'(expect_snap);
      end
      if (!rst && check_coef) begin
        commits++;
        if (trk_coef !== expect_coef)
          fail($sformatf("coefficients %h, expected %h", trk_coef, expect_coef));
      end
      if (check_counters) begin
        if (cnt_abandoned !== expect_abandoned)
          fail($sformatf("abandoned %0d, expected %0d", cnt_abandoned, expect_abandoned));
        if (cnt_updates !== expect_updates)
          fail($sformatf("updates %0d, expected %0d", cnt_updates, expect_updates));
        if (recursion_cycles !== expect_recursion)
          fail($sformatf("recursion cycles %0d, expected %0d", recursion_cycles, expect_recursion));
      end
      if (dut.u_datapath.write_request && dut.read_valid)
        fail("SRAM read and write in one cycle");

      @(posedge clk);
      #0.1;
    end

    $display("snapshots %0d, commits %0d, last recursion %0d cycles", snaps, commits, recursion_cycles);
    if (errors == 0 && commits > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
