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
BENCH = ROOT / "tests/bank_writes/bank_writes_tb.sv"
MACRO_MODELS = sorted((ROOT / "macros").glob("fakeregfile_*.sv"))
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
THREADS = 4

# Survivors of the sign-off mutation check, at source level, with the check that must fail the run.
# Mutant 29 holds start_chunk at 1 for chunk 1 of the odd half and lane 8 only, as in the netlist.
# Mutant 105 requests word 6 of fill buffer 0 again after it is written, the one place that the
# netlist's mutant select reaches.
MUTANTS = {
    "29": {
        "file": "rtl/lsu_store_lanes.sv",
        "from": "lane = head_enable[j] & (head_upper[j] ? start_chunk : next_chunk);",
        "to": ("lane = head_enable[j] & (head_upper[j] ? ((HALF == 1 && c == 1 && j == 0) ? 1'b1 : start_chunk)"
               " : next_chunk);"),
        "check": "drain invariant",
    },
    "105": {
        "file": "rtl/lsu_miss.sv",
        "from": ("assign bank_write_request[f][k] = valid[f] & ~victim_pending[f] & (beats[f] > 4'(k))"
                 " & ~written[f][k];"),
        "to": ("assign bank_write_request[f][k] = valid[f] & ~victim_pending[f] & (beats[f] > 4'(k))"
               " & ((f == 0 && k == 6) ? 1'b1 : ~written[f][k]);"),
        "check": "fill invariant",
    },
}

PASS_LINE = re.compile(r"PASS bank writes: 1024 shapes, every one at all 16 head entries, \d+ fills, "
                       r"every word written once$")
FINISH_NOTE = re.compile(r"^- \S+: Verilog \$finish$")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser(description="Bank write test of the store drains and fill words")
parser.add_argument("--work", type=Path, default=ROOT / "build/bank_writes")
parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on a copy of the RTL with this mutant applied")
parser.add_argument("--timeout", type=int, default=300, help="seconds for build and run each")
args = parser.parse_args()
work = args.work.resolve() / (f"mutant_{args.mutant}" if args.mutant else "rtl")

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
    mutant = MUTANTS[args.mutant]
    copy = work / "src"
    copy.mkdir()
    for index, path in enumerate(sources):
        target = copy / path.name
        text = path.read_text()
        if path == ROOT / mutant["file"]:
            if text.count(mutant["from"]) != 1:
                fail(f"the line to mutate occurs {text.count(mutant['from'])} times in {mutant['file']}")
            text = text.replace(mutant["from"], mutant["to"])
            print(f"mutant {args.mutant} in {target}:\n  {mutant['to']}")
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
           "--timescale", "1ns/1ps", "--top-module", "bank_writes_tb", "--Mdir", str(work / "obj"), "-o", "bank_writes",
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
    result = subprocess.run([str(work / "obj/bank_writes"), "+verilator+error+limit+1000000",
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
    check = MUTANTS[args.mutant]["check"]
    killed = not passed and re.search(rf"^errors: .*\b{check} [1-9]", log, re.M) is not None
    if not killed:
        fail(f"mutant {args.mutant} was not caught by the {check} check")
    print(f"PASS: mutant {args.mutant} fails the bank write test on the {check} check")
elif not passed:
    fail(f"bank write test (simulation exit {result.returncode})")
else:
    print("PASS: bank write test")
