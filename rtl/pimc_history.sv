// ===========================================================================
// pimc_history.sv : history SRAMs, write buffers, bypass and fill mask
// ===========================================================================

module pimc_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tx_accept,
  input  logic [127:0] tx_sample,
  output logic [7:0]   wr_ptr,

  input  logic         rd0_en,
  input  logic [7:0]   rd0_addr_a,
  input  logic [7:0]   rd0_addr_b,
  input  logic         rd1_en,
  input  logic [7:0]   rd1_addr_a,
  input  logic [7:0]   rd1_addr_b,

  output logic [31:0]  hr_a,
  output logic [31:0]  hr_b
);

  // =========================================================================
  // Write pointer and fill count
  // =========================================================================

  logic full;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 8'd0;
      full   <= 1'b0;
    end
    else if (tx_accept) begin
      wr_ptr <= wr_ptr + 8'd1;
      full   <= full | (wr_ptr == 8'd255);
    end
  end

  // =========================================================================
  // Write buffers
  // =========================================================================

  logic        buffer_clk;
  logic [7:0]  buffer_addr;
  logic [31:0] buffer_a0;
  logic [31:0] buffer_b0;
  logic [31:0] buffer_a1;
  logic [31:0] buffer_b1;
  logic        pending0;
  logic        pending1;

  pimc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (tx_accept | rst),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_addr <= wr_ptr;
    buffer_a0   <= tx_sample[31:0];
    buffer_b0   <= tx_sample[63:32];
    buffer_a1   <= tx_sample[95:64];
    buffer_b1   <= tx_sample[127:96];
  end

  // A buffer drains in the first cycle its antenna's SRAMs are not read.
  // Reads of one antenna are at least 4 cycles apart, so it is always
  // empty again before the next sample arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending0 <= 1'b0;
      pending1 <= 1'b0;
    end
    else begin
      pending0 <= tx_accept | (pending0 & rd0_en);
      pending1 <= tx_accept | (pending1 & rd1_en);
    end
  end

  // =========================================================================
  // SRAMs
  // =========================================================================

  logic        ce0;
  logic        ce1;
  logic        we0;
  logic        we1;
  logic [7:0]  addr0_a;
  logic [7:0]  addr0_b;
  logic [7:0]  addr1_a;
  logic [7:0]  addr1_b;
  logic [31:0] word_a0;
  logic [31:0] word_b0;
  logic [31:0] word_a1;
  logic [31:0] word_b1;

  assign ce0     = rd0_en | pending0;
  assign ce1     = rd1_en | pending1;
  assign we0     = ~rd0_en & pending0;
  assign we1     = ~rd1_en & pending1;
  assign addr0_a = rd0_en ? rd0_addr_a : buffer_addr;
  assign addr0_b = rd0_en ? rd0_addr_b : buffer_addr;
  assign addr1_a = rd1_en ? rd1_addr_a : buffer_addr;
  assign addr1_b = rd1_en ? rd1_addr_b : buffer_addr;

  pimc_sram_256x32 u_sram_a0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we0),
    .addr  (addr0_a),
    .wdata (buffer_a0),
    .rdata (word_a0)
  );

  pimc_sram_256x32 u_sram_b0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (we0),
    .addr  (addr0_b),
    .wdata (buffer_b0),
    .rdata (word_b0)
  );

  pimc_sram_256x32 u_sram_a1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we1),
    .addr  (addr1_a),
    .wdata (buffer_a1),
    .rdata (word_a1)
  );

  pimc_sram_256x32 u_sram_b1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (we1),
    .addr  (addr1_b),
    .wdata (buffer_b1),
    .rdata (word_b1)
  );

  // =========================================================================
  // Read state
  // =========================================================================

  logic       read_clk;
  logic       live0;
  logic       live1;
  logic [3:0] hold;
  logic [7:0] read_addr_a;
  logic [7:0] read_addr_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      live0 <= 1'b0;
      live1 <= 1'b0;
    end
    else begin
      live0 <= rd0_en;
      live1 <= rd1_en;
    end
  end

  // Hold select, one register per half word
  for (genvar g = 0; g < 4; g++) begin : g_hold
    (* keep *) logic second;

    always_ff @(posedge clk) begin
      if (rst)
        second <= 1'b0;
      else
        second <= live0 | live1;
    end

    assign hold[g] = second;
  end

  pimc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd0_en | rd1_en | rst),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr_a <= rd0_en ? rd0_addr_a : rd1_addr_a;
    read_addr_b <= rd0_en ? rd0_addr_b : rd1_addr_b;
  end

  // =========================================================================
  // Bypass, fill mask and hold
  // =========================================================================

  logic        match_a;
  logic        match_b;
  logic        filled_a;
  logic        filled_b;
  logic        use_sram0_a;
  logic        use_sram0_b;
  logic        use_sram1_a;
  logic        use_sram1_b;
  logic        use_buffer0_a;
  logic        use_buffer0_b;
  logic        use_buffer1_a;
  logic        use_buffer1_b;
  logic        hold_clk;
  logic [31:0] hold_a;
  logic [31:0] hold_b;

  assign match_a  = read_addr_a == buffer_addr;
  assign match_b  = read_addr_b == buffer_addr;
  assign filled_a = full | (read_addr_a < wr_ptr);
  assign filled_b = full | (read_addr_b < wr_ptr);

  assign use_sram0_a   = live0 & filled_a & ~(pending0 & match_a);
  assign use_sram0_b   = live0 & filled_b & ~(pending0 & match_b);
  assign use_sram1_a   = live1 & filled_a & ~(pending1 & match_a);
  assign use_sram1_b   = live1 & filled_b & ~(pending1 & match_b);
  assign use_buffer0_a = live0 & filled_a & pending0 & match_a;
  assign use_buffer0_b = live0 & filled_b & pending0 & match_b;
  assign use_buffer1_a = live1 & filled_a & pending1 & match_a;
  assign use_buffer1_b = live1 & filled_b & pending1 & match_b;

  assign hr_a = ({32{use_sram0_a}}   & word_a0)
              | ({32{use_sram1_a}}   & word_a1)
              | ({32{use_buffer0_a}} & buffer_a0)
              | ({32{use_buffer1_a}} & buffer_a1)
              | ({{16{hold[1]}}, {16{hold[0]}}} & hold_a);

  assign hr_b = ({32{use_sram0_b}}   & word_b0)
              | ({32{use_sram1_b}}   & word_b1)
              | ({32{use_buffer0_b}} & buffer_b0)
              | ({32{use_buffer1_b}} & buffer_b1)
              | ({{16{hold[3]}}, {16{hold[2]}}} & hold_b);

  // Second slot of each antenna reuses the words of the first
  pimc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (live0 | live1 | rst),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= hr_a;
    hold_b <= hr_b;
  end

endmodule
