#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACRO_MODELS = sorted((ROOT / "macros").glob("fakeregfile_*.sv"))
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
TARGETS = {
    "S2 forward term": "_57782_/B",
    "read data bit 0": "u_regport.read_data[0]$_SDFFCE_PN0P_/D",
}
FANOUT = "every output in its fanout"
MODES = {"capture": 1, "func": 0}   # scan_mode, with scan_enable low in both


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def connections(text, instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        name = re.escape(instance) + r"\s*"
    else:
        name = re.escape("\\" + instance) + r"\s+"
    match = re.search(r"^\s*\w+\s+" + name + r"\((.*?)\);", text, re.M | re.S)
    if not match:
        return None
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[1])}


def plain(net, where):
    if not re.fullmatch(r"[A-Za-z_]\w*", net):
        fail(f"{where} is on {net}, which the check cannot name in Yosys")
    return net


# ARGUMENTS
parser = argparse.ArgumentParser(description="Capture-mode check that the unscanned CROSSING flop reaches nothing")
parser.add_argument("netlist", type=Path)
parser.add_argument("--change", type=Path, default=ROOT / "eco/cross_forward.tsv",
                    help="change file that names the spare flop used as the CROSSING bit")
parser.add_argument("--out", type=Path, help="work folder (default build/capture/NETLIST)")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for the Yosys run")
args = parser.parse_args()
netlist = args.netlist.resolve()
out = (args.out or ROOT / "build/capture" / netlist.stem).resolve()

# TOOLS AND INPUTS
if not shutil.which("yosys"):
    fail("yosys not on PATH")
if not netlist.is_file():
    fail(f"no netlist at {netlist}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
library_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
libraries = [library_dir / name.format(vt=vt) for vt in THRESHOLDS for name in LIBERTY]
missing = [path.name for path in libraries if not path.is_file()]
if missing:
    fail(f"Liberty files missing in {library_dir}: {', '.join(missing)}")
if len(MACRO_MODELS) != 2:
    fail(f"expected the two macro models in macros/, found {len(MACRO_MODELS)}")
out.mkdir(parents=True, exist_ok=True)
print(f"netlist: {args.netlist}")

# THE FLOP THAT THE CHANGE USES
if not args.change.is_file():
    fail(f"no change file {args.change}")
flops = sorted({line.split("\t")[0].split("/")[0] for line in args.change.read_text().splitlines()
                if re.match(r"spare_\d+_flop_\d+/", line)})
if len(flops) != 1:
    fail(f"{args.change} names {len(flops)} spare flops, not one")
FLOP = flops[0]

# NETS OF THE FLOP AND THE TARGETS
text = netlist.read_text()
flop = connections(text, FLOP)
if flop is None:
    fail(f"{netlist.name} has no instance {FLOP}")
flop_nets = [plain(flop[pin], f"{FLOP}/{pin}") for pin in ("Q", "QN") if pin in flop]
if not flop_nets:
    fail(f"{FLOP} drives no net in {netlist.name}, so the netlist holds no CROSSING register to check")
print(f"CROSSING flop {FLOP}, output on {', '.join(flop_nets)}")
target_nets = {}
for label, pin in TARGETS.items():
    instance, _, pin_name = pin.rpartition("/")
    pins = connections(text, instance)
    if pins is None or pin_name not in pins:
        fail(f"{netlist.name} has no pin {pin} ({label})")
    target_nets[label] = plain(pins[pin_name], pin)
    print(f"{label}: {pin} on {target_nets[label]}")
for port in ("scan_mode", "scan_enable"):
    if not re.search(rf"^\s*input\s+{port}\s*;", text, re.M):
        fail(f"{netlist.name} has no input {port}")

# YOSYS SCRIPT
# Every cell becomes its Liberty function, every other flop and both macros are cut into free inputs,
# and the CROSSING flop is removed, which leaves its output net undriven. The SAT problem then holds
# every input defined but that net, which is held unknown, and asks whether a target can be unknown.
# Liberty gives the ICG cells no function, so they load as black boxes first and are cut like the
# macros. They drive clocks only, which the cut flops no longer read.
flop_signal = ",".join(flop_nets)
script = [
    *(f"yosys read_liberty -lib {{{path}}}" for path in libraries if "_SEQ_" in path.name),
    *(f"yosys read_liberty -ignore_miss_func {{{path}}}" for path in libraries),
    f"yosys read_verilog -sv -lib {' '.join(f'{{{path}}}' for path in MACRO_MODELS)}",
    f"yosys read_verilog {{{netlist}}}",
    "yosys hierarchy -check -top lsu",
    f"yosys delete lsu/{FLOP}",
    "yosys flatten -noscopeinfo",
    "yosys expose -evert-dff {t:$_DFF*}",
    "yosys expose -evert t:* {t:$*} %d",
    f"yosys select -set fanout w:{' w:'.join(flop_nets)} %co*",
    f"yosys select -write {{{out / 'fanout_outputs.txt'}}} @fanout o:* %i",
    "set outputs {}",
    f"foreach line [split [string trim [read [open {{{out / 'fanout_outputs.txt'}}}]]] \\n] {{",
    "  lappend outputs \\\\[string range $line [expr {[string first / $line] + 1}] end]",
    "}",
]
items = [(label, net, f"w:{net}") for label, net in target_nets.items()]
items.append((FANOUT, "[join $outputs ,]", "@fanout o:* %i"))
for number, (label, signal, selection) in enumerate(items):
    script += [
        f"yosys select -set cone{number} {selection} %ci*",
        f"yosys select -write {{{out / f'inputs{number}.txt'}}} @cone{number} i:* %i",
    ]
    for mode, scan_mode in MODES.items():
        show = f"{signal},{flop_signal},scan_mode"
        script += [
            f"yosys log {{CHECK {number} {mode}}}",
            f"yosys sat -enable_undef -set-def-inputs -set scan_mode {scan_mode} -set scan_enable 0 "
            f"-set-all-undef {flop_signal} -set-any-undef {signal} -show {show} @cone{number}",
        ]
(out / "capture.tcl").write_text("\n".join(script) + "\n")

# RUN
log_path = out / "capture.log"
try:
    result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-c", str(out / "capture.tcl")],
                            capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"Yosys ran past {args.timeout} s, log {log_path}")
