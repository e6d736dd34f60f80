# ===========================================================================
# reset_x.py : four-state reset simulation of the netlist
# ===========================================================================
# The bench runs on the synthesized netlist, because Icarus 13.0 cannot
# elaborate the RTL. It takes a variable index only on the last dimension of
# a packed array, and the filter and tracker select rows of packed arrays
# with loop indices (bank_source[s][24*i +: 24]).

import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

TIMEOUT_SECONDS = 900
CORNER          = "TT"
FLAVOURS        = ("L", "R", "SL")
GROUPS          = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
BENCH           = ["tb/reset_x_tb.sv", "models/fakeram7_256x32.sv", "models/fakeram7_128x64.sv",
                   "tb/ICGx1_ASAP7_75t_L.sv"]


def fail(message):
    print(f"RESET X CHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


if len(sys.argv) != 3:
    sys.exit("usage: reset_x.py NETLIST WORK_FOLDER")
netlist, work = sys.argv[1], sys.argv[2]

# ---------------------------------------------------------------------------
# Inputs and tools
# ---------------------------------------------------------------------------

for tool in ("iverilog", "vvp", "yosys"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set")
if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")
for source in BENCH:
    if not os.path.isfile(source):
        fail(f"no {source}, run from the repository root")

# The netlist is copied first, so that a flow run that rewrites it cannot
# change it under the simulation
os.makedirs(os.path.join(work, "lib"), exist_ok=True)
snapshot = os.path.join(work, "netlist.v")
shutil.copyfile(netlist, snapshot)

# ---------------------------------------------------------------------------
# Cell models from the Liberty files
# ---------------------------------------------------------------------------
# Yosys writes each cell's function as plain gates and flops. The clock
# gates have no function in the Liberty files, so Yosys leaves them out and
# the bench's own ICGx1 model takes their place.

library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
liberty = []
for flavour in FLAVOURS:
    for group in GROUPS:
        found = glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{flavour}VT_{CORNER}_nldm_*.lib*"))
        if len(found) != 1:
            fail(f"expected one Liberty file for {group} {flavour}VT {CORNER}, found {len(found)}")
        target = os.path.join(work, "lib", re.sub(r"\.gz$", "", os.path.basename(found[0])))
        opener = gzip.open if found[0].endswith(".gz") else open
        with opener(found[0], "rb") as source, open(target, "wb") as copy:
            shutil.copyfileobj(source, copy)
        liberty.append(target)

cells = os.path.join(work, "cells.v")
script = os.path.join(work, "cells.ys")
with open(script, "w") as handle:
    for path in liberty:
        handle.write(f"read_liberty -ignore_miss_func {path}\n")
    handle.write(f"write_verilog -noattr {cells}\n")
if run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log")) != 0:
    fail(f"Yosys could not write the cell models, see {work}/cells.log")

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------

image = os.path.join(work, "reset_x.vvp")
compile_log = os.path.join(work, "compile.log")
command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + BENCH + [cells, snapshot]
if run(command, compile_log) != 0:
    with open(compile_log) as handle:
        print(handle.read()[-3000:])
    fail(f"Icarus could not compile the bench, see {compile_log}")

run_log = os.path.join(work, "reset_x.log")
status = run(["vvp", "-n", image], run_log, timeout=TIMEOUT_SECONDS)

with open(run_log) as handle:
    lines = handle.read().splitlines()
for line in lines:
    if line.startswith("reset_x:") or "FATAL" in line:
        print(line)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if status != 0:
    fail(f"the simulation ended with status {status}, see {run_log}")
if not any(line.startswith("reset_x: end of run") for line in lines):
    fail(f"the simulation did not reach its end, see {run_log}")
if any(line.startswith("reset_x: ERROR") for line in lines) or "reset_x: PASS" not in lines:
    fail(f"see {run_log}")
print("RESET X CHECK PASS")
