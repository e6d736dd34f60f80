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

![Routed layout](doc/layout_routed.png)

*GDS of run 7, drawn by `flow/gds_image.py`: the four history SRAMs at the
west end and the covariance SRAM of the tracker at the east, on the south
edge. `doc/layout_placed.png` shows the units of run 5's placement.*

**Status: not signed off.** The RTL is frozen, the bench passes, and the
flow runs through placement in CI. Run 7 took the frozen RTL from an empty
build folder through the clock tree, routing and the GDS, and one whole
`signoff` run judged it: SIGNOFF FAIL, with 24 checks passing (DRC, LVS,
routing, grid, power, IR drop, equivalence, register matching, port
buffers, port-register skew, setup) and four misses, all in
`signoff/pending`: hold at FF by 2.6 ps on one SRAM input, clock slew at
TT on 9 pins, data slew at SS on 3 pins, and the mutant score. The ECO
stage that is to close them runs after detailed routing; it has not yet
completed a run.

## Targets and results

The routed figures come from the whole `signoff` run on run 7 (the frozen
RTL with the stages of commit 4145089, routed without the ECO stage); the
placed figures from run 5, the CI run of commit 10c1818, with ideal clocks
and placement parasitics. Function figures come from the same `signoff`
run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS with 5% OCV | 889 ps, setup WNS ≥ 0 | +5.3 ps routed (run 7); −10.7 ps placed (run 5) | sign-off, slack |
| Hold at FF | ≥ 0 | −2.6 ps on 1 of 16,386 endpoints (fails) | run 7, sign-off, slack |
| Clock slew at TT | ≤ 60 ps | 76.2 ps on 9 of 7,958 pins (fails) | run 7, sign-off, clocks |
| Port register skew | ≤ 44.45 ps | 27.9 ps | run 7, sign-off, clocks |
| Throughput per antenna | ≥ 245.76 MSPS | 281.21 MSPS | bench `workload` |
| History read to output | ≤ 20 cycles | 13 (antenna 0), 11 (antenna 1) | bench |
| Receive input to output | ≤ 4 cycles | 2 | bench |
| Covariance recursion | ≤ 192 cycles | 112 (three taps) | bench, status word 2 |
| SLVT share | ≤ 32% of cells | 2.7% of 75,289 cells | run 7 routed, `check_slvt.py` |
| Stage balance | ≤ 133 ps spread | 160.6 ps routed (fails) | run 7, `check_balance.py` |
| Register fanout | ≤ 24 loads | 4 registers at 36 (fails) | run 7, `check_fanout.py` |
| Static IR drop | ≤ 2% per rail | 1.73% at 73.7 mW | run 7, sign-off, ir |
| Outline | 5:1, 53% start | 336.150 × 67.230 µm (22,599 µm²), 52.7% start, 54% placed | run 5 |
| Size | about 50,000 placed cells | 66,013 logic cells at three taps | run 5 |
| Scan shift, 8 chains | every chain flushes | 7,958 flops on 8 chains (721 to 1,158), all pass | run 7 routed, `scan_shift.py` |
| Control outputs after reset | never unknown | out_valid and out_rdbk known from t_a + 3 on | synthesized netlist, `make check-reset` |
| Line and branch coverage | ≥ 90% | 99.85% lines, 99.0% branches | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | sign-off, mutants |
| Routing, DRC, LVS | clean | 0 overflow, 0 router violations, LVS clean, DRC clean on the 48 of 238 windows that it samples | run 7, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (clocks, electrical; slack and mutants open) | run 7 |

The history delay reaches 255 samples only at frame delays of 0 and 1
(specification, section 6), and with both kernels of an antenna active the
tracker is still 2.4 to 3.4 times the noise floor after 51,200 samples (review finding R21).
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
