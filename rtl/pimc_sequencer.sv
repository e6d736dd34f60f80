// ===========================================================================
// pimc_sequencer.sv : frame delay line, frame start and slot tokens
// ===========================================================================

module pimc_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tx_accept,
  input  logic [7:0]  wr_ptr,
  input  logic [31:0] cfg_delay,
  input  logic [7:0]  cfg_frame_delay,
  input  logic [15:0] cfg_shift,

  input  logic        trk_snap_req,
  input  logic [1:0]  trk_snap_src,
  input  logic        trk_commit_req,
  input  logic [1:0]  trk_commit_src,
  input  logic        trk_clear_req,

  output logic        frame_start,
  output logic        frame_head,

  output logic        rd0_en,
  output logic [7:0]  rd0_addr_a,
  output logic [7:0]  rd0_addr_b,
  output logic        rd1_en,
  output logic [7:0]  rd1_addr_a,
  output logic [7:0]  rd1_addr_b,

  output logic        hr_valid,
  output logic [1:0]  hr_slot,
  output logic [7:0]  hr_swap,
  output logic [3:0]  hr_shift,
  output logic        hr_snap,
  output logic        hr_commit,
  output logic        hr_clear,

  output logic [15:0] cnt_frame_overlap
);

  // =========================================================================
  // Frame delay line
  // =========================================================================

  // Bit k of the line holds the strobe accepted k + 1 cycles ago. The tap
  // vector puts the live strobe at index 0, so index D gives frame starts
  // D cycles after acceptance.
  logic [254:0] line;
  logic [255:0] taps;
  logic [7:0]   newest;
  logic         line_busy;
  logic         line_clk;
  logic         due;
  logic [15:0]  group_due;

  assign taps      = {line, tx_accept};
  assign line_busy = newest != 8'd255;

  // The tap and the window count use the delay one edge late, so that the
  // count starts from registers and not from the packet decode. The low
  // four bits select within a group of 16 taps and are held once per group,
  // because a single copy would drive the whole 256-way multiplexer.
  for (genvar g = 0; g < 16; g++) begin : g_tap
    (* keep *) logic [3:0] delay_low;
    logic [15:0]           group_taps;

    always_ff @(posedge clk) begin
      if (rst)
        delay_low <= 4'd0;
      else
        delay_low <= cfg_frame_delay[3:0];
    end

    assign group_taps   = taps[16*g +: 16];
    assign group_due[g] = group_taps[delay_low];
  end

  (* keep *) logic [3:0] delay_high;

  always_ff @(posedge clk) begin
    if (rst)
      delay_high <= 4'd0;
    else
      delay_high <= cfg_frame_delay[7:4];
  end

  assign due = group_due[delay_high];

  pimc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (tx_accept | line_busy | rst),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  // Position of the newest strobe, 255 once it has left the line
  always_ff @(posedge line_clk) begin
    if (rst) begin
      line   <= '0;
      newest <= 8'd255;
    end
    else begin
      line   <= {line[253:0], tx_accept};
      if (tx_accept)
        newest <= 8'd0;
      else if (line_busy)
        newest <= newest + 8'd1;
    end
  end

  // =========================================================================
  // Frame address
  // =========================================================================

  // The strobe at the tap belongs to the sample that is as many places
  // behind the write pointer as there are strobes between it and the
  // input. The count is taken one cycle ahead with the delay that the tap
  // will use, so that a delay change with samples in flight still pairs
  // each frame with its own sample.
  logic [254:0] next_line;
  logic [254:0] window;
  logic [63:0]  window_groups;
  logic [6:0]   behind;
  logic [6:0]   behind_next;
  logic [7:0]   frame_addr;

  assign next_line = {line[253:0], tx_accept};

  // Accepted strobes are at least 4 cycles apart, so each group of four
  // places holds one at most. The new strobe joins after the popcount,
  // since it arrives late from the transmit port.
  logic [6:0] behind_line;

  always_comb begin
    for (int k = 0; k < 255; k++)
      window[k] = next_line[k] && 8'(k) < cfg_frame_delay;
    window_groups[0] = |window[3:1];
    for (int g = 1; g < 63; g++)
      window_groups[g] = |window[4*g +: 4];
    window_groups[63] = |window[254:252];
  end

  pimc_popcount64 u_behind (
    .bits  (window_groups),
    .count (behind_line)
  );

  assign behind_next = behind_line + {6'd0, window[0]};

  always_ff @(posedge line_clk) begin
    if (rst)
      behind <= '0;
    else
      behind <= behind_next;
  end

  assign frame_addr = wr_ptr - {1'b0, behind};

  // =========================================================================
  // Frame start and overlap
  // =========================================================================

  (* keep *) logic       busy;
  (* keep *) logic [1:0] slot;
  logic                  blocked;
  logic                  run;

  assign blocked     = busy && slot != 2'd3;
  assign run         = due & ~blocked;
  assign frame_start = run;

  pimc_event_counter u_frame_overlap (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (due & blocked),
    .count    (cnt_frame_overlap)
  );

  // =========================================================================
  // Slot tokens
  // =========================================================================

  logic       busy_next;
  logic [1:0] slot_next;

  always_comb begin
    if (run) begin
      busy_next = 1'b1;
      slot_next = 2'd0;
    end
    else begin
      busy_next = busy && slot != 2'd3;
      slot_next = slot + {1'b0, busy};
    end
  end

  // Separate copies for the kernel and NCO loads, and for the output unit
  // at the far end of the strip
  (* keep *) logic       token_valid;
  (* keep *) logic [1:0] token_slot;
  (* keep *) logic       token_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      slot        <= 2'd0;
      token_valid <= 1'b0;
      token_slot  <= 2'd0;
      token_head  <= 1'b0;
    end
    else begin
      busy        <= busy_next;
      slot        <= slot_next;
      token_valid <= busy_next;
      token_slot  <= slot_next;
      token_head  <= run;
    end
  end

  // Kernel operand select, one copy for each nibble lane of the 64 muxes
  for (genvar lane = 0; lane < 8; lane++) begin : g_swap
    (* keep *) logic swap_lane;

    always_ff @(posedge clk) begin
      if (rst)
        swap_lane <= 1'b0;
      else
        swap_lane <= slot_next[0];
    end

    assign hr_swap[lane] = swap_lane;
  end

  assign frame_head = token_head;

  assign hr_valid = token_valid;
  assign hr_slot  = token_slot;

  // =========================================================================
  // Frame settings and tracker requests
  // =========================================================================

  logic        frame_clk;
  logic [7:0]  addr1_a;
  logic [7:0]  addr1_b;
  logic [15:0] shift;
  logic        snap;
  logic [1:0]  snap_src;
  logic        commit;
  logic [1:0]  commit_src;
  logic        clear;

  pimc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      snap   <= 1'b0;
      commit <= 1'b0;
      clear  <= 1'b0;
    end
    else begin
      snap   <= trk_snap_req;
      commit <= trk_commit_req;
      clear  <= trk_clear_req;
    end
  end

  always_ff @(posedge frame_clk) begin
    addr1_a    <= frame_addr - cfg_delay[23:16];
    addr1_b    <= frame_addr - cfg_delay[31:24];
    shift      <= cfg_shift;
    snap_src   <= trk_snap_src;
    commit_src <= trk_commit_src;
  end

  assign hr_shift  = shift[4*slot +: 4];
  assign hr_snap   = busy && snap && snap_src == slot;
  assign hr_commit = busy && commit && commit_src == slot;
  assign hr_clear  = busy && clear;

  // =========================================================================
  // History reads
  // =========================================================================

  assign rd0_en     = run;
  assign rd0_addr_a = frame_addr - cfg_delay[7:0];
  assign rd0_addr_b = frame_addr - cfg_delay[15:8];

  assign rd1_en     = busy && slot == 2'd1;
  assign rd1_addr_a = addr1_a;
  assign rd1_addr_b = addr1_b;

endmodule
