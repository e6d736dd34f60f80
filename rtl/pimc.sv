// ===========================================================================
// pimc.sv : cross-band PIM canceller top
// ===========================================================================

module pimc #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_cfg,
  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_rdbk,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // =========================================================================
  // Reset tree
  // =========================================================================

  logic rst_tx;
  logic rst_history;
  logic rst_sequencer;
  logic rst_kernel;
  logic rst_nco;
  logic rst_rotator;
  logic rst_filter;
  logic rst_output;
  logic rst_tracker;
  logic rst_tracker_release;

  pimc_reset_tree u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_tx              (rst_tx),
    .rst_history         (rst_history),
    .rst_sequencer       (rst_sequencer),
    .rst_kernel          (rst_kernel),
    .rst_nco             (rst_nco),
    .rst_rotator         (rst_rotator),
    .rst_filter          (rst_filter),
    .rst_output          (rst_output),
    .rst_tracker         (rst_tracker),
    .rst_tracker_release (rst_tracker_release)
  );

  // =========================================================================
  // Transmit capture and configuration
  // =========================================================================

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
    .cfg_fcw1             (cfg_fcw1),
    .cfg_fcw2             (cfg_fcw2),
    .cfg_shift            (cfg_shift),
    .cfg_trk_r            (cfg_trk_r),
    .cfg_trk_q            (cfg_trk_q),
    .cfg_trk_p0           (cfg_trk_p0),
    .cfg_trk_enable       (cfg_trk_enable),
    .trk_init_cmd         (trk_init_cmd),
    .rdbk_req             (rdbk_req),
    .rdbk_status          (rdbk_status),
    .rdbk_source          (rdbk_source),
    .rdbk_tag             (rdbk_tag),
    .cnt_tx_dropped       (cnt_tx_dropped)
  );

  // =========================================================================
  // Frame sequencer and history
  // =========================================================================

  logic [7:0]  wr_ptr;
  logic        rd0_en;
  logic [7:0]  rd0_addr_a;
  logic [7:0]  rd0_addr_b;
  logic        rd1_en;
  logic [7:0]  rd1_addr_a;
  logic [7:0]  rd1_addr_b;
  logic        frame_start;
  logic        frame_head;
  logic        trk_snap_req;
  logic [1:0]  trk_snap_src;
  logic        trk_commit_req;
  logic [1:0]  trk_commit_src;
  logic        trk_clear_req;
  logic        hr_valid;
  logic [1:0]  hr_slot;
  logic [7:0]  hr_swap;
  logic [31:0] hr_a;
  logic [31:0] hr_b;
  logic [3:0]  hr_shift;
  logic        hr_snap;
  logic        hr_commit;
  logic        hr_clear;
  logic [15:0] cnt_frame_overlap;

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
    .hr_swap              (hr_swap),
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
  // Kernel, NCO, rotator and filter
  // =========================================================================

  logic                   square_valid;
  logic [1:0]             square_slot;
  logic [3:0]             square_shift;
  logic                   square_commit;
  logic                   square_clear;
  logic                   kernel_valid;
  logic [1:0]             kernel_slot;
  logic [3:0]             kernel_shift;
  logic                   kernel_snap;
  logic                   kernel_commit;
  logic                   kernel_clear;
  logic [143:0]           kernel_p;
  logic                   nco_valid;
  logic [15:0]            nco_cos;
  logic [15:0]            nco_sin;
  logic                   nco_negate_cos;
  logic                   nco_negate_sin;
  logic                   rotate_valid;
  logic [1:0]             rotate_slot;
  logic [3:0]             rotate_shift;
  logic                   rotate_snap;
  logic                   rotate_commit;
  logic                   rotate_clear;
  logic [107:0]           rotate_z;
  logic [35:0]            est0;
  logic [35:0]            est1;
  logic [35:0]            est2;
  logic [35:0]            est3;
  logic                   frame_done;
  logic [4*TAPS*24-1:0]   bank;
  logic                   snap_valid;
  logic [1:0]             snap_src;
  logic [3:0]             snap_shift;
  logic [TAPS*36-1:0]     snap_z;
  logic [TAPS*24-1:0]     trk_coef;

  pimc_kernel u_kernel (
    .clk           (clk),
    .rst           (rst_kernel),
    .scan_en       (scan_en),
    .hr_valid      (hr_valid),
    .hr_slot       (hr_slot),
    .hr_swap       (hr_swap),
    .hr_a          (hr_a),
    .hr_b          (hr_b),
    .hr_shift      (hr_shift),
    .hr_snap       (hr_snap),
    .hr_commit     (hr_commit),
    .hr_clear      (hr_clear),
    .square_valid   (square_valid),
    .square_slot    (square_slot),
    .square_shift   (square_shift),
    .square_commit  (square_commit),
    .square_clear   (square_clear),
    .kernel_valid  (kernel_valid),
    .kernel_slot   (kernel_slot),
    .kernel_shift  (kernel_shift),
    .kernel_snap   (kernel_snap),
    .kernel_commit (kernel_commit),
    .kernel_clear  (kernel_clear),
    .kernel_p      (kernel_p)
  );

  pimc_nco u_nco (
    .clk            (clk),
    .rst            (rst_nco),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .cfg_fcw1       (cfg_fcw1),
    .cfg_fcw2       (cfg_fcw2),
    .hr_valid       (hr_valid),
    .hr_slot        (hr_slot),
    .nco_valid      (nco_valid),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_negate_cos (nco_negate_cos),
    .nco_negate_sin (nco_negate_sin)
  );

  pimc_rotator u_rotator (
    .clk            (clk),
    .rst            (rst_rotator),
    .scan_en        (scan_en),
    .kernel_valid   (kernel_valid),
    .kernel_slot    (kernel_slot),
    .kernel_shift   (kernel_shift),
    .kernel_snap    (kernel_snap),
    .kernel_commit  (kernel_commit),
    .kernel_clear   (kernel_clear),
    .kernel_p       (kernel_p),
    .nco_valid      (nco_valid),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_negate_cos (nco_negate_cos),
    .nco_negate_sin (nco_negate_sin),
    .rotate_valid   (rotate_valid),
    .rotate_slot    (rotate_slot),
    .rotate_shift   (rotate_shift),
    .rotate_snap    (rotate_snap),
    .rotate_commit  (rotate_commit),
    .rotate_clear   (rotate_clear),
    .rotate_z       (rotate_z)
  );

  pimc_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk           (clk),
    .rst           (rst_filter),
    .scan_en       (scan_en),
    .square_valid   (square_valid),
    .square_slot    (square_slot),
    .square_shift   (square_shift),
    .square_commit  (square_commit),
    .square_clear   (square_clear),
    .rotate_valid  (rotate_valid),
    .rotate_slot   (rotate_slot),
    .rotate_shift  (rotate_shift),
    .rotate_snap   (rotate_snap),
    .rotate_commit (rotate_commit),
    .rotate_clear  (rotate_clear),
    .rotate_z      (rotate_z),
    .trk_coef      (trk_coef),
    .est0          (est0),
    .est1          (est1),
    .est2          (est2),
    .est3          (est3),
    .frame_done    (frame_done),
    .bank          (bank),
    .snap_valid    (snap_valid),
    .snap_src      (snap_src),
    .snap_shift    (snap_shift),
    .snap_z        (snap_z)
  );

  // =========================================================================
  // Output and readback
  // =========================================================================

  logic        res_valid;
  logic        res_paired;
  logic [39:0] res_e0;
  logic [39:0] res_e1;
  logic [15:0] cnt_abandoned;
  logic [15:0] cnt_updates;
  logic [15:0] recursion_cycles;

  pimc_output #(
    .TAPS (TAPS)
  ) u_output (
    .clk               (clk),
    .rst               (rst_output),
    .scan_en           (scan_en),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .frame_head        (frame_head),
    .est0              (est0),
    .est1              (est1),
    .est2              (est2),
    .est3              (est3),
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
  // Tracker
  // =========================================================================

  pimc_tracker #(
    .TAPS (TAPS)
  ) u_tracker (
    .clk              (clk),
    .rst              (rst_tracker),
    .rst_release      (rst_tracker_release),
    .scan_en          (scan_en),
    .cfg_trk_r        (cfg_trk_r),
    .cfg_trk_q        (cfg_trk_q),
    .cfg_trk_p0       (cfg_trk_p0),
    .cfg_trk_enable   (cfg_trk_enable),
    .trk_init_cmd     (trk_init_cmd),
    .frame_start      (frame_start),
    .trk_snap_req     (trk_snap_req),
    .trk_snap_src     (trk_snap_src),
    .trk_commit_req   (trk_commit_req),
    .trk_commit_src   (trk_commit_src),
    .trk_clear_req    (trk_clear_req),
    .snap_valid       (snap_valid),
    .snap_src         (snap_src),
    .snap_shift       (snap_shift),
    .snap_z           (snap_z),
    .trk_coef         (trk_coef),
    .res_valid        (res_valid),
    .res_paired       (res_paired),
    .res_e0           (res_e0),
    .res_e1           (res_e1),
    .cnt_abandoned    (cnt_abandoned),
    .cnt_updates      (cnt_updates),
    .recursion_cycles (recursion_cycles)
  );

endmodule
