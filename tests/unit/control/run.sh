#!/bin/bash
# ===========================================================================
# run.sh : build and run the control unit benches
# ===========================================================================
# Run from the repository root. Exits non-zero if any bench fails to build,
# fails its checks or does not print its pass line.

set -u
root=$(pwd)
out=$root/build/ctl
bench_dir=tests/unit/control
common="rtl/pimc_reset_tree.sv rtl/pimc_event_counter.sv rtl/pimc_clock_gate.sv"
cell_model=tb/ICGx1_ASAP7_75t_L.sv
status=0

run_bench() {
  local top=$1
  local pass=$2
  shift 2
  local dir=$out/$top
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$dir" "$@" $cell_model "$bench_dir/$top.sv" > "$dir/build.log" 2>&1; then
    echo "$top: build failed, see $dir/build.log"
    status=1
    return
  fi
  timeout 300 "$dir/V$top" +verilator+seed+1 > "$dir/run.log" 2>&1
  if grep -q "^$pass" "$dir/run.log" && ! grep -q "FAIL" "$dir/run.log"; then
    grep "^$pass" "$dir/run.log"
  else
    echo "$top: FAIL"
    grep -v "^-" "$dir/run.log" | tail -5
    status=1
  fi
}

run_bench tb_tx_capture "TX_CAPTURE PASS" $common rtl/pimc_tx_capture.sv
run_bench tb_frames "FRAMES PASS" $common rtl/pimc_tx_capture.sv rtl/pimc_sequencer.sv rtl/pimc_history.sv \
  rtl/pimc_popcount64.sv rtl/pimc_sram_256x32.sv models/fakeram7_256x32.sv
run_bench tb_output "OUTPUT PASS" $common rtl/pimc_output.sv
run_bench tb_top_smoke "TOP SMOKE PASS" rtl/*.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv

exit $status
