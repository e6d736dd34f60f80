// ===========================================================================
// pimc_output.sv : subtraction, readback queue and output port
// ===========================================================================

module pimc_output #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [63:0]          rx_data,
  input  logic                 rx_valid,

  input  logic                 frame_head,
  input  logic [35:0]          est0,
  input  logic [35:0]          est1,
  input  logic [35:0]          est2,
  input  logic [35:0]          est3,
  input  logic                 frame_done,
  input  logic [4*TAPS*24-1:0] bank,

  input  logic                 rdbk_req,
  input  logic                 rdbk_status,
  input  logic [1:0]           rdbk_source,
  input  logic [7:0]           rdbk_tag,

  input  logic [15:0]          cnt_tx_dropped,
  input  logic [15:0]          cnt_frame_overlap,
  input  logic [15:0]          cnt_abandoned,
  input  logic [15:0]          cnt_updates,
  input  logic [15:0]          recursion_cycles,

  output logic                 res_valid,
  output logic                 res_paired,
  output logic [39:0]          res_e0,
  output logic [39:0]          res_e1,

  output logic [63:0]          out_data,
  output logic                 out_valid,
  output logic                 out_rdbk
);

  localparam int DEPTH = 8;
  localparam int WORDS = (TAPS > 3) ? TAPS : 3;
  localparam int PICK  = $clog2(WORDS);

  // =========================================================================
  // Receive port registers
  // =========================================================================

  // Valid is cloned by consumer group: eight for the output data bytes and
  // one for the control logic. Each clone is a register of its own, so that
  // synthesis keeps it.
  logic [8:0]  rx_taken;
  logic [63:0] rx_word;

  always_ff @(posedge clk) begin
    rx_word <= rx_data;
  end

  for (genvar g = 0; g < 9; g++) begin : g_rx_valid
    (* keep *) logic taken;

    always_ff @(posedge clk) begin
      if (rst)
        taken <= 1'b0;
      else
        taken <= rx_valid;
    end

    assign rx_taken[g] = taken;
  end

  // =========================================================================
  // Subtract cycle token
  // =========================================================================

  // The token follows each frame from its first slot to the subtract cycle
  // h + 12. Its last stage gates the estimate sums and is cloned for every
  // group of three sum bits, because synthesis folds the gate into the
  // adder and the subtractor and loads the token up to six times per bit.
  logic [10:0]      frame_token;
  logic [3:0][18:0] subtract;

  always_ff @(posedge clk) begin
    if (rst)
      frame_token <= '0;
    else
      frame_token <= {frame_token[9:0], frame_head};
  end

  for (genvar part = 0; part < 4; part++) begin : g_subtract
    for (genvar g = 0; g < 7; g++) begin : g_group
      localparam int LOW   = 3 * g;
      localparam int WIDTH = (g == 6) ? 1 : 3;

      (* keep *) logic due;

      always_ff @(posedge clk) begin
        if (rst)
          due <= 1'b0;
        else
          due <= frame_token[10];
      end

      assign subtract[part][LOW +: WIDTH] = {WIDTH{due}};
    end
  end

  // =========================================================================
  // Subtraction
  // =========================================================================

  logic signed [18:0] sum0_re;
  logic signed [18:0] sum0_im;
  logic signed [18:0] sum1_re;
  logic signed [18:0] sum1_im;
  logic signed [19:0] e0_re;
  logic signed [19:0] e0_im;
  logic signed [19:0] e1_re;
  logic signed [19:0] e1_im;
  logic [63:0]        corrected;
  logic [15:0]        cnt_rx_unpaired;
  logic [15:0]        cnt_frame_unpaired;

  function automatic logic signed [18:0] add_estimates(input logic [17:0] first, input logic [17:0] second);
    return 19'(signed'(first)) + 19'(signed'(second));
  endfunction

  // Outside the subtract cycle the sum is masked to zero
  function automatic logic signed [19:0] residual(input logic [15:0] sample, input logic signed [18:0] sum, input logic [18:0] active);
    logic signed [19:0] scaled;
    logic signed [18:0] masked;
    scaled = {{2{sample[15]}}, sample, 2'b00};
    masked = sum & active;
    return scaled - 20'(masked);
  endfunction

  // Round half away from zero by 2 bits, then saturate to 16 bits
  function automatic logic [15:0] narrow(input logic signed [19:0] value);
    logic signed [19:0] rounded;
    rounded = (value + ((value < 0) ? 20'sd1 : 20'sd2)) >>> 2;
    if (rounded > 20'sd32767)
      return 16'h7FFF;
    else if (rounded < -20'sd32768)
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  assign sum0_re = add_estimates(est0[17:0],  est1[17:0]);
  assign sum0_im = add_estimates(est0[35:18], est1[35:18]);
  assign sum1_re = add_estimates(est2[17:0],  est3[17:0]);
  assign sum1_im = add_estimates(est2[35:18], est3[35:18]);

  assign e0_re = residual(rx_word[15:0],  sum0_re, subtract[0]);
  assign e0_im = residual(rx_word[31:16], sum0_im, subtract[1]);
  assign e1_re = residual(rx_word[47:32], sum1_re, subtract[2]);
  assign e1_im = residual(rx_word[63:48], sum1_im, subtract[3]);

  assign corrected = {narrow(e1_im), narrow(e1_re), narrow(e0_im), narrow(e0_re)};

  assign res_valid  = frame_done;
  assign res_paired = frame_done & rx_taken[8];
  assign res_e0     = {e0_im, e0_re};
  assign res_e1     = {e1_im, e1_re};

  pimc_event_counter u_rx_unpaired (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (rx_taken[8] & ~frame_done),
    .count    (cnt_rx_unpaired)
  );

  pimc_event_counter u_frame_unpaired (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (frame_done & ~rx_taken[8]),
    .count    (cnt_frame_unpaired)
  );

  // =========================================================================
  // Readback words
  // =========================================================================

  // A word keeps only the fields that vary: tag [59:52], kind [51]
  // (1 for status), index [50:48] and payload [47:0]
  logic [15:0]        cnt_rdbk_dropped;
  logic [TAPS*24-1:0] source_bank;
  logic [59:0]        response [WORDS];
  logic [3:0]         response_words;

  assign source_bank    = bank[TAPS*24*rdbk_source +: TAPS*24];
  assign response_words = rdbk_status ? 4'd3 : 4'(TAPS);

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      logic [47:0] payload;
      payload = '0;
      if (rdbk_status) begin
        case (k)
          0       : payload = {cnt_frame_unpaired, cnt_rx_unpaired, cnt_tx_dropped};
          1       : payload = {cnt_abandoned, cnt_rdbk_dropped, cnt_frame_overlap};
          2       : payload = {16'd0, recursion_cycles, cnt_updates};
          default : payload = '0;
        endcase
      end
      else if (k < TAPS) begin
        payload = {14'd0, rdbk_source,
                   {4{source_bank[24*k+23]}}, source_bank[24*k+12 +: 12],
                   {4{source_bank[24*k+11]}}, source_bank[24*k +: 12]};
      end
      response[k] = {rdbk_tag, rdbk_status, 3'(k), payload};
    end
  end

  // =========================================================================
  // Readback queue
  // =========================================================================

  logic        queue_clk;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  base;
  logic        fits;
  logic        push;
  logic        pop;
  logic [59:0] queue [DEPTH];

  assign fits = count + response_words <= 4'(DEPTH);
  assign push = rdbk_req & fits;
  assign pop  = ~rx_taken[8] && count != 4'd0;
  assign base = count - {3'd0, pop};

  pimc_event_counter u_rdbk_dropped (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (rdbk_req & ~fits),
    .count    (cnt_rdbk_dropped)
  );

  assign count_next = base + (push ? response_words : 4'd0);

  always_ff @(posedge clk) begin
    if (rst)
      count <= 4'd0;
    else
      count <= count_next;
  end

  pimc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  // The pop shifts every entry bit. Each slice of 10 bits takes it from a
  // register of its own, loaded with the pop of the next cycle, so that
  // neither the count nor the receive valid reaches the shift multiplexers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_push;
    logic [59:0] entry_next;
    logic [59:0] entry;

    assign entry_push = push && 4'(i) >= base && 4'(i) < base + response_words;

    if (i < DEPTH - 1) begin : g_shift
      for (genvar j = 0; j < 6; j++) begin : g_slice
        (* keep *) logic shift;

        always_ff @(posedge clk) begin
          if (rst)
            shift <= 1'b0;
          else
            shift <= ~rx_valid && count_next != 4'd0;
        end

        assign entry_next[10*j +: 10] = shift ? queue[i + 1][10*j +: 10] : entry[10*j +: 10];
      end
    end
    else begin : g_last
      assign entry_next = entry;
    end

    always_ff @(posedge queue_clk) begin
      if (entry_push)
        entry <= response[PICK'(4'(i) - base)];
      else
        entry <= entry_next;
    end

    assign queue[i] = entry;
  end

  // =========================================================================
  // Output port registers
  // =========================================================================

  logic        out_clk;
  logic [63:0] head;

  assign head = {queue[0][59:52], 2'b00, queue[0][51], ~queue[0][51], 1'b0, queue[0][50:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_rdbk  <= 1'b0;
    end
    else begin
      out_valid <= rx_taken[8] | pop;
      out_rdbk  <= pop;
    end
  end

  pimc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rx_taken[8] | pop | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int g = 0; g < 8; g++) begin
      if (rst)
        out_data[8*g +: 8] <= 8'h00;
      else if (rx_taken[g])
        out_data[8*g +: 8] <= corrected[8*g +: 8];
      else
        out_data[8*g +: 8] <= head[8*g +: 8];
    end
  end

endmodule
