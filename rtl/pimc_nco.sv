// ===========================================================================
// pimc_nco.sv : phase accumulators and per-slot phasor index
// ===========================================================================

module pimc_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic [31:0] cfg_fcw1,
  input  logic [31:0] cfg_fcw2,

  input  logic        hr_valid,
  input  logic [1:0]  hr_slot,

  output logic        nco_valid,
  output logic [8:0]  nco_index_cos,
  output logic [8:0]  nco_index_sin,
  output logic        nco_negate_cos,
  output logic        nco_negate_sin
);

  // ==========================================================================
  // Phase accumulators
  // ==========================================================================
  logic        clk_phase;
  logic [31:0] phase1;
  logic [31:0] phase2;
  logic [31:0] phase1_next;
  logic [31:0] phase2_next;
  logic [31:0] phase1_unused;
  logic [31:0] phase2_unused;
  logic [9:0]  frame_index1;
  logic [9:0]  frame_index2;

  pimc_clock_gate u_gate_phase (.clk(clk), .enable(frame_start | rst), .test_enable(scan_en), .gclk(clk_phase));

  pimc_cla #(.WIDTH(32)) u_advance1 (.a(phase1), .b(cfg_fcw1), .sum(phase1_next), .sum_plus_one(phase1_unused));
  pimc_cla #(.WIDTH(32)) u_advance2 (.a(phase2), .b(cfg_fcw2), .sum(phase2_next), .sum_plus_one(phase2_unused));

  // The frame keeps the phase from before the advance
  always_ff @(posedge clk_phase) begin
    if (rst) begin
      phase1       <= '0;
      phase2       <= '0;
      frame_index1 <= '0;
      frame_index2 <= '0;
    end else begin
      phase1       <= phase1_next;
      phase2       <= phase2_next;
      frame_index1 <= phase1[31:22];
      frame_index2 <= phase2[31:22];
    end
  end

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================
  // The next frame can start four cycles later, so each slot carries its own
  // index down to the rotator's table stage.
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], hr_valid};
    end
  end

  assign nco_valid = valid[3];

  logic       clk_slot_read;
  logic       clk_slot_square;
  logic       clk_slot_cross;
  logic [9:0] index_read;
  logic [9:0] index_square;
  logic [9:0] index_cross;

  pimc_clock_gate u_gate_slot_read   (.clk(clk), .enable(hr_valid | rst), .test_enable(scan_en), .gclk(clk_slot_read));
  pimc_clock_gate u_gate_slot_square (.clk(clk), .enable(valid[0] | rst), .test_enable(scan_en), .gclk(clk_slot_square));
  pimc_clock_gate u_gate_slot_cross  (.clk(clk), .enable(valid[1] | rst), .test_enable(scan_en), .gclk(clk_slot_cross));

  // Odd slots belong to kernel 2
  always_ff @(posedge clk_slot_read)   index_read   <= hr_slot[0] ? frame_index2 : frame_index1;
  always_ff @(posedge clk_slot_square) index_square <= index_read;
  always_ff @(posedge clk_slot_cross)  index_cross  <= index_square;

  // ==========================================================================
  // Quadrant mapping
  // ==========================================================================
  // Odd quadrants swap the two table reads, and the sign of each part
  // follows the quadrant. The swap is left to the table cycle, so that the
  // table decoders hang on a multiplexer and not on these registers. There
  // is one register set per part, each behind its own clock gate.
  logic [1:0] quadrant_cos;
  logic [8:0] near_cos;
  logic [8:0] far_cos;
  logic [1:0] quadrant_sin;
  logic [8:0] near_sin;
  logic [8:0] far_sin;
  logic       clk_table_cos;
  logic       clk_table_sin;

  pimc_clock_gate u_gate_table_cos (.clk(clk), .enable(valid[2] | rst), .test_enable(scan_en), .gclk(clk_table_cos));
  pimc_clock_gate u_gate_table_sin (.clk(clk), .enable(valid[2] | rst), .test_enable(scan_en), .gclk(clk_table_sin));

  always_ff @(posedge clk_table_cos) begin
    quadrant_cos <= index_cross[9:8];
    near_cos     <= {1'b0, index_cross[7:0]};
    far_cos      <= 9'd256 - {1'b0, index_cross[7:0]};
  end

  always_ff @(posedge clk_table_sin) begin
    quadrant_sin <= index_cross[9:8];
    near_sin     <= {1'b0, index_cross[7:0]};
    far_sin      <= 9'd256 - {1'b0, index_cross[7:0]};
  end

  assign nco_index_cos  = quadrant_cos[0] ? far_cos : near_cos;
  assign nco_index_sin  = quadrant_sin[0] ? near_sin : far_sin;
  assign nco_negate_cos = quadrant_cos[1] ^ quadrant_cos[0];
  assign nco_negate_sin = quadrant_sin[1];

endmodule
