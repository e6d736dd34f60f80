// ===========================================================================
// pimc_tracker_datapath.sv : tracker operands, results and SRAM port
// ===========================================================================

module pimc_tracker_datapath #(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cancel,

  // Update start and initialization
  input  logic             start,
  input  logic [10:0]      capture,
  input  logic             init,
  input  logic [1:0]       update_source,
  input  logic             done,
  input  logic [39:0]      residual,
  input  logic [31:0]      cfg_r,
  input  logic [31:0]      cfg_q,
  input  logic [31:0]      cfg_p0,
  input  logic [3:0]       snap_shift,
  input  logic [TAPS*36-1:0] snap_z,

  // Sequencer
  input  logic             read_valid,
  input  logic [6:0]       read_address,
  input  logic             read_diagonal,
  input  logic             read_scan,
  input  logic             read_scan_first,
  input  logic             read_scan_last,
  input  logic             op_valid,
  input  logic [4*TAPS+3:0] op_a_pick_low,
  input  logic [4*TAPS+3:0] op_a_pick_high,
  input  logic [4*TAPS+3:0] op_b_pick_low,
  input  logic [4*TAPS+3:0] op_b_pick_high,
  input  logic             op_negate,
  input  logic             op_first,
  input  logic             op_last,
  input  logic             op_alpha,
  input  logic [2:0]       op_word_select,
  input  logic [2:0]       op_word_shift_select,
  input  logic [2:0]       op_out_select,
  input  logic [3:0]       op_dest,
  input  logic [3:0]       op_dest_index,
  input  logic [6:0]       op_write_address,

  // Covariance SRAM
  output logic             sram_ce,
  output logic             sram_we,
  output logic [6:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [63:0]      sram_rdata,

  output logic [TAPS*24-1:0] coefficients,
  output logic [15:0]      recursion_cycles
);

  localparam int T2 = 2 * TAPS;

  localparam logic [2:0] W_WORD_RE  = 3'd1;
  localparam logic [2:0] W_WORD_IM  = 3'd2;
  localparam logic [2:0] W_R        = 3'd3;
  localparam logic [2:0] W_Q        = 3'd4;
  localparam logic [2:0] W_QW       = 3'd5;
  localparam logic [2:0] W_ONE      = 3'd6;

  localparam logic [2:0] WS_QW      = 3'd0;
  localparam logic [2:0] WS_R       = 3'd1;
  localparam logic [2:0] WS_NEWTON  = 3'd2;
  localparam logic [2:0] WS_P       = 3'd3;
  localparam logic [2:0] WS_SCALE   = 3'd4;

  localparam logic [2:0] OS_QW      = 3'd0;
  localparam logic [2:0] OS_U       = 3'd1;
  localparam logic [2:0] OS_30      = 3'd2;
  localparam logic [2:0] OS_SCALE   = 3'd3;

  localparam logic [3:0] D_QW       = 4'd1;
  localparam logic [3:0] D_U        = 4'd2;
  localparam logic [3:0] D_CORR     = 4'd3;
  localparam logic [3:0] D_RECIP    = 4'd4;
  localparam logic [3:0] D_GAIN     = 4'd5;
  localparam logic [3:0] D_P_RE     = 4'd6;
  localparam logic [3:0] D_P_DIAG   = 4'd7;
  localparam logic [3:0] D_P_IM     = 4'd8;
  localparam logic [3:0] D_C_RE     = 4'd9;
  localparam logic [3:0] D_C_IM     = 4'd10;
  localparam logic [3:0] D_MANTISSA = 4'd11;

  // =========================================================================
  // Update inputs
  // =========================================================================

  // The smallest count of redundant sign bits over all parts is the leading
  // zero count of the OR of their magnitude bits
  logic [16:0] snap_bits;
  logic [4:0]  snap_norm;

  always_comb begin
    snap_bits = '0;
    for (int p = 0; p < T2; p++) begin
      snap_bits = snap_bits | (snap_z[18*p +: 17] ^ {17{snap_z[18*p+17]}});
    end
  end

  pimc_tracker_leading #(.WIDTH(17)) u_norm (
    .value (snap_bits),
    .zeros (snap_norm)
  );

  logic [19:0] residual_re;
  logic [19:0] residual_im;
  logic [31:0] noise_r;
  logic [31:0] noise_q;
  logic [3:0]  shift_s;
  logic [4:0]  norm_g;

  // Each group of at most eleven bits has its own copy of the capture enable
  always_ff @(posedge clk) begin
    if (capture[0])
      residual_re[9:0] <= residual[9:0];
    if (capture[1])
      residual_re[19:10] <= residual[19:10];
    if (capture[2])
      residual_im[9:0] <= residual[29:20];
    if (capture[3])
      residual_im[19:10] <= residual[39:30];
    if (capture[4])
      noise_r[10:0] <= cfg_r[10:0];
    if (capture[5])
      noise_r[21:11] <= cfg_r[21:11];
    if (capture[6])
      noise_r[31:22] <= cfg_r[31:22];
    if (capture[7])
      noise_q[10:0] <= cfg_q[10:0];
    if (capture[8])
      noise_q[21:11] <= cfg_q[21:11];
    if (capture[9])
      noise_q[31:22] <= cfg_q[31:22];
    if (capture[10]) begin
      shift_s <= snap_shift;
      norm_g  <= snap_norm;
    end
  end

  // Fresh sources read P0 I and zero state in place of the SRAM
  logic [31:0] p0;
  logic [3:0]  fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
      p0    <= '0;
    end else if (init) begin
      fresh <= 4'b1111;
      p0    <= cfg_p0;
    end else if (done) begin
      fresh[update_source] <= 1'b0;
    end
  end

  // =========================================================================
  // SRAM port
  // =========================================================================

  logic        read_1;
  logic        read_1_diagonal;
  logic        read_1_scan;
  logic        read_1_first;
  logic        read_1_last;
  logic        read_2;
  logic        read_2_diagonal;
  logic        read_2_scan;
  logic        read_2_first;
  logic        read_2_last;

  logic        write_request;
  logic [6:0]  write_request_address;
  logic [1:0]  write_request_high;
  logic        write_request_coef;
  logic [2:0]  write_request_tap;
  logic        write_request_final;

  logic [1:0]  write_high;
  logic        write_coef;
  logic [2:0]  write_tap;
  logic        write_final;

  logic [31:0] result_re;
  logic [31:0] result_im;
  logic [5:0]  exponent_new;

  // Upper half of a written word: result, exponent or zero
  localparam logic [1:0] HIGH_RESULT   = 2'd0;
  localparam logic [1:0] HIGH_EXPONENT = 2'd1;
  localparam logic [1:0] HIGH_ZERO     = 2'd2;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_1  <= 1'b0;
      read_2  <= 1'b0;
    end else begin
      sram_ce <= write_request | read_valid;
      sram_we <= write_request;
      read_1  <= read_valid & ~write_request;
      read_2  <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request || read_valid) begin
      sram_addr <= write_request ? write_request_address : read_address;
    end
    if (write_request) begin
      write_high  <= write_request_high;
      write_coef  <= write_request_coef;
      write_tap   <= write_request_tap;
      write_final <= write_request_final;
    end
    read_1_diagonal <= read_diagonal;
    read_1_scan     <= read_scan;
    read_1_first    <= read_scan_first;
    read_1_last     <= read_scan_last;
    read_2_diagonal <= read_1_diagonal;
    read_2_scan     <= read_1_scan;
    read_2_first    <= read_1_first;
    read_2_last     <= read_1_last;
  end

  // The write data stands in the result registers until the SRAM edge
  always_comb begin
    case (write_high)
      HIGH_RESULT:   sram_wdata = {result_im, result_re};
      HIGH_EXPONENT: sram_wdata = {26'b0, exponent_new, result_re};
      default:       sram_wdata = {32'b0, result_re};
    endcase
  end

  logic [63:0] read_word;
  logic [63:0] word;

  assign read_word = fresh[update_source] ? (read_2_diagonal ? {32'b0, p0} : 64'b0) : sram_rdata;

  always_ff @(posedge clk) begin
    if (read_2)
      word <= read_word;
  end

  // =========================================================================
  // Covariance exponent
  // =========================================================================

  logic              word_scan;
  logic              word_first;
  logic              word_last;
  logic [4:0]        word_leading;
  logic              diagonal_positive;
  logic [4:0]        diagonal_top;
  logic [5:0]        exponent_old;
  logic              exponent_ready;
  logic signed [6:0] step;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      word_scan      <= 1'b0;
      exponent_ready <= 1'b0;
    end else begin
      word_scan      <= read_2 & read_2_scan;
      exponent_ready <= word_scan & word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      word_first <= read_2_first;
      word_last  <= read_2_last;
    end
  end

  // The largest diagonal entry has the highest leading one of the positive
  // entries
  pimc_tracker_leading #(.WIDTH(31)) u_diagonal (
    .value (word[30:0]),
    .zeros (word_leading)
  );

  always_ff @(posedge clk) begin
    if (word_scan) begin
      if (word_first || (!word[31] && |word[30:0] && (!diagonal_positive || 5'd30 - word_leading > diagonal_top))) begin
        diagonal_positive <= !word[31] && |word[30:0];
        diagonal_top      <= 5'd30 - word_leading;
      end
      if (word_first)
        exponent_old <= word[37:32];
    end
  end

  logic signed [7:0] step_wanted;
  logic signed [7:0] step_low;
  logic signed [7:0] step_high;
  logic signed [7:0] step_clamped;

  assign step_wanted  = diagonal_positive ? 8'sd26 - $signed({3'b0, diagonal_top}) : 8'sd0;
  assign step_low     = -$signed({2'b0, exponent_old});
  assign step_high    = 8'sd63 - $signed({2'b0, exponent_old});
  assign step_clamped = (step_wanted < step_low) ? step_low : (step_wanted > step_high) ? step_high : step_wanted;

  always_ff @(posedge clk) begin
    if (exponent_ready) begin
      step         <= step_clamped[6:0];
      exponent_new <= 6'($signed({2'b0, exponent_old}) + step_clamped);
    end
  end

  // =========================================================================
  // Shift amounts
  // =========================================================================

  logic [6:0]        position;
  logic              seed_load;
  logic [6:0]        scale;
  logic [6:0]        scale_step;
  logic [6:0]        coef_out;
  logic [8:0]        noise_shift;
  logic signed [8:0] coef_shift;

  assign noise_shift = 9'd17 + 9'(exponent_new) + 9'({shift_s, 1'b0}) + 9'({norm_g, 1'b0});
  assign coef_shift  = $signed({2'b0, position}) - 9'sd39 - $signed({5'b0, shift_s}) - $signed({4'b0, norm_g});

  always_ff @(posedge clk) begin
    if (seed_load) begin
      scale      <= position - 7'd31;
      scale_step <= 7'($signed({1'b0, position}) - 8'sd31 + step);
      coef_out   <= coef_shift[8] ? 7'd0 : coef_shift[6:0];
    end
  end

  logic [6:0] coef_lift;

  assign coef_lift = coef_shift[8] ? 7'(-coef_shift) : 7'd0;

  // =========================================================================
  // Result registers
  // =========================================================================

  localparam int TAG_WIDTH = 15;

  logic                 result_valid;
  logic [31:0]          result_value;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [3:0]           result_dest;
  logic [3:0]           result_index;
  logic [6:0]           result_address;

  assign result_dest    = result_tag[14:11];
  assign result_index   = result_tag[10:7];
  assign result_address = result_tag[6:0];

  logic [T2-1:0][31:0] u_file;
  logic [T2-1:0][31:0] gain_file;
  logic [31:0]         noise_work;
  logic [31:0]         correction;
  logic [31:0]         recip;
  logic [31:0]         mantissa;
  logic [9:0]          seed;
  logic [31:0]         residual_op_re;
  logic [31:0]         residual_op_im;

  pimc_tracker_seed u_seed (
    .index (mantissa[29:24]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_dest)
        D_QW:       noise_work <= result_value;
        D_U:        u_file[result_index[$clog2(T2)-1:0]] <= result_value;
        D_CORR:     correction <= result_value;
        D_RECIP:    recip <= result_value;
        D_GAIN:     gain_file[result_index[$clog2(T2)-1:0]] <= result_value;
        D_MANTISSA: mantissa <= result_value;
        D_P_RE, D_P_DIAG, D_C_RE: result_re <= result_value;
        D_P_IM, D_C_IM: result_im <= result_value;
        default: ;
      endcase
    end
    if (seed_load)
      recip <= {2'b0, seed, 20'b0};
  end

  always_ff @(posedge clk) begin
    if (rst || cancel)
      seed_load <= 1'b0;
    else
      seed_load <= result_valid & (result_dest == D_MANTISSA);
  end

  logic lift_load;

  always_ff @(posedge clk) begin
    if (rst || cancel)
      lift_load <= 1'b0;
    else
      lift_load <= seed_load;
  end

  // The residual is raised where the coefficient step would need a left
  // shift of the products. A nonzero value saturates when the lift exceeds
  // 12 plus its redundant sign bits, which the residual gives long before
  // the lift, so the lift itself only drives a 32-bit shifter.
  function automatic logic [31:0] lift_residual(input logic [19:0] value, input logic [6:0] lift);
    logic [18:0] magnitude;
    logic [6:0]  room;
    logic [31:0] wide;
    magnitude = value[18:0] ^ {19{value[19]}};
    room      = 7'd31;
    for (int k = 0; k < 19; k++) begin
      if (magnitude[k])
        room = 7'(30 - k);
    end
    wide = {{12{value[19]}}, value};
    if (value != 20'd0 && lift > room)
      return value[19] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    return wide << lift[4:0];
  endfunction

  // The lift has one copy per byte of each lifted part
  for (genvar q = 0; q < 4; q++) begin : g_lift
    logic [6:0]  lift_re;
    logic [6:0]  lift_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] lifted_re;
    logic [31:0] lifted_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  byte_re;
    logic [7:0]  byte_im;

    (* keep *) always_ff @(posedge clk) if (seed_load) lift_re <= coef_lift;
    (* keep *) always_ff @(posedge clk) if (seed_load) lift_im <= coef_lift;

    assign lifted_re = lift_residual(residual_re, lift_re);
    assign lifted_im = lift_residual(residual_im, lift_im);

    always_ff @(posedge clk) begin
      if (lift_load) begin
        byte_re <= lifted_re[8*q +: 8];
        byte_im <= lifted_im[8*q +: 8];
      end
    end

    assign residual_op_re[8*q +: 8] = byte_re;
    assign residual_op_im[8*q +: 8] = byte_im;
  end

  // Writes of P and c words, eight edges after their last operation
  always_ff @(posedge clk) begin
    if (rst || cancel)
      write_request <= 1'b0;
    else
      write_request <= result_valid & (result_dest == D_P_DIAG || result_dest == D_P_IM || result_dest == D_C_IM);
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_request_address <= result_address;
      write_request_high    <= (result_dest == D_P_DIAG) ? ((result_index == 4'd0) ? HIGH_EXPONENT : HIGH_ZERO) : HIGH_RESULT;
      write_request_coef    <= (result_dest == D_C_IM);
      write_request_tap     <= result_index[2:0];
      write_request_final   <= (result_dest == D_P_DIAG) && (result_index == 4'(TAPS - 1));
    end
  end

  // =========================================================================
  // Committed coefficients and recursion length
  // =========================================================================

  // rnd(v, 19) as (h + 1) >>> 1 with h = v >>> 18, except for a negative v
  // whose low 18 bits are zero
  function automatic logic [11:0] coefficient(input logic [31:0] value);
    logic [14:0] high;
    logic [14:0] bumped;
    logic [13:0] rounded;
    high    = {value[31], value[31:18]};
    bumped  = (value[31] && value[17:0] == 18'd0) ? high : high + 15'd1;
    rounded = bumped[14:1];
    if (rounded[13:11] != {3{rounded[13]}})
      return rounded[13] ? 12'h800 : 12'h7FF;
    return rounded[11:0];
  endfunction

  logic [7:0] update_cycle;

  always_ff @(posedge clk) begin
    if (start)
      update_cycle <= '0;
    else
      update_cycle <= update_cycle + 8'd1;
  end

  // Each tap has its own decoded enable. Indexing the bank with write_tap
  // makes Yosys write a part-select with a negative start, and Verilator
  // returns all of it as unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      coefficients     <= '0;
      recursion_cycles <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (sram_we && write_coef && write_tap == 3'(t))
          coefficients[24*t +: 24] <= {coefficient(result_im), coefficient(result_re)};
      end
      if (sram_we && write_final)
        recursion_cycles <= {8'b0, update_cycle + 8'd1};
    end
  end

  // =========================================================================
  // Operands
  // =========================================================================

  logic [17:0] snap_part;
  logic [31:0] regressor;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] preload_word;
  logic [6:0]  preload_shift;
  logic [6:0]  out_shift;

  // Both operands are AND-ORs of one-hot picks. The low pick copy serves
  // the low half of the operand and of the regressor part, the high copy
  // the high halves. With no part picked the regressor is zero.
  localparam int PICK_WORD_RE  = 2 * T2;
  localparam int PICK_WORD_IM  = 2 * T2 + 1;
  localparam int PICK_MANTISSA = 2 * T2 + 2;
  localparam int PICK_A_RECIP  = 2 * T2 + 3;

  always_comb begin
    operand_a = '0;
    for (int p = 0; p < T2; p++) begin
      operand_a[15:0]  = operand_a[15:0] | (u_file[p][15:0] & {16{op_a_pick_low[p]}})
                       | (gain_file[p][15:0] & {16{op_a_pick_low[T2+p]}});
      operand_a[31:16] = operand_a[31:16] | (u_file[p][31:16] & {16{op_a_pick_high[p]}})
                       | (gain_file[p][31:16] & {16{op_a_pick_high[T2+p]}});
    end

    operand_a[15:0] = operand_a[15:0]
                    | (word[15:0] & {16{op_a_pick_low[PICK_WORD_RE]}})
                    | (word[47:32] & {16{op_a_pick_low[PICK_WORD_IM]}})
                    | (mantissa[15:0] & {16{op_a_pick_low[PICK_MANTISSA]}})
                    | (recip[15:0] & {16{op_a_pick_low[PICK_A_RECIP]}});
    operand_a[31:16] = operand_a[31:16]
                     | (word[31:16] & {16{op_a_pick_high[PICK_WORD_RE]}})
                     | (word[63:48] & {16{op_a_pick_high[PICK_WORD_IM]}})
                     | (mantissa[31:16] & {16{op_a_pick_high[PICK_MANTISSA]}})
                     | (recip[31:16] & {16{op_a_pick_high[PICK_A_RECIP]}});
  end

  localparam int PICK_RECIP    = 2 * T2;
  localparam int PICK_CORR     = 2 * T2 + 1;
  localparam int PICK_RESIDUAL = 2 * T2 + 2;

  logic [31:0] picked_b;

  always_comb begin
    snap_part = '0;
    picked_b  = '0;
    for (int p = 0; p < T2; p++) begin
      snap_part[8:0]  = snap_part[8:0] | (snap_z[18*p +: 9] & {9{op_b_pick_low[p]}});
      snap_part[17:9] = snap_part[17:9] | (snap_z[18*p+9 +: 9] & {9{op_b_pick_high[p]}});
      picked_b[15:0]  = picked_b[15:0] | (u_file[p][15:0] & {16{op_b_pick_low[T2+p]}});
      picked_b[31:16] = picked_b[31:16] | (u_file[p][31:16] & {16{op_b_pick_high[T2+p]}});
    end

    picked_b[15:0] = picked_b[15:0]
                   | (recip[15:0] & {16{op_b_pick_low[PICK_RECIP]}})
                   | (correction[15:0] & {16{op_b_pick_low[PICK_CORR]}})
                   | (residual_op_re[15:0] & {16{op_b_pick_low[PICK_RESIDUAL]}})
                   | (residual_op_im[15:0] & {16{op_b_pick_low[PICK_RESIDUAL+1]}});
    picked_b[31:16] = picked_b[31:16]
                    | (recip[31:16] & {16{op_b_pick_high[PICK_RECIP]}})
                    | (correction[31:16] & {16{op_b_pick_high[PICK_CORR]}})
                    | (residual_op_re[31:16] & {16{op_b_pick_high[PICK_RESIDUAL]}})
                    | (residual_op_im[31:16] & {16{op_b_pick_high[PICK_RESIDUAL+1]}});
  end

  assign regressor = {snap_part, 14'b0} << norm_g;
  assign operand_b = regressor | picked_b;

  always_comb begin
    case (op_word_select)
      W_WORD_RE: preload_word = word[31:0];
      W_WORD_IM: preload_word = word[63:32];
      W_R:       preload_word = noise_r;
      W_Q:       preload_word = noise_q;
      W_QW:      preload_word = noise_work;
      W_ONE:     preload_word = 32'd1;
      default:   preload_word = '0;
    endcase

    case (op_word_shift_select)
      WS_QW:     preload_shift = (exponent_new > 6'd18) ? 7'(exponent_new - 6'd18) : 7'd0;
      WS_R:      preload_shift = (noise_shift > 9'd71) ? 7'd71 : noise_shift[6:0];
      WS_NEWTON: preload_shift = 7'd61;
      WS_P:      preload_shift = scale_step;
      WS_SCALE:  preload_shift = scale;
      default:   preload_shift = coef_out;
    endcase

    case (op_out_select)
      OS_QW:    out_shift = (exponent_new < 6'd18) ? 7'(6'd18 - exponent_new) : 7'd0;
      OS_U:     out_shift = 7'(7'sd31 - step);
      OS_30:    out_shift = 7'd30;
      OS_SCALE: out_shift = scale;
      default:  out_shift = coef_out;
    endcase
  end

  // =========================================================================
  // Multiply-accumulate
  // =========================================================================

  pimc_tracker_mac #(.TAG_WIDTH(TAG_WIDTH)) u_mac (
    .clk              (clk),
    .rst              (rst),
    .flush            (cancel),
    .issue_valid      (op_valid),
    .issue_a          (operand_a),
    .issue_b          (operand_b),
    .issue_negate     (op_negate),
    .issue_first      (op_first),
    .issue_last       (op_last),
    .issue_alpha      (op_alpha),
    .issue_word       (preload_word),
    .issue_word_shift (preload_shift),
    .issue_out_shift  (out_shift),
    .issue_tag        ({op_dest, op_dest_index, op_write_address}),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_tag       (result_tag),
    .alpha_position   (position),
    .mantissa_tag     ({D_MANTISSA, 4'd0, 7'd0})
  );

endmodule
