// ===========================================================================
// tb_tx_capture.sv : unit bench of reset tree and transmit capture
// ===========================================================================

module tb_tx_capture;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_cfg;
  logic         scan_en = 1'b0;

  logic         rst_tx;
  logic         tx_accept;
  logic [127:0] tx_sample;
  logic [31:0]  cfg_delay;
  logic [7:0]   cfg_frame_delay;
  logic [31:0]  cfg_fcw1;
  logic [31:0]  cfg_fcw2;
  logic [15:0]  cfg_shift;
  logic [31:0]  cfg_trk_r;
  logic [31:0]  cfg_trk_q;
  logic [31:0]  cfg_trk_p0;
  logic         cfg_trk_enable;
  logic         trk_init_cmd;
  logic         rdbk_req;
  logic         rdbk_status;
  logic [1:0]   rdbk_source;
  logic [7:0]   rdbk_tag;
  logic [15:0]  cnt_tx_dropped;

  always #5 clk = ~clk;

  pimc_reset_tree u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_tx              (rst_tx),
    .rst_history         (),
    .rst_sequencer       (),
    .rst_kernel          (),
    .rst_nco             (),
    .rst_rotator         (),
    .rst_filter          (),
    .rst_output          (),
    .rst_tracker         (),
    .rst_tracker_release ()
  );

  pimc_tx_capture dut (
    .clk             (clk),
    .rst             (rst_tx),
    .scan_en         (scan_en),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_cfg          (tx_cfg),
    .tx_accept       (tx_accept),
    .tx_sample       (tx_sample),
    .cfg_delay       (cfg_delay),
    .cfg_frame_delay (cfg_frame_delay),
    .cfg_fcw1        (cfg_fcw1),
    .cfg_fcw2        (cfg_fcw2),
    .cfg_shift       (cfg_shift),
    .cfg_trk_r       (cfg_trk_r),
    .cfg_trk_q       (cfg_trk_q),
    .cfg_trk_p0      (cfg_trk_p0),
    .cfg_trk_enable  (cfg_trk_enable),
    .trk_init_cmd    (trk_init_cmd),
    .rdbk_req        (rdbk_req),
    .rdbk_status     (rdbk_status),
    .rdbk_source     (rdbk_source),
    .rdbk_tag        (rdbk_tag),
    .cnt_tx_dropped  (cnt_tx_dropped)
  );

  // =========================================================================
  // Bench model
  // =========================================================================

  // Pins as sampled at each edge, and the state after each edge
  localparam int EDGES = 6000;

  logic         pin_rst_n [EDGES];
  logic         pin_valid [EDGES];
  logic         pin_cfg   [EDGES];
  logic [127:0] pin_data  [EDGES];

  logic [31:0]  m_reg [12];
  logic         m_init;
  int           m_dropped;
  int           m_last_accept;
  bit           m_known;
  int           edge_count = -1;
  int           errors = 0;
  int           first_accept_after_reset = -1;
  int           release_edge = -1;

  function automatic logic [31:0] reset_value(int address);
    case (address)
      7       : return 32'h0000_5555;
      8       : return 32'h0000_0100;
      10      : return 32'h1000_0000;
      default : return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int address);
    case (address)
      0, 1, 2, 3, 4 : return 32'h0000_00FF;
      7             : return 32'h0000_FFFF;
      8, 9, 10      : return 32'h7FFF_FFFF;
      11            : return 32'h0000_0001;
      default       : return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Word in the pin register during cycle c, if the port took it
  function automatic bit taken(int c);
    return c >= 3 && pin_valid[c] && pin_rst_n[c - 3] === 1'b1;
  endfunction

  function automatic bit expect_accept(int c);
    return taken(c) && !pin_cfg[c] && (m_last_accept < 0 || c - m_last_accept > 3);
  endfunction

  task automatic check(string name, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 20)
        $display("cycle %0d: %s is %h, expected %h", edge_count, name, actual, expected);
    end
  endtask

  // Model update at edge c from the state of cycle c - 1, then the checks
  // of cycle c
  always @(posedge clk) begin
    int c;
    edge_count++;
    c = edge_count;
    pin_rst_n[c] = rst_n;
    pin_valid[c] = tx_valid;
    pin_cfg[c]   = tx_cfg;
    pin_data[c]  = tx_data;

    if (c >= 3 && pin_rst_n[c - 3] === 1'b0) begin
      m_known       = 1;
      for (int a = 0; a < 12; a++)
        m_reg[a] = reset_value(a);
      m_init        = 0;
      m_dropped     = 0;
      m_last_accept = -1;
    end
    else if (m_known) begin
      int p;
      p = c - 1;
      m_init = 0;
      if (taken(p) && pin_cfg[p] && pin_data[p][3:0] == 4'd1) begin
        int address;
        address = int'(pin_data[p][15:8]);
        if (address < 12)
          m_reg[address] = pin_data[p][63:32] & field_mask(address);
        if (address == 11 && pin_data[p][33])
          m_init = 1;
      end
      if (taken(p) && !pin_cfg[p]) begin
        if (m_last_accept < 0 || p - m_last_accept > 3)
          m_last_accept = p;
        else if (m_dropped < 65535)
          m_dropped++;
      end
    end
  end

  always @(negedge clk) begin
    int c;
    c = edge_count;
    if (m_known) begin
      check("tx_accept", tx_accept, expect_accept(c));
      if (expect_accept(c))
        check("tx_sample", tx_sample, pin_data[c]);
      check("cfg_delay", cfg_delay, {m_reg[3][7:0], m_reg[2][7:0], m_reg[1][7:0], m_reg[0][7:0]});
      check("cfg_frame_delay", cfg_frame_delay, m_reg[4][7:0]);
      check("cfg_fcw1", cfg_fcw1, m_reg[5]);
      check("cfg_fcw2", cfg_fcw2, m_reg[6]);
      check("cfg_shift", cfg_shift, m_reg[7][15:0]);
      check("cfg_trk_r", cfg_trk_r, m_reg[8]);
      check("cfg_trk_q", cfg_trk_q, m_reg[9]);
      check("cfg_trk_p0", cfg_trk_p0, m_reg[10]);
      check("cfg_trk_enable", cfg_trk_enable, m_reg[11][0]);
      check("trk_init_cmd", trk_init_cmd, m_init);
      check("cnt_tx_dropped", cnt_tx_dropped, m_dropped);
      check("rdbk_req", rdbk_req, taken(c) && pin_cfg[c] && pin_data[c][3:1] == 3'b001);
      if (rdbk_req) begin
        check("rdbk_status", rdbk_status, pin_data[c][3:0] == 4'd3);
        check("rdbk_source", rdbk_source, pin_data[c][9:8]);
        check("rdbk_tag", rdbk_tag, pin_data[c][23:16]);
      end
    end
    if (tx_accept && first_accept_after_reset < 0 && release_edge >= 0)
      first_accept_after_reset = c;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Drive the pins for the next edge
  task automatic drive(logic valid, logic cfg, logic [127:0] data);
    @(negedge clk);
    tx_valid = valid;
    tx_cfg   = cfg;
    tx_data  = data;
  endtask

  function automatic logic [127:0] config_word(logic [3:0] opcode, logic [7:0] address, logic [7:0] tag, logic [31:0] data);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[3:0]   = opcode;
    word[15:8]  = address;
    word[23:16] = tag;
    word[63:32] = data;
    return word;
  endfunction

  task automatic random_traffic(int cycles, int density);
    for (int i = 0; i < cycles; i++) begin
      logic [127:0] word;
      int pick;
      pick = $urandom_range(99);
      word = {$urandom, $urandom, $urandom, $urandom};
      if (pick < density)
        drive(1'b1, 1'b0, word);
      else if (pick < density + 15)
        drive(1'b1, 1'b1, config_word(4'($urandom_range(4)), 8'($urandom_range(13)), 8'($urandom), $urandom));
      else
        drive($urandom_range(1) == 1, 1'b1, config_word(4'($urandom_range(15)), 8'($urandom), 8'($urandom), $urandom));
    end
  endtask

  initial begin
    rst_n    = 1'b0;
    tx_valid = 1'b1;
    tx_cfg   = 1'b0;
    tx_data  = '0;

    // Sample words in every cycle through reset; the first taken is the one
    // at edge t_r + 3
    repeat (20) drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    @(negedge clk);
    rst_n = 1'b1;
    tx_valid = 1'b1;
    release_edge = edge_count + 1;
    repeat (12) drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    if (first_accept_after_reset != release_edge + 3) begin
      errors++;
      $display("first accepted word at edge %0d, expected %0d", first_accept_after_reset, release_edge + 3);
    end

    // Gaps of 1 to 5 cycles between sample words
    for (int gap = 1; gap <= 5; gap++) begin
      repeat (3) begin
        drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
        repeat (gap - 1) drive(1'b0, 1'b0, '0);
      end
    end

    // Every register, then a write to an unlisted address
    for (int a = 0; a < 12; a++)
      drive(1'b1, 1'b1, config_word(4'd1, 8'(a), 8'h00, $urandom));
    drive(1'b1, 1'b1, config_word(4'd1, 8'h0C, 8'h00, 32'hFFFF_FFFF));
    drive(1'b1, 1'b1, config_word(4'd1, 8'h0B, 8'h00, 32'h0000_0003));
    drive(1'b1, 1'b1, config_word(4'd1, 8'h0B, 8'h00, 32'h0000_0002));
    drive(1'b1, 1'b1, config_word(4'd2, 8'h03, 8'h5A, 32'h0));
    drive(1'b1, 1'b1, config_word(4'd3, 8'h00, 8'hA5, 32'h0));

    // Random traffic with resets in mid-traffic, each of minimum length
    for (int round = 0; round < 8; round++) begin
      random_traffic(400, 30 + 10 * round);
      @(negedge clk);
      rst_n = 1'b0;
      random_traffic(16, 40);
      @(negedge clk);
      rst_n = 1'b1;
    end
    random_traffic(300, 50);

    repeat (4) @(negedge clk);
    if (errors == 0)
      $display("TX_CAPTURE PASS");
    else
      $display("TX_CAPTURE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
