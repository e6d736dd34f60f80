# ===========================================================================
# scan_shift.py : scan shift simulation through every chain
# ===========================================================================
# Verilator is a two-state simulator. Its flops start from random values
# (fixed seed), so an unknown that survives the shift shows as a mismatch
# rather than as X. Icarus runs the same testbench in four states, far
# slower, and counts X at the scan outputs.

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATER   = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7")
INVERTER   = re.compile(r"(INV|CKINV)\w*_ASAP7")
LIBERTY    = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_\w+_TT_nldm_\d+\.lib(\.gz)?$")
MODELS     = ["tb/ICGx1_ASAP7_75t_L.sv", "models/fakeram7_256x32.sv", "models/fakeram7_128x64.sv"]
BENCH      = "tb/scan_shift_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--work", default="build/scan")
parser.add_argument("--liberty", help="Liberty folder, by default the kit's NLDM folder")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1200, help="seconds per tool run")
arguments = parser.parse_args()

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
started = time.time()


def fail(message):
    print(f"ERROR: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log_name):
    log_path = os.path.join(work, log_name)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {arguments.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-30:]), end="")
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return log_path


# ---------------------------------------------------------------------------
# Database and netlist
# ---------------------------------------------------------------------------
# Cells with supply pins only (taps, fill, decap) are removed from the
# session's copy before the netlist is written, because they have no model.

if not os.path.isfile(arguments.database):
    fail(f"{arguments.database} not found")
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()

physical = [inst for inst in block.getInsts()
            if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]
for inst in physical:
    odb.dbInst_destroy(inst)

netlist = os.path.join(work, "pimc.v")
design.evalTclString(f"write_verilog {netlist}")
if not os.path.isfile(netlist):
    fail("write_verilog wrote no netlist")
masters = {inst.getMaster().getName() for inst in block.getInsts()}
print(f"netlist: {len(masters)} cell types, {len(physical)} physical-only cells left out")

# ---------------------------------------------------------------------------
# Chains in the database
# ---------------------------------------------------------------------------
# From each scan input the walk goes through buffers and inverters to the
# next SI pin or scan output. A net that reaches none or more than one of
# them ends the chain as broken.

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def chain_ends(net):
    ends = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                ends.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                ends.append((iterm, inversions))
            elif REPEATER.match(name) and inst.getName() not in seen:
                seen.add(inst.getName())
                outputs = [output.getNet() for output in inst.getITerms()
                           if output.isOutputSignal() and output.getNet() is not None]
                step = 1 if INVERTER.match(name) else 0
                pending.extend((output, inversions + step) for output in outputs)
    return ends


owner = {}
chains = []
problems = []
for chain in range(arguments.chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        problems.append(f"chain {chain}: port scan_in[{chain}] or scan_out[{chain}] missing or open")
        chains.append(None)
        continue

    net = scan_in.getNet()
    place = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    while True:
        ends = chain_ends(net)
        if len(ends) != 1:
            targets = ", ".join(end.getName() if isinstance(end, odb.dbBTerm) else
                                f"{end.getInst().getName()}/SI" for end, _ in ends) or "nothing"
            problems.append(f"chain {chain}: after {place} ({flops} flops) the chain reaches {targets}")
            break
        end, steps = ends[0]
        inversions += steps
        if isinstance(end, odb.dbBTerm):
            if end.getName() != scan_out.getName():
                problems.append(f"chain {chain}: ends at {end.getName()}")
            break
        flop = end.getInst()
        if flop.getName() in owner:
            problems.append(f"chain {chain}: {flop.getName()} is already on chain {owner[flop.getName()]}")
            break
        owner[flop.getName()] = chain
        flops += 1
        inversions += 1
        place = flop.getName()
        net = flop.findITerm("QN").getNet()
        if net is None:
            problems.append(f"chain {chain}: {place} has no QN net")
            break

    broken = any(problem.startswith(f"chain {chain}:") for problem in problems)
    if flops == 0 and not broken:
        problems.append(f"chain {chain}: holds no flop")
        broken = True
    chains.append(None if broken else (flops, inversions))

extra = sorted(bterm.getName() for bterm in block.getBTerms()
               if re.fullmatch(r"scan_(in|out)\[(\d+)\]", bterm.getName())
               and int(re.search(r"\d+", bterm.getName())[0]) >= arguments.chains)
if extra:
    problems.append(f"scan ports beyond {arguments.chains} chains: {', '.join(extra)}")

scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
stray = [name for name in scan_flops if name not in owner]
if not scan_flops:
    problems.append("the database holds no scan flop")
if stray:
    problems.append(f"{len(stray)} scan flops on no chain, e.g. {', '.join(stray[:5])}")
print(f"walk: {len(owner)} of {len(scan_flops)} scan flops on {arguments.chains} chains")
for problem in problems:
    print(f"walk: {problem}")

# ---------------------------------------------------------------------------
# Cell models from Liberty
# ---------------------------------------------------------------------------
# The typical corner serves every threshold, because the cell functions do
# not change with the corner. Clock gates have no function in Liberty, so
# their model comes from the testbench folder.

if not arguments.liberty and not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set and no --liberty folder was given")
source = arguments.liberty or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
if not os.path.isdir(source):
    fail(f"Liberty folder {source} not found")
library = os.path.join(work, "lib")
os.makedirs(library, exist_ok=True)
liberty_files = {}
for name in sorted(os.listdir(source)):
    if not LIBERTY.match(name):
        continue
    plain = name.removesuffix(".gz")
    target = os.path.join(library, plain)
    if plain in liberty_files:
        continue
    opener = gzip.open if name.endswith(".gz") else open
    with opener(os.path.join(source, name), "rb") as packed, open(target, "wb") as unpacked:
        shutil.copyfileobj(packed, unpacked)
    liberty_files[plain] = target
if not liberty_files:
    fail(f"no typical-corner cell Liberty in {source}")

cells = os.path.join(work, "cells.v")
with open(os.path.join(work, "cells.ys"), "w") as script:
    for path in liberty_files.values():
        script.write(f"read_liberty -ignore_miss_func -nooverwrite {path}\n")
    script.write(f"write_verilog -noattr {cells}\n")
run(["yosys", "-q", "-s", "cells.ys"], "cells.log")

modules = set()
for path in [cells] + [os.path.join(REPOSITORY, model) for model in MODELS]:
    with open(path) as text:
        modules.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.MULTILINE))
