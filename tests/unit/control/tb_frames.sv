// ===========================================================================
// tb_frames.sv : unit bench of sequencer and history
// ===========================================================================

module tb_frames;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_cfg;
  logic         scan_en = 1'b0;
  logic         trk_snap_req;
  logic [1:0]   trk_snap_src;
  logic         trk_commit_req;
  logic [1:0]   trk_commit_src;
  logic         trk_clear_req;

  logic         rst_tx;
  logic         rst_history;
  logic         rst_sequencer;
  logic         tx_accept;
  logic [127:0] tx_sample;
  logic [31:0]  cfg_delay;
  logic [7:0]   cfg_frame_delay;
  logic [7:0]   delay_lag = 8'd0;
  logic [15:0]  cfg_shift;
  logic [7:0]   wr_ptr;
  logic         rd0_en;
  logic [7:0]   rd0_addr_a;
  logic [7:0]   rd0_addr_b;
  logic         rd1_en;
  logic [7:0]   rd1_addr_a;
  logic [7:0]   rd1_addr_b;
  logic         frame_start;
  logic         frame_head;
  logic         frame_start_last;
  logic         hr_valid;
  logic [1:0]   hr_slot;
  logic [31:0]  hr_a;
  logic [31:0]  hr_b;
  logic [3:0]   hr_shift;
  logic         hr_snap;
  logic         hr_commit;
  logic         hr_clear;
  logic [15:0]  cnt_frame_overlap;

  always #5 clk = ~clk;

  pimc_reset_tree u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_tx              (rst_tx),
    .rst_history         (rst_history),
    .rst_sequencer       (rst_sequencer),
    .rst_kernel          (),
    .rst_nco             (),
    .rst_rotator         (),
    .rst_filter          (),
    .rst_output          (),
    .rst_tracker         (),
    .rst_tracker_release ()
  );

  pimc_tx_capture u_tx (
    .clk                  (clk),
    .rst                  (rst_tx),
    .scan_en              (scan_en),
    .tx_data              (tx_data),
    .tx_valid             (tx_valid),
    .tx_cfg               (tx_cfg),
    .tx_accept            (tx_accept),
    .tx_sample            (tx_sample),
    .cfg_delay            (cfg_delay),
    .cfg_frame_delay      (cfg_frame_delay),
    .cfg_fcw1             (),
    .cfg_fcw2             (),
    .cfg_shift            (cfg_shift),
    .cfg_trk_r            (),
    .cfg_trk_q            (),
    .cfg_trk_p0           (),
    .cfg_trk_enable       (),
    .trk_init_cmd         (),
    .rdbk_req             (),
    .rdbk_status          (),
    .rdbk_source          (),
    .rdbk_tag             (),
    .cnt_tx_dropped       ()
  );

  pimc_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst_sequencer),
    .scan_en              (scan_en),
    .tx_accept            (tx_accept),
    .wr_ptr               (wr_ptr),
    .cfg_delay            (cfg_delay),
    .cfg_frame_delay      (cfg_frame_delay),
    .cfg_shift            (cfg_shift),
    .trk_snap_req         (trk_snap_req),
    .trk_snap_src         (trk_snap_src),
    .trk_commit_req       (trk_commit_req),
    .trk_commit_src       (trk_commit_src),
    .trk_clear_req        (trk_clear_req),
    .frame_start          (frame_start),
    .frame_head           (frame_head),
    .rd0_en               (rd0_en),
    .rd0_addr_a           (rd0_addr_a),
    .rd0_addr_b           (rd0_addr_b),
    .rd1_en               (rd1_en),
    .rd1_addr_a           (rd1_addr_a),
    .rd1_addr_b           (rd1_addr_b),
    .hr_valid             (hr_valid),
    .hr_slot              (hr_slot),
    .hr_swap              (),
    .hr_shift             (hr_shift),
    .hr_snap              (hr_snap),
    .hr_commit            (hr_commit),
    .hr_clear             (hr_clear),
    .cnt_frame_overlap    (cnt_frame_overlap)
  );

  pimc_history u_history (
    .clk        (clk),
    .rst        (rst_history),
    .scan_en    (scan_en),
    .tx_accept  (tx_accept),
    .tx_sample  (tx_sample),
    .wr_ptr     (wr_ptr),
    .rd0_en     (rd0_en),
    .rd0_addr_a (rd0_addr_a),
    .rd0_addr_b (rd0_addr_b),
    .rd1_en     (rd1_en),
    .rd1_addr_a (rd1_addr_a),
    .rd1_addr_b (rd1_addr_b),
    .hr_a       (hr_a),
    .hr_b       (hr_b)
  );

  // =========================================================================
  // Bench model
  // =========================================================================

  localparam int EDGES = 40000;

  typedef struct {
    int          start;
    int          number;
    logic [31:0] delays;
    logic [15:0] shift;
    logic        snap;
    logic [1:0]  snap_src;
    logic        commit;
    logic [1:0]  commit_src;
    logic        clear;
  } frame_t;

  int           edge_count = -1;
  int           errors = 0;
  int           checks = 0;
  int           frames_run = 0;
  int           accept_number [EDGES];
  int           sample_count;
  int           sample_edge [$];
  logic [127:0] sample_word [$];
  frame_t       frames [$];
  int           last_start;
  int           overlaps;
  int           overlaps_total = 0;
  logic         reset_seen;
  logic         reset_last;
  int           first_frame_edge;
  int           first_accept_edge;

  always @(posedge clk)
    edge_count++;

  task automatic check(string name, logic [127:0] actual, logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors < 20)
        $display("cycle %0d: %s is %h, expected %h", edge_count, name, actual, expected);
    end
  endtask

  // Word most recently written at the address by a sample accepted at an
  // edge up to the limit, zero if none since reset
  function automatic logic [31:0] history_word(int address, int limit, int band);
    for (int i = sample_edge.size() - 1; i >= 0; i--)
      if (sample_edge[i] <= limit && i % 256 == address)
        return sample_word[i][32*band +: 32];
    return 32'h0;
  endfunction

  always @(negedge clk) begin
    int c;
    c = edge_count;

    if (reset_last) begin
      reset_seen = 1;
      sample_count = 0;
      sample_edge.delete();
      sample_word.delete();
      frames.delete();
      last_start = -100;
      overlaps = 0;
      for (int e = 0; e <= c; e++)
        accept_number[e] = -1;
    end
    reset_last = rst_sequencer;

    if (reset_seen) begin
      int due;
      bit blocked;
      bit active;

      accept_number[c] = -1;
      if (tx_accept) begin
        accept_number[c] = sample_count;
        sample_edge.push_back(c);
        sample_word.push_back(tx_sample);
        sample_count++;
        if (first_accept_edge < 0)
          first_accept_edge = c;
      end

      // Frame start at edge c + 1
      due = (c - int'(delay_lag) >= 0) ? accept_number[c - int'(delay_lag)] : -1;
      delay_lag = cfg_frame_delay;
      blocked = (c + 1) - last_start < 4;
      check("cnt_frame_overlap", cnt_frame_overlap, overlaps);
      check("frame_start", frame_start, due >= 0 && !blocked);
      check("frame_head", frame_head, frame_start_last);
      if (due >= 0 && blocked) begin
        overlaps++;
        overlaps_total++;
      end
      if (due >= 0 && !blocked) begin
        frame_t f;
        f.start      = c + 1;
        f.number     = due;
        f.delays     = cfg_delay;
        f.shift      = cfg_shift;
        f.snap       = trk_snap_req;
        f.snap_src   = trk_snap_src;
        f.commit     = trk_commit_req;
        f.commit_src = trk_commit_src;
        f.clear      = trk_clear_req;
        frames.push_back(f);
        last_start = c + 1;
        frames_run++;
        if (first_frame_edge < 0)
          first_frame_edge = c + 1;
      end

      // Slot of the oldest frame still in its history cycles
      while (frames.size() > 0 && frames[0].start + 3 < c)
        void'(frames.pop_front());
      active = 0;
      foreach (frames[i]) begin
        if (frames[i].start <= c && c <= frames[i].start + 3 && !active) begin
          int slot;
          int antenna;
          int limit;
          int address_a;
          int address_b;
          active    = 1;
          slot      = c - frames[i].start;
          antenna   = slot / 2;
          limit     = frames[i].start + 2 * antenna - 1;
          address_a = (frames[i].number - int'(frames[i].delays[16*antenna +: 8])) & 255;
          address_b = (frames[i].number - int'(frames[i].delays[16*antenna + 8 +: 8])) & 255;
          check("hr_valid", hr_valid, 1'b1);
          check("hr_slot", hr_slot, slot[1:0]);
          check("hr_a", hr_a, history_word(address_a, limit, 2 * antenna));
          check("hr_b", hr_b, history_word(address_b, limit, 2 * antenna + 1));
          check("hr_shift", hr_shift, frames[i].shift[4*slot +: 4]);
          check("hr_snap", hr_snap, frames[i].snap && frames[i].snap_src == slot[1:0]);
          check("hr_commit", hr_commit, frames[i].commit && frames[i].commit_src == slot[1:0]);
          check("hr_clear", hr_clear, frames[i].clear);
        end
      end
      if (!active)
        check("hr_valid", hr_valid, 1'b0);
    end
    frame_start_last = frame_start && !rst_sequencer;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic drive(logic valid, logic cfg, logic [127:0] data);
    @(negedge clk);
    tx_valid       = valid;
    tx_cfg         = cfg;
    tx_data        = data;
    trk_snap_req   = 1'($urandom);
    trk_snap_src   = 2'($urandom);
    trk_commit_req = 1'($urandom);
    trk_commit_src = 2'($urandom);
    trk_clear_req  = ($urandom_range(7) == 0);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [127:0] word;
    word = '0;
    word[3:0]   = 4'd1;
    word[15:8]  = address;
    word[63:32] = data;
    drive(1'b1, 1'b1, word);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, '0);
  endtask

  // Samples with gaps drawn from the given range
  task automatic samples(int count, int gap_min, int gap_max);
    repeat (count) begin
      drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      idle($urandom_range(gap_max, gap_min) - 1);
    end
  endtask

  task automatic set_delays(logic [7:0] frame_delay, logic [7:0] a0, logic [7:0] b0, logic [7:0] a1, logic [7:0] b1);
    write_register(8'h04, {24'd0, frame_delay});
    write_register(8'h00, {24'd0, a0});
    write_register(8'h01, {24'd0, b0});
    write_register(8'h02, {24'd0, a1});
    write_register(8'h03, {24'd0, b1});
  endtask

  task automatic reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles - 1);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_first(string name, int frame_delay, int accept_edge, int frame_edge);
    if (frame_edge != accept_edge + 1 + frame_delay) begin
      errors++;
      $display("%s: first frame at edge %0d for the sample at %0d, expected %0d", name, frame_edge, accept_edge, accept_edge + 1 + frame_delay);
    end
  endtask

  initial begin
    first_frame_edge  = -1;
    first_accept_edge = -1;
    reset_seen        = 0;
    reset_last        = 0;
    rst_n             = 1'b0;
    idle(20);
    @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Frame start at t + 1 + D
    for (int k = 0; k < 4; k++) begin
      int frame_delay;
      frame_delay = (k == 0) ? 0 : (k == 1) ? 1 : (k == 2) ? 100 : 255;
      set_delays(8'(frame_delay), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
      idle(4);
      first_frame_edge  = -1;
      first_accept_edge = -1;
      samples(300, 4, 6);
      expect_first("frame delay", frame_delay, first_accept_edge, first_frame_edge);
      idle(260);
    end

    // History delays 0 and 255 at frame delay 0, bypass at the fastest rate
    reset_pulse(16);
    idle(4);
    set_delays(8'd0, 8'd0, 8'd255, 8'd0, 8'd255);
    samples(600, 4, 4);
    set_delays(8'd0, 8'd255, 8'd0, 8'd255, 8'd0);
    samples(300, 4, 5);
    set_delays(8'd1, 8'd255, 8'd255, 8'd254, 8'd1);
    samples(300, 4, 5);
    idle(260);

    // Shift changes between samples travel with their frames
    set_delays(8'd20, 8'd3, 8'd4, 8'd5, 8'd6);
    repeat (200) begin
      drive(1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      write_register(8'h07, $urandom);
      idle($urandom_range(3, 2));
    end
    idle(40);

    // Frame delay changes with samples in flight
    repeat (40) begin
      samples(3, 4, 5);
      write_register(8'h04, $urandom_range(40));
      samples(3, 4, 7);
      write_register(8'h04, $urandom_range(3));
      samples(2, 4, 4);
      write_register(8'h04, $urandom_range(255));
    end
    idle(300);

    // Resets in mid-traffic, then random settings
    repeat (6) begin
      set_delays(8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
      samples(200, 4, 5);
      reset_pulse(16);
      samples(50, 4, 6);
      idle(270);
    end

    idle(10);
    if (frames_run < 3000 || overlaps_total == 0)
      $display("coverage short: %0d frames, %0d overlaps", frames_run, overlaps_total);
    if (errors == 0 && frames_run >= 3000 && overlaps_total > 0)
      $display("FRAMES PASS: %0d frames, %0d overlaps, %0d checks", frames_run, overlaps_total, checks);
    else
      $display("FRAMES FAIL: %0d errors", errors);
    $finish;
  end

endmodule
