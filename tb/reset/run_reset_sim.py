import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb/reset/lsu_reset_tb.sv"
MACRO_MODELS = sorted((ROOT / "macros").glob("fakeregfile_*.sv"))
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
CLOCK_TO_OUTPUT_NS = 0.02


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# ARGUMENTS
parser = argparse.ArgumentParser(description="Four-state reset simulation of an lsu netlist in Icarus")
parser.add_argument("netlist", type=Path)
parser.add_argument("--out", type=Path, help="work folder (default build/measure/reset/NETLIST)")
parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run each")
args = parser.parse_args()
netlist = args.netlist.resolve()
out = (args.out or ROOT / "build/measure/reset" / netlist.stem).resolve()

# TOOLS AND INPUTS
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not on PATH")
if not netlist.is_file():
    fail(f"no netlist at {netlist}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
missing = [name for name in CELL_FILES if not (model_dir / name).is_file()]
if missing:
    fail(f"cell models missing in {model_dir}: {', '.join(missing)}")
if len(MACRO_MODELS) != 2:
    fail(f"expected the two macro models in macros/, found {len(MACRO_MODELS)}")
out.mkdir(parents=True, exist_ok=True)
print(f"netlist: {args.netlist}")

# CELL MODELS
# The kit has models of the RVT cells only. The LVT and SLVT cells get run-time copies under their
# own names, because their function is the same. Every flop and latch output gets a 20 ps delay:
# with zero-delay models a flop behind a deeper clock buffer would otherwise capture the new value
# of a flop that the same edge has already updated.
primitives = {}
modules = {}
for name in CELL_FILES:
    text = (model_dir / name).read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match[1], match[0])
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        body = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", match[0], flags=re.M)
        modules[match[1]] = body
delayed = sum(1 for body in modules.values() if f"buf #({CLOCK_TO_OUTPUT_NS})" in body)
library = ["`timescale 1ns/10ps", *primitives.values()]
for threshold in THRESHOLDS:
    for base, body in modules.items():
        library.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{threshold}", 1))
cells = out / "asap7_cells.v"
cells.write_text("\n\n".join(library) + "\n")
print(f"cell models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, {delayed} with a "
      f"{CLOCK_TO_OUTPUT_NS * 1000:.0f} ps output delay, run-time copy {cells}")

# NETLIST CELLS
text = netlist.read_text()
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
defined = {f"{base}_ASAP7_75t_{threshold}" for base in modules for threshold in THRESHOLDS}
unmodelled = sorted(used - defined)
if unmodelled:
    fail(f"no model for {len(unmodelled)} cells of the netlist: {', '.join(unmodelled[:10])}")
macros = sorted(set(re.findall(r"^\s*(fakeregfile_\w+)\s", text, re.M)))
print(f"netlist cells: {len(used)} library cells, macros {', '.join(macros) or 'none'}")
if macros != sorted(path.stem for path in MACRO_MODELS):
    fail(f"macros in the netlist ({', '.join(macros)}) differ from the models in macros/")

# COMPILE
started = time.time()
simulation = out / "lsu_reset.vvp"
compile_command = ["iverilog", "-g2012", "-s", "lsu_reset_tb", "-o", str(simulation),
                   str(BENCH), str(netlist), str(cells), *map(str, MACRO_MODELS)]
try:
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compile ran past {args.timeout} s")
(out / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
    fail(f"iverilog exit {result.returncode}, log {out / 'compile.log'}")
compiled = time.time()

# RUN
try:
    result = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True, timeout=args.timeout, cwd=out)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {args.timeout} s")
log = result.stdout + result.stderr
(out / "simulation.log").write_text(log)
print(log.rstrip())
print(f"compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s, log {out / 'simulation.log'}")
verdicts = [line for line in log.splitlines() if re.match(r"(PASS|FAIL)\b", line)]
if result.returncode != 0 or verdicts != [verdicts[-1]] or not verdicts[-1].startswith("PASS"):
    fail(f"four-state reset simulation of {netlist.name} (vvp exit {result.returncode})")
print(f"PASS: four-state reset simulation of {netlist.name}")
