// ===========================================================================
// pimc_tracker_sequencer.sv : tracker update schedule and SRAM addresses
// ===========================================================================

module pimc_tracker_sequencer #(
  parameter int TAPS = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       cancel,
  input  logic       start,
  input  logic [1:0] source,

  output logic       busy,
  output logic       done,
  output logic [1:0] update_source,

  // SRAM read, registered into the SRAM pins at the next edge
  output logic       read_valid,
  output logic [6:0] read_address,
  output logic       read_diagonal,
  output logic       read_scan,
  output logic       read_scan_first,
  output logic       read_scan_last,

  // Operation for the MAC operand registers at the next edge
  output logic       op_valid,
  output logic [4*TAPS+3:0] op_a_pick_low,
  output logic [4*TAPS+3:0] op_a_pick_high,
  output logic [4*TAPS+3:0] op_b_pick_low,
  output logic [4*TAPS+3:0] op_b_pick_high,
  output logic       op_negate,
  output logic       op_first,
  output logic       op_last,
  output logic       op_alpha,
  output logic [2:0] op_word_select,
  output logic [2:0] op_word_shift_select,
  output logic [2:0] op_out_select,
  output logic [3:0] op_dest,
  output logic [3:0] op_dest_index,
  output logic [6:0] op_write_address
);

  localparam int T2     = 2 * TAPS;
  localparam int WORDS  = TAPS * (TAPS + 1) / 2 + TAPS;
  localparam int COEF_0 = TAPS * (TAPS + 1) / 2;

  // Operand, word, shift and destination codes
  localparam logic [2:0] A_ZERO     = 3'd0;
  localparam logic [2:0] A_WORD_RE  = 3'd1;
  localparam logic [2:0] A_WORD_IM  = 3'd2;
  localparam logic [2:0] A_MANTISSA = 3'd3;
  localparam logic [2:0] A_RECIP    = 3'd4;
  localparam logic [2:0] A_U        = 3'd5;
  localparam logic [2:0] A_GAIN     = 3'd6;

  localparam logic [2:0] B_X        = 3'd0;
  localparam logic [2:0] B_U        = 3'd1;
  localparam logic [2:0] B_RECIP    = 3'd2;
  localparam logic [2:0] B_CORR     = 3'd3;
  localparam logic [2:0] B_RESIDUAL = 3'd4;

  localparam logic [2:0] W_NONE     = 3'd0;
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
  localparam logic [2:0] WS_C       = 3'd5;

  localparam logic [2:0] OS_QW      = 3'd0;
  localparam logic [2:0] OS_U       = 3'd1;
  localparam logic [2:0] OS_30      = 3'd2;
  localparam logic [2:0] OS_SCALE   = 3'd3;
  localparam logic [2:0] OS_C       = 3'd4;

  localparam logic [3:0] D_NONE     = 4'd0;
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

  // Phases
  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] SCAN     = 4'd1;
  localparam logic [3:0] PRODUCT  = 4'd3;
  localparam logic [3:0] ALPHA    = 4'd4;
  localparam logic [3:0] NEWTON   = 4'd5;
  localparam logic [3:0] GAIN     = 4'd6;
  localparam logic [3:0] COVAR    = 4'd7;
  localparam logic [3:0] COEF     = 4'd8;
  localparam logic [3:0] DRAIN    = 4'd9;

  // =========================================================================
  // Address generation
  // =========================================================================

  function automatic logic [6:0] upper_offset(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    return 7'(r * TAPS - r * (r - 1) / 2 + (c - r));
  endfunction

  logic [6:0] base;

  assign base = 7'(int'(update_source) * WORDS);

  // =========================================================================
  // Phase counters
  // =========================================================================

  logic [3:0] phase;
  logic [2:0] row;
  logic [2:0] column;
  logic       part;
  logic [1:0] term;
  logic [3:0] count;
  logic [4:0] wait_count;

  logic       diagonal;
  logic       lower;
  logic [2:0] low_index;
  logic [2:0] high_index;
  logic [1:0] last_term;

  assign diagonal   = (row == column);
  assign lower      = (row > column);
  assign low_index  = lower ? column : row;
  assign high_index = lower ? row : column;

  always_comb begin
    case (phase)
      PRODUCT: last_term = diagonal ? 2'd0 : 2'd1;
      COVAR:   last_term = diagonal ? 2'd1 : 2'd3;
      default: last_term = 2'd3;
    endcase
  end

  // The last alpha operation, the Newton operations and the first gain
  // operation wait for results still in the MAC pipeline. The process noise
  // goes into the wait after alpha, two cycles after its last operation so
  // that it does not meet the mantissa at the output shift.
  localparam int COVAR_GAP = (T2 < 7) ? 7 : T2;

  logic last_alpha_ready;
  logic noise_issue;
  logic newton_issue;
  logic gain_issue;

  assign last_alpha_ready = (count != 4'(T2 - 1)) || (wait_count >= 5'd6);
  assign noise_issue      = (phase == NEWTON) && (count == 4'd0) && (wait_count == 5'd1);
  assign newton_issue     = (wait_count == 5'd8);
  assign gain_issue       = (wait_count >= 5'd8) && (count != 4'(T2));

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= SCAN;
            row           <= '0;
            update_source <= source;
          end
        end

        SCAN: begin
          row <= row + 3'd1;
          if (row == 3'(TAPS - 1)) begin
            phase  <= PRODUCT;
            row    <= '0;
            column <= '0;
            part   <= 1'b0;
            term   <= '0;
          end
        end

        PRODUCT: begin
          if (term != last_term) begin
            term <= term + 2'd1;
          end else begin
            term <= '0;
            if (column != 3'(TAPS - 1)) begin
              column <= column + 3'd1;
            end else begin
              column <= '0;
              part   <= ~part;
              if (part) begin
                row <= row + 3'd1;
                if (row == 3'(TAPS - 1)) begin
                  phase      <= ALPHA;
                  count      <= '0;
                  wait_count <= '0;
                end
              end
            end
          end
        end

        ALPHA: begin
          wait_count <= wait_count + 5'd1;
          if (last_alpha_ready) begin
            count <= count + 4'd1;
            if (count == 4'(T2 - 1)) begin
              phase      <= NEWTON;
              count      <= '0;
              wait_count <= '0;
            end
          end
        end

        // Each Newton operation waits for the previous result
        NEWTON: begin
          wait_count <= newton_issue ? 5'd2 : wait_count + 5'd1;
          if (newton_issue) begin
            count <= count + 4'd1;
            if (count == 4'd3) begin
              phase <= GAIN;
              count <= '0;
            end
          end
        end

        GAIN: begin
          wait_count <= wait_count + 5'd1;
          if (gain_issue)
            count <= count + 4'd1;
          if (wait_count == 5'(7 + COVAR_GAP)) begin
            phase  <= COVAR;
            row    <= '0;
            column <= '0;
            term   <= '0;
          end
        end

        COVAR: begin
          if (term != last_term) begin
            term <= term + 2'd1;
          end else begin
            term <= '0;
            if (column != 3'(TAPS - 1)) begin
              column <= column + 3'd1;
            end else begin
              row    <= row + 3'd1;
              column <= row + 3'd1;
              if (row == 3'(TAPS - 1)) begin
                phase <= COEF;
                row   <= '0;
              end
            end
          end
        end

        COEF: begin
          term <= term + 2'd1;
          if (term == 2'd3) begin
            row <= row + 3'd1;
            if (row == 3'(TAPS - 1)) begin
              phase      <= DRAIN;
              wait_count <= '0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd10)
            phase <= IDLE;
        end

        default: phase <= IDLE;
      endcase
    end
  end

  assign busy = (phase != IDLE);
  assign done = (phase == DRAIN) && (wait_count == 5'd10);

  // =========================================================================
  // SRAM reads
  // =========================================================================

  always_comb begin
    read_valid      = 1'b0;
    read_address    = base + upper_offset(row, row);
    read_diagonal   = 1'b1;
    read_scan       = 1'b0;
    read_scan_first = (row == 3'd0);
    read_scan_last  = (row == 3'(TAPS - 1));
    case (phase)
      SCAN: begin
        read_valid = 1'b1;
        read_scan  = 1'b1;
      end
      PRODUCT, COVAR: begin
        read_valid    = (term == 2'd0);
        read_address  = base + upper_offset(low_index, high_index);
        read_diagonal = diagonal;
      end
      COEF: begin
        read_valid    = (term == 2'd0);
        read_address  = base + 7'(COEF_0) + 7'(row);
        read_diagonal = 1'b0;
      end
      default: ;
    endcase
  end

  // =========================================================================
  // Operations
  // =========================================================================

  // Fields of one operation, issued three cycles after its SRAM read
  typedef struct packed {
    logic       valid;
    logic [2:0] a_select;
    logic [3:0] a_index;
    logic [2:0] b_select;
    logic [3:0] b_index;
    logic       negate;
    logic       first;
    logic       last;
    logic       alpha;
    logic [2:0] word_select;
    logic [2:0] word_shift_select;
    logic [2:0] out_select;
    logic [3:0] dest;
    logic [3:0] dest_index;
    logic [6:0] write_address;
  } operation_t;

  operation_t now;
  operation_t delay_1;
  operation_t delay_2;
  operation_t delay_3;

  logic [3:0] tap_re;
  logic [3:0] tap_im;
  logic [3:0] column_re;
  logic [3:0] column_im;

  assign tap_re    = {row, 1'b0};
  assign tap_im    = {row, 1'b1};
  assign column_re = {column, 1'b0};
  assign column_im = {column, 1'b1};

  always_comb begin
    now                   = '0;
    now.write_address     = base + upper_offset(low_index, high_index);
    case (phase)
      // T = 2 - M Y, then Y = Y T, twice
      NEWTON: begin
        now.valid             = newton_issue | noise_issue;
        now.first             = 1'b1;
        now.last              = 1'b1;
        now.out_select        = OS_30;
        if (noise_issue) begin
          now.a_select          = A_ZERO;
          now.word_select       = W_Q;
          now.word_shift_select = WS_QW;
          now.out_select        = OS_QW;
          now.dest              = D_QW;
        end else if (count[0]) begin
          now.a_select = A_RECIP;
          now.b_select = B_CORR;
          now.dest     = D_RECIP;
        end else begin
          now.a_select          = A_MANTISSA;
          now.b_select          = B_RECIP;
          now.negate            = 1'b1;
          now.word_select       = W_ONE;
          now.word_shift_select = WS_NEWTON;
          now.dest              = D_CORR;
        end
      end

      // u = P x, a column at a time for each part of each row
      PRODUCT: begin
        now.valid      = 1'b1;
        now.a_select   = (term == 2'd0) ? A_WORD_RE : A_WORD_IM;
        now.b_select   = B_X;
        now.b_index    = ((term == 2'd0) ^ part) ? column_re : column_im;
        now.negate     = (term == 2'd1) & (part ? lower : ~lower);
        now.first      = (column == 3'd0) & (term == 2'd0);
        now.last       = (column == 3'(TAPS - 1)) & (term == last_term);
        now.out_select = OS_U;
        now.dest       = D_U;
        now.dest_index = {row, part};
      end

      // alpha = R + x^H u
      ALPHA: begin
        now.valid             = last_alpha_ready;
        now.a_select          = A_U;
        now.a_index           = count;
        now.b_select          = B_X;
        now.b_index           = count;
        now.first             = (count == 4'd0);
        now.last              = (count == 4'(T2 - 1));
        now.alpha             = (count == 4'(T2 - 1));
        now.word_select       = (count == 4'd0) ? W_R : W_NONE;
        now.word_shift_select = WS_R;
      end

      // k = u r
      GAIN: begin
        now.valid      = gain_issue;
        now.a_select   = A_U;
        now.a_index    = count;
        now.b_select   = B_RECIP;
        now.first      = 1'b1;
        now.last       = 1'b1;
        now.out_select = OS_30;
        now.dest       = D_GAIN;
        now.dest_index = count;
      end

      // P - k u^H + Q I, real part then imaginary part of each entry
      COVAR: begin
        now.valid      = 1'b1;
        now.b_select   = B_U;
        now.out_select = OS_SCALE;
        now.dest_index = {1'b0, row};
        case (term)
          2'd0: begin
            now.a_select          = A_GAIN;
            now.a_index           = tap_re;
            now.b_index           = column_re;
            now.negate            = 1'b1;
            now.first             = 1'b1;
            now.word_select       = W_WORD_RE;
            now.word_shift_select = WS_P;
          end
          2'd1: begin
            now.a_select          = A_GAIN;
            now.a_index           = tap_im;
            now.b_index           = column_im;
            now.negate            = 1'b1;
            now.last              = 1'b1;
            now.word_select       = diagonal ? W_QW : W_NONE;
            now.word_shift_select = WS_SCALE;
            now.dest              = diagonal ? D_P_DIAG : D_P_RE;
          end
          2'd2: begin
            now.a_select          = A_GAIN;
            now.a_index           = tap_im;
            now.b_index           = column_re;
            now.negate            = 1'b1;
            now.first             = 1'b1;
            now.word_select       = W_WORD_IM;
            now.word_shift_select = WS_P;
          end
          default: begin
            now.a_select          = A_GAIN;
            now.a_index           = tap_re;
            now.b_index           = column_im;
            now.last              = 1'b1;
            now.dest              = D_P_IM;
          end
        endcase
      end

      // c + k e*
      COEF: begin
        now.valid             = 1'b1;
        now.a_select          = A_GAIN;
        now.a_index           = (term == 2'd0 || term == 2'd3) ? tap_re : tap_im;
        now.b_select          = B_RESIDUAL;
        now.b_index           = {3'b0, term[0]};
        now.negate            = (term == 2'd3);
        now.first             = ~term[0];
        now.last              = term[0];
        now.word_select       = (term == 2'd0) ? W_WORD_RE : (term == 2'd2) ? W_WORD_IM : W_NONE;
        now.word_shift_select = WS_C;
        now.out_select        = OS_C;
        now.dest              = (term == 2'd1) ? D_C_RE : (term == 2'd3) ? D_C_IM : D_NONE;
        now.dest_index        = {1'b0, row};
        now.write_address     = base + 7'(COEF_0) + 7'(row);
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      delay_1.valid <= 1'b0;
      delay_2.valid <= 1'b0;
      delay_3.valid <= 1'b0;
    end else begin
      delay_1.valid <= now.valid;
      delay_2.valid <= delay_1.valid;
      delay_3.valid <= delay_2.valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_1[$bits(operation_t)-2:0] <= now[$bits(operation_t)-2:0];
    delay_2[$bits(operation_t)-2:0] <= delay_1[$bits(operation_t)-2:0];
    delay_3[$bits(operation_t)-2:0] <= delay_2[$bits(operation_t)-2:0];
  end

  // Operand selects, decoded from the second delay stage into one-hot
  // form, in one copy for each half of the operand. Operand A picks u
  // entries, gain entries, the word's real and imaginary part, mantissa and
  // reciprocal. Operand B picks regressor parts, u entries, reciprocal,
  // correction and the residual's real and imaginary part.
  localparam int PICKS = 2 * T2 + 4;
  localparam int INDEX = $clog2(T2);

  logic [PICKS-1:0] a_pick_next;
  logic [PICKS-1:0] a_pick_low;
  logic [PICKS-1:0] a_pick_high;
  logic [PICKS-1:0] b_pick_next;
  logic [PICKS-1:0] b_pick_low;
  logic [PICKS-1:0] b_pick_high;

  always_comb begin
    for (int p = 0; p < T2; p++) begin
      a_pick_next[p]      = (delay_2.a_select == A_U) && (delay_2.a_index[INDEX-1:0] == INDEX'(p));
      a_pick_next[T2 + p] = (delay_2.a_select == A_GAIN) && (delay_2.a_index[INDEX-1:0] == INDEX'(p));
      b_pick_next[p]      = (delay_2.b_select == B_X) && (delay_2.b_index == 4'(p));
      b_pick_next[T2 + p] = (delay_2.b_select == B_U) && (delay_2.b_index[INDEX-1:0] == INDEX'(p));
    end
    a_pick_next[2*T2]     = (delay_2.a_select == A_WORD_RE);
    a_pick_next[2*T2 + 1] = (delay_2.a_select == A_WORD_IM);
    a_pick_next[2*T2 + 2] = (delay_2.a_select == A_MANTISSA);
    a_pick_next[2*T2 + 3] = (delay_2.a_select == A_RECIP);
    b_pick_next[2*T2]     = (delay_2.b_select == B_RECIP);
    b_pick_next[2*T2 + 1] = (delay_2.b_select == B_CORR);
    b_pick_next[2*T2 + 2] = (delay_2.b_select == B_RESIDUAL) && !delay_2.b_index[0];
    b_pick_next[2*T2 + 3] = (delay_2.b_select == B_RESIDUAL) && delay_2.b_index[0];
  end

  (* keep *) always_ff @(posedge clk) a_pick_low  <= a_pick_next;
  (* keep *) always_ff @(posedge clk) a_pick_high <= a_pick_next;
  (* keep *) always_ff @(posedge clk) b_pick_low  <= b_pick_next;
  (* keep *) always_ff @(posedge clk) b_pick_high <= b_pick_next;

  assign op_a_pick_low        = a_pick_low;
  assign op_a_pick_high       = a_pick_high;
  assign op_b_pick_low        = b_pick_low;
  assign op_b_pick_high       = b_pick_high;
  assign op_valid             = delay_3.valid;
  assign op_negate            = delay_3.negate;
  assign op_first             = delay_3.first;
  assign op_last              = delay_3.last;
  assign op_alpha             = delay_3.alpha;
  assign op_word_select       = delay_3.word_select;
  assign op_word_shift_select = delay_3.word_shift_select;
  assign op_out_select        = delay_3.out_select;
  assign op_dest              = delay_3.dest;
  assign op_dest_index        = delay_3.dest_index;
  assign op_write_address     = delay_3.write_address;

endmodule
