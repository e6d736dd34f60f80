// ===========================================================================
// pimc_tracker.sv : Kalman coefficient tracker
// ===========================================================================

module pimc_tracker #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_release,
  input  logic               scan_en,

  // Configuration
  input  logic [31:0]        cfg_trk_r,
  input  logic [31:0]        cfg_trk_q,
  input  logic [31:0]        cfg_trk_p0,
  input  logic               cfg_trk_enable,
  input  logic               trk_init_cmd,

  // Frame requests
  input  logic               frame_start,
  output logic               trk_snap_req,
  output logic [1:0]         trk_snap_src,
  output logic               trk_commit_req,
  output logic [1:0]         trk_commit_src,
  output logic               trk_clear_req,

  // Snapshot and coefficients
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               snap_valid,
  input  logic [1:0]         snap_src,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         snap_shift,
  input  logic [TAPS*36-1:0] snap_z,
  output logic [TAPS*24-1:0] trk_coef,

  // Residual
  input  logic               res_valid,
  input  logic               res_paired,
  input  logic [39:0]        res_e0,
  input  logic [39:0]        res_e1,

  // Status
  output logic [15:0]        cnt_abandoned,
  output logic [15:0]        cnt_updates,
  output logic [15:0]        recursion_cycles
);

  // =========================================================================
  // Initialization
  // =========================================================================

  // The first edge after the local reset starts an initialization, as does
  // a command
  logic       init_start;
  logic       ready;
  logic       init_active;
  logic [5:0] init_count;
  logic       ready_next;

  assign init_start = trk_init_cmd | rst_release;
  assign ready_next = ready | (init_active & (init_count == 6'd62));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready       <= 1'b0;
      init_active <= 1'b0;
      init_count  <= '0;
    end else if (init_start) begin
      ready       <= 1'b0;
      init_active <= 1'b1;
      init_count  <= '0;
    end else if (init_active) begin
      ready       <= ready_next;
      init_active <= (init_count != 6'd62);
      init_count  <= init_count + 6'd1;
    end
  end

  // =========================================================================
  // Snapshot, residual and commit
  // =========================================================================

  logic       snap_armed;
  logic [1:0] next_source;
  logic       snap_wait;
  logic [3:0] wait_count;
  logic       pend_commit;
  logic [1:0] pend_source;
  logic       commit_req;
  logic [5:0] frames_since;
  logic       clear_req;

  logic       snap_taken;
  logic       commit_taken;
  logic       residual_due;
  logic       update_start;
  logic       abandon;

  assign snap_taken   = frame_start & trk_snap_req;
  assign commit_taken = frame_start & commit_req;
  assign residual_due = snap_wait & (wait_count == 4'd12);
  assign update_start = residual_due & res_valid & res_paired & ~init_start;
  assign abandon      = residual_due & ~(res_valid & res_paired);

  logic snap_wait_next;
  logic pend_commit_next;
  logic commit_req_next;

  assign snap_wait_next   = snap_taken | (snap_wait & ~residual_due);
  assign pend_commit_next = update_start | (pend_commit & ~commit_taken);
  assign commit_req_next  = commit_taken ? 1'b0 : (commit_req | (frame_start & pend_commit & (frames_since == 6'd62)));

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      snap_armed  <= 1'b0;
      next_source <= '0;
      snap_wait   <= 1'b0;
      pend_commit <= 1'b0;
      commit_req  <= 1'b0;
      clear_req   <= init_start;
    end else begin
      snap_armed  <= ready_next & ~snap_wait_next & (~pend_commit_next | commit_req_next);
      snap_wait   <= snap_wait_next;
      pend_commit <= pend_commit_next;
      commit_req  <= commit_req_next;
      if (update_start)
        next_source <= next_source + 2'd1;
      if (frame_start)
        clear_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_taken)
      wait_count <= '0;
    else if (snap_wait)
      wait_count <= wait_count + 4'd1;
    if (update_start)
      pend_source <= next_source;
    if (snap_taken)
      frames_since <= '0;
    else if (frame_start && frames_since != 6'd63)
      frames_since <= frames_since + 6'd1;
  end

  // Capture enables of the update inputs, one copy per load group. A copy
  // is high in every cycle that can bring the residual, and the engine's
  // clock gate passes only the edge that starts an update, a cancel or a
  // reset, so the extra captures are never used.
  logic [10:0] capture;

  for (genvar g = 0; g < 11; g++) begin : g_capture
    logic capture_copy;

    (* keep *) always_ff @(posedge clk) capture_copy <= snap_wait & (wait_count == 4'd11);

    assign capture[g] = capture_copy;
  end

  assign trk_snap_req   = snap_armed & cfg_trk_enable;
  assign trk_snap_src   = next_source;
  assign trk_commit_req = commit_req;
  assign trk_commit_src = pend_source;
  assign trk_clear_req  = clear_req;

  // =========================================================================
  // Counters
  // =========================================================================

  pimc_event_counter u_abandoned (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (abandon),
    .count    (cnt_abandoned)
  );

  pimc_event_counter u_updates (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (commit_taken),
    .count    (cnt_updates)
  );

  // =========================================================================
  // Update engine, on the gated clock
  // =========================================================================

  logic busy;
  logic gclk;

  pimc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | update_start | init_start | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic       done;
  logic [1:0] update_source;
  logic       read_valid;
  logic [6:0] read_address;
  logic       read_diagonal;
  logic       read_scan;
  logic       read_scan_first;
  logic       read_scan_last;
  logic       op_valid;
  logic [4*TAPS+3:0] op_a_pick_low;
  logic [4*TAPS+3:0] op_a_pick_high;
  logic [4*TAPS+3:0] op_b_pick_low;
  logic [4*TAPS+3:0] op_b_pick_high;
  logic       op_negate;
  logic       op_first;
  logic       op_last;
  logic       op_alpha;
  logic [2:0] op_word_select;
  logic [2:0] op_word_shift_select;
  logic [2:0] op_out_select;
  logic [3:0] op_dest;
  logic [3:0] op_dest_index;
  logic [6:0] op_write_address;

  pimc_tracker_sequencer #(.TAPS(TAPS)) u_sequencer (
    .clk                  (gclk),
    .rst                  (rst),
    .cancel               (init_start),
    .start                (update_start),
    .source               (next_source),
    .busy                 (busy),
    .done                 (done),
    .update_source        (update_source),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_diagonal        (read_diagonal),
    .read_scan            (read_scan),
    .read_scan_first      (read_scan_first),
    .read_scan_last       (read_scan_last),
    .op_valid             (op_valid),
    .op_a_pick_low        (op_a_pick_low),
    .op_a_pick_high       (op_a_pick_high),
    .op_b_pick_low        (op_b_pick_low),
    .op_b_pick_high       (op_b_pick_high),
    .op_negate            (op_negate),
    .op_first             (op_first),
    .op_last              (op_last),
    .op_alpha             (op_alpha),
    .op_word_select       (op_word_select),
    .op_word_shift_select (op_word_shift_select),
    .op_out_select        (op_out_select),
    .op_dest              (op_dest),
    .op_dest_index        (op_dest_index),
    .op_write_address     (op_write_address)
  );

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  pimc_tracker_datapath #(.TAPS(TAPS)) u_datapath (
    .clk                  (gclk),
    .rst                  (rst),
    .cancel               (init_start),
    .start                (update_start),
    .capture              (capture),
    .init                 (init_start),
    .update_source        (update_source),
    .done                 (done),
    .residual             (next_source[1] ? res_e1 : res_e0),
    .cfg_r                (cfg_trk_r),
    .cfg_q                (cfg_trk_q),
    .cfg_p0               (cfg_trk_p0),
    .snap_shift           (snap_shift),
    .snap_z               (snap_z),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_diagonal        (read_diagonal),
    .read_scan            (read_scan),
    .read_scan_first      (read_scan_first),
    .read_scan_last       (read_scan_last),
    .op_valid             (op_valid),
    .op_a_pick_low        (op_a_pick_low),
    .op_a_pick_high       (op_a_pick_high),
    .op_b_pick_low        (op_b_pick_low),
    .op_b_pick_high       (op_b_pick_high),
    .op_negate            (op_negate),
    .op_first             (op_first),
    .op_last              (op_last),
    .op_alpha             (op_alpha),
    .op_word_select       (op_word_select),
    .op_word_shift_select (op_word_shift_select),
    .op_out_select        (op_out_select),
    .op_dest              (op_dest),
    .op_dest_index        (op_dest_index),
    .op_write_address     (op_write_address),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we),
    .sram_addr            (sram_addr),
    .sram_wdata           (sram_wdata),
    .sram_rdata           (sram_rdata),
    .coefficients         (trk_coef),
    .recursion_cycles     (recursion_cycles)
  );

  pimc_sram_128x64 u_cov (
    .clk   (gclk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

endmodule
