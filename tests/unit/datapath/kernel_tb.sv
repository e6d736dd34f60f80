// ===========================================================================
// kernel_tb.sv : unit test of pimc_kernel against the model
// ===========================================================================

`timescale 1ns/1ps

module kernel_tb;

  localparam int COUNT   = 4000;
  localparam int LATENCY = 5;

  logic        clk;
  logic        rst;
  logic        hr_valid;
  logic [1:0]  hr_slot;
  logic [31:0] hr_a;
  logic [31:0] hr_b;
  logic [3:0]  hr_shift;
  logic        hr_snap;
  logic        hr_commit;
  logic        hr_clear;
  logic        kernel_valid;
  logic [1:0]  kernel_slot;
  logic [3:0]  kernel_shift;
  logic        kernel_snap;
  logic        kernel_commit;
  logic        kernel_clear;
  logic [143:0] kernel_p;

  pimc_kernel dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .hr_valid       (hr_valid),
    .hr_slot        (hr_slot),
    .hr_swap        ({8{hr_slot[0]}}),
    .hr_a           (hr_a),
    .hr_b           (hr_b),
    .hr_shift       (hr_shift),
    .hr_snap        (hr_snap),
    .hr_commit      (hr_commit),
    .hr_clear       (hr_clear),
    .kernel_valid   (kernel_valid),
    .kernel_slot    (kernel_slot),
    .kernel_shift   (kernel_shift),
    .kernel_snap    (kernel_snap),
    .kernel_commit  (kernel_commit),
    .kernel_clear   (kernel_clear),
    .kernel_p       (kernel_p)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Vector: marker, valid, slot, a, b, shift, clear, commit, snap, expected P
  logic [4+1+2+32+32+4+3+36-1:0] vectors [COUNT];
  logic [45:0]                   expected [$];

  int   cycle;
  int   errors;
  int   outputs;
  logic [45:0] front;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && kernel_valid) begin
      outputs = outputs + 1;
      if (expected.size() == 0) begin
        errors = errors + 1;
        $display("cycle %0d: unexpected output", cycle);
      end else begin
        front = expected.pop_front();
        if (front[45:36] != 10'(cycle) || kernel_p !== {4{front[35:0]}}) begin
          errors = errors + 1;
          $display("cycle %0d: P %h, expected %h at cycle %0d", cycle, kernel_p, front[35:0], front[45:36]);
        end
      end
    end
  end

  logic [8:0] info_in [$];

  always @(posedge clk) begin
    if (!rst && hr_valid) begin
      info_in.push_back({hr_clear, hr_commit, hr_snap, hr_shift, hr_slot});
    end
    if (!rst && kernel_valid) begin
      if ({kernel_clear, kernel_commit, kernel_snap, kernel_shift, kernel_slot} !== info_in.pop_front()) begin
        errors = errors + 1;
        $display("cycle %0d: slot information lost", cycle);
      end
    end
  end

  initial begin
    errors   = 0;
    outputs  = 0;
    cycle    = 0;
    rst      = 1'b1;
    hr_valid = 1'b0;
    hr_slot  = '0;
    hr_a     = '0;
    hr_b     = '0;
    hr_shift = '0;
    {hr_clear, hr_commit, hr_snap} = '0;
    $readmemh("build/dp/unit/kernel.hex", vectors);
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    for (int n = 0; n < COUNT; n++) begin
      @(posedge clk);
      #0.1;
      if (vectors[n][110 +: 4] !== 4'h1) begin
        $display("BENCH FAIL vector %0d missing", n);
        $finish;
      end
      {hr_valid, hr_slot, hr_a, hr_b, hr_shift, hr_clear, hr_commit, hr_snap} = vectors[n][109:36];
      if (hr_valid) begin
        expected.push_back({10'(cycle + LATENCY), vectors[n][35:0]});
      end
    end

    @(posedge clk);
    #0.1 hr_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);

    $display("kernel: %0d outputs, %0d errors, %0d missing", outputs, errors, expected.size());
    if (errors == 0 && expected.size() == 0 && outputs > COUNT / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
