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

*Routed layout of run 9, drawn by `flow/gds_image.py` from the GDS and DEF:
cells coloured by unit, the four history SRAMs at the west end and the
covariance SRAM of the tracker at the east, on the south edge.
`doc/layout_placed.png` shows run 5's placement.*

**Status: release 1.0, SIGNOFF PASS, with one project target open.**
Run 9 took the frozen RTL from an empty build folder through placement,
the clock tree, routing, the ECO stage and the GDS. The whole `signoff`
run on it gave SIGNOFF PASS with 28 checks passing (recorded in
`runs/signoff.csv`), and `signoff run --release` on the same database
gave SIGNOFF PASS with 29, the record check included. Release 1.0 is the
RTL and flow of commit 6172401, which later commits leave unchanged; it
is rebuilt with `git checkout 6172401`, `make` and
`make signoff SIGNOFF_ARGS=--release`. The project's own scripts pass on
the same database except the fanout check: four history registers drive
36 loads against 24. Three attempts were made (runs 4, 8 and 10). The
third, kept as the patch `eco/history_half_word.patch`, meets the limit
on the synthesized and placed netlists but was not routed, so the item
stays in `signoff/pending` with the two design limitations below.

Run 9 was not one uninterrupted `make` on one commit. Its stages through
detailed routing ran with commit cc50b1d, and the ECO stage, its
threshold-voltage step and the final stages with later commits that
changed only those steps. Two stamps were written again by hand where a
script's text had changed without changing that stage's result (run
record 009). A single timed `make signoff` from an empty build folder
has not been run; the stages took about 2.9 hours on 7 to 14 threads.

## Targets and results

Routed figures come from the whole `signoff` run on run 9 and from the
project's scripts on the same database (commit 6172401). Function
figures come from the same `signoff` run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS with 5% OCV | 889 ps, setup WNS ≥ 0 | +3.1 ps (func, SS) | run 9, sign-off, slack |
| Hold | ≥ 0 at SS, TT and FF | +7.8 ps at FF, +14.7 ps at TT, +18.1 ps at SS | run 9, sign-off, slack |
| Clock slew at TT | ≤ 60 ps | 28.5 ps, 0 of 7,958 pins over | run 9, sign-off, clocks |
| Port register skew | ≤ 44.45 ps | 22.5 ps (FF), 21.4 ps (SS) | run 9, sign-off, clocks |
| Data slew and capacitance | Liberty limits | 0 pins over; worst slew 315.7 ps against 320 ps at SS | run 9, sign-off, electrical |
| Throughput per antenna | ≥ 245.76 MSPS | 281.21 MSPS | bench `workload` |
| History read to output | ≤ 20 cycles | 13 (antenna 0), 11 (antenna 1) | bench |
| Receive input to output | ≤ 4 cycles | 2 | bench |
| Covariance recursion | ≤ 192 cycles | 112 (three taps) | bench, status word 2 |
| SLVT share | ≤ 32% of cells | 2.2% of 76,126 cells | run 9, `check_slvt.py` |
| Stage balance | ≤ 133 ps spread | 120.4 ps | run 9, `check_balance.py` |
| Register fanout | ≤ 24 loads | 4 registers at 36 (open); 24 with the patch of run 10 | run 9, `check_fanout.py` |
| Static IR drop | ≤ 2% per rail | 1.50% (VDD), 1.49% (VSS) at 75.1 mW | run 9, sign-off, ir |
| Outline | 5:1, at most 22,600 µm² | 336.150 × 67.230 µm (22,599 µm²), 60% utilization routed | run 9, sign-off, placement |
| Size | about 50,000 placed cells | 65,331 cells synthesized, 60,893 logic cells without buffers and ties | run 9, sign-off, size |
| Clock insertion delay | none given | 326 ps at SS, 194 ps at FF | run 9, sign-off, clocks |
| Scan shift, 8 chains | every chain flushes | 7,958 flops on 8 chains (721 to 1,158), all pass | run 9, `scan_shift.py` |
| Control outputs after reset | never unknown | out_valid and out_rdbk known from t_a + 3 on | synthesized netlist, `reset_x.py` |
| Line and branch coverage | ≥ 90% | 99.86% lines, 99.02% branches | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off, mutants |
| Routing, DRC, LVS | clean | 0 opens, shorts or router violations, LVS clean, DRC clean on the 48 of 238 windows that it samples | run 9, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 9, commit 6172401 |

The history delay reaches 255 samples only at receive offsets W of 13
and 14 (interface, section 5.2), and with both kernels of an antenna
active the tracker is still 2.4 to 3.4 times the noise floor after
51,200 samples (review finding R21). Both are listed in `signoff/pending`.
The surviving mutants and their reasons are in the review document,
section 2.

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
routed block and the GDS, saving a database after each stage; a stage
reruns when the content of its inputs changes. The ECO stage repairs
hold, port-register skew, power and setup on extracted parasitics, routes
the block again in detail on the kept guides, and then fixes what the new
wires left by threshold-voltage swaps that keep every wire; it fails on
any violation that remains. `make signoff` runs the whole sign-off on the
final block, recorded in `runs/signoff.csv`, and then the project's own
clock-slew report and fanout, stage-balance, SLVT, floorplan, scan shift
and reset checks; every step runs, and the target fails if one failed
(`SIGNOFF_ARGS=--release` makes it a release run). `make views` writes
the hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) into
`build/pimc/views` and reads each one back. `make pins` writes the pin
tables of `doc/pins.rst`, and `make eco-history` proves the fanout patch
equivalent. The sign-off of run 9 took 16 minutes and its own scripts 9
more on 8 threads; each detailed route takes 40 to 80 minutes.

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
| `scripts/` | Own checks: fanout, stage balance, SLVT share, floorplan and scan, scan shift and reset simulation, clock slews, RC spread, pin tables, equivalence of the fanout patch |
| `eco/` | RTL patch of the third fanout attempt, not in the routed block |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
