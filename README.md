# Kloten-PIMC

Kloten-PIMC is the cross-band passive-intermodulation canceller macro of a
dual-band FDD radio front end, one instance per antenna pair. It forms the
third-order products A²·conj(B) and B²·conj(A) of each antenna's transmit
samples from history SRAMs, rotates them to the receive band with an NCO,
filters them with coefficients that a Kalman tracker per source keeps
up to date, and subtracts the estimate from the receive samples. The block
is one flat ASAP7 macro, `pimc`, clocked at 1.125 GHz (889 ps) at SS,
0.63 V, 100 °C with 5% OCV, with four 256x32 history SRAMs and one 128x64
covariance SRAM in a 5:1 strip.

![Placed layout](doc/layout_placed.png)

*Placed layout of run 5, drawn by `flow/image.py`: history SRAMs at the west end, kernel, NCO and
rotator, filter, tracker with the covariance SRAM, and the output unit at
the east end.*

**Status: not signed off.** The RTL is frozen, the bench passes, and the
flow runs through placement in CI. A first clock tree, route and GDS (run
6) were built from the placed database of run 3, and one whole `signoff`
run judged that layout: SIGNOFF FAIL, with DRC, LVS, routing, the grid and
IR drop clean, setup met, and five timing, port and register-matching
items open. Every known miss stands in `signoff/pending`. Run 7 takes the
frozen RTL through the clock tree and global route with the fixes for run
6's misses (`runs/007_frozen_route.rst`); its routed figures are not in
yet.

## Targets and results

The placed figures come from run 5, the CI run of commit 10c1818 (the
frozen RTL in its fixed outline), with ideal clocks and placement
parasitics. The routed figures come from the whole `signoff` run on run 6,
the placed database of run 3 (commit 99a9b44) routed with the back-end
stages of commit b1ceedd; the frozen RTL has not been routed yet. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants`
on the frozen RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS with 5% OCV | 889 ps, setup WNS ≥ 0 | +2.2 ps routed (run 6); −10.7 ps placed (run 5) | sign-off, slack |
| Hold at FF | ≥ 0 | −6.3 ps on 1 of 16,085 endpoints (fails) | sign-off, slack |
| Clock slew at TT | ≤ 60 ps | 82.3 ps on 8 of 7,808 pins (fails) | sign-off, clocks |
| Port register skew | ≤ 44.45 ps | 45.8 ps on one register (fails) | sign-off, clocks |
| Throughput per antenna | ≥ 245.76 MSPS | 281.21 MSPS | bench `workload` |
| History read to output | ≤ 20 cycles | 13 (antenna 0), 11 (antenna 1) | bench |
| Receive input to output | ≤ 4 cycles | 2 | bench |
| Covariance recursion | ≤ 192 cycles | 112 (three taps) | bench, status word 2 |
| SLVT share | ≤ 32% of cells | 1.2% | run 5, `make check-slvt` |
| Stage balance | ≤ 133 ps spread | 190.4 ps (fails) | run 5, `make check-balance` |
| Register fanout | ≤ 24 loads | 4 registers at 36 (fails) | run 5, `make check-fanout` |
| Static IR drop | ≤ 2% per rail | 1.52% at 74.0 mW | sign-off, ir |
| Outline | 5:1, 53% start | 336.150 × 67.230 µm (22,599 µm²), 52.7% start, 54% placed | run 5 |
| Size | about 50,000 placed cells | 66,013 logic cells at three taps | run 5 |
| Scan shift, 8 chains | every chain flushes | 7,958 flops on 8 chains (721 to 1,158), all pass | run 7 placed, `make check-scan` |
| Control outputs after reset | never unknown | out_valid and out_rdbk known from t_a + 3 on | synthesized netlist, `make check-reset` |
| Line and branch coverage | ≥ 90% | 99.85% lines, 99.0% branches | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | sign-off, mutants |
| Routing, DRC, LVS | clean | 0 overflow, 0 router violations, LVS clean, DRC clean on the 48 of 238 windows that it samples | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (rtl, slack, clocks, electrical; mutants open) | run 6 |

The history delay reaches 255 samples only at frame delays of 0 and 1
(specification, section 6), and with both kernels of an antenna active the
tracker converges over several thousand samples (review finding R21).
Both are listed in `signoff/pending`.

The four-state reset simulation runs on the synthesized netlist, since
Icarus 13.0 does not elaborate the filter and tracker RTL (a loop index on
an inner dimension of a packed array). In it, some data bits of valid
output words turn unknown after the first tracker commit. They were traced
to four-state pessimism at a zero word shifted by unloaded registers and at
the never-reset accumulator of the tracker MAC, and two-state runs from
several random starts gave identical words. In mode `func` the scan
outputs follow the last flop of their chains and are unknown until those
are loaded; the interface does not define them there.

## Build and test

The project needs the machine's tools on `PATH`: the `signoff` command,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and KLayout's
Python module (`$PYTHON_EXE`), with `FLOW_HOME` pointing at the
OpenROAD flow scripts for the ASAP7 platform. The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its flow checks after global and detailed
placement, `signoff run --early` on the placed database, the floorplan
and scan check, the scan shift simulation of the eight chains
(`scripts/scan_shift.py`) and the four-state reset simulation
(`scripts/reset_x.py`, Icarus). `make` builds every stage from the committed files into
`build/pimc`, through the clock tree, routing, an ECO stage on the
routed block (hold, port-register skew, power recovery and setup on
extracted parasitics, then a second route) and the GDS, saving a
database after each stage; a stage reruns when the content of its inputs
changes. `make signoff` runs the whole sign-off on the final block and
then the project's own fanout, stage-balance, SLVT, floorplan, scan
shift and reset checks on it. `make views` writes the hand-off views
(LEF, SS and FF Liberty, netlist, SPEF, SDC) into `build/pimc/views`. Each route takes about an hour on 8 threads; the
time of a whole `make signoff` from an empty build folder has not been
measured yet.

## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, RTL units, tracker, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the two SRAMs |
| `model/` | Bit-exact, cycle-exact reference model in Python |
| `tb/`, `tests/` | Top-level testbench, generated vectors and their generator, unit benches |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS stages |
| `scripts/` | Own checks: fanout, stage balance, SLVT share, floorplan and scan, scan shift simulation |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
