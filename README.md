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

*Routed layout of release 2.0 (run 16), drawn by `flow/gds_image.py`
from the GDS and DEF: cells coloured by unit, the four history SRAMs at
the west end and the covariance SRAM of the tracker at the east, on the
south edge. `doc/layout_placed.png` shows the same run's placement.*

**Status: release 2.0, SIGNOFF PASS, every project check passing, every
pin of the clock tree within the 60 ps clock-path slew limit at SS, TT
and FF in both modes. It is the hand-off (`make`, `make views`).** One
`make signoff` at commit e270a11 from an empty build folder built
release 2.0, signed it off (`signoff/pimc_2.toml`, 28 checks passing)
and ran every project script on its database, in 11,389 s (run 16). The
figures below come from that run. Run 20 rebuilt release 2.0 the same
way at commit 546334a, whose stage-balance check times the routed
design with propagated clocks: its sign-off again gave SIGNOFF PASS
(27 checks; its work tree had no locked files beside it, and the lock
check on the same commit passed on its own) and wrote the 20 figures of
run 16 unchanged, and the stage balance is its figure. Release 2.1
(below) is signed off too, in run 21, but is not the hand-off.
`make signoff` builds release 2.1 and `make signoff-2.0` release 2.0,
whose stages keep their release 2.0 path.

### Release 2.1 (signed off, not the hand-off)

Release 2.1 recovers clock-network power on the release 2.0 netlist,
outline, SRAM placement, grid and pins. Release 2.0 spends 12.6 of its
17.0 mW of clock power (TT, workload activity) in the 1,280 BUFx24 that
the tree builder puts behind the 412 clock-gate clones (run record 017).
Release 2.1 builds no tree behind the gates: each gate drives its
registers through one buffer sized by the edge rounds, the builder's
dummy loads are left out, and its delay buffers are taken out while the
ungated registers arrive later than the gated ones (specification,
section 13.2). The tree's repair step puts a BUFx2 at the centre of the
loads of every input that reaches logic, and the tree and final stages
stop if a net carries an instance's name (`flow/names.tcl`).
`signoff/pimc_2_1.toml` carries the two power targets as goals (clock
network at most 8.5 mW, block at most 67.0 mW).

**Run 21: SIGNOFF PASS pimc_2_1, 28 checks, every project step
passing.** One `make signoff` in the work tree of commit cefc917 from an
empty build folder built release 2.1, signed it off with `--record` and
ran the eleven project steps, in 10,145 s on 8 pinned threads. The
release run against that record (`make release-2.1` on the same
databases) gave SIGNOFF PASS, 29 checks with the record. Figures of run
21, sign-off unless named (run record 021):

| Figure | Release 2.1 (run 21) | Release 2.0 (run 16) |
|---|---|---|
| Setup, func SS | +3.2 ps | +3.0 ps |
| Hold, worst | +1.7 ps at FF (`tx_data[14]`) | +9.2 ps at FF |
| Port register skew, SS | 29.4 ps (limit 44.45 ps) | 14.9 ps |
| Clock network power, TT, workload | 5.66 mW (goal ≤ 8.5 mW) | 17.04 mW |
| Block power, TT, workload | 63.56 mW (goal ≤ 67.0 mW) | 75.23 mW |
| Static IR drop, VDD / VSS | 1.47% / 1.46% | 1.82% |
| Clock slew at every pin of the tree, SS / TT / FF | 54.5 / 42.9 / 40.4 ps, 0 of 9,032 over (`clock_slews.tcl`) | 51.4 / 46.2 / 44.0 ps |
| Stage balance, propagated clocks | 105.0 ps (limit 133 ps, `check_balance.py`) | 92.1 ps (run 20) |
| SLVT share | 2.3% of 72,102 cells | 2.7% of 75,604 cells |

Runs 18 and 19 did not sign off: run 18 missed port-register skew
(46.9 ps) and left three inputs without a buffer, and run 19 stopped on
hold at FF (−12.5 ps) where the input buffers stood beside the pins
(run records 018 and 019). Release 2.0 stays the hand-off: `NEWEST` is
2.0, and no view, pin table or layout picture of release 2.1 has been
written.

