import argparse
import math
import re
import sys

import odb

PREFIX = "spare_"
KINDS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "flop": "DFFHQNx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
SHARE_PERCENT = (0.75, 1.5)
REACH_UM = 20.0
HALO_UM = 1.08
CHANNEL_UM = 10.044
SAMPLE_UM = 1.0

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# DATABASE
parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("list", nargs="?", help="spare list to write (CSV)")
parser.add_argument("--change", help="change file of a metal-only change made on this database (eco/NAME.tsv)")
options = parser.parse_args()
odb_path = options.odb
list_path = options.list
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
um = lambda value: value / dbu
print(f"checking {odb_path}" + (f" against {options.change}" if options.change else ""))

# SPARES BY KIND
# An instance spare_N_KIND_M is one spare of KIND in cluster N, and spare_N_tie ties its inputs.
insts = list(block.getInsts())
spares = [inst for inst in insts if inst.getName().startswith(PREFIX)]
by_kind = {kind: [] for kind in KINDS}
strays = []
for inst in spares:
    match = re.fullmatch(PREFIX + r"(\d+)_([a-z0-9]+?)(_\d+)?", inst.getName())
    kind = match[2] if match else None
    if kind not in KINDS or inst.getMaster().getName() != KINDS[kind]:
        strays.append(inst.getName())
        continue
    by_kind[kind].append(inst)
clusters = len(by_kind["tie"])
counts = ", ".join(f"{len(found)} {kind}" for kind, found in by_kind.items())
check(not strays and clusters > 0 and all(found for found in by_kind.values()),
      f"spares by kind: {counts} ({len(strays)} with another name or master{': ' + strays[0] if strays else ''})")

# CHANGE FILE
# The file is read as flow/metal_eco.tcl reads it: one tab-separated line a pin (INSTANCE/PIN, the net
# it was on or -, the net it moves to, existing or new), with blank lines and # comments skipped. A
# spare that the file names is in use, and every pin that the file names must be on its new net.
moves = {}
if options.change:
    try:
        lines = open(options.change).read().split("\n")
    except OSError as error:
        print(f"FAIL  cannot read {options.change}: {error}")
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.strip().startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{options.change}:{number}"
        if len(fields) != 4 or fields[3] not in ("existing", "new") or "/" not in fields[0][1:]:
            print(f"FAIL  {where}: expected INSTANCE/PIN, two nets and existing or new, found {line!r}")
            sys.exit(1)
        if fields[0] in moves:
            print(f"FAIL  {where}: {fields[0]} appears twice")
            sys.exit(1)
        moves[fields[0]] = fields[2]
    check(bool(moves), f"{len(moves)} pins in {options.change}")

kind_of = {inst.getName(): kind for kind, found in by_kind.items() for inst in found}
used_names = sorted({pin.rpartition("/")[0] for pin in moves} & set(kind_of))
free = {kind: [inst for inst in found if inst.getName() not in used_names] for kind, found in by_kind.items()}
if options.change:
    print(f"used by {options.change}: " + ", ".join(f"{sum(kind_of[name] == kind for name in used_names)} {kind}" for kind in KINDS))
    print("unused after it: " + ", ".join(f"{len(found)} {kind}" for kind, found in free.items()))

standard = [inst for inst in insts if not inst.getMaster().isBlock()
            and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))
            and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
gates = [inst for inst in spares if inst not in by_kind["tie"]]
free_gates = [inst for inst in gates if inst.getName() not in used_names]
share = 100.0 * len(free_gates) / max(1, len(standard))
check(SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1],
      f"{len(free_gates)} unused spares are {share:.2f}% of {len(standard)} standard cells (ties, taps and fill not counted; "
      f"{SHARE_PERCENT[0]} to {SHARE_PERCENT[1]}% allowed, 1% planned at the end)")

# PINS OF THE CHANGE
# Pins of other cells that the change moves are held to the file too.
if options.change:
    misplaced = {True: [], False: []}
    for pin, net_name in moves.items():
        name, _, pin_name = pin.rpartition("/")
        inst = block.findInst(name)
        iterm = inst.findITerm(pin_name) if inst else None
        net = iterm.getNet() if iterm else None
        if net is None or net.getName() != net_name:
            found = "no such pin" if iterm is None else f"on {net.getName() if net else 'no net'}"
            misplaced[name in kind_of].append(f"{pin} {found}, not on {net_name}")
    spare_pins = sum(pin.rpartition("/")[0] in kind_of for pin in moves)
    for is_spare, count in ((True, spare_pins), (False, len(moves) - spare_pins)):
        wrong = misplaced[is_spare]
        check(not wrong, f"{count} pin{'' if count == 1 else 's'} of {'used spares' if is_spare else 'other cells'} on the nets of {options.change} "
              f"({len(wrong)} not{': ' + '; '.join(wrong[:3]) if wrong else ''})")

