// ===========================================================================
// pimc_reset_tree.sv : reset pin register and local reset tree
// ===========================================================================

module pimc_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic rst_tx,
  output logic rst_history,
  output logic rst_sequencer,
  output logic rst_kernel,
  output logic rst_nco,
  output logic rst_rotator,
  output logic rst_filter,
  output logic rst_output,
  output logic rst_tracker,
  output logic rst_tracker_release
);

  // Pin register
  logic rst_n_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  // Trunk, one copy for each half of the strip
  logic rst_trunk_west;
  logic rst_trunk_east;

  (* keep *) always_ff @(posedge clk) rst_trunk_west <= ~rst_n_pin;
  (* keep *) always_ff @(posedge clk) rst_trunk_east <= ~rst_n_pin;

  // One leaf per unit. The keep sits on the process, because a keep on the
  // variable alone does not stop synthesis from merging equal registers.
  logic rst_tx_leaf;
  logic rst_history_leaf;
  logic rst_sequencer_leaf;
  logic rst_kernel_leaf;
  logic rst_nco_leaf;
  logic rst_rotator_leaf;
  logic rst_filter_leaf;
  logic rst_output_leaf;
  logic rst_tracker_leaf;
  logic rst_tracker_end;

  (* keep *) always_ff @(posedge clk) rst_tx_leaf        <= rst_trunk_west;
  (* keep *) always_ff @(posedge clk) rst_history_leaf   <= rst_trunk_west;
  (* keep *) always_ff @(posedge clk) rst_sequencer_leaf <= rst_trunk_west;
  (* keep *) always_ff @(posedge clk) rst_kernel_leaf    <= rst_trunk_west;
  (* keep *) always_ff @(posedge clk) rst_nco_leaf       <= rst_trunk_east;
  (* keep *) always_ff @(posedge clk) rst_rotator_leaf   <= rst_trunk_east;
  (* keep *) always_ff @(posedge clk) rst_filter_leaf    <= rst_trunk_east;
  (* keep *) always_ff @(posedge clk) rst_output_leaf    <= rst_trunk_east;
  (* keep *) always_ff @(posedge clk) rst_tracker_leaf   <= rst_trunk_east;

  // High in the first cycle after the tracker's reset falls, from registers
  // only, so that the tracker's initialization start does not hang on the
  // reset net
  always_ff @(posedge clk) rst_tracker_end <= rst_tracker_leaf & ~rst_trunk_east;

  assign rst_tx              = rst_tx_leaf;
  assign rst_history         = rst_history_leaf;
  assign rst_sequencer       = rst_sequencer_leaf;
  assign rst_kernel          = rst_kernel_leaf;
  assign rst_nco             = rst_nco_leaf;
  assign rst_rotator         = rst_rotator_leaf;
  assign rst_filter          = rst_filter_leaf;
  assign rst_output          = rst_output_leaf;
  assign rst_tracker         = rst_tracker_leaf;
  assign rst_tracker_release = rst_tracker_end;

endmodule
