// ===========================================================================
// reset_x_tb.sv : unknown control outputs after reset
// ===========================================================================

`timescale 1ns / 100fs

module reset_x_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int ResetEdges   = 16;
  localparam int ResetLatency = 3;
  localparam int IdleCycles   = 400;
  localparam int Samples      = 80;
  localparam int ReceiveDelay = 20;
  localparam int FrameDelay   = ReceiveDelay - 13;
  localparam int DrainCycles  = 64;
  localparam int ErrorLimit   = 20;
  localparam int NoteLimit    = 4;

  // Edge numbers count rising edges of clk from 1. rst_n is low from time
  // zero, so the first edge is t_a.
  localparam int FirstLow  = 1;
  localparam int FirstHigh = FirstLow + ResetEdges;
  localparam int Defined   = FirstLow + ResetLatency;
  localparam int FirstWord = FirstHigh + ResetLatency + 1;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_cfg;
  logic [63:0]  rx_data;
  logic         rx_valid;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_rdbk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pimc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_cfg    (tx_cfg),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_rdbk  (out_rdbk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.4445 clk = ~clk;

  // =========================================================================
  // Checked outputs
  // =========================================================================
  // The control outputs are out_valid and out_rdbk, which the neighbour
  // acts on at every edge. out_data is a data bus that is read only while
  // out_valid is 1, and scan_out carries chain data that is read only in
  // mode shift. Unknown bits on either are counted and listed but do not
  // fail the run. Note that a four-state netlist simulation can carry an
  // unknown through logic that masks it, and that after stitching each
  // scan_out follows the last flop of its chain.

  int edge_number = 0;
  int errors      = 0;
  int valid_words = 0;
  int data_words  = 0;
  int scan_edges  = 0;
  int first_word  = 0;

  // Registers start unknown, so an out_valid that is known before the
  // reset has reached it means that the check cannot see an unknown
  int unknown_at_start = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  // Outputs are read at the falling edge, after the rising edge that
  // loaded them and away from the input changes. Each signal gets its own
  // $isunknown, because Icarus 13.0 returns 1 for a concatenation of
  // known variables.
  always @(negedge clk) begin
    if (edge_number < Defined && $isunknown(out_valid))
      unknown_at_start++;

    if (edge_number >= Defined) begin
      if ($isunknown(out_valid) || $isunknown(out_rdbk)) begin
        errors++;
        if (errors <= ErrorLimit)
          $display("reset_x: ERROR edge %0d: out_valid=%b out_rdbk=%b", edge_number, out_valid, out_rdbk);
      end

      // Reset values hold until the first output word
      else if (first_word == 0 && (out_valid || out_rdbk)) begin
        if (out_valid && edge_number >= FirstWord)
          first_word = edge_number;
        else begin
          errors++;
          if (errors <= ErrorLimit)
            $display("reset_x: ERROR edge %0d: out_valid=%b out_rdbk=%b before any output word",
                     edge_number, out_valid, out_rdbk);
        end
      end

      if ($isunknown(scan_out)) begin
        scan_edges++;
        if (scan_edges <= NoteLimit)
          $display("reset_x: NOTE edge %0d: scan_out=%b", edge_number, scan_out);
      end

      if (out_valid === 1'b1) begin
        valid_words++;
        if ($isunknown(out_data)) begin
          data_words++;
          if (data_words <= NoteLimit)
            $display("reset_x: NOTE edge %0d: valid word with unknown bits, out_rdbk=%b out_data=%h",
                     edge_number, out_rdbk, out_data);
        end
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle();
    tx_data  = '0;
    tx_valid = 1'b0;
    tx_cfg   = 1'b0;
    rx_data  = '0;
    rx_valid = 1'b0;
  endtask

  function automatic logic [127:0] packet(input logic [3:0] opcode, input logic [7:0] address,
                                          input logic [7:0] tag, input logic [31:0] data);
    packet         = '0;
    packet[3:0]    = opcode;
    packet[15:8]   = address;
    packet[23:16]  = tag;
    packet[63:32]  = data;
  endfunction

  // Cycle plan of the traffic: configuration, samples every 4 or 5 cycles
  // with one dropped word, and receive words ReceiveDelay cycles after each
  // accepted sample
  localparam int TrafficCycles = 16 + 5 * Samples + ReceiveDelay + DrainCycles;

  logic [127:0] tx_plan      [TrafficCycles];
  logic [1:0]   tx_kind_plan [TrafficCycles];
  logic         rx_plan      [TrafficCycles];

  int seed = 1;

  initial begin
    int cycle;

    for (int c = 0; c < TrafficCycles; c++) begin
      tx_plan[c]      = '0;
      tx_kind_plan[c] = 2'b00;
      rx_plan[c]      = 1'b0;
    end

    // FRAME_DELAY, tracker enable, status read
    tx_plan[0] = packet(4'd1, 8'h04, 8'h00, 32'(FrameDelay));
    tx_plan[1] = packet(4'd1, 8'h0B, 8'h00, 32'd1);
    tx_plan[2] = packet(4'd3, 8'h00, 8'h11, 32'd0);
    tx_kind_plan[0] = 2'b11;
    tx_kind_plan[1] = 2'b11;
    tx_kind_plan[2] = 2'b11;

    cycle = 8;
    for (int n = 0; n < Samples; n++) begin
      tx_plan[cycle]      = {$random(seed), $random(seed), $random(seed), $random(seed)};
      tx_kind_plan[cycle] = 2'b01;
      rx_plan[cycle + ReceiveDelay] = 1'b1;

      if (n == 10) begin
        tx_plan[cycle + 2]      = {$random(seed), $random(seed), $random(seed), $random(seed)};
        tx_kind_plan[cycle + 2] = 2'b01;
      end
      if (n == 20)
        rx_plan[cycle + ReceiveDelay + 2] = 1'b1;
      if (n == Samples - 2) begin
        tx_plan[cycle + 1]      = packet(4'd2, 8'h00, 8'h22, 32'd0);
        tx_kind_plan[cycle + 1] = 2'b11;
        tx_plan[cycle + 2]      = packet(4'd3, 8'h00, 8'h33, 32'd0);
        tx_kind_plan[cycle + 2] = 2'b11;
      end

      cycle += (n % 7 == 6) ? 5 : 4;
    end
  end

  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle();

    // Shortest reset of the specification
    repeat (ResetEdges) @(negedge clk);
    rst_n = 1'b1;

    repeat (IdleCycles) @(negedge clk);

    for (int c = 0; c < TrafficCycles; c++) begin
      tx_data  = tx_plan[c];
      tx_valid = tx_kind_plan[c][0];
      tx_cfg   = tx_kind_plan[c][1];
      rx_data  = {$random(seed), $random(seed)};
      rx_valid = rx_plan[c];
      @(negedge clk);
    end
    idle();
    repeat (8) @(negedge clk);

    $display("reset_x: end of run at edge %0d, first output word at edge %0d", edge_number, first_word);
    $display("reset_x: %0d valid words, %0d with unknown data bits, %0d edges with unknown scan_out bits",
             valid_words, data_words, scan_edges);
    if (unknown_at_start == 0)
      $fatal(1, "reset_x: FAIL, out_valid was never unknown before the reset reached it");
    if (valid_words == 0)
      $fatal(1, "reset_x: FAIL, the traffic gave no output word");
    if (errors != 0)
      $fatal(1, "reset_x: FAIL, %0d edges with an unknown or wrong control output", errors);
    $display("reset_x: PASS");
    $finish;
  end

endmodule
