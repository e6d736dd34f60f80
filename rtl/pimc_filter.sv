// ===========================================================================
// pimc_filter.sv : memory filter, coefficient bank and estimates
// ===========================================================================

module pimc_filter #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 square_valid,
  input  logic [1:0]           square_slot,
  input  logic [3:0]           square_shift,
  input  logic                 square_commit,
  input  logic                 square_clear,

  input  logic                 rotate_valid,
  input  logic [1:0]           rotate_slot,
  input  logic [3:0]           rotate_shift,
  input  logic                 rotate_snap,
  input  logic                 rotate_commit,
  input  logic                 rotate_clear,
  input  logic [107:0]         rotate_z,

  input  logic [TAPS*24-1:0]   trk_coef,

  output logic [35:0]          est0,
  output logic [35:0]          est1,
  output logic [35:0]          est2,
  output logic [35:0]          est3,
  output logic                 frame_done,
  output logic [4*TAPS*24-1:0] bank,

  output logic                 snap_valid,
  output logic [1:0]           snap_src,
  output logic [3:0]           snap_shift,
  output logic [TAPS*36-1:0]   snap_z
);

  localparam int LINE   = (TAPS - 1) * 36;
  localparam int COPIES = 2;
  localparam int WIDTH  = 34;

  // Rows of the delay-line sum after its first two compressor levels, as
  // the tree counts them
  function automatic int rows_after(input int count, input int levels);
    int rows;
    rows = count;
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
    end
    return rows;
  endfunction

  localparam int LINE_PRODUCTS = 2 * (TAPS - 1);
  localparam int LINE_ROWS     = rows_after(6 * LINE_PRODUCTS + 1, 2);

  // ==========================================================================
  // Slot tokens
  // ==========================================================================
  logic valid_ahead;
  logic valid_early;
  logic valid_tap;
  logic valid_cs;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_ahead <= 1'b0;
      valid_early <= 1'b0;
      valid_tap   <= 1'b0;
      valid_cs    <= 1'b0;
    end else begin
      valid_ahead <= square_valid;
      valid_early <= valid_ahead;
      valid_tap   <= rotate_valid;
      valid_cs    <= valid_tap;
    end
  end

  // ==========================================================================
  // Coefficient bank
  // ==========================================================================
  // A commit or clear is written at the edge that ends the rotator's second
  // cycle. The slot that carries the flag already uses the new coefficients,
  // so both selections below look ahead to it.
  logic                    write_clear;
  logic                    write_commit;
  logic [3:0][TAPS*24-1:0] bank_source;

  assign write_clear  = rotate_valid & rotate_clear;
  assign write_commit = rotate_valid & rotate_commit & ~rotate_clear;

  for (genvar s = 0; s < 4; s++) begin : g_bank
    logic clk_bank;
    logic write;

    assign write = (write_clear | write_commit) & (rotate_slot == 2'(s));

    pimc_clock_gate u_gate (.clk(clk), .enable(write | rst), .test_enable(scan_en), .gclk(clk_bank));

    logic [TAPS*24-1:0] stored;

    always_ff @(posedge clk_bank) begin
      if (rst || write_clear) begin
        stored <= '0;
      end else begin
        stored <= trk_coef;
      end
    end

    assign bank_source[s]             = stored;
    assign bank[s*TAPS*24 +: TAPS*24] = stored;
  end

  // ==========================================================================
  // Regressor delay lines
  // ==========================================================================
  // Line s holds z[n-1] in its lowest entry and shifts in its own slot
  logic [3:0][LINE-1:0] line;
  logic [1:0]           slot_tap;
  logic [35:0]          z_line;

  assign z_line = rotate_z[72 +: 36];

  for (genvar s = 0; s < 4; s++) begin : g_line
    logic            clk_line;
    logic            shift;
    logic [LINE-1:0] shifted;
    logic [LINE-1:0] entries;

    assign shift = valid_tap & (slot_tap == 2'(s));

    if (TAPS > 2) begin : g_long
      assign shifted = {entries[LINE-37:0], z_line};
    end else begin : g_short
      assign shifted = z_line;
    end

    pimc_clock_gate u_gate (.clk(clk), .enable(shift | rst), .test_enable(scan_en), .gclk(clk_line));

    always_ff @(posedge clk_line) begin
      if (rst) begin
        entries <= '0;
      end else begin
        entries <= shifted;
      end
    end

    assign line[s] = entries;
  end

  // ==========================================================================
  // Delay-line taps: coefficients and selects
  // ==========================================================================
  // Taps 1 and up do not depend on the new sample, so their coefficients
  // are chosen while the cross product finishes, three cycles ahead of tap
  // 0. By then the slot's line holds its previous frame's sample, and the
  // only bank write still to come is the slot's own commit or clear, which
  // the choice anticipates. This relies on the tracker holding trk_coef from
  // the frame start until the commit is written.
  //
  // Every choice goes through one-hot selects registered one cycle ahead,
  // one set per tap and part, so that no register drives a whole bus. Each
  // set has its own clock gate, which also keeps synthesis from merging the
  // sets.
  logic [3:0]           bank_hot;
  logic                 commit_hot;
  logic                 clk_ahead;
  logic [1:0]           slot_ahead;
  logic [3:0]           shift_ahead;
  logic                 commit_ahead;
  logic                 clear_ahead;
  logic [TAPS-1:1][3:0] select_bank;
  logic [TAPS-1:1]      select_commit;

  // A clear leaves every select low, so the coefficients read as zero
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bank_hot[s] = ~square_clear & ~square_commit & (square_slot == 2'(s));
    end
    commit_hot = ~square_clear & square_commit;
  end

  pimc_clock_gate u_gate_ahead (.clk(clk), .enable(square_valid | rst), .test_enable(scan_en), .gclk(clk_ahead));

  always_ff @(posedge clk_ahead) begin
    slot_ahead   <= square_slot;
    shift_ahead  <= (square_shift == 4'd15) ? 4'd14 : square_shift;
    commit_ahead <= square_commit;
    clear_ahead  <= square_clear;
  end

  for (genvar i = 1; i < TAPS; i++) begin : g_bank_select
    logic clk_select;

    pimc_clock_gate u_gate (.clk(clk), .enable(square_valid | rst), .test_enable(scan_en), .gclk(clk_select));

    (* keep *) logic [3:0] bank_copy;
    (* keep *) logic       commit_copy;

    always_ff @(posedge clk_select) begin
      bank_copy   <= bank_hot;
      commit_copy <= commit_hot;
    end

    assign select_bank[i]   = bank_copy;
    assign select_commit[i] = commit_copy;
  end

  logic [TAPS*24-1:24] ahead_coefficients;

  always_comb begin
    ahead_coefficients = '0;
    for (int i = 1; i < TAPS; i++) begin
      ahead_coefficients[24*i +: 24] = {24{select_commit[i]}} & trk_coef[24*i +: 24];
      for (int s = 0; s < 4; s++) begin
        ahead_coefficients[24*i +: 24] = ahead_coefficients[24*i +: 24] | ({24{select_bank[i][s]}} & bank_source[s][24*i +: 24]);
      end
    end
  end

  logic [LINE_PRODUCTS*18-1:0] ahead_real_digits;
  logic [LINE_PRODUCTS*18-1:0] ahead_imag_digits;

  // Per tap: digits of the real part, then of the imaginary part. The
  // imaginary tree takes -ci, so its ci digits are negated.
  for (genvar i = 1; i < TAPS; i++) begin : g_line_recode
    logic [17:0] recode_real;
    logic [17:0] recode_imag;

    pimc_booth_recode #(.WIDTH(12)) u_real (.multiplier(ahead_coefficients[24*i +: 12]),    .digits(recode_real));
    pimc_booth_recode #(.WIDTH(12)) u_imag (.multiplier(ahead_coefficients[24*i+12 +: 12]), .digits(recode_imag));

    assign ahead_real_digits[36*(i-1) +: 36] = {recode_imag, recode_real};
    assign ahead_imag_digits[36*(i-1) +: 36] = {recode_imag ^ {6{3'b001}}, recode_real};
  end

  // Digits and one-hot line selects are registered in one set per tree and
  // copy, each behind its own clock gate, which also keeps synthesis from
  // merging the sets.
  logic                               clk_early;
  logic [3:0]                         early_shift;
  logic [COPIES*LINE_PRODUCTS*18-1:0] line_real_digits;
  logic [COPIES*LINE_PRODUCTS*18-1:0] line_imag_digits;
  logic [TAPS-1:1][3:0]               select_line_real;
  logic [TAPS-1:1][3:0]               select_line_imag;

  logic [3:0] slot_hot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hot[s] = (slot_ahead == 2'(s));
    end
  end

  pimc_clock_gate u_gate_early (.clk(clk), .enable(valid_ahead | rst), .test_enable(scan_en), .gclk(clk_early));

  logic [1:0] slot_early;
  logic       commit_early;
  logic       clear_early;

  always_ff @(posedge clk_early) begin
    early_shift  <= shift_ahead;
    slot_early   <= slot_ahead;
    commit_early <= commit_ahead;
    clear_early  <= clear_ahead;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_digits
    logic clk_digits_real;
    logic clk_digits_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(valid_ahead | rst), .test_enable(scan_en), .gclk(clk_digits_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(valid_ahead | rst), .test_enable(scan_en), .gclk(clk_digits_imag));

    (* keep *) logic [LINE_PRODUCTS*18-1:0] real_copy;
    (* keep *) logic [LINE_PRODUCTS*18-1:0] imag_copy;

    always_ff @(posedge clk_digits_real) real_copy <= ahead_real_digits;
    always_ff @(posedge clk_digits_imag) imag_copy <= ahead_imag_digits;

    assign line_real_digits[c*LINE_PRODUCTS*18 +: LINE_PRODUCTS*18] = real_copy;
    assign line_imag_digits[c*LINE_PRODUCTS*18 +: LINE_PRODUCTS*18] = imag_copy;
  end

  for (genvar i = 1; i < TAPS; i++) begin : g_select
    logic clk_select_real;
    logic clk_select_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(valid_ahead | rst), .test_enable(scan_en), .gclk(clk_select_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(valid_ahead | rst), .test_enable(scan_en), .gclk(clk_select_imag));

    (* keep *) logic [3:0] line_real_copy;
    (* keep *) logic [3:0] line_imag_copy;

    always_ff @(posedge clk_select_real) line_real_copy <= slot_hot;
    always_ff @(posedge clk_select_imag) line_imag_copy <= slot_hot;

    assign select_line_real[i] = line_real_copy;
    assign select_line_imag[i] = line_imag_copy;
  end

  // ==========================================================================
  // Delay-line taps: products and two tree levels
  // ==========================================================================
  logic [LINE-1:0] early_line;
  logic [LINE-1:0] line_swapped;

  always_comb begin
    early_line = '0;
    for (int i = 1; i < TAPS; i++) begin
      for (int s = 0; s < 4; s++) begin
        early_line[36*(i-1) +: 18]    = early_line[36*(i-1) +: 18] | ({18{select_line_real[i][s]}} & line[s][36*(i-1) +: 18]);
        early_line[36*(i-1)+18 +: 18] = early_line[36*(i-1)+18 +: 18] | ({18{select_line_imag[i][s]}} & line[s][36*(i-1)+18 +: 18]);
      end
    end
  end

  for (genvar i = 1; i < TAPS; i++) begin : g_swap
    assign line_swapped[36*(i-1) +: 36] = {early_line[36*(i-1) +: 18], early_line[36*(i-1)+18 +: 18]};
  end

  localparam int LINE_TREE = (6 * LINE_PRODUCTS + 1) * WIDTH;

  logic [WIDTH-1:0]     line_real_extra;
  logic [WIDTH-1:0]     line_imag_extra;
  logic [LINE_TREE-1:0] line_real_partial;
  logic [LINE_TREE-1:0] line_imag_partial;
  logic [WIDTH-1:0]     line_real_unused_sum;
  logic [WIDTH-1:0]     line_real_unused_carry;
  logic [WIDTH-1:0]     line_imag_unused_sum;
  logic [WIDTH-1:0]     line_imag_unused_carry;

  pimc_booth_extra #(.PRODUCTS(LINE_PRODUCTS), .DIGITS(6), .WIDTH(WIDTH), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_line_real_extra (
    .digits      (line_real_digits[LINE_PRODUCTS*18-1:0]),
    .extra_shift (early_shift),
    .extra_row   (line_real_extra)
  );

  pimc_booth_extra #(.PRODUCTS(LINE_PRODUCTS), .DIGITS(6), .WIDTH(WIDTH), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_line_imag_extra (
    .digits      (line_imag_digits[LINE_PRODUCTS*18-1:0]),
    .extra_shift (early_shift),
    .extra_row   (line_imag_extra)
  );

  pimc_booth_sum #(
    .PRODUCTS     (LINE_PRODUCTS),
    .MCAND        (18),
    .DIGITS       (6),
    .WIDTH        (WIDTH),
    .COPIES       (COPIES),
    .MCAND_COPIES (1),
    .EXTRA_ROWS   (1),
    .DEPTH        (2)
  ) u_line_real (
    .multiplicands (early_line),
    .digits        (line_real_digits),
    .extra_rows    (line_real_extra),
    .partial       (line_real_partial),
    .sum           (line_real_unused_sum),
    .carry         (line_real_unused_carry)
  );

  pimc_booth_sum #(
    .PRODUCTS     (LINE_PRODUCTS),
    .MCAND        (18),
    .DIGITS       (6),
    .WIDTH        (WIDTH),
    .COPIES       (COPIES),
    .MCAND_COPIES (1),
    .EXTRA_ROWS   (1),
    .DEPTH        (2)
  ) u_line_imag (
    .multiplicands (line_swapped),
    .digits        (line_imag_digits),
    .extra_rows    (line_imag_extra),
    .partial       (line_imag_partial),
    .sum           (line_imag_unused_sum),
    .carry         (line_imag_unused_carry)
  );

  logic                       clk_line_partial;
  logic [LINE_ROWS*WIDTH-1:0] partial_real;
  logic [LINE_ROWS*WIDTH-1:0] partial_imag;

  pimc_clock_gate u_gate_line_partial (.clk(clk), .enable(valid_early | rst), .test_enable(scan_en), .gclk(clk_line_partial));

  // The rows past LINE_ROWS are zero after two levels
  always_ff @(posedge clk_line_partial) begin
    partial_real <= line_real_partial[LINE_ROWS*WIDTH-1:0];
    partial_imag <= line_imag_partial[LINE_ROWS*WIDTH-1:0];
  end

  // ==========================================================================
  // Delay-line taps: rest of the tree; tap 0 coefficients
  // ==========================================================================
  logic [23:0] tap_coefficient;
  logic [17:0] tap_recode_real;
  logic [17:0] tap_recode_imag;
  logic [1:0]  tap_real_negatives;
  logic [1:0]  tap_imag_negatives;
  logic [3:0]  shift_clamped;

  // Tap 0 selects, registered at the start of this cycle
  logic       clk_tap_select;
  logic [3:0] tap_bank_hot;
  logic       tap_commit_hot;
  logic [3:0] select_tap_bank;
  logic       select_tap_commit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      tap_bank_hot[s] = ~clear_early & ~commit_early & (slot_early == 2'(s));
    end
    tap_commit_hot = ~clear_early & commit_early;
  end

  pimc_clock_gate u_gate_tap_select (.clk(clk), .enable(valid_early | rst), .test_enable(scan_en), .gclk(clk_tap_select));

  always_ff @(posedge clk_tap_select) begin
    select_tap_bank   <= tap_bank_hot;
    select_tap_commit <= tap_commit_hot;
  end

  always_comb begin
    tap_coefficient = {24{select_tap_commit}} & trk_coef[23:0];
    for (int s = 0; s < 4; s++) begin
      tap_coefficient = tap_coefficient | ({24{select_tap_bank[s]}} & bank_source[s][23:0]);
    end
  end

  pimc_booth_recode #(.WIDTH(12)) u_tap_real (.multiplier(tap_coefficient[11:0]),  .digits(tap_recode_real));
  pimc_booth_recode #(.WIDTH(12)) u_tap_imag (.multiplier(tap_coefficient[23:12]), .digits(tap_recode_imag));

  // Tap 0 owes a +1 for each negative last digit, which joins the line sum
  assign tap_real_negatives = {1'b0, tap_coefficient[11]} + {1'b0, tap_coefficient[23]};
  assign tap_imag_negatives = {1'b0, tap_coefficient[11]} + {1'b0, ~tap_coefficient[23]};

  assign shift_clamped = (rotate_shift == 4'd15) ? 4'd14 : rotate_shift;

  logic [WIDTH-1:0]                 line_real_sum;
  logic [WIDTH-1:0]                 line_real_carry;
  logic [WIDTH-1:0]                 line_imag_sum;
  logic [WIDTH-1:0]                 line_imag_carry;
  logic [LINE_ROWS*WIDTH+WIDTH-1:0] line_real_rows;
  logic [LINE_ROWS*WIDTH+WIDTH-1:0] line_imag_rows;

  assign line_real_rows = {WIDTH'(tap_real_negatives) << 10, partial_real};
  assign line_imag_rows = {WIDTH'(tap_imag_negatives) << 10, partial_imag};

  pimc_csa_tree #(.ROWS(LINE_ROWS + 1), .WIDTH(WIDTH)) u_line_real_tree (
    .rows    (line_real_rows),
    .partial (),
    .sum     (line_real_sum),
    .carry   (line_real_carry)
  );

  pimc_csa_tree #(.ROWS(LINE_ROWS + 1), .WIDTH(WIDTH)) u_line_imag_tree (
    .rows    (line_imag_rows),
    .partial (),
    .sum     (line_imag_sum),
    .carry   (line_imag_carry)
  );

  // conj(C) * z: real = cr*zr + ci*zi, imag = cr*zi - ci*zr
  logic [COPIES*36-1:0] real_digits;
  logic [COPIES*36-1:0] imag_digits;
  logic [2*WIDTH-1:0]   real_line_rows;
  logic [2*WIDTH-1:0]   imag_line_rows;
  logic [3:0]           shift_tap;
  logic                 snap_tap;

  for (genvar c = 0; c < COPIES; c++) begin : g_operands
    logic clk_real;
    logic clk_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(rotate_valid | rst), .test_enable(scan_en), .gclk(clk_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(rotate_valid | rst), .test_enable(scan_en), .gclk(clk_imag));

    (* keep *) logic [35:0] real_copy;
    (* keep *) logic [35:0] imag_copy;

    always_ff @(posedge clk_real) real_copy <= {tap_recode_imag, tap_recode_real};
    always_ff @(posedge clk_imag) imag_copy <= {tap_recode_imag ^ {6{3'b001}}, tap_recode_real};

    assign real_digits[c*36 +: 36] = real_copy;
    assign imag_digits[c*36 +: 36] = imag_copy;

    if (c == 0) begin : g_first
      always_ff @(posedge clk_real) begin
        real_line_rows <= {line_real_carry, line_real_sum};
        slot_tap       <= rotate_slot;
        shift_tap      <= shift_clamped;
        snap_tap       <= rotate_snap;
      end

      always_ff @(posedge clk_imag) begin
        imag_line_rows <= {line_imag_carry, line_imag_sum};
      end
    end
  end

  // ==========================================================================
  // Filter, first half: tap 0 and the line sum to carry-save
  // ==========================================================================
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  pimc_booth_sum #(
    .PRODUCTS     (2),
    .MCAND        (18),
    .DIGITS       (6),
    .WIDTH        (WIDTH),
    .COPIES       (COPIES),
    .MCAND_COPIES (1),
    .EXTRA_ROWS   (2)
  ) u_real (
    .multiplicands (rotate_z[0 +: 36]),
    .digits        (real_digits),
    .extra_rows    (real_line_rows),
    .partial       (),
    .sum           (real_sum),
    .carry         (real_carry)
  );

  pimc_booth_sum #(
    .PRODUCTS     (2),
    .MCAND        (18),
    .DIGITS       (6),
    .WIDTH        (WIDTH),
    .COPIES       (COPIES),
    .MCAND_COPIES (1),
    .EXTRA_ROWS   (2)
  ) u_imag (
    .multiplicands ({rotate_z[36 +: 18], rotate_z[54 +: 18]}),
    .digits        (imag_digits),
    .extra_rows    (imag_line_rows),
    .partial       (),
    .sum           (imag_sum),
    .carry         (imag_carry)
  );

  localparam int CONTROLS = 2 * (WIDTH + 15);

  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] real_controls;
  logic [CONTROLS-1:0] imag_controls;

  pimc_round_controls #(.WIDTH(WIDTH), .OUT_WIDTH(18), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_controls (
    .extra_shift (shift_tap),
    .controls    (controls)
  );

  // The decoded shift drives both candidates of both parts, so it is held
  // in four register sets, each behind its own clock gate
  for (genvar c = 0; c < 2; c++) begin : g_controls
    logic clk_real;
    logic clk_imag;

    pimc_clock_gate u_gate_real (.clk(clk), .enable(valid_tap | rst), .test_enable(scan_en), .gclk(clk_real));
    pimc_clock_gate u_gate_imag (.clk(clk), .enable(valid_tap | rst), .test_enable(scan_en), .gclk(clk_imag));

    (* keep *) logic [CONTROLS/2-1:0] real_half;
    (* keep *) logic [CONTROLS/2-1:0] imag_half;

    always_ff @(posedge clk_real) real_half <= controls[c*CONTROLS/2 +: CONTROLS/2];
    always_ff @(posedge clk_imag) imag_half <= controls[c*CONTROLS/2 +: CONTROLS/2];

    assign real_controls[c*CONTROLS/2 +: CONTROLS/2] = real_half;
    assign imag_controls[c*CONTROLS/2 +: CONTROLS/2] = imag_half;
  end

  logic             clk_cs;
  logic [WIDTH-1:0] cs_real_sum;
  logic [WIDTH-1:0] cs_real_carry;
  logic [WIDTH-1:0] cs_imag_sum;
  logic [WIDTH-1:0] cs_imag_carry;
  logic [1:0]       slot_cs;

  pimc_clock_gate u_gate_cs (.clk(clk), .enable(valid_tap | rst), .test_enable(scan_en), .gclk(clk_cs));

  always_ff @(posedge clk_cs) begin
    cs_real_sum   <= real_sum;
    cs_real_carry <= real_carry;
    cs_imag_sum   <= imag_sum;
    cs_imag_carry <= imag_carry;
    slot_cs       <= slot_tap;
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================
  // The slot's line shifts at the same edge, so it still holds z[n-1] and up
  logic clk_snap;

  pimc_clock_gate u_gate_snap (.clk(clk), .enable((valid_tap & snap_tap) | rst), .test_enable(scan_en), .gclk(clk_snap));

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= valid_tap & snap_tap;
    end
  end

  // One-hot copies of slot_tap, one per tap and part, select the line for
  // the snapshot. A single select would drive all 108 multiplexers.
  logic [3:0]      slot_hot_tap;
  logic            clk_snap_select;
  logic [LINE-1:0] snap_line;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hot_tap[s] = (rotate_slot == 2'(s));
    end
  end

  pimc_clock_gate u_gate_snap_select (.clk(clk), .enable(rotate_valid | rst), .test_enable(scan_en), .gclk(clk_snap_select));

  for (genvar i = 1; i < TAPS; i++) begin : g_snap_select
    (* keep *) logic [3:0] real_select;
    (* keep *) logic [3:0] imag_select;
    logic [17:0]           real_tap;
    logic [17:0]           imag_tap;

    always_ff @(posedge clk_snap_select) begin
      real_select <= slot_hot_tap;
      imag_select <= slot_hot_tap;
    end

    always_comb begin
      real_tap = '0;
      imag_tap = '0;
      for (int s = 0; s < 4; s++) begin
        real_tap = real_tap | ({18{real_select[s]}} & line[s][36*(i-1) +: 18]);
        imag_tap = imag_tap | ({18{imag_select[s]}} & line[s][36*(i-1)+18 +: 18]);
      end
    end

    assign snap_line[36*(i-1) +: 36] = {imag_tap, real_tap};
  end

  always_ff @(posedge clk_snap) begin
    snap_z     <= {snap_line, z_line};
    snap_src   <= slot_tap;
    snap_shift <= shift_tap;
  end

  // ==========================================================================
  // Filter, second half: add, scale, round, saturate into the estimates
  // ==========================================================================
  logic [17:0]      estimate_real;
  logic [17:0]      estimate_imag;
  logic [3:0][35:0] estimate;

  pimc_round_sat #(.WIDTH(WIDTH), .OUT_WIDTH(18), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_real_round (
    .sum_row     (cs_real_sum),
    .carry_row   (cs_real_carry),
    .extra_row   ('0),
    .controls    (real_controls),
    .result      (estimate_real)
  );

  pimc_round_sat #(.WIDTH(WIDTH), .OUT_WIDTH(18), .SHIFT_MIN(6), .SHIFT_MAX(20)) u_imag_round (
    .sum_row     (cs_imag_sum),
    .carry_row   (cs_imag_carry),
    .extra_row   ('0),
    .controls    (imag_controls),
    .result      (estimate_imag)
  );

  for (genvar s = 0; s < 4; s++) begin : g_estimate
    logic clk_estimate;
    logic load;

    assign load = valid_cs & (slot_cs == 2'(s));

    pimc_clock_gate u_gate (.clk(clk), .enable(load | rst), .test_enable(scan_en), .gclk(clk_estimate));

    logic [35:0] value;

    always_ff @(posedge clk_estimate) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= {estimate_imag, estimate_real};
      end
    end

    assign estimate[s] = value;
  end

  assign est0 = estimate[0];
  assign est1 = estimate[1];
  assign est2 = estimate[2];
  assign est3 = estimate[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= valid_cs & (slot_cs == 2'd3);
    end
  end

endmodule