# TIES, CLOCKS, OUTPUTS AND DONT_TOUCH
# Every input of a spare is on its own cluster's tie net, but a flop's clock, which is on a clock
# net. Outputs drive nothing, and only the flops may be touched by the tools. A used spare's pins
# that the change file does not name follow the same rules.
loose = []
for inst in gates:
    cluster = inst.getName().split("_")[1]
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() != "SIGNAL" or f"{inst.getName()}/{mterm.getName()}" in moves:
            continue
        net = iterm.getNet()
        if inst in by_kind["flop"] and mterm.getName() == "CLK":
            if net is None or net.getSigType() != "CLOCK" and not net.getName().startswith(("clknet", "u_test_clock")):
                loose.append(f"{inst.getName()}/CLK")
        elif mterm.getIoType() == "INPUT":
            if net is None or net.getName() != f"{PREFIX}{cluster}_tie_low":
                loose.append(f"{inst.getName()}/{mterm.getName()}")
        elif net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            loose.append(f"{inst.getName()}/{mterm.getName()}")
check(not loose, f"every spare input on its cluster's tie and every flop clock on a clock net, every output open"
      f"{', but for the pins of the change' if moves else ''} ({len(loose)} not{': ' + ', '.join(loose[:3]) if loose else ''})")
touchable = [inst.getName() for inst in spares if inst.isDoNotTouch() == (inst in by_kind["flop"])]
check(not touchable, f"spare gates and ties dont_touch, spare flops not ({len(touchable)} not{': ' + touchable[0] if touchable else ''})")
unplaced = [inst.getName() for inst in spares if not inst.isPlaced()]
check(not unplaced, f"every spare placed ({len(unplaced)} not)")

# REACH
# The free core is the core less the macros with their halo and each macro's channel on its pin side,
# which holds no spares. The channels are measured apart.
core = block.getCoreArea()
keepouts = []
channels = []
for inst in insts:
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, bottom, right, top = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    keepouts.append((left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top + HALO_UM))
    if inst.getOrient() == "MY":
        channels.append((right, um(core.yMin()), right + CHANNEL_UM, top))
    else:
        channels.append((left - CHANNEL_UM, um(core.yMin()), left, top))
inside = lambda x, y, boxes: any(a <= x <= c and b <= y <= d for a, b, c, d in boxes)
free_points = []
channel_points = []
x = um(core.xMin()) + SAMPLE_UM / 2
while x < um(core.xMax()):
    y = um(core.yMin()) + SAMPLE_UM / 2
    while y < um(core.yMax()):
        if not inside(x, y, keepouts):
            (channel_points if inside(x, y, channels) else free_points).append((x, y))
        y += SAMPLE_UM
    x += SAMPLE_UM
check(bool(free_points), f"{len(free_points)} um2 of free core and {len(channel_points)} um2 of macro channels sampled")

centre = lambda inst: (um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, um(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)
in_channels = [inst.getName() for inst in spares if inside(*centre(inst), channels) or inside(*centre(inst), keepouts)]
check(not in_channels, f"no spare in a macro channel or halo ({len(in_channels)}{': ' + in_channels[0] if in_channels else ''})")


def furthest(points, places):
    worst, where = 0.0, None
    for x, y in points:
        nearest = min(math.hypot(x - px, y - py) for px, py in places)
        if nearest > worst:
            worst, where = nearest, (x, y)
    return worst, where


# Only the unused spares count.
for kind in KINDS:
    places = [centre(inst) for inst in free[kind]]
    if not places or not free_points:
        check(False, f"reach of {kind}: no unused spare of this kind")
        continue
    worst, where = furthest(free_points, places)
    channel_worst, _ = furthest(channel_points, places) if channel_points else (0.0, None)
    check(worst <= REACH_UM, f"every free point within {worst:.1f} um of an unused spare {kind} (at most {REACH_UM}; worst at "
          f"{where[0]:.1f}, {where[1]:.1f} um), macro channels within {channel_worst:.1f} um")

# LIST
# One line a spare for the hand-off: instance, kind, master, lower-left corner in um, orientation,
# used or free, and the change file that uses it
if list_path:
    natural = lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]
    with open(list_path, "w") as handle:
        handle.write("instance,type,master,x_um,y_um,orientation,state,change\n")
        for inst in sorted(spares, key=natural):
            x_dbu, y_dbu = inst.getLocation()
            state, change = ("used", options.change) if inst.getName() in used_names else ("free", "")
            handle.write(f"{inst.getName()},{kind_of.get(inst.getName(), '')},{inst.getMaster().getName()},"
                         f"{um(x_dbu):.3f},{um(y_dbu):.3f},{inst.getOrient()},{state},{change}\n")
    print(f"wrote {len(spares)} spares, {len(used_names)} of them used, to {list_path}")

print(f"\n{'FAIL' if failures else 'PASS'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
