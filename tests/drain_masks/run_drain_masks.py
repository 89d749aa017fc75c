#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/drain_masks/drain_masks_tb.sv"
MACRO_MODELS = sorted((ROOT / "macros").glob("fakeregfile_*.sv"))
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
THREADS = 4

# Mutant 28 of the sign-off mutation check, at source level. start_chunk is held at 1 for chunk 1 of
# the odd half and lane 8 only, as in the netlist.
MUTANT_FILE = "rtl/lsu_store_lanes.sv"
MUTANT_FROM = "lane = head_enable[j] & (head_upper[j] ? start_chunk : next_chunk);"
MUTANT_TO = ("lane = head_enable[j] & (head_upper[j] ? ((HALF == 1 && c == 1 && j == 0) ? 1'b1 : start_chunk)"
             " : next_chunk);")

PASS_LINE = re.compile(r"PASS drain masks: 1024 shapes, every one at all 16 head entries$")
FINISH_NOTE = re.compile(r"^- \S+: Verilog \$finish$")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser(description="Drain mask invariant test of the store queue and lane halves")
parser.add_argument("--work", type=Path, default=ROOT / "build/drain_masks")
parser.add_argument("--mutant", action="store_true", help="run on a copy of the RTL with mutant 28 applied")
parser.add_argument("--timeout", type=int, default=300, help="seconds for build and run each")
args = parser.parse_args()
work = args.work.resolve() / ("mutant" if args.mutant else "rtl")

# TOOLS AND SOURCES
if not shutil.which("verilator"):
    fail("verilator not on PATH")
if len(MACRO_MODELS) != 2:
    fail(f"expected the two macro models in macros/, found {len(MACRO_MODELS)}")
design = json.loads((ROOT / "design.json").read_text())
sources = [ROOT / name for name in design["files"]]
missing = [str(path) for path in [BENCH, *sources] if not path.is_file()]
if missing:
    fail(f"missing sources: {', '.join(missing)}")
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# MUTANT COPY
if args.mutant:
    copy = work / "src"
    copy.mkdir()
    for index, path in enumerate(sources):
        target = copy / path.name
        text = path.read_text()
        if path == ROOT / MUTANT_FILE:
            if text.count(MUTANT_FROM) != 1:
                fail(f"the line to mutate occurs {text.count(MUTANT_FROM)} times in {MUTANT_FILE}")
            text = text.replace(MUTANT_FROM, MUTANT_TO)
            print(f"mutant 28 in {target}:\n  {MUTANT_TO}")
        target.write_text(text)
        sources[index] = target

# KIT CELLS
# The clock gate and the clock multiplexer instantiate ASAP7 cells. Their models are taken from the
# platform at run time, with the latch primitive that the clock gate uses.
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
kit_modules = {}
kit_primitives = {}
for name in CELL_FILES:
    path = model_dir / name
    if not path.is_file():
        fail(f"no cell models at {path}")
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule", text, re.S | re.M):
        kit_modules.setdefault(match[1], match[0])
    for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
        kit_primitives.setdefault(match[1], match[0])
used = sorted({cell for path in sources for cell in re.findall(r"^\s*(\w+_ASAP7_75t_R)\s+u_", path.read_text(), re.M)})
unmodelled = [cell for cell in used if cell not in kit_modules]
if unmodelled:
    fail(f"no kit model for {', '.join(unmodelled)}")
bodies = [kit_modules[cell] for cell in used]
primitives = [body for name, body in kit_primitives.items() if any(re.search(rf"^\s*{name}\s*\(", cell, re.M) for cell in bodies)]
cells = work / "kit_cells.v"
cells.write_text("\n\n".join([*primitives, *bodies]) + "\n")
print(f"kit cells: {', '.join(used)}, from {model_dir}")

# BUILD
started = time.time()
command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps", "--top-module", "drain_masks_tb", "--Mdir", str(work / "obj"), "-o", "drain_masks",
           str(BENCH), *map(str, sources), *map(str, MACRO_MODELS), str(cells)]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"build ran past {args.timeout} s")
(work / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
    fail(f"verilator exit {result.returncode}, log {work / 'build.log'}")
built = time.time()

# RUN
# The error limit is lifted so that the run counts every miss and prints its summary.
try:
    result = subprocess.run([str(work / "obj/drain_masks"), "+verilator+error+limit+1000000",
                             "+verilator+quiet"], capture_output=True,
                            text=True, timeout=args.timeout, cwd=work)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {args.timeout} s")
log = result.stdout + result.stderr
(work / "simulation.log").write_text(log)
print(log.rstrip())
print(f"build {built - started:.1f} s, simulation {time.time() - built:.1f} s, log {work / 'simulation.log'}")

lines = [line for line in log.splitlines() if line.strip() and not FINISH_NOTE.match(line)]
passed = result.returncode == 0 and bool(lines) and PASS_LINE.search(lines[-1]) is not None
if args.mutant:
    killed = not passed and re.search(r"^errors: invariant [1-9]", log, re.M) is not None
    if not killed:
        fail("mutant 28 was not caught by the invariant check")
    print("PASS: mutant 28 fails the drain mask test on the invariant check")
elif not passed:
    fail(f"drain mask test (simulation exit {result.returncode})")
else:
    print("PASS: drain mask test")