unmodelled = sorted(masters - modules)
if unmodelled:
    fail(f"no simulation model for {', '.join(unmodelled)}")

# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------
# Each cycle gives one random bit to every chain. The sequence is twice
# the longest chain and more, so every chain compares more bits than the
# longest chain holds.

longest = max((chain[0] for chain in chains if chain), default=0)
cycles = 2 * longest + 64
generator = random.Random(arguments.seed)
with open(os.path.join(work, "stimulus.hex"), "w") as stimulus:
    for _ in range(cycles):
        stimulus.write(f"{generator.getrandbits(8):02x}\n")
with open(os.path.join(work, "chains.txt"), "w") as chain_file:
    for index, chain in enumerate(chains):
        flops, inversions = chain or (0, 0)
        chain_file.write(f"{index} {flops} {inversions}\n")

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

sources = [cells] + [os.path.join(REPOSITORY, path) for path in MODELS + [BENCH]] + [netlist]
plusargs = ["+chains=chains.txt", "+stimulus=stimulus.hex", f"+cycles={cycles}"]
build_started = time.time()
if arguments.simulator == "verilator":
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
         "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", "obj", "-o", "scan_shift_tb",
         "-CFLAGS", "-O1"] + sources, "verilator.log")
    simulation = [os.path.join(work, "obj", "scan_shift_tb")] + plusargs + \
                 ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
else:
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift_tb.vvp"] + sources, "iverilog.log")
    simulation = ["vvp", "-n", "scan_shift_tb.vvp"] + plusargs
build_seconds = time.time() - build_started

simulation_started = time.time()
simulation_log = run(simulation, "simulation.log")
simulation_seconds = time.time() - simulation_started

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

results = {}
flop_errors = None
shifted = None
with open(simulation_log) as log:
    for line in log:
        match = re.match(r"chain (\d+) length (-?\d+) inversions (-?\d+) compared (\d+) "
                         r"mismatches (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("flop models:"):
            flop_errors = int(line.split()[2])
        elif line.startswith("shifted "):
            shifted = int(line.split()[1])
        elif line.startswith("flop model ") or line.startswith("FATAL"):
            print(f"simulation: {line.rstrip()}")

if flop_errors is None or shifted != cycles:
    fail(f"the simulation did not finish, see {simulation_log}")

print(f"\nscan shift of {arguments.database}, {arguments.simulator}, {cycles} cycles, seed {arguments.seed}\n")
print(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  {'compared':>8}  {'mismatch':>8}  {'unknown':>7}  result")
failed = 0
for index, chain in enumerate(chains):
    length, inversions, compared, mismatches, unknown, first = results.get(index, [0, 0, 0, 0, 0, -1])
    if chain is None:
        verdict = "FAIL (not traced)"
    elif index not in results or (length, inversions) != chain or compared != cycles + 1 - length:
        verdict = "FAIL (not compared)"
    elif mismatches or unknown:
        verdict = f"FAIL (first at cycle {first})"
    else:
        verdict = "pass"
    failed += verdict != "pass"
    flops = chain[0] if chain else "-"
    inverted = ("yes" if chain[1] % 2 else "no") if chain else "-"
    print(f"{index:>5}  {flops:>6}  {inverted:>8}  {compared:>8}  {mismatches:>8}  {unknown:>7}  {verdict}")

print(f"\nflop models: {flop_errors} errors")
print(f"time: {time.time() - started:.0f} s in all, build {build_seconds:.0f} s, "
      f"simulation {simulation_seconds:.1f} s")
if failed or problems or flop_errors:
    print("SCAN SHIFT FAIL")
    sys.exit(1)
print("SCAN SHIFT PASS")
