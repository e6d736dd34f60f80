// ===========================================================================
// tb_mac.sv : tracker MAC testbench, random and directed vectors
// ===========================================================================

`timescale 1ns/1ps

module tb_mac;

  parameter int LINES = 20000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        issue_valid;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic        issue_negate;
  logic        issue_first;
  logic        issue_last;
  logic        issue_alpha;
  logic [31:0] issue_word;
  logic [6:0]  issue_word_shift;
  logic [6:0]  issue_out_shift;
  logic [31:0] issue_expected;
  logic [6:0]  issue_position;
  logic        result_valid;
  logic [31:0] result_value;
  logic [39:0] result_tag;
  logic [6:0]  alpha_position;

  logic [170:0] vectors [LINES];
  int           count;

  pimc_tracker_mac #(.TAG_WIDTH(40)) dut (
    .clk              (clk),
    .rst              (1'b0),
    .flush            (1'b0),
    .issue_valid      (issue_valid),
    .issue_a          (issue_a),
    .issue_b          (issue_b),
    .issue_negate     (issue_negate),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_alpha      (issue_alpha),
    .issue_word       (issue_word),
    .issue_word_shift (issue_word_shift),
    .issue_out_shift  (issue_out_shift),
    .issue_tag        ({1'b0, issue_position, issue_expected}),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_tag       (result_tag),
    .alpha_position   (alpha_position),
    .mantissa_tag     ({1'b1, alpha_expected_position, alpha_expected})
  );

  // The mantissa leaves with the expectation of the last alpha operation
  logic [31:0] alpha_expected;
  logic [6:0]  alpha_expected_position;

  always_ff @(posedge clk) begin
    if (issue_valid && issue_alpha) begin
      alpha_expected          <= issue_expected;
      alpha_expected_position <= issue_position;
    end
  end

  int errors = 0;
  int results = 0;
  int line;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      results <= results + 1;
      if (result_value !== result_tag[31:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("BENCH ERROR result %h, expected %h", result_value, result_tag[31:0]);
      end
      if (result_tag[39] && alpha_position !== result_tag[38:32]) begin
        errors <= errors + 1;
        $display("BENCH ERROR alpha position %0d, expected %0d", alpha_position, result_tag[38:32]);
      end
    end
  end

  initial begin
    if (!$value$plusargs("count=%d", count))
      count = LINES;
    $readmemh("build/trk/unit/mac.hex", vectors);
    for (line = 0; line < count + 10; line++) begin
      if (line < count)
        {issue_valid, issue_a, issue_b, issue_negate, issue_first, issue_last, issue_alpha, issue_word,
         issue_word_shift, issue_out_shift, issue_expected, issue_position} = vectors[line];
      else
        issue_valid = 1'b0;
      @(posedge clk);
      #0.1;
    end
    $display("%0d results", results);
    if (errors == 0 && results > 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
