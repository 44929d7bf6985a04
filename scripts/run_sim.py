#!/usr/bin/env python3
# Simulation of the top in one view
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)", re.MULTILINE)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

CLOCK_GATE = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))


def write_cell_models(libraries, work):
    """Write the standard cells' models from their Liberty once, and return the path."""
    cells = os.path.join(work, "cells.v")
    if os.path.exists(cells):
        return cells
    print(f"Writing cell models from {len(libraries)} Liberty files")
    plain = []
    for library in libraries:
        target = os.path.join(work, os.path.basename(library).removesuffix(".gz"))
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(target)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}.part"], check=True)
    os.replace(cells + ".part", cells)
    return cells


parser = argparse.ArgumentParser(description="Run a testbench of the top on RTL or netlists")
parser.add_argument("--bench", required=True, help="testbench source")
parser.add_argument("--top", required=True, help="testbench module")
parser.add_argument("--view", required=True, help="name of the view, for the log")
parser.add_argument("--work", required=True, help="work folder")
parser.add_argument("--sources", nargs="+", required=True, help="RTL files and netlists of the design")
parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
parser.add_argument("--libraries", nargs="+", required=True, help="Liberty files of the standard cells")
parser.add_argument("--define", nargs="*", default=[], help="macros for the testbench")
arguments = parser.parse_args()

simulator = os.environ.get("SIM_RUN", "")
if not simulator:
    sys.exit("FAIL no simulator: SIM_RUN is empty")
assertion_failure = os.environ.get("SIM_ASSERTION_FAILURE", "")
if not assertion_failure:
    sys.exit("FAIL no assertion message pattern: SIM_ASSERTION_FAILURE is empty")
os.makedirs(arguments.work, exist_ok=True)
print(f"Simulating {arguments.bench} on the {arguments.view} view in {arguments.work}")
for source in arguments.sources:
    if not os.path.exists(source):
        sys.exit(f"FAIL no file {source}")
    if source.endswith(".v"):
        print(f"Netlist {source}, {stamp(source)} UTC")

# Model every cell that the sources use: from Liberty, the clock gates by hand,
# and cells without signal pins as empty modules
cells = write_cell_models(arguments.libraries, arguments.work)
defined = set()
for path in [cells] + arguments.models + arguments.sources:
    with open(path) as handle:
        defined.update(MODULE.findall(handle.read()))
used = set()
for path in arguments.sources:
    with open(path) as handle:
        used.update(CELL.findall(handle.read()))
extra = []
for master in sorted(used - defined):
    if master.startswith("ICG"):
        extra.append(CLOCK_GATE.format(name=master))
    elif PHYSICAL.match(master):
        extra.append(f"\nmodule {master} ();\nendmodule\n")
    else:
        sys.exit(f"FAIL no model of {master}")
extra_cells = os.path.join(arguments.work, "extra_cells.v")
with open(extra_cells, "w") as handle:
    handle.write("".join(extra))
print(f"{len(used)} cell masters used, {len(extra)} modelled by hand")

# Run the simulator, keeping its output
command = shlex.split(simulator) + ["--timescale", "1ns/1ps", "--top", arguments.top]
command += [f"+define+{name}" for name in arguments.define]
command += [cells, extra_cells] + arguments.models + arguments.sources + [arguments.bench]
log_path = os.path.join(arguments.work, "sim.log")
print(f"Running the simulator, log in {log_path}")
started = time.time()
with open(log_path, "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        sys.stdout.write(line)
        log.write(line)
    process.wait()
print(f"The simulator ended with {process.returncode} after {time.time() - started:.0f} s")

# Sum up the design's own assertions that failed, by source line
failures = {}
with open(log_path) as log:
    for line in log:
        match = re.search(assertion_failure, line)
        if match:
            failures[match.group(1)] = failures.get(match.group(1), 0) + 1
for place, count in sorted(failures.items()):
    print(f"Assertion at {place.rstrip(':')} failed {count} times")
sys.exit(0 if process.returncode == 0 else 1)
