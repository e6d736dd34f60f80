// ===========================================================================
// pimc_reset_tree.sv : reset pin register and local reset tree
// ===========================================================================

module pimc_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_tx,
  output logic rst_history,
  output logic rst_sequencer,
  output logic rst_datapath,
  output logic rst_output,
  output logic rst_tracker
);

  logic rst_n_pin;
  logic rst_trunk;

  // Pin register and trunk
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    rst_trunk <= ~rst_n_pin;
  end

  // One leaf per unit, kept apart so that each sits beside its unit
  (* keep *) logic rst_tx_leaf;
  (* keep *) logic rst_history_leaf;
  (* keep *) logic rst_sequencer_leaf;
  (* keep *) logic rst_datapath_leaf;
  (* keep *) logic rst_output_leaf;
  (* keep *) logic rst_tracker_leaf;

  always_ff @(posedge clk) begin
    rst_tx_leaf        <= rst_trunk;
    rst_history_leaf   <= rst_trunk;
    rst_sequencer_leaf <= rst_trunk;
    rst_datapath_leaf  <= rst_trunk;
    rst_output_leaf    <= rst_trunk;
    rst_tracker_leaf   <= rst_trunk;
  end

  assign rst_tx        = rst_tx_leaf;
  assign rst_history   = rst_history_leaf;
  assign rst_sequencer = rst_sequencer_leaf;
  assign rst_datapath  = rst_datapath_leaf;
  assign rst_output    = rst_output_leaf;
  assign rst_tracker   = rst_tracker_leaf;

endmodule
