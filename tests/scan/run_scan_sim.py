#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
GROUPS = 4
CELL_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

# Flops get 20 ps from clock to output. With zero-delay clock buffers a flop deeper in the tree
# would otherwise see its neighbour's new output before its own edge and lose a bit.
CLOCK_TO_OUTPUT_NS = 0.02

root = Path(__file__).resolve().parents[2]


def fail(reason):
    print(f"SCAN FAIL: {reason}")
    sys.exit(1)


def cell_library(netlist, work):
    """Run-time copy of the platform's cell models, one module per cell and threshold flavour used."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the platform's cell models cannot be found")
    model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    modules = {}
    primitives = {}
    for name in CELL_FILES:
        path = model_dir / name
        if not path.exists():
            fail(f"no cell models at {path}")
        text = path.read_text()
        for match in re.finditer(r"^`ifdef (_udp_def_\w+)\s*\n`else.*?^`endif", text, re.S | re.M):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match[1], match[0])

    used = sorted(set(CELL_SUFFIX.findall(netlist)))
    missing = [f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in modules]
    if missing:
        fail(f"no model for {', '.join(missing)}")
    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for base, flavour in used:
        text = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
        if re.search(r"\baltos_dff(_sr_0)? \(", text):
            text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, ", text)
            if count != 1:
                fail(f"cannot find the output of {base} to delay")
        parts += ["`celldefine", text, "`endcelldefine"]
    path = work / "cells.v"
    path.write_text("\n".join(parts) + "\n")
    return path, len(used)


def chain_table(chains_path, work):
    try:
        chains = json.loads(Path(chains_path).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the scan definition {chains_path}: {error}")
    chains = sorted(chains, key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"the scan definition lists chains {[chain['chain'] for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["group"] != chain["chain"] * GROUPS // CHAINS or chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['chain']} has group {chain['group']} and {len(chain['flops'])} flops for length {chain['length']}")
    lengths = "".join(f"      {chain['chain']}: chain_length = {chain['length']};\n" for chain in chains)
    path = work / "scan_chains.svh"
    path.write_text(f"// Written by tests/scan/run_scan_sim.py from {chains_path}\n"
                    f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n\n"
                    "function automatic int chain_length(input int chain);\n"
                    "    chain_length = 0;\n    case (chain)\n" + lengths + "    endcase\nendfunction\n\n"
                    "function automatic bit chain_inverting(input int chain);\n"
                    "    chain_inverting = chain_length(chain) % 2 == 1;\nendfunction\n")

    # Instance names as write_verilog gives them: the database's escapes dropped, and the whole
    # name escaped where it is not a plain identifier.
    def identifier(name):
        name = name.replace("\\", "")
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "

    cases = []
    for chain in chains:
        calls = "".join(f"        check_flop({chain['chain']}, {position}, shift, dut.{identifier(name)}.QN);\n"
                        for position, name in enumerate(chain["flops"]))
        cases.append(f"      {chain['chain']}: begin\n{calls}      end\n")
    (work / "scan_flops.svh").write_text(
        f"// Written by tests/scan/run_scan_sim.py from {chains_path}\n"
        "task automatic check_chain_state(input int chain, input int shift);\n"
        "    case (chain)\n" + "".join(cases) + "    endcase\nendtask\n")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.exists():
        fail(f"no netlist at {netlist_path}")
    print(f"netlist {netlist_path}")
    print(f"scan definition {args.chains}")

    # MODELS AND CHAIN TABLE
    cells, cell_count = cell_library(netlist_path.read_text(), work)
    chains = chain_table(args.chains, work)
    print(f"{cell_count} cell models, chains of {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops")

    # COMPILE
    sources = [root / "tests/scan/lsu_scan_tb.sv", netlist_path, *sorted((root / "macros").glob("*.sv")), cells]
    command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-I", str(work), "-s", "lsu_scan_tb", *map(str, sources)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        # The kit's clock gate models draw one warning each for an edge-sensitive ifnone path.
        messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "ifnone" not in line]
        print("\n".join(messages[:20]))
        fail(f"iverilog stopped with code {compiled.returncode} (see {work / 'compile.log'})")
    print(f"compiled in {time.monotonic() - start:.0f} s")

    # SIMULATE
    start = time.monotonic()
    try:
        run = subprocess.run(["vvp", "-n", str(work / "scan.vvp")], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish within {args.timeout} s")
    seconds = time.monotonic() - start
    output = run.stdout + run.stderr
    (work / "scan.log").write_text(output)
    print(output.rstrip())
    lines = [line for line in output.splitlines() if line.startswith("SCAN ")]
    if run.returncode != 0 or not lines or not lines[-1].startswith("SCAN PASS"):
        fail(f"simulation ended with code {run.returncode} after {seconds:.0f} s (see {work / 'scan.log'})")
    print(f"SCAN PASS in {seconds:.0f} s of simulation")


if __name__ == "__main__":
    main()
