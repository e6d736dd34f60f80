// ===========================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    Chains    = 8;
  localparam int    MaxCycles = 1 << 16;
  localparam int    Flavours  = 3;

  // =========================================================================
  // Scan flop models
  // =========================================================================
  // Every SDFH drive and threshold gets each combination of D, SE and SI
  // on one clock edge. QN must be the inverse of SI with SE high and of D
  // with SE low.

  logic       check_clk = 1'b0;
  logic       check_d;
  logic       check_se;
  logic       check_si;
  wire  [3:0] check_qn [Flavours];

  SDFHx1_ASAP7_75t_L  flop_x1_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[0][0]));
  SDFHx2_ASAP7_75t_L  flop_x2_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[0][1]));
  SDFHx3_ASAP7_75t_L  flop_x3_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[0][2]));
  SDFHx4_ASAP7_75t_L  flop_x4_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[0][3]));
  SDFHx1_ASAP7_75t_R  flop_x1_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[1][0]));
  SDFHx2_ASAP7_75t_R  flop_x2_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[1][1]));
  SDFHx3_ASAP7_75t_R  flop_x3_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[1][2]));
  SDFHx4_ASAP7_75t_R  flop_x4_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[1][3]));
  SDFHx1_ASAP7_75t_SL flop_x1_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[2][0]));
  SDFHx2_ASAP7_75t_SL flop_x2_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[2][1]));
  SDFHx3_ASAP7_75t_SL flop_x3_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[2][2]));
  SDFHx4_ASAP7_75t_SL flop_x4_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[2][3]));

  int flop_errors = 0;

  function automatic string threshold(int flavour);
    return flavour == 0 ? "L" : flavour == 1 ? "R" : "SL";
  endfunction

  task automatic check_flops();
    logic expected;
    for (int pattern = 0; pattern < 8; pattern++) begin
      {check_d, check_se, check_si} = 3'(pattern);
      #1 check_clk = 1'b1;
      #1 check_clk = 1'b0;
      expected = check_se ? !check_si : !check_d;
      for (int flavour = 0; flavour < Flavours; flavour++)
        for (int drive = 0; drive < 4; drive++)
          if (check_qn[flavour][drive] !== expected) begin
            $display("flop model SDFHx%0d_ASAP7_75t_%s: D=%b SE=%b SI=%b gives QN=%b, expected %b",
                     drive + 1, threshold(flavour), check_d, check_se, check_si, check_qn[flavour][drive], expected);
            flop_errors++;
          end
    end
    $display("flop models: %0d errors", flop_errors);
  endtask

  // =========================================================================
  // Design under test
  // =========================================================================
  // Shift mode: scan_en high, reset released, every functional input low.

  logic         clk      = 1'b0;
  logic         rst_n    = 1'b1;
  logic [127:0] tx_data  = '0;
  logic         tx_valid = 1'b0;
  logic         tx_cfg   = 1'b0;
  logic [63:0]  rx_data  = '0;
  logic         rx_valid = 1'b0;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_rdbk;
  logic         scan_en  = 1'b1;
  logic [7:0]   scan_in  = '0;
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

  // =========================================================================
  // Chains and stimulus
  // =========================================================================
  // The chain file holds one line per chain: index, flops, inversions.
  // A chain of length 0 was not traced in the database and is not compared.

  logic [7:0] stimulus [MaxCycles];
  int         length     [Chains];
  int         inversions [Chains];
  int         compared   [Chains];
  int         mismatches [Chains];
  int         unknown    [Chains];
  int         first_miss [Chains];
  int         cycles;

  task automatic read_inputs();
    string chain_path;
    string stimulus_path;
    int    file;
    int    index;
    int    flops;
    int    parity;

    if (!$value$plusargs("chains=%s", chain_path) || !$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FATAL: +chains, +stimulus and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $display("FATAL: %0d cycles is outside 1 to %0d", cycles, MaxCycles);
      $finish;
    end

    for (int chain = 0; chain < Chains; chain++) begin
      length[chain]     = -1;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_miss[chain] = -1;
    end

    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("FATAL: cannot open %s", chain_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, parity) == 3) begin
      if (index >= 0 && index < Chains) begin
        length[index]     = flops;
        inversions[index] = parity;
      end
    end
    $fclose(file);

    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
  endtask

  // =========================================================================
  // Shift
  // =========================================================================
  // scan_in changes while clk is low, and scan_out is sampled 1 ns before
  // the falling edge. After the edge that loads stimulus word n, a chain of
  // L flops presents word n + 1 - L at its output.

  task automatic shift();
    logic expected;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] <= 0 || cycle + 1 < length[chain])
          continue;
        expected = stimulus[cycle + 1 - length[chain]][chain] ^ inversions[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            first_miss[chain] = cycle;
          mismatches[chain]++;
        end
      end
      #1 clk = 1'b0;
    end
  endtask

  initial begin
    read_inputs();
    check_flops();
    shift();
    for (int chain = 0; chain < Chains; chain++)
      $display("chain %0d length %0d inversions %0d compared %0d mismatches %0d unknown %0d first %0d",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain],
               unknown[chain], first_miss[chain]);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