### Release 2.0

On the release 1.0 and 1.1 databases twelve nets of the clock tree read
over 60 ps at SS, up to 88.0 ps, because the constraints set no limit on
the clock path and the sign-off holds the limit at the flip-flop clock
pins only (integration notes, section 13). Release 2.0 builds the release
1.1 netlist afresh in `build/pimc2`, with the outline, SRAM placement,
power grid and pins of release 1.1, and a clock tree designed from the
limit (specification, section 13.1): a buffer every 100 µm of trunk and
at the end of every branch of 40 µm or more, every net of the tree sized
or split to 54 ps on the placement estimate in rounds of their own, and
a buffer beside the clock pin. The clock-path limit
(`constraints/clock_tree.sdc`) is read by every stage from the clock
tree on and by the sign-off in both modes. Run record 015 gives the
recipe trials and 016 the build, with release 2.0 beside release 1.1.
The release 1.2 ECO, which repaired the tree on the routed release 1.1
database (run 14), was dropped: its edits climbed to both roots, shifted
register latencies by up to 52 ps and left a route with 1,778 router
violations. Commit 7378a3e holds it.

### Releases 1.0 and 1.1

Release 1.1 is release 1.0 with the history-flag fanout fix applied as a
scripted ECO on the routed release 1.0 database (run 11). Its sign-off
(`signoff/pimc_eco.toml`, the same locked limits and a `[frozen]` table
on the release 1.0 database) gave SIGNOFF PASS with 29 checks passing,
and every project script passes on its database, fanout included: no
pipeline register drives more than 24 loads, where release 1.0 has four
at 36. Its figures (run record 011 and the release 1.1 column of run record
016) come from run 11, built with the flow and ECO
scripts of commit 4259226. Later commits change those scripts only where
release 2.0 takes its own path (`RELEASE=2.0`), and releases 1.0 and
1.1 have not been rebuilt with them. Run 13
rebuilt both releases from an empty build folder on a new machine
(commit fe51fde, same stages) and their sign-offs again gave SIGNOFF
PASS: 28 checks for release 1.0 and 29 for release 1.1, each with the
project's checks as listed below.

Release 1.0 is the RTL and flow of commit 6172401. It
was rebuilt in run 11 by one `make` from an empty build folder (10,533 s
on 8 pinned threads) to the figures of run 9, and its sign-off again gave
SIGNOFF PASS with 27 checks passing; its only miss is the fanout check
that release 1.1 closes. That run did not see the locked limits, which
`signoff lock` then compared in the same tree (LOCK PASS), and the
release 1.1 sign-off compared them itself. The release runs on the same
databases, against the records of run 11, gave SIGNOFF PASS for both:
30 checks for release 1.1 and 29 for release 1.0, lock and record
included in each.

The `make signoff` of run 11 was not one piece. The release 1.0 stages
ran in the first make from an empty build folder. The first try of the
ECO then failed equivalence on a pre-route check and was stopped, and
the second `make signoff` (commit 4259226) rebuilt nothing of release 1.0
and ran the ECO and both sign-offs in 4,509 s, the ECO stage on 10 pinned
threads (run record 011).

## Targets and results

