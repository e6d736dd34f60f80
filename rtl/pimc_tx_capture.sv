// ===========================================================================
// pimc_tx_capture.sv : transmit port, sample acceptance and parser
// ===========================================================================

module pimc_tx_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_cfg,

  output logic         tx_accept,
  output logic [127:0] tx_sample,

  output logic [31:0]  cfg_delay,
  output logic [7:0]   cfg_frame_delay,
  output logic [31:0]  cfg_fcw1,
  output logic [31:0]  cfg_fcw2,
  output logic [15:0]  cfg_shift,
  output logic [31:0]  cfg_trk_r,
  output logic [31:0]  cfg_trk_q,
  output logic [31:0]  cfg_trk_p0,
  output logic         cfg_trk_enable,
  output logic         trk_init_cmd,

  output logic         rdbk_req,
  output logic         rdbk_status,
  output logic [1:0]   rdbk_source,
  output logic [7:0]   rdbk_tag,

  output logic [15:0]  cnt_tx_dropped
);

  // =========================================================================
  // Port registers
  // =========================================================================

  logic [127:0] data_pin;
  logic         valid_pin;
  logic         cfg_pin;

  always_ff @(posedge clk) begin
    data_pin <= tx_data;
    cfg_pin  <= tx_cfg;
  end

  // The reset on the valid register keeps words out until the tree releases
  always_ff @(posedge clk) begin
    if (rst)
      valid_pin <= 1'b0;
    else
      valid_pin <= tx_valid;
  end

  assign tx_sample = data_pin;

  // =========================================================================
  // Sample acceptance
  // =========================================================================

  logic       sample_word;
  logic [2:0] accept_history;
  logic       too_soon;

  assign sample_word = valid_pin & ~cfg_pin;
  assign too_soon    = |accept_history;
  assign tx_accept   = sample_word & ~too_soon;

  always_ff @(posedge clk) begin
    if (rst)
      accept_history <= '0;
    else
      accept_history <= {accept_history[1:0], tx_accept};
  end

  pimc_event_counter u_tx_dropped (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .event_in (sample_word & too_soon),
    .count    (cnt_tx_dropped)
  );

  // =========================================================================
  // Packet decode
  // =========================================================================

  logic        packet;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        write;

  assign packet     = valid_pin & cfg_pin;
  assign opcode     = data_pin[3:0];
  assign address    = data_pin[15:8];
  assign write_data = data_pin[63:32];
  assign write      = packet && opcode == 4'd1;

  assign rdbk_req    = packet && (opcode == 4'd2 || opcode == 4'd3);
  assign rdbk_status = opcode[0];
  assign rdbk_source = address[1:0];
  assign rdbk_tag    = data_pin[23:16];

  // =========================================================================
  // Configuration registers
  // =========================================================================

  logic cfg_clk;

  pimc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_delay       <= 32'h0000_0000;
      cfg_frame_delay <= 8'h00;
      cfg_fcw1        <= 32'h0000_0000;
      cfg_fcw2        <= 32'h0000_0000;
      cfg_shift       <= 16'h5555;
      cfg_trk_r       <= 32'h0000_0100;
      cfg_trk_q       <= 32'h0000_0000;
      cfg_trk_p0      <= 32'h1000_0000;
      cfg_trk_enable  <= 1'b0;
    end
    else if (write) begin
      case (address)
        8'h00   : cfg_delay[7:0]   <= write_data[7:0];
        8'h01   : cfg_delay[15:8]  <= write_data[7:0];
        8'h02   : cfg_delay[23:16] <= write_data[7:0];
        8'h03   : cfg_delay[31:24] <= write_data[7:0];
        8'h04   : cfg_frame_delay  <= write_data[7:0];
        8'h05   : cfg_fcw1         <= write_data;
        8'h06   : cfg_fcw2         <= write_data;
        8'h07   : cfg_shift        <= write_data[15:0];
        8'h08   : cfg_trk_r        <= {1'b0, write_data[30:0]};
        8'h09   : cfg_trk_q        <= {1'b0, write_data[30:0]};
        8'h0A   : cfg_trk_p0       <= {1'b0, write_data[30:0]};
        8'h0B   : cfg_trk_enable   <= write_data[0];
        default : ;
      endcase
    end
  end

  // Initialization command, one cycle wide
  always_ff @(posedge clk) begin
    if (rst)
      trk_init_cmd <= 1'b0;
    else
      trk_init_cmd <= write && address == 8'h0B && write_data[1];
  end

endmodule
