// ===========================================================================
// tb_top_smoke.sv : pairing and readback through the whole top
// ===========================================================================

module tb_top_smoke;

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
  logic [7:0]   scan_out;

  always #5 clk = ~clk;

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
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  int          edge_count = 0;
  int          errors = 0;
  bit          rx_at [4096];
  logic [63:0] rx_word [4096];
  int          unknown = 0;
  logic [63:0] sent [$];
  logic [63:0] readback [$];
  int          token_mismatches = 0;

  always @(posedge clk)
    edge_count++;

  // With the tracker off the bank stays zero, so every sample leaves as it
  // came, two edges after its receive word
  always @(negedge clk) begin
    if (out_valid && !out_rdbk) begin
      if (sent.size() == 0 || out_data !== sent[0]) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: sample %h, expected %h", edge_count, out_data, sent.size() ? sent[0] : 64'h0);
      end
      if (sent.size() > 0)
        void'(sent.pop_front());
    end
    if (out_valid && out_rdbk)
      readback.push_back(out_data);
    if (dut.u_output.subtract[0][0] !== dut.frame_done && rst_n)
      token_mismatches++;
    if (edge_count > 4 && $isunknown({out_valid, out_rdbk, out_data}))
      unknown++;
  end

  task automatic drive(logic valid, logic cfg, logic [127:0] data);
    @(negedge clk);
    tx_valid = valid;
    tx_cfg   = cfg;
    tx_data  = data;
    rx_valid = rx_at[edge_count + 1];
    rx_data  = rx_valid ? rx_word[edge_count + 1] : {$urandom, $urandom};
    if (rx_valid)
      sent.push_back(rx_data);
  endtask

  task automatic packet(logic [3:0] opcode, logic [7:0] address, logic [7:0] tag, logic [31:0] data);
    logic [127:0] word;
    word = '0;
    word[3:0]   = opcode;
    word[15:8]  = address;
    word[23:16] = tag;
    word[63:32] = data;
    drive(1'b1, 1'b1, word);
  endtask

  // Samples with their receive words offset edges later
  task automatic samples(int count, int offset);
    repeat (count) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      rx_at[edge_count + 2 + offset] = 1;
      rx_word[edge_count + 2 + offset] = word;
      drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      repeat ($urandom_range(4, 3)) drive(1'b0, 1'b0, '0);
    end
  endtask

  task automatic expect_status(string name, logic [15:0] rx_unpaired, logic [15:0] frame_unpaired);
    logic [63:0] word;
    readback.delete();
    packet(4'd3, 8'h00, 8'h42, 32'h0);
    repeat (8) drive(1'b0, 1'b0, '0);
    word = readback.size() > 0 ? readback[0] : '0;
    if (readback.size() != 3 || word[63:48] != 16'h4220) begin
      errors++;
      $display("%s: %0d status words", name, readback.size());
    end
    else if (word[31:16] != rx_unpaired || word[47:32] != frame_unpaired) begin
      errors++;
      $display("%s: RX_UNPAIRED %0d FRAME_UNPAIRED %0d, expected %0d and %0d",
               name, word[31:16], word[47:32], rx_unpaired, frame_unpaired);
    end
  endtask

  initial begin
    rst_n    = 1'b0;
    tx_valid = 1'b0;
    tx_cfg   = 1'b0;
    tx_data  = '0;
    rx_valid = 1'b0;
    rx_data  = '0;
    repeat (16) drive(1'b0, 1'b0, '0);
    rst_n = 1'b1;
    repeat (4) drive(1'b0, 1'b0, '0);

    // Receive offset W = D + 13 pairs every sample
    packet(4'd1, 8'h04, 8'h00, 32'd20);
    drive(1'b0, 1'b0, '0);
    samples(200, 33);
    repeat (60) drive(1'b0, 1'b0, '0);
    expect_status("paired", 16'd0, 16'd0);

    // One edge late, nothing pairs
    samples(50, 34);
    repeat (60) drive(1'b0, 1'b0, '0);
    expect_status("offset", 16'd50, 16'd50);

    // Coefficients of source 2 read back as zero
    readback.delete();
    packet(4'd2, 8'h02, 8'h17, 32'h0);
    repeat (8) drive(1'b0, 1'b0, '0);
    if (readback.size() != 3)
      errors++;
    foreach (readback[i]) begin
      logic [63:0] word;
      word = readback[i];
      if (word != {8'h17, 4'd1, 4'(i), 14'd0, 2'd2, 32'd0})
        errors++;
    end

    if (token_mismatches != 0)
      $display("frame_done and the subtract token differ in %0d cycles", token_mismatches);
    if (unknown != 0)
      $display("output port unknown in %0d cycles after reset", unknown);
    if (errors == 0 && token_mismatches == 0 && unknown == 0 && sent.size() == 0)
      $display("TOP SMOKE PASS");
    else
      $display("TOP SMOKE FAIL: %0d errors, %0d samples missing", errors, sent.size());
    $finish;
  end

endmodule