log = log_path.read_text() if log_path.exists() else ""
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).strip().splitlines()[-10:]))
    fail(f"yosys exit {result.returncode}, log {log_path}")

# VERDICTS
# A target passes when no unknown reaches it in capture mode and one does with scan_mode low. The
# second query shows that the flop feeds the target at all, so that the first proves something.
sections = dict(((int(number), mode), body) for number, mode, body in
                re.findall(r"^CHECK (\d+) (\w+)\n(.*?)(?=^CHECK |\Z)", log, re.M | re.S))
failures = 0
for number, (label, signal, _) in enumerate(items):
    inputs = (out / f"inputs{number}.txt").read_text().split() if (out / f"inputs{number}.txt").exists() else []
    found = {}
    for mode in MODES:
        body = sections.get((number, mode), "")
        if "SAT solving finished - no model found." in body:
            found[mode] = None
        elif "SAT solving finished - model found:" in body:
            table = body.split("model found:", 1)[1].strip("\n").split("\n\n")[0].splitlines()
            found[mode] = table[:2] + [line for line in table[2:] if line.rstrip().endswith("x") or "scan_mode" in line][:12]
        else:
            fail(f"no SAT result for {label} in {mode} mode, log {log_path}")
    name = label if number == len(target_nets) else f"{label} ({signal})"
    if found["capture"] is None and found["func"] is not None:
        print(f"pass  {name}: known in capture mode whenever the {len(inputs)} inputs of its cone are known, "
              f"and can be unknown with scan_mode low")
        continue
    failures += 1
    if found["capture"] is not None:
        print(f"FAIL  {name}: the flop's unknown reaches it in capture mode with every other input known:")
        print("\n".join("        " + line for line in found["capture"]))
    else:
        print(f"FAIL  {name}: the flop's unknown does not reach it even with scan_mode low, so the check proves nothing")

print(f"log {log_path}")
if failures:
    fail(f"{failures} of {len(items)} items, capture-mode check of {netlist.name}")
print(f"PASS: capture-mode check of {netlist.name}")
