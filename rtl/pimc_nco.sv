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
  output logic [15:0] nco_cos,
  output logic [15:0] nco_sin,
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
  // index down to the table stage.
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
  logic [9:0] index_read;
  logic [9:0] index_square;

  pimc_clock_gate u_gate_slot_read   (.clk(clk), .enable(hr_valid | rst), .test_enable(scan_en), .gclk(clk_slot_read));
  pimc_clock_gate u_gate_slot_square (.clk(clk), .enable(valid[0] | rst), .test_enable(scan_en), .gclk(clk_slot_square));

  // Odd slots belong to kernel 2
  always_ff @(posedge clk_slot_read)   index_read   <= hr_slot[0] ? frame_index2 : frame_index1;
  always_ff @(posedge clk_slot_square) index_square <= index_read;

  // ==========================================================================
  // Table lookup
  // ==========================================================================
  // Odd quadrants swap the two table reads, and the sign of each part
  // follows the quadrant. Each part keeps its own copy of both addresses
  // and of the swap, one swap per table and address nibble, and the swap
  // is left to the lookup cycle, so that the table decoders hang on a
  // multiplexer and not on registers.
  //
  // Address bit 0 is the offset's bit 0 in both quadrant cases, so it would
  // reach every decoder straight from a register. The table is read at the
  // even and the odd address instead, and bit 0 selects between the two
  // words from two register copies, one per byte.
  logic clk_table;

  pimc_clock_gate u_gate_table (.clk(clk), .enable(valid[1] | rst), .test_enable(scan_en), .gclk(clk_table));

  logic [1:0][15:0] magnitude;
  logic [1:0]       negate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]       far_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign far_offset = 9'd256 - {1'b0, index_square[7:0]};

  // Part 0 is the cosine, which reads 256 - i in odd quadrants and is
  // negative in quadrants 1 and 2. Part 1 is the sine, which reads 256 - i
  // in even quadrants and is negative in quadrants 2 and 3.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [7:0]      near_pair;
    logic [7:0]      far_pair;
    (* keep *) logic far_even_low;
    (* keep *) logic far_even_high;
    (* keep *) logic far_odd_low;
    (* keep *) logic far_odd_high;
    logic            odd_low;
    logic            odd_high;
    logic            negate_table;
    logic [7:0]      pair_even;
    logic [7:0]      pair_odd;
    logic [15:0]     value_even;
    logic [15:0]     value_odd;
    logic            clk_lookup;
    logic [15:0]     word;
    logic            word_negate;

    (* keep *) always_ff @(posedge clk_table) near_pair <= {1'b0, index_square[7:1]};
    (* keep *) always_ff @(posedge clk_table) far_pair  <= far_offset[8:1];
    (* keep *) always_ff @(posedge clk_table) far_even_low  <= index_square[8] ^ 1'(part);
    (* keep *) always_ff @(posedge clk_table) far_even_high <= index_square[8] ^ 1'(part);
    (* keep *) always_ff @(posedge clk_table) far_odd_low   <= index_square[8] ^ 1'(part);
    (* keep *) always_ff @(posedge clk_table) far_odd_high  <= index_square[8] ^ 1'(part);
    (* keep *) always_ff @(posedge clk_table) odd_low  <= index_square[0];
    (* keep *) always_ff @(posedge clk_table) odd_high <= index_square[0];

    always_ff @(posedge clk_table) negate_table <= index_square[9] ^ (index_square[8] & (part == 0));

    assign pair_even[3:0] = far_even_low  ? far_pair[3:0] : near_pair[3:0];
    assign pair_even[7:4] = far_even_high ? far_pair[7:4] : near_pair[7:4];
    assign pair_odd[3:0]  = far_odd_low   ? far_pair[3:0] : near_pair[3:0];
    assign pair_odd[7:4]  = far_odd_high  ? far_pair[7:4] : near_pair[7:4];

    pimc_phasor_rom u_rom_even (.index({pair_even, 1'b0}), .value(value_even));
    pimc_phasor_rom u_rom_odd  (.index({pair_odd, 1'b1}), .value(value_odd));

    pimc_clock_gate u_gate_lookup (.clk(clk), .enable(valid[2] | rst), .test_enable(scan_en), .gclk(clk_lookup));

    always_ff @(posedge clk_lookup) begin
      word[7:0]   <= odd_low ? value_odd[7:0] : value_even[7:0];
      word[15:8]  <= odd_high ? value_odd[15:8] : value_even[15:8];
      word_negate <= negate_table;
    end

    assign magnitude[part] = word;
    assign negate[part]    = word_negate;
  end

  assign nco_cos        = magnitude[0];
  assign nco_sin        = magnitude[1];
  assign nco_negate_cos = negate[0];
  assign nco_negate_sin = negate[1];

endmodule
