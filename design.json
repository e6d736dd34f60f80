{
  "top": "pimc",
  "files": [
    "rtl/pimc.sv",
    "rtl/pimc_booth_extra.sv",
    "rtl/pimc_booth_recode.sv",
    "rtl/pimc_booth_rows.sv",
    "rtl/pimc_booth_sum.sv",
    "rtl/pimc_cla.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_csa32.sv",
    "rtl/pimc_csa42.sv",
    "rtl/pimc_csa_tree.sv",
    "rtl/pimc_event_counter.sv",
    "rtl/pimc_filter.sv",
    "rtl/pimc_history.sv",
    "rtl/pimc_kernel.sv",
    "rtl/pimc_nco.sv",
    "rtl/pimc_output.sv",
    "rtl/pimc_phasor_rom.sv",
    "rtl/pimc_popcount64.sv",
    "rtl/pimc_reset_tree.sv",
    "rtl/pimc_rotator.sv",
    "rtl/pimc_round_controls.sv",
    "rtl/pimc_round_sat.sv",
    "rtl/pimc_sequencer.sv",
    "rtl/pimc_sram_128x64.sv",
    "rtl/pimc_sram_256x32.sv",
    "rtl/pimc_tracker.sv",
    "rtl/pimc_tracker_datapath.sv",
    "rtl/pimc_tracker_leading.sv",
    "rtl/pimc_tracker_mac.sv",
    "rtl/pimc_tracker_preload.sv",
    "rtl/pimc_tracker_round.sv",
    "rtl/pimc_tracker_seed.sv",
    "rtl/pimc_tracker_sequencer.sv",
    "rtl/pimc_tx_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/ICGx1_ASAP7_75t_L.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nominal",
      "+test=commit",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=delays",
      "+test=delays_far",
      "+test=converge",
      "+test=shift",
      "+test=readback",
      "+test=tracker",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_antenna_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
