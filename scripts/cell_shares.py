import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
HOLD_NAME = re.compile(r"((eco_)?hold\d+(_\d+)?|eco_hold_r\d+_\d+)$")

parser = argparse.ArgumentParser(description="SLVT share, hold-buffer area and utilization of an lsu database")
parser.add_argument("odb", type=Path)
parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
parser.add_argument("--synth-odb", type=Path, required=True, help="synthesized database, for the starting utilization")
parser.add_argument("--slvt-max", type=float, default=35.0, help="percent of cells")
parser.add_argument("--hold-max", type=float, default=8.0, help="percent of standard-cell area, exclusive")
parser.add_argument("--aspect", type=float, default=4.5)
parser.add_argument("--start-utilization", type=float, default=52.0, help="percent")
parser.add_argument("--start-tolerance", type=float, default=2.0, help="percentage points")
args = parser.parse_args()

results = []


def judge(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}: {text}")


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def load(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"no block in {path}")
    return database.getChip().getBlock()


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2


def rectangle(text):
    values = [float(value) for value in text.split()]
    return values[2] - values[0], values[3] - values[1]


# DATABASE AND SETTINGS
block = load(args.odb)
dbu = block.getDefUnits()
if not args.config.is_file():
    stop(f"cannot read {args.config}")
settings = dict(re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", args.config.read_text(), re.M))
if "DIE_AREA" not in settings or "CORE_AREA" not in settings:
    stop(f"no DIE_AREA or CORE_AREA in {args.config}")
print(f"database {args.odb}")

# CELL CLASSES
# Tap, fill and decap cells have no logic function and are counted apart. Tie cells, clock gates,
# clock and repair buffers count as standard cells. Spare cells and their ties (spare_*) are also
# counted apart, and the shares below leave them out.
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
physical = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() in PHYSICAL_TYPES]
placed = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]
spares = [inst for inst in placed if inst.getName().startswith("spare_")]
cells = [inst for inst in placed if not inst.getName().startswith("spare_")]
if not cells:
    stop("no standard cells in the database")
physical_kinds = Counter(inst.getMaster().getType() for inst in physical)
print(f"cells: {len(cells)} standard cells, {len(macros)} macros, and apart from them {len(spares)} spare cells "
      f"with their ties, {physical_kinds['CORE_WELLTAP']} tap and {physical_kinds['CORE_SPACER']} fill or decap cells")

# SLVT SHARE
slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
slvt_share = 100 * len(slvt) / len(cells)
flavours = Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in cells)
print("threshold flavours: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
judge(slvt_share <= args.slvt_max,
      f"SLVT share {slvt_share:.1f}% ({len(slvt)} of {len(cells)} standard cells, spare, tap, fill and decap "
      f"cells and macros not counted; target at most {args.slvt_max:g}%)")

# HOLD BUFFERS
# OpenROAD names the buffers of repair_timing -hold holdN, and the other repair and tree buffers
# differently (inputN, outputN, placeN, rebufferN, clkbuf_*), so the name finds them. The ECO's
# second run names its hold buffers eco_holdN (flow/eco_route.tcl), and the hold ECO's round R names
# them eco_hold_rR_N (flow/hold_eco.tcl).
hold = [inst for inst in cells if HOLD_NAME.match(inst.getName())]
cell_area = sum(map(area, cells))
hold_area = sum(map(area, hold))
hold_share = 100 * hold_area / cell_area
masters = Counter(inst.getMaster().getName() for inst in hold)
if hold:
    print(f"hold buffers: {len(hold)} (" + ", ".join(f"{count} {name}" for name, count in masters.most_common()) + ")")
else:
    print("note: no holdN cells, so hold repair has not run on this database or inserted nothing")
judge(hold_share < args.hold_max,
      f"hold-buffer area {hold_area:.1f} um2 is {hold_share:.2f}% of the standard-cell area {cell_area:.1f} um2 "
      f"(macros, spare, tap, fill and decap cells not counted; target under {args.hold_max:g}%)")

# OUTLINE
die, core = block.getDieArea(), block.getCoreArea()
die_size = (die.dx() / dbu, die.dy() / dbu)
core_size = (core.dx() / dbu, core.dy() / dbu)
planned_die = rectangle(settings["DIE_AREA"])
planned_core = rectangle(settings["CORE_AREA"])
aspect = die_size[0] / die_size[1]
judge(all(abs(measured - planned) < 0.001 for measured, planned in zip(die_size + core_size, planned_die + planned_core)),
      f"die {die_size[0]:.3f} x {die_size[1]:.3f} um and core {core_size[0]:.3f} x {core_size[1]:.3f} um "
      f"as in {args.config} ({planned_die[0]:.3f} x {planned_die[1]:.3f}, {planned_core[0]:.3f} x {planned_core[1]:.3f})")
judge(abs(aspect - args.aspect) <= 0.01 * args.aspect,
      f"outline {aspect:.3f}:1 with the long axis east-west (target {args.aspect:g}:1 within 1%)")

# UTILIZATION
# The requirements set the starting utilization: the synthesized standard cells and the macros
# against the core. The figure of this database, with scan, tree and repair cells, is reported.
core_area = core_size[0] * core_size[1]
macro_area = sum(map(area, macros))
spare_area = sum(map(area, spares))
utilization = 100 * (cell_area + macro_area) / core_area
tap_area = sum(area(inst) for inst in physical if inst.getMaster().getType() == "CORE_WELLTAP")
print(f"utilization: {utilization:.1f}% of the {core_area:.1f} um2 core ({cell_area:.1f} um2 standard cells, "
      f"{macro_area:.1f} um2 macros; {100 * (cell_area + macro_area + spare_area) / core_area:.1f}% with the "
      f"{spare_area:.1f} um2 of spare cells, {100 * (cell_area + macro_area + spare_area + tap_area) / core_area:.1f}% "
      f"with the tap cells too)")
synthesized = load(args.synth_odb)
synth_dbu = synthesized.getDefUnits()
synth_cells = [inst for inst in synthesized.getInsts() if not inst.getMaster().isBlock()]
synth_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synth_cells) / synth_dbu**2
start = 100 * (synth_area + macro_area) / core_area
judge(abs(start - args.start_utilization) <= args.start_tolerance,
      f"starting utilization {start:.1f}% ({len(synth_cells)} synthesized cells, {synth_area:.1f} um2, "
      f"from {args.synth_odb}; target {args.start_utilization:g}% within {args.start_tolerance:g} points)")

failed = results.count(False)
print(f"{'PASS' if not failed else 'FAIL'}: cell shares and outline, {len(results) - failed} of {len(results)} met")
sys.exit(1 if failed else 0)