Routed figures come from the release 2.0 sign-off (run 16) and from the
project's scripts on the same database. Function figures come from the
same sign-off run, on the patched RTL. Release 1.1's figures stand
beside them in run record 016.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS with 5% OCV | 889 ps, setup WNS ≥ 0 | +3.0 ps (func, SS) | run 16, sign-off, slack |
| Hold | ≥ 0 at SS, TT and FF | +9.2 ps at FF, +15.3 ps at TT, +25.9 ps at SS | run 16, sign-off, slack |
| Clock slew at TT | ≤ 60 ps | 32.9 ps at the flip-flop clock pins | run 16, sign-off, clocks |
| Clock slew at every pin of the tree | ≤ 60 ps at SS, TT and FF | 51.4, 46.2 and 44.0 ps, 0 of 10,369 pins over, both modes (release 1.1: 88.0, 83.2 and 83.2 ps, 71 over) | run 16, `clock_slews.tcl`; sign-off, electrical |
| Port register skew | ≤ 44.45 ps | 14.9 ps | run 16, sign-off, clocks |
| Data slew and capacitance | Liberty limits | 0 pins over | run 16, sign-off, electrical |
| Throughput per antenna | ≥ 245.76 MSPS | 281.21 MSPS | bench `workload` |
| History read to output | ≤ 20 cycles | 13 (antenna 0), 11 (antenna 1) | bench |
| Receive input to output | ≤ 4 cycles | 2 | bench |
| Covariance recursion | ≤ 192 cycles | 112 (three taps) | bench, status word 2 |
| SLVT share | ≤ 32% of cells | 2.7% of 75,604 cells | run 16, `check_slvt.py` |
| Stage balance | ≤ 133 ps spread, routed | 92.1 ps with propagated clocks, from cross product 1 at +95.3 ps to filter 1 at +3.2 ps | run 20, `check_balance.py` |
| Register fanout | ≤ 24 loads | 24 at most, 0 over, on the routed and the synthesized netlist | run 16, `check_fanout.py` |
| Static IR drop | ≤ 2% per rail | 1.82% at 75.2 mW | run 16, sign-off, ir |
| Outline | 5:1, at most 22,600 µm² | 336.150 × 67.230 µm (22,599 µm²), 60% utilization routed | run 16, sign-off, placement |
| Size | about 50,000 placed cells | 65,202 cells synthesized (patched RTL), 60,779 logic cells without buffers and ties, 75,611 placed | run 16, sign-off, size |
| Clock insertion delay | none given | 322.8 ps mean arrival at SS | run 16, sign-off, clocks |
| Scan shift, 8 chains | every chain flushes | 7,972 flops on 8 chains, all pass | run 16, `scan_shift.py` |
| Control outputs after reset | never unknown | out_valid and out_rdbk known from t_a + 3 on | patched synthesized netlist, `reset_x.py` |
| Line and branch coverage | ≥ 90% | 99.86% lines, 99.03% branches | run 16, sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 16, sign-off, mutants |
| Routing, DRC, LVS | clean | 0 opens, shorts or router violations, LVS clean, DRC clean on the 48 of 238 windows that it samples | run 16, sign-off |
| Pins | release 1.1's pins and order | every pin on the layer and at the coordinates of release 1.1 | run 16, `pin_table.py` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (release 2.0, 28 checks); release run against the record: SIGNOFF PASS, 29 checks | run 16 |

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
which is the project's sign-off,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and KLayout's
Python module (`$PYTHON_EXE`), with `FLOW_HOME` pointing at the
OpenROAD flow scripts for the ASAP7 platform. The test command, which CI
runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants`,
the bench on the patched RTL of release 1.1
(`signoff run signoff/pimc_eco.toml --only lock,design,bench`), the
locked limits against the release 2.0 and 2.1 configurations, the flow
through placement with its flow checks after global and detailed
placement, `signoff run --early` on the placed database, the floorplan
and scan check, the scan shift simulation of the eight chains
(`scripts/scan_shift.py`) and the four-state reset simulation
(`scripts/reset_x.py`, Icarus).

`.ci/run` in a clean clone of commit 25cbb07 with an empty build folder
and an empty HOME, with the locked files beside the clone, ran its ten
steps in 1,018 s alone, all passing. The two lock steps fail in a clone
that has no locked files beside it.

The stages of releases 1.0 and 1.1 build into `build/pimc`, saving a
database after each stage; a stage reruns when the content of its inputs
changes. The release 1.0 stages run through placement, the clock tree,
routing, the release's ECO stage and `6_final.gds`. Its ECO stage repairs
hold, port-register skew, power and setup on extracted parasitics, routes
the block again on the kept guides, and fixes what the new wires left by
threshold-voltage swaps that keep every wire. Release 1.1 then applies
`eco/history_half_word.patch` to a copy of the RTL in `build/pimc/eco`,
synthesizes it with the release's own script, and runs the fanout ECO on
the release 1.0 database (`flow/eco_fanout.py`): the sixteen flag copies
are added, placed beside their loads and routed, threshold-voltage swaps
take any path left under 3 ps of setup slack, and
`flow/eco_fanout_check.tcl` times the result at SS, TT and FF in both
modes and fails on any violation, before `7_fanout.gds` is written.

Release 2.0 builds the same patched RTL in `build/pimc2` with the stages
of release 1.0 (`RELEASE=2.0`), whose netlist is the release 1.1 netlist.
Its clock-tree stage builds the tree in a session of its own
(`5_1_tree.odb`), sizes and splits the tree's nets one round a session
(`flow/cts_edges.tcl`) until a round changes nothing, and then repairs
timing (`5_cts.odb`). From the clock tree on, every stage reads the
clock-path limit (`constraints/clock_tree.sdc`), and the ECO stage's edge
repair covers the whole tree.

`make signoff` builds release 2.1 in `build/pimc21` from the committed
files, runs its sign-off (`signoff/pimc_2_1.toml`, recorded in
`runs/signoff.csv`), the clock-power report by role
(`scripts/clock_power.tcl`) and the checks listed below: 10,145 s in
run 21, of which 2,286 s were the detailed route, 2,976 s the ECO stage
and 2,030 s the sign-off and checks.
`make signoff-2.0` does the same for release 2.0 in `build/pimc2`: it
runs its sign-off (`signoff/pimc_2.toml`, recorded in `runs/signoff.csv`) and then
the project's clock-slew report against 60 ps at every pin of the tree at
SS, TT and FF in both modes, and its fanout, stage-balance, SLVT,
floorplan, scan shift and reset checks on the release 2.0 database, and
prints its wall time: 11,389 s in run 16 on 8 pinned threads, of which
3,722 s were the detailed route, 4,166 s the ECO stage and 1,404 s the
sign-off and checks. Every step runs, and the target fails if one
failed. `make signoff-1.1` runs the chain of releases 1.0 and 1.1 with
their sign-offs and checks, where release 1.0's fanout checks print as
its known miss; from an empty build folder it took 13,852 s in run 13 on
a normal day. `make release` compares every configuration with the
committed records without writing them (`make release-1.0`,
`make release-1.1` and `make release-2.0` alone).

`make signoff-2.0` rebuilds release 2.0 in `build/pimc2`. With the
scripts of commit 629087d its tree stage and edge rounds wrote a
`5_1_tree.odb` equal to run 16's in every cell, place and connection;
later commits keep release 2.0's path behind release checks, and the
later stages were not rerun. Release 2.1's record in
`runs/signoff.csv` comes from run 21, and `make release-2.1` on run 21's
databases passed against it; `make release` was not run as a whole. `make
clock-power` and `make clock-wires` give the clock network's power at
TT and its routed wire by role for a release's final database, after
its sign-off has written the workload activity (for release 2.0:
`make clock-power BUILD=build/pimc2 RELEASE=2.0 SIGNOFF_NAME=pimc_2`).

`make` and `make views` build the newest signed-off release, now release
2.0 (`NEWEST=2.0` in the Makefile; `NEWEST=1.1` gives release 1.1): the
hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC for both
modes) go into `build/pimc2/views` and each is read back (run 16, all
passing), and `make image` draws the layout pictures.
`make pins` writes the pin tables of `doc/pins.rst` from the same
database, `make check-balance` judges the stage balance on it, and
`make eco-history` proves the patched history unit equivalent to the
frozen one.

Release 1.0 is the RTL and flow of commit 6172401. Later commits keep
its stages' commands for the default `RELEASE=1.0`, so `make gds` is meant
to rebuild the same database and `make release-1.0` compares it with its
record. It was last rebuilt in run 13, at commit fe51fde. At commit 6172401
itself the sign-off target always records, so its release run is
`signoff run signoff/pimc.toml --release -j 8` after `make`.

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
| `scripts/` | Own checks: fanout, stage balance, SLVT share, floorplan and scan, scan shift and reset simulation, clock slews, clock power and wire by role, hold buffers by end pin, IR worst point, clock-buffer reach, RC spread, pin tables, equivalence of the fanout patch |
| `eco/` | RTL patch of release 1.1 (history flag copies per half word), applied by `make` to a copy |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
