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

*Placed layout of run 3: history SRAMs at the west end, kernel, NCO and
rotator, filter, tracker with the covariance SRAM, and the output unit at
the east end.*

**Status: not signed off.** The RTL, bench and flow through placement are
complete. Clock tree, routing, GDS and the full `signoff` run are the next
work; until they pass, the open items stand in `signoff/pending`.

## Targets and results

The figures below come from commit `COMMIT` unless the row names another
source. Placed timing uses ideal clocks and placement parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS with 5% OCV | 889 ps, setup WNS ≥ 0 | −3.3 ps WNS, −24.5 ps TNS (placed) | run 3 |
| Hold at FF | ≥ 0 | not measured after a clock tree | — |
| Throughput per antenna | ≥ 245.76 MSPS | 281.21 MSPS | bench `workload` |
| History read to output | ≤ 20 cycles | 13 (antenna 0), 11 (antenna 1) | bench `converge` probe |
| Receive input to output | ≤ 4 cycles | 2 | bench |
| Covariance recursion | ≤ 192 cycles | 112 (three taps) | bench status word 2 |
| SLVT share | ≤ 32% of cells | 1.0% | run 3, `make check-slvt` |
| Stage balance | ≤ 133 ps spread | 172.4 ps (fails) | run 3, `make check-balance` |
| Register fanout | ≤ 24 loads | 20 registers over (fails) | run 3, `make check-fanout` |
| Static IR drop | ≤ 2% per rail | not run | — |
| Outline | 5:1, 53% start | 333.45 × 66.69 µm, 53.2% start, 54% placed | run 3 |
| Size | about 50,000 placed cells | 65,324 logic cells at three taps | run 3 |
| Line and branch coverage | ≥ 90% | 99.85% lines, 99.0% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (fails), 16 of 20 | `signoff --only mutants` |

## Build and test

The project needs the machine's tools on `PATH`: the `signoff` command,
OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 and KLayout's
Python module (`$PYTHON_EXE`), with `FLOW_HOME` pointing at the
OpenROAD flow scripts for the ASAP7 platform. The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pimc.toml --only lock,design,bench,mutants`,
the flow through placement with its flow checks after global and detailed
placement, `signoff run --early` on the placed database, and the floorplan
and scan check. `make` builds every stage from the committed files into
`build/pimc`, saving a database after each stage. `make checks` runs the
project's own fanout, stage-balance, SLVT and floorplan checks.

## Repository

| Path | Content |
|---|---|
| `doc/` | Specification, interface, RTL units, tracker, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the two SRAMs |
| `model/` | Bit-exact, cycle-exact reference model in Python |
| `tb/`, `tests/` | Top-level testbench, generated vectors and their generator, unit benches |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Synthesis, scan, floorplan, power grid and placement stages |
| `scripts/` | Own checks: fanout, stage balance, SLVT share, floorplan and scan |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
