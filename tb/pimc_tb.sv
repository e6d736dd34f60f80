// ===========================================================================
// pimc_tb.sv : self-checking top-level testbench of pimc
// ===========================================================================

`timescale 1ns / 1ps

module pimc_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int Taps         = 3;
  localparam int QueueDepth   = 8;
  localparam int RecordDepth  = 1 << 17;
  localparam int ErrorLimit   = 5000;
  localparam int LatencyA0    = 13;
  localparam int LatencyA1    = 11;
  localparam int LatencyRx    = 2;
  localparam int HistoryBound = 20;
  localparam int RxBound      = 4;
  localparam int RecursionMax = 192;
  localparam real MinimumMsps = 245.76;

  // record kinds, in bits [163:160] above the edge number [159:128]
  localparam logic [3:0] KindReset   = 4'd1;
  localparam logic [3:0] KindSample  = 4'd2;
  localparam logic [3:0] KindConfig  = 4'd3;
  localparam logic [3:0] KindReceive = 4'd4;
  localparam logic [3:0] KindExpect  = 4'd5;
  localparam logic [3:0] KindMark    = 4'd6;

  // mark codes, in payload bits [7:0]
  localparam logic [7:0] MarkEnd          = 8'd1;
  localparam logic [7:0] MarkPhase        = 8'd2;
  localparam logic [7:0] MarkRateStart    = 8'd3;
  localparam logic [7:0] MarkRateStop     = 8'd4;
  localparam logic [7:0] MarkEarlyStart   = 8'd5;
  localparam logic [7:0] MarkEarlyStop    = 8'd6;
  localparam logic [7:0] MarkLateStart    = 8'd7;
  localparam logic [7:0] MarkLateStop     = 8'd8;
  localparam logic [7:0] MarkProbe        = 8'd9;
  localparam logic [7:0] MarkCaptureStart = 8'd10;
  localparam logic [7:0] MarkCaptureStop  = 8'd11;
  localparam logic [7:0] MarkCompareStart = 8'd12;
  localparam logic [7:0] MarkCompareStop  = 8'd13;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_cfg;
  logic [63:0]  rx_data;
  logic         rx_valid;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_rdbk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pimc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_cfg    (tx_cfg),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_rdbk  (out_rdbk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  logic [163:0] records [RecordDepth];
  int           record_count;
  int           next_record;
  int           end_cycle;
  string        test_name;
  string        phase;
  real          period_ns;
  int           cycle;
  int           errors;
  int           mismatches;
  int           checked;
  int           report_limit;
  logic [31:0]  filler;

  // expected output registers after the current edge
  logic         expect_known;
  logic         expect_valid;
  logic         expect_rdbk;
  logic [63:0]  expect_data;
  logic         expect_pulse;
  logic [63:0]  last_expected;
  logic [63:0]  last_got;

  // reset as seen by the registers
  logic [3:0]   reset_seen;
  logic         reset_acted;

  // receive words
  int           rx_pending [$];
  logic [63:0]  rx_data_before;

  // transmit side
  int           frame_delay;
  int           last_accept;
  int           accepted;
  int           dropped;
  int           frame_starts [$];
  int           last_start;

  // port counters at their edges
  int           tx_dropped;
  int           rx_unpaired;
  int           frame_unpaired;
  int           frame_overlap;
  int           rdbk_dropped;
  int           tx_dropped_next;
  int           rx_unpaired_next;
  int           frame_unpaired_next;
  int           rdbk_dropped_next;
  int           overlap_edges [$];

  // readback scoreboard
  typedef struct {
    logic [7:0]  tag;
    logic [3:0]  kind;
    logic [3:0]  index;
    logic [47:0] payload;
    logic [47:0] mask;
  } readback_t;

  readback_t    readback_queue [$];
  int           occupancy;
  int           entering;
  int           requests_accepted;
  int           requests_dropped;
  int           readback_words;

  // latency
  int           latency_a0_max;
  int           latency_a1_max;
  int           latency_rx_max;
  int           latency_samples;
  logic         probe_armed;
  logic         probe_open;
  int           probe_start;
  int           probe_count;
  int           probe_a0;
  int           probe_a1;
  logic [1:0]   probe_seen;

  // throughput window
  logic         rate_open;
  int           rate_start;
  int           rate_stop;
  int           rate_words;
  real          antenna_msps;
  logic         rate_done;

  // residual windows
  logic         early_open;
  logic         late_open;
  logic [1:0]   residual_lanes;
  real          early_power;
  real          late_power;
  int           early_count;
  int           late_count;

  // sequence capture and compare
  logic         capture_open;
  logic         compare_open;
  logic [63:0]  captured [$];
  int           compare_index;

  // tracker status
  int           recursion_max;
  int           updates_seen;

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= report_limit)
      $display("ERROR cycle %0d phase %s: %s", cycle, phase, message);
  endfunction

  function automatic string name_of(logic [111:0] text);
    string result = "";
    for (int i = 13; i >= 0; i--) begin
      logic [7:0] character = text[8 * i +: 8];
      if (character != 8'd0)
        result = $sformatf("%s%c", result, character);
    end
    return result;
  endfunction

  function automatic logic [31:0] next_filler(logic [31:0] state);
    logic [31:0] value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic real lane_power(logic [63:0] word, logic [1:0] lanes);
    real total = 0.0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        real in_phase   = real'($signed(word[32 * lane +: 16]));
        real quadrature = real'($signed(word[32 * lane + 16 +: 16]));
        total = total + in_phase * in_phase + quadrature * quadrature;
      end
    end
    return total;
  endfunction

  // =========================================================================
  // Stimulus for the next edge
  // =========================================================================

  // Idle cycles carry random data and a random tx_cfg so that a design which
  // looks past the valid bits is caught.
  task automatic apply(input int edge_number);
    logic [163:0] record;
    logic [3:0]   kind;
    logic [127:0] payload;

    filler   = next_filler(filler);
    tx_valid = 1'b0;
    tx_cfg   = filler[0];
    for (int i = 0; i < 4; i++) begin
      filler = next_filler(filler);
      tx_data[32 * i +: 32] = filler;
    end
    filler   = next_filler(filler);
    rx_valid = 1'b0;
    rx_data  = {filler, next_filler(filler)};

    while (next_record < record_count && int'(records[next_record][159:128]) <= edge_number) begin
      record  = records[next_record];
      kind    = record[163:160];
      payload = record[127:0];
      if (int'(record[159:128]) < edge_number)
        report("vector file is out of order");

      case (kind)
        KindReset: begin
          rst_n = payload[0];
        end
        KindSample: begin
          tx_valid = 1'b1;
          tx_cfg   = 1'b0;
          tx_data  = payload;
        end
        KindConfig: begin
          tx_valid = 1'b1;
          tx_cfg   = 1'b1;
          tx_data  = payload;
        end
        KindReceive: begin
          rx_valid = 1'b1;
          rx_data  = payload[63:0];
        end
        KindExpect: begin
          expect_data  = payload[63:0];
          expect_rdbk  = payload[64];
          expect_valid = payload[65];
          expect_known = payload[66];
          expect_pulse = payload[67];
        end
        KindMark: begin
          mark(payload[7:0], payload[15:8], payload[127:16], edge_number);
        end
        default: begin
          report($sformatf("unknown record kind %0d", kind));
        end
      endcase
      next_record = next_record + 1;
    end
  endtask

  // =========================================================================
  // Marks
  // =========================================================================

  task automatic mark(input logic [7:0] code, input logic [7:0] argument,
                      input logic [111:0] text, input int edge_number);
    case (code)
      MarkEnd: begin
        end_cycle = edge_number;
      end
      MarkPhase: begin
        phase = name_of(text);
        $display("phase %s from cycle %0d", phase, edge_number);
      end
      MarkRateStart: begin
        rate_open  = 1'b1;
        rate_start = edge_number;
        rate_words = 0;
      end
      MarkRateStop: begin
        rate_open    = 1'b0;
        rate_stop    = edge_number;
        antenna_msps = real'(rate_words) * 1000.0 / (real'(edge_number - rate_start) * period_ns);
        rate_done    = 1'b1;
      end
      MarkEarlyStart: begin
        early_open     = 1'b1;
        residual_lanes = argument[1:0];
        early_power    = 0.0;
        early_count    = 0;
      end
      MarkEarlyStop: begin
        early_open = 1'b0;
      end
      MarkLateStart: begin
        late_open  = 1'b1;
        late_power = 0.0;
        late_count = 0;
      end
      MarkLateStop: begin
        late_open = 1'b0;
        check_residual(int'(argument));
      end
      MarkProbe: begin
        probe_armed = 1'b1;
      end
      MarkCaptureStart: begin
        capture_open = 1'b1;
        captured.delete();
      end
      MarkCaptureStop: begin
        capture_open = 1'b0;
      end
      MarkCompareStart: begin
        compare_open  = 1'b1;
        compare_index = 0;
      end
      MarkCompareStop: begin
        compare_open = 1'b0;
        if (compare_index != captured.size())
          report($sformatf("second sequence gave %0d corrected samples, the first %0d",
                           compare_index, captured.size()));
        else
          $display("sequence of %0d corrected samples repeated exactly", compare_index);
      end
      default: begin
        report($sformatf("unknown mark %0d", code));
      end
    endcase
  endtask

  task automatic check_residual(input int ratio);
    real early_mean;
    real late_mean;
    if (early_count == 0 || late_count == 0) begin
      report("residual window holds no corrected sample");
      return;
    end
    early_mean = early_power / real'(early_count);
    late_mean  = late_power / real'(late_count);
    $display("residual power %0.1f over %0d samples, then %0.1f over %0d samples",
             early_mean, early_count, late_mean, late_count);
    if (late_mean * real'(ratio) > early_mean)
      report($sformatf("residual power fell by less than %0dx (%0.1f to %0.1f)",
                       ratio, early_mean, late_mean));
  endtask

  // =========================================================================
  // Reset of the bench's view
  // =========================================================================

  task automatic clear_view();
    frame_delay         = 0;
    last_accept         = -100;
    last_start          = -100;
    frame_starts.delete();
    overlap_edges.delete();
    tx_dropped          = 0;
    rx_unpaired         = 0;
    frame_unpaired      = 0;
    frame_overlap       = 0;
    rdbk_dropped        = 0;
    tx_dropped_next     = 0;
    rx_unpaired_next    = 0;
    frame_unpaired_next = 0;
    rdbk_dropped_next   = 0;
    readback_queue.delete();
    occupancy           = 0;
    entering            = 0;
    rx_pending.delete();
    probe_open          = 1'b0;
  endtask

  function automatic int bump(int counter, int amount);
    return (counter + amount > 65535) ? 65535 : counter + amount;
  endfunction

  // =========================================================================
  // Checks after each edge
  // =========================================================================

  task automatic observe();
    logic clear_now;
    logic open_now;
    logic rx_taken;

    reset_seen = {reset_seen[2:0], rst_n};
    clear_now  = (cycle >= 3) && !reset_seen[3];
    open_now   = (cycle >= 3) && reset_seen[3] && reset_acted;

    // Cycle-exact comparison with the reference model
    if (expect_known) begin
      checked = checked + 1;
      if (out_valid !== expect_valid || out_rdbk !== expect_rdbk || out_data !== expect_data) begin
        mismatches = mismatches + 1;
        // A wrong word that is only held is counted, not reported again
        if (expect_valid || out_valid !== 1'b0 || expect_data !== last_expected || out_data !== last_got)
          report($sformatf("expected valid %b rdbk %b data %016h, got valid %b rdbk %b data %016h",
                           expect_valid, expect_rdbk, expect_data, out_valid, out_rdbk, out_data));
      end
      last_expected = expect_data;
      last_got      = out_data;
    end
    if (expect_pulse) begin
      expect_valid = 1'b0;
      expect_rdbk  = 1'b0;
      expect_pulse = 1'b0;
    end

    if (clear_now) begin
      reset_acted = 1'b1;
      clear_view();
      if (out_valid !== 1'b0 || out_rdbk !== 1'b0 || out_data !== 64'd0)
        report("output register not cleared by reset");
      return;
    end
    if (!open_now)
      return;

    // Counters that change at this edge
    tx_dropped          = bump(tx_dropped, tx_dropped_next);
    rdbk_dropped        = bump(rdbk_dropped, rdbk_dropped_next);
    rx_unpaired         = bump(rx_unpaired, rx_unpaired_next);
    frame_unpaired      = bump(frame_unpaired, frame_unpaired_next);
    tx_dropped_next     = 0;
    rdbk_dropped_next   = 0;
    rx_unpaired_next    = 0;
    frame_unpaired_next = 0;
    while (overlap_edges.size() > 0 && overlap_edges[0] <= cycle) begin
      void'(overlap_edges.pop_front());
      frame_overlap = bump(frame_overlap, 1);
    end

    check_output();

    // Readback queue as it stands after this edge
    occupancy = occupancy + entering;
    entering  = 0;
    if (out_valid === 1'b1 && out_rdbk === 1'b1)
      occupancy = occupancy - 1;

    // Transmit port
    if (tx_valid && !tx_cfg)
      take_sample();
    if (tx_valid && tx_cfg)
      take_packet();

    // Receive port and pairing
    rx_taken = rx_valid;
    if (rx_taken)
      rx_pending.push_back(cycle);
    pair_frames(rx_taken);

    if (probe_armed) begin
      probe_armed = 1'b0;
      if (last_accept != cycle) begin
        report("latency probe sample was not accepted");
      end
      else begin
        probe_open  = 1'b1;
        probe_start = cycle + 1 + frame_delay;
        probe_seen  = 2'b00;
      end
    end

    rx_data_before = rx_data;
  endtask

  // -------------------------------------------------------------------------
  // Output word against the ports
  // -------------------------------------------------------------------------

  task automatic check_output();
    readback_t   entry;
    logic [63:0] word;
    int          latency;

    word = out_data;

    // Receive word to corrected sample, counting the pin register
    if (out_valid === 1'b1 && out_rdbk === 1'b0) begin
      if (rx_pending.size() == 0) begin
        report("corrected sample without a receive word");
      end
      else begin
        latency = cycle - rx_pending.pop_front() + 1;
        if (latency > latency_rx_max)
          latency_rx_max = latency;
        if (latency != LatencyRx || latency > RxBound)
          report($sformatf("receive-to-output latency %0d, specified %0d, bound %0d",
                           latency, LatencyRx, RxBound));
      end
    end
    while (rx_pending.size() > 0 && cycle - rx_pending[0] + 1 >= RxBound) begin
      report($sformatf("receive word at edge %0d gave no corrected sample within %0d cycles",
                       rx_pending[0], RxBound));
      void'(rx_pending.pop_front());
    end

    if (out_valid === 1'b1 && out_rdbk === 1'b0) begin
      if (rate_open)
        rate_words = rate_words + 1;
      if (early_open) begin
        early_power = early_power + lane_power(word, residual_lanes);
        early_count = early_count + 1;
      end
      if (late_open) begin
        late_power = late_power + lane_power(word, residual_lanes);
        late_count = late_count + 1;
      end
      if (capture_open)
        captured.push_back(word);
      if (compare_open) begin
        if (compare_index >= captured.size())
          report("second sequence has more corrected samples than the first");
        else if (captured[compare_index] !== word)
          report($sformatf("corrected sample %0d is %016h, the first sequence gave %016h",
                           compare_index, word, captured[compare_index]));
        compare_index = compare_index + 1;
      end
      if (probe_open)
        check_probe(word);
    end

    // Readback words
    if (out_valid === 1'b1 && out_rdbk === 1'b1) begin
      readback_words = readback_words + 1;
      if (readback_queue.size() == 0) begin
        report($sformatf("readback word %016h without a request", word));
        return;
      end
      entry = readback_queue.pop_front();
      if (word[63:56] !== entry.tag || word[55:52] !== entry.kind || word[51:48] !== entry.index)
        report($sformatf("readback header tag %02h kind %0d index %0d, expected tag %02h kind %0d index %0d",
                         word[63:56], word[55:52], word[51:48], entry.tag, entry.kind, entry.index));
      if ((word[47:0] & entry.mask) !== (entry.payload & entry.mask))
        report($sformatf("readback payload %012h, expected %012h under mask %012h",
                         word[47:0], entry.payload, entry.mask));
      if (entry.kind == 4'd1) begin
        if (word[15:12] !== {4{word[11]}} || word[31:28] !== {4{word[27]}})
          report($sformatf("coefficient word %016h is not sign-extended from 12 bits", word));
      end
      if (entry.kind == 4'd2 && entry.index == 4'd2 && word[15:0] != 16'd0) begin
        updates_seen = int'(word[15:0]);
        if (int'(word[31:16]) > recursion_max)
          recursion_max = int'(word[31:16]);
        if (word[31:16] == 16'd0 || int'(word[31:16]) > RecursionMax)
          report($sformatf("covariance recursion took %0d cycles, bound %0d",
                           word[31:16], RecursionMax));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Latency probe: the first estimate of an impulse
  // -------------------------------------------------------------------------

  // The probe sample is the only non-zero transmit sample in reach of the
  // filter, so the first corrected sample that differs from its receive word
  // carries the probe's own estimate.
  task automatic check_probe(input logic [63:0] word);
    int latency;
    for (int lane = 0; lane < 2; lane++) begin
      if (!probe_seen[lane] && word[32 * lane +: 32] !== rx_data_before[32 * lane +: 32]) begin
        probe_seen[lane] = 1'b1;
        latency = cycle - probe_start - 2 * lane;
        if (lane == 0)
          probe_a0 = latency;
        else
          probe_a1 = latency;
        $display("probe: antenna %0d estimate at edge %0d, %0d edges after its history read",
                 lane, cycle, latency);
        if (latency != ((lane == 0) ? LatencyA0 : LatencyA1))
          report($sformatf("antenna %0d history-to-output latency %0d, specified %0d",
                           lane, latency, (lane == 0) ? LatencyA0 : LatencyA1));
        if (latency > HistoryBound)
          report($sformatf("antenna %0d history-to-output latency %0d over the bound %0d",
                           lane, latency, HistoryBound));
      end
    end
    if (probe_seen == 2'b11) begin
      probe_open  = 1'b0;
      probe_count = probe_count + 1;
    end
    else if (cycle > probe_start + HistoryBound + 4) begin
      probe_open = 1'b0;
      report("latency probe found no estimate within the bound");
    end
  endtask

  // -------------------------------------------------------------------------
  // Transmit words
  // -------------------------------------------------------------------------

  task automatic take_sample();
    int start;
    if (cycle - last_accept <= 3) begin
      dropped         = dropped + 1;
      tx_dropped_next = tx_dropped_next + 1;
      return;
    end
    last_accept = cycle;
    accepted    = accepted + 1;
    start       = cycle + 1 + frame_delay;
    if (start - last_start < 4) begin
      overlap_edges.push_back(start);
      return;
    end
    last_start = start;
    frame_starts.push_back(start);
  endtask

  task automatic take_packet();
    logic [3:0]  opcode;
    logic [7:0]  address;
    logic [7:0]  tag;
    logic [31:0] data;
    readback_t   entry;
    int          words;

    opcode  = tx_data[3:0];
    address = tx_data[15:8];
    tag     = tx_data[23:16];
    data    = tx_data[63:32];

    if (opcode == 4'd1 && address == 8'h04)
      frame_delay = int'(data[7:0]);
    if (opcode != 4'd2 && opcode != 4'd3)
      return;

    words = (opcode == 4'd2) ? Taps : 3;
    if (occupancy + words > QueueDepth) begin
      requests_dropped  = requests_dropped + 1;
      rdbk_dropped_next = rdbk_dropped_next + 1;
      return;
    end
    requests_accepted = requests_accepted + 1;
    entering          = words;

    for (int i = 0; i < words; i++) begin
      entry.tag     = tag;
      entry.index   = 4'(i);
      entry.payload = '0;
      entry.mask    = '0;
      if (opcode == 4'd2) begin
        entry.kind           = 4'd1;
        entry.payload[33:32] = address[1:0];
        entry.mask[47:32]    = '1;
      end
      else begin
        entry.kind = 4'd2;
        if (i == 0) begin
          entry.payload = {16'(frame_unpaired), 16'(rx_unpaired), 16'(tx_dropped)};
          entry.mask    = '1;
        end
        else if (i == 1) begin
          entry.payload[31:0] = {16'(rdbk_dropped), 16'(frame_overlap)};
          entry.mask[31:0]    = '1;
        end
        else begin
          entry.mask[47:32] = '1;
        end
      end
      readback_queue.push_back(entry);
    end
  endtask

  // -------------------------------------------------------------------------
  // Pairing of frames and receive words
  // -------------------------------------------------------------------------

  task automatic pair_frames(input logic rx_taken);
    logic paired = 1'b0;
    int   start;

    while (frame_starts.size() > 0 && frame_starts[0] + 12 < cycle)
      void'(frame_starts.pop_front());

    if (frame_starts.size() > 0 && frame_starts[0] + 12 == cycle) begin
      start = frame_starts.pop_front();
      if (rx_taken) begin
        paired = 1'b1;
        latency_samples = latency_samples + 1;
        if (cycle + 1 - start > latency_a0_max)
          latency_a0_max = cycle + 1 - start;
        if (cycle + 1 - (start + 2) > latency_a1_max)
          latency_a1_max = cycle + 1 - (start + 2);
        if (cycle + 1 - start > HistoryBound || cycle + 1 - start != LatencyA0)
          report($sformatf("frame at edge %0d meets its output at edge %0d", start, cycle + 1));
      end
      else begin
        frame_unpaired_next = frame_unpaired_next + 1;
      end
    end

    if (rx_taken && !paired)
      rx_unpaired_next = rx_unpaired_next + 1;
  endtask

  // =========================================================================
  // Summary
  // =========================================================================

  task automatic finish_run();
    $display("cycles %0d, compared %0d, mismatches %0d", cycle + 1, checked, mismatches);
    $display("samples accepted %0d, dropped %0d; read requests accepted %0d, dropped %0d, readback words %0d",
             accepted, dropped, requests_accepted, requests_dropped, readback_words);
    $display("FIGURE cycles %0d", cycle + 1);
    if (latency_samples > 0) begin
      $display("FIGURE latency_history_a0 %0d", latency_a0_max);
      $display("FIGURE latency_history_a1 %0d", latency_a1_max);
    end
    if (latency_rx_max > 0)
      $display("FIGURE latency_rx %0d", latency_rx_max);
    if (probe_count > 0)
      $display("probes %0d, last latency antenna 0 %0d, antenna 1 %0d", probe_count, probe_a0, probe_a1);
    if (recursion_max > 0) begin
      $display("tracker updates %0d at the last status read", updates_seen);
      $display("FIGURE recursion_cycles %0d", recursion_max);
    end
    if (rate_done) begin
      $display("FIGURE sustain_start_ns %0.1f", real'(rate_start) * period_ns);
      $display("FIGURE sustain_stop_ns %0.1f", real'(rate_stop) * period_ns);
      $display("FIGURE antenna_msps %0.2f", antenna_msps);
      if (antenna_msps < MinimumMsps)
        report($sformatf("throughput %0.2f MSPS per antenna, below %0.2f", antenna_msps, MinimumMsps));
    end
    if (rate_open || early_open || late_open || capture_open || compare_open || probe_open)
      report("a measurement window is still open at the end");
    if (checked == 0)
      report("no output was compared");
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // =========================================================================
  // Clock, vectors and cycle loop
  // =========================================================================

  initial begin
    real high_ns;
    real low_ns;
    int  last_cycle;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 12;

    for (int i = 0; i < RecordDepth; i++)
      records[i] = '0;
    $readmemh($sformatf("tests/cases/%s.hex", test_name), records);

    // Count records and find the end mark
    record_count = 0;
    last_cycle   = -1;
    while (record_count < RecordDepth && records[record_count][163:160] != 4'd0) begin
      if (records[record_count][163:160] == KindMark && records[record_count][7:0] == MarkEnd)
        last_cycle = int'(records[record_count][159:128]);
      record_count = record_count + 1;
    end
    if (record_count == 0 || last_cycle < 0) begin
      $display("ERROR: tests/cases/%s.hex is missing or has no end mark", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d records, %0d cycles at %0.3f ns", test_name, record_count, last_cycle + 1, period_ns);

    phase             = "start";
    cycle             = 0;
    errors            = 0;
    mismatches        = 0;
    checked           = 0;
    next_record       = 0;
    end_cycle         = -1;
    filler            = 32'h2545_f491;
    expect_known      = 1'b0;
    expect_valid      = 1'b0;
    expect_rdbk       = 1'b0;
    expect_data       = '0;
    expect_pulse      = 1'b0;
    last_expected     = '0;
    last_got          = '0;
    reset_seen        = 4'b0000;
    reset_acted       = 1'b0;
    rx_data_before    = '0;
    accepted          = 0;
    dropped           = 0;
    requests_accepted = 0;
    requests_dropped  = 0;
    readback_words    = 0;
    latency_a0_max    = 0;
    latency_a1_max    = 0;
    latency_rx_max    = 0;
    latency_samples   = 0;
    probe_armed       = 1'b0;
    probe_count       = 0;
    probe_a0          = 0;
    probe_a1          = 0;
    probe_seen        = 2'b00;
    probe_start       = 0;
    rate_open         = 1'b0;
    rate_done         = 1'b0;
    rate_start        = 0;
    rate_stop         = 0;
    rate_words        = 0;
    antenna_msps      = 0.0;
    early_open        = 1'b0;
    late_open         = 1'b0;
    residual_lanes    = 2'b11;
    early_power       = 0.0;
    late_power        = 0.0;
    early_count       = 0;
    late_count        = 0;
    capture_open      = 1'b0;
    compare_open      = 1'b0;
    compare_index     = 0;
    recursion_max     = 0;
    updates_seen      = 0;
    clear_view();

    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apply(0);

    // Whole picoseconds for both phases, so the period is exact
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Inputs change and outputs are read at the falling edge, half a period
  // away from the edge that samples them.
  always @(negedge clk) begin
    observe();
    if (errors >= ErrorLimit) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
    if (cycle == end_cycle)
      finish_run();
    cycle = cycle + 1;
    apply(cycle);
  end

  // Watchdog
  initial begin
    #1;
    wait (record_count > 0);
    #((real'(int'(records[record_count - 1][159:128])) + 1000.0) * period_ns);
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
