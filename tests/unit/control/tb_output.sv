// ===========================================================================
// tb_output.sv : unit bench of subtraction, readback and output port
// ===========================================================================

module tb_output;

  localparam int TAPS = 4;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 scan_en = 1'b0;
  logic                 rst_output;
  logic [63:0]          rx_data;
  logic                 rx_valid;
  logic                 frame_head;
  logic [35:0]          est [4];
  logic                 frame_done;
  logic [4*TAPS*24-1:0] bank;
  logic                 rdbk_req;
  logic                 rdbk_status;
  logic [1:0]           rdbk_source;
  logic [7:0]           rdbk_tag;
  logic [15:0]          cnt_tx_dropped;
  logic [15:0]          cnt_frame_overlap;
  logic [15:0]          cnt_abandoned;
  logic [15:0]          cnt_updates;
  logic [15:0]          recursion_cycles;
  logic                 res_valid;
  logic                 res_paired;
  logic [39:0]          res_e0;
  logic [39:0]          res_e1;
  logic [63:0]          out_data;
  logic                 out_valid;
  logic                 out_rdbk;

  always #5 clk = ~clk;

  pimc_reset_tree u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_tx              (),
    .rst_history         (),
    .rst_sequencer       (),
    .rst_kernel          (),
    .rst_nco             (),
    .rst_rotator         (),
    .rst_filter          (),
    .rst_output          (rst_output),
    .rst_tracker         (),
    .rst_tracker_release ()
  );

  pimc_output #(
    .TAPS (TAPS)
  ) dut (
    .clk               (clk),
    .rst               (rst_output),
    .scan_en           (scan_en),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .frame_head       (frame_head),
    .est0              (est[0]),
    .est1              (est[1]),
    .est2              (est[2]),
    .est3              (est[3]),
    .frame_done        (frame_done),
    .bank              (bank),
    .rdbk_req          (rdbk_req),
    .rdbk_status       (rdbk_status),
    .rdbk_source       (rdbk_source),
    .rdbk_tag          (rdbk_tag),
    .cnt_tx_dropped    (cnt_tx_dropped),
    .cnt_frame_overlap (cnt_frame_overlap),
    .cnt_abandoned     (cnt_abandoned),
    .cnt_updates       (cnt_updates),
    .recursion_cycles  (recursion_cycles),
    .res_valid         (res_valid),
    .res_paired        (res_paired),
    .res_e0            (res_e0),
    .res_e1            (res_e1),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_rdbk          (out_rdbk)
  );

  // =========================================================================
  // Bench model
  // =========================================================================

  typedef struct {
    logic                 rx_taken;
    logic [63:0]          rx_word;
    logic                 frame_done;
    logic [35:0]          est [4];
    logic [4*TAPS*24-1:0] bank;
    logic                 request;
    logic                 status;
    logic [1:0]           source;
    logic [7:0]           tag;
    logic [15:0]          external [5];
    logic                 reset;
  } cycle_t;

  cycle_t      now;
  cycle_t      previous;
  logic [63:0] queue [$];
  logic [63:0] m_data;
  logic        m_valid;
  logic        m_rdbk;
  int          m_rx_unpaired;
  int          m_frame_unpaired;
  int          m_rdbk_dropped;
  logic        starts [$];
  logic        rx_pin_valid;
  logic [63:0] rx_pin_data;
  bit          known = 0;
  int          edge_count = -1;
  int          errors = 0;
  int          checks = 0;
  int          samples_out = 0;
  int          readback_out = 0;
  int          dropped_total = 0;
  int          sample_waits = 0;

  always @(posedge clk) begin
    edge_count++;
    rx_pin_valid = rx_valid;
    rx_pin_data  = rx_data;
  end

  task automatic check(string name, logic [127:0] actual, logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors < 20)
        $display("cycle %0d: %s is %h, expected %h", edge_count, name, actual, expected);
    end
  endtask

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic int signed_part(logic [35:0] value, int part);
    return part == 0 ? int'(signed'(value[17:0])) : int'(signed'(value[35:18]));
  endfunction

  function automatic int residual(cycle_t c, int antenna, int part);
    int r;
    r = int'(signed'(c.rx_word[32*antenna + 16*part +: 16]));
    if (!c.frame_done)
      return 4 * r;
    return 4 * r - signed_part(c.est[2*antenna], part) - signed_part(c.est[2*antenna+1], part);
  endfunction

  function automatic logic [15:0] narrow(int value);
    int rounded;
    rounded = (value >= 0) ? (value + 2) >>> 2 : (value + 1) >>> 2;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic logic [63:0] corrected(cycle_t c);
    logic [63:0] word;
    for (int a = 0; a < 2; a++)
      for (int p = 0; p < 2; p++)
        word[32*a + 16*p +: 16] = narrow(residual(c, a, p));
    return word;
  endfunction

  function automatic logic [63:0] readback_word(cycle_t c, int index);
    logic [63:0] word;
    word = '0;
    word[63:56] = c.tag;
    word[51:48] = 4'(index);
    if (c.status) begin
      word[55:52] = 4'd2;
      case (index)
        0 : word[47:0] = {16'(m_frame_unpaired), 16'(m_rx_unpaired), c.external[0]};
        1 : word[47:0] = {c.external[2], 16'(m_rdbk_dropped), c.external[1]};
        2 : word[47:0] = {16'd0, c.external[4], c.external[3]};
        default : ;
      endcase
    end
    else begin
      logic [23:0] coefficient;
      coefficient = c.bank[TAPS*24*c.source + 24*index +: 24];
      word[55:52] = 4'd1;
      word[15:0]  = {{4{coefficient[11]}}, coefficient[11:0]};
      word[31:16] = {{4{coefficient[23]}}, coefficient[23:12]};
      word[33:32] = c.source;
    end
    return word;
  endfunction

  // Edge update from the cycle previous, then the checks of this cycle
  always @(negedge clk) begin
    #1;
    previous = now;
    if (previous.reset) begin
      known            = 1;
      queue.delete();
      m_data           = '0;
      m_valid          = 0;
      m_rdbk           = 0;
      m_rx_unpaired    = 0;
      m_frame_unpaired = 0;
      m_rdbk_dropped   = 0;
    end
    else if (known) begin
      int words;
      int length;
      logic [63:0] fresh [$];
      fresh.delete();
      words  = previous.status ? 3 : TAPS;
      length = queue.size();
      if (previous.request && length + words <= 8)
        for (int i = 0; i < words; i++)
          fresh.push_back(readback_word(previous, i));
      if (previous.rx_taken) begin
        m_data  = corrected(previous);
        m_valid = 1;
        m_rdbk  = 0;
        if (queue.size() > 0)
          sample_waits++;
      end
      else if (queue.size() > 0) begin
        m_data  = queue.pop_front();
        m_valid = 1;
        m_rdbk  = 1;
      end
      else begin
        m_valid = 0;
        m_rdbk  = 0;
      end
      foreach (fresh[i])
        queue.push_back(fresh[i]);
      if (previous.request && length + words > 8) begin
        m_rdbk_dropped = saturate16(m_rdbk_dropped + 1);
        dropped_total++;
      end
      if (previous.rx_taken && !previous.frame_done)
        m_rx_unpaired = saturate16(m_rx_unpaired + 1);
      if (previous.frame_done && !previous.rx_taken)
        m_frame_unpaired = saturate16(m_frame_unpaired + 1);
    end

    now.reset      = rst_output;
    now.rx_taken   = rx_pin_valid && !previous.reset;
    now.rx_word    = rx_pin_data;
    now.frame_done = frame_done;
    now.est        = est;
    now.bank       = bank;
    now.request    = rdbk_req;
    now.status     = rdbk_status;
    now.source     = rdbk_source;
    now.tag        = rdbk_tag;
    now.external   = '{cnt_tx_dropped, cnt_frame_overlap, cnt_abandoned, cnt_updates, recursion_cycles};

    if (known) begin
      check("out_valid", out_valid, m_valid);
      check("out_rdbk", out_rdbk, m_rdbk);
      check("out_data", out_data, m_data);
      check("res_valid", res_valid, now.frame_done);
      check("res_paired", res_paired, now.frame_done && now.rx_taken);
      if (now.frame_done) begin
        check("res_e0", res_e0, {20'(residual(now, 0, 1)), 20'(residual(now, 0, 0))});
        check("res_e1", res_e1, {20'(residual(now, 1, 1)), 20'(residual(now, 1, 0))});
      end
      if (m_valid && !m_rdbk)
        samples_out++;
      if (m_rdbk)
        readback_out++;
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  function automatic logic [35:0] random_estimate(int scale);
    int re;
    int im;
    re = $urandom_range(2 * scale) - scale;
    im = $urandom_range(2 * scale) - scale;
    return {18'(im), 18'(re)};
  endfunction

  // Inputs of the coming cycle, and the receive pins for the next edge
  task automatic advance(int rx_percent, int frame_percent, int request_percent, int scale);
    @(negedge clk);
    rx_valid = ($urandom_range(99) < rx_percent);
    rx_data  = {$urandom, $urandom};
    if (scale > 32767) begin
      rx_data[15:0]  = $urandom_range(1) ? 16'h7FFF : 16'h8000;
      rx_data[47:32] = $urandom_range(1) ? 16'h7FFF : 16'h8000;
    end
    for (int s = 0; s < 4; s++)
      est[s] = random_estimate(scale > 131071 ? 131071 : scale);
    frame_head = ($urandom_range(99) < frame_percent) && !(starts[$] || starts[$-1] || starts[$-2]);
    starts.push_back(frame_head);
    frame_done = starts[$-12];
    if (rst_output)
      foreach (starts[i])
        starts[i] = 1'b0;
    if ($urandom_range(15) == 0)
      bank = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rdbk_req    = ($urandom_range(99) < request_percent);
    rdbk_status = $urandom_range(1);
    rdbk_source = 2'($urandom);
    rdbk_tag    = 8'($urandom);
    if ($urandom_range(7) == 0) begin
      cnt_tx_dropped    = 16'($urandom);
      cnt_frame_overlap = 16'($urandom);
      cnt_abandoned     = 16'($urandom);
      cnt_updates       = 16'($urandom);
      recursion_cycles  = 16'($urandom);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (20) starts.push_back(1'b0);
    repeat (20) advance(50, 50, 30, 1000);
    rst_n = 1'b1;

    // Paired samples, readback in the gaps, then back-to-back requests
    repeat (2000) advance(25, 25, 5, 200000);
    repeat (2000) advance(90, 25, 40, 4000);
    repeat (400) advance(0, 0, 60, 100);
    repeat (400) advance(20, 10, 0, 100);

    // Extremes for rounding and saturation
    repeat (2000) advance(60, 50, 10, 131072);
    repeat (2000) advance(60, 50, 10, 40000);

    // Resets in mid-traffic, each of minimum length
    repeat (6) begin
      repeat (500) advance(50, 25, 20, 20000);
      rst_n = 1'b0;
      repeat (16) advance(50, 25, 20, 20000);
      rst_n = 1'b1;
    end
    repeat (300) advance(30, 25, 10, 20000);

    if (errors == 0 && dropped_total > 0 && readback_out > 1000 && sample_waits > 0)
      $display("OUTPUT PASS: %0d samples, %0d readback words, %0d requests dropped, %0d checks",
               samples_out, readback_out, dropped_total, checks);
    else
      $display("OUTPUT FAIL: %0d errors, %0d dropped, %0d readback, %0d waits",
               errors, dropped_total, readback_out, sample_waits);
    $finish;
  end

endmodule
