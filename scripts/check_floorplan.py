import math
import re
import sys
from pathlib import Path

import odb

ASPECT = 4.5
START_UTILIZATION = 52.0
PLACED_UTILIZATION_MAX = 65.0
STRIP_DENSITY_MAX = 70.0
CHANNEL_MIN_UM = 9.5
CHANNEL_DENSITY_MAX = 45.0
M4_PITCH_UM = 0.048
SOUTH_SPAN_UM = 40.0
EDGES = {
    "north": ["req_*", "resp_*", "commit_*"],
    "south": ["fill_*", "evict_*"],
    "west": ["reg_*", "scan_*", "clk", "clk_reg", "rst_n", "rst_reg_n"],
}

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# DATABASE AND SETTINGS
odb_path, config_path, stat_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
flow = settings(config_path)
dbu = block.getDefUnits()
um = lambda value: value / dbu
die, core = block.getDieArea(), block.getCoreArea()
print(f"checking {odb_path}")

# OUTLINE
width, height = um(die.dx()), um(die.dy())
check(abs(width / height - ASPECT) < 0.01 * ASPECT and width > height,
      f"outline {width:.2f} x {height:.2f} um, {width / height:.3f}:1 with the long axis east-west (target {ASPECT}:1)")

# UTILIZATION
insts = list(block.getInsts())
area = lambda inst: um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
core_area = um(core.dx()) * um(core.dy())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
macro_area = sum(map(area, macros))
placed = 100 * sum(map(area, insts)) / core_area
stat = Path(stat_path)
synthesized = re.search(r"Chip area for module '\\lsu': ([\d.]+)", stat.read_text()) if stat.exists() else None
if synthesized:
    start = 100 * (float(synthesized[1]) - sum(float(master_area) for master_area in
                   re.findall(r"^\s+\d+\s+([\d.E+]+)\s+fakeregfile\S+", stat.read_text(), re.M)) + macro_area) / core_area
    check(abs(start - START_UTILIZATION) <= 2.0, f"starting utilization {start:.1f}% from synthesis (target {START_UTILIZATION}% +- 2)")
else:
    check(False, f"starting utilization: no synthesis report at {stat}")
check(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {placed:.1f}% of the core, taps and macros included (at most {PLACED_UTILIZATION_MAX}%)")

# MACROS
row_y = math.ceil(um(core.yMin()) / M4_PITCH_UM - 1e-6) * M4_PITCH_UM
check(len(macros) == 10, f"{len(macros)} macros (10 planned)")
unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
off_track = [inst.getName() for inst in macros if round(um(inst.getBBox().yMin()) / M4_PITCH_UM, 6) % 1]
off_edge = [inst.getName() for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"
            and abs(um(inst.getBBox().yMin()) - row_y) > 1e-6]
check(not unfixed, f"macros fixed in place ({', '.join(unfixed) or 'all'}{' not' if unfixed else ''})")
check(not turned, f"macros in R0 or MY only ({', '.join(turned) or 'all'}{'' if not turned else ' turned'})")
check(not off_track, f"macro pins on M4 tracks, y on the {M4_PITCH_UM} um pitch ({', '.join(off_track) or 'all'}{' off' if off_track else ''})")
check(not off_edge, f"data banks on the south edge of the core at y = {row_y:.3f} um ({', '.join(off_edge) or 'all'}{' off' if off_edge else ''})")
banks = {}
for inst in macros:
    index = re.findall(r"\[(\d+)\]", inst.getName().replace("\\", ""))
    if inst.getMaster().getName() == "fakeregfile_128x64" and len(index) == 1:
        banks[int(index[0])] = inst
tags = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"), key=lambda inst: inst.getBBox().yMin())
centre_x = lambda inst: um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
core_centre = um(core.xMin() + core.xMax()) / 2
check(sorted(banks) == list(range(8)), f"data banks found by index: {sorted(banks)}")
check(len(tags) == 2 and all(abs(centre_x(tag) - core_centre) < 5 for tag in tags)
      and abs(tags[0].getBBox().yMax() - tags[1].getBBox().yMin()) <= 1,
      "tag macros stacked in the centre column")
if sorted(banks) == list(range(8)) and tags:
    middle = centre_x(tags[0])
    check(all(centre_x(banks[b]) < middle for b in (0, 2, 4, 6)) and all(centre_x(banks[b]) > middle for b in (1, 3, 5, 7)),
          "even banks west of the tag column, odd banks east")

# CHANNELS AND KEEP-OUTS
# Each pin edge (west for R0, east for MY) needs a channel free of other macros.
narrow = []
for inst in macros:
    box = inst.getBBox()
    west_pins = inst.getOrient() == "R0"
    edge = box.xMin() if west_pins else box.xMax()
    gaps = [edge - other.getBBox().xMax() if west_pins else other.getBBox().xMin() - edge for other in macros
            if other is not inst and other.getBBox().yMax() > box.yMin() and other.getBBox().yMin() < box.yMax()]
    gaps = [gap for gap in gaps if gap >= 0]
    free = um(min(gaps)) if gaps else um(edge - core.xMin() if west_pins else core.xMax() - edge)
    if free < CHANNEL_MIN_UM:
        narrow.append(f"{inst.getName()} {free:.2f} um")
check(not narrow, f"every macro pin edge faces a channel of at least {CHANNEL_MIN_UM} um ({', '.join(narrow) or 'all'})")
halo_x, halo_y = float(flow.get("MACRO_ROWS_HALO_X", 0)), float(flow.get("MACRO_ROWS_HALO_Y", 0))
close_rows = 0
for row in block.getRows():
    box = row.getBBox()
    for inst in macros:
        keep_out = inst.getBBox()
        if (box.xMin() < keep_out.xMax() + halo_x * dbu - 1 and box.xMax() > keep_out.xMin() - halo_x * dbu + 1
                and box.yMin() < keep_out.yMax() + halo_y * dbu - 1 and box.yMax() > keep_out.yMin() - halo_y * dbu + 1):
            close_rows += 1
check(halo_x >= 1 and halo_y >= 1 and close_rows == 0, f"no row within the {halo_x} x {halo_y} um macro halo ({close_rows} found)")
# Channels: the gaps between neighbouring macros, and one channel width beyond each end of the row.
spans = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros})
gaps = [(spans[i][1], spans[i + 1][0]) for i in range(len(spans) - 1) if spans[i + 1][0] - spans[i][1] > 5 * dbu]
channels = []
if gaps:
    width = sorted(right - left for left, right in gaps)[len(gaps) // 2]
    channels = [(spans[0][0] - width, spans[0][0])] + gaps + [(spans[-1][1], spans[-1][1] + width)]
row_top = max((inst.getBBox().yMax() for inst in macros), default=core.yMin())
crowded = []
shares = []
for left, right in channels:
    used = 0
    for inst in insts:
        box = inst.getBBox()
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        dx, dy = min(box.xMax(), right) - max(box.xMin(), left), min(box.yMax(), row_top) - max(box.yMin(), core.yMin())
        if dx > 0 and dy > 0:
            used += dx * dy
    share = 100 * used / ((right - left) * (row_top - core.yMin()))
    shares.append(share)
    if share > CHANNEL_DENSITY_MAX:
        crowded.append(f"x = {um(left):.1f} at {share:.0f}%")
check(len(channels) == 9 and not crowded,
      f"{len(channels)} macro channels (9 planned), cells at most {CHANNEL_DENSITY_MAX}% of each "
      f"(highest {max(shares, default=0):.0f}%{': ' + ', '.join(crowded) if crowded else ''})")

# PINS
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((edge for edge, patterns in EDGES.items() if matches(name, patterns)), None)
    pins = list(bterm.getBPins())
    if not side or not pins:
        check(False, f"port {name} has no planned edge or no pin")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(), "west": box.xMin() == die.xMin()}[side]
    if not on_edge or layer not in ("M4", "M5", "M6", "M7"):
        check(False, f"port {name} on {layer} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}), not on the {side} edge")
south_x = [um(pin.getBBox().xMin()) for bterm in block.getBTerms() if matches(bterm.getName(), EDGES["south"]) for pin in bterm.getBPins()]
south_layers = {pin.getBoxes()[0].getTechLayer().getName() for bterm in block.getBTerms()
                if matches(bterm.getName(), EDGES["south"]) for pin in bterm.getBPins()}
tag_boxes = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"]
tag_centre = um(sum(box.xMin() + box.xMax() for box in tag_boxes) / 2 / len(tag_boxes)) if tag_boxes else 0
south_span = max((abs(x - tag_centre) for x in south_x), default=0)
check(bool(south_x) and south_span <= SOUTH_SPAN_UM and south_layers <= {"M5", "M7"},
      f"fill and eviction pins on M5 or M7 within {SOUTH_SPAN_UM} um of the tag column's centre at x = {tag_centre:.1f} um "
      f"(farthest {south_span:.1f} um, layers {', '.join(sorted(south_layers))})")
print(f"      pin sides checked for {sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ('POWER', 'GROUND'))} ports")

# ROUTING LAYERS
check(flow.get("MAX_ROUTING_LAYER") == "M7" and flow.get("MIN_ROUTING_LAYER", "M2") in ("M1", "M2"),
      f"signal layers {flow.get('MIN_ROUTING_LAYER')} to {flow.get('MAX_ROUTING_LAYER')} (M1 to M7)")
high_signal = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()
               and any(shape.getTechLayer().getName() in ("M8", "M9") for shape in net.getWire().getShapes() if not shape.isVia())]
check(not high_signal, f"no signal wire on M8 or M9 ({len(high_signal)} found)")
supply_layers = {net.getName(): {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
                 for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
check(all({"M8", "M9"} <= layers for layers in supply_layers.values()) and len(supply_layers) == 2,
      f"VDD and VSS straps on M8 and M9 ({', '.join(f'{net}: {sorted(layers)}' for net, layers in supply_layers.items())})")
unfed = []
for inst in macros:
    box = inst.getBBox()
    for net in ("VDD", "VSS"):
        vias = sum(1 for wire in block.findNet(net).getSWires() for shape in wire.getWires() if shape.isVia()
                   and shape.getBlockVia() is not None and shape.getBlockVia().getBottomLayer().getName() == "M4"
                   and box.xMin() <= shape.xMin() and shape.xMax() <= box.xMax() and box.yMin() <= shape.yMin() and shape.yMax() <= box.yMax())
        if vias < 8:
            unfed.append(f"{inst.getName()} {net} {vias}")
check(not unfed, f"every macro's M4 supply rails reached by at least 8 M4-M5 vias a net ({', '.join(unfed) or 'all'})")

# STRIP NORTH OF THE MACRO ROW
if macros:
    strip = (min(inst.getBBox().xMin() for inst in macros), max(inst.getBBox().yMax() for inst in macros) + round(halo_y * dbu),
             max(inst.getBBox().xMax() for inst in macros), core.yMax())
    strip_area = um(strip[2] - strip[0]) * um(strip[3] - strip[1])
    used = 0.0
    for inst in insts:
        box = inst.getBBox()
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        dx = min(box.xMax(), strip[2]) - max(box.xMin(), strip[0])
        dy = min(box.yMax(), strip[3]) - max(box.yMin(), strip[1])
        if dx > 0 and dy > 0:
            used += um(dx) * um(dy)
    check(100 * used / strip_area <= STRIP_DENSITY_MAX,
          f"strip north of the macro row {um(strip[2] - strip[0]):.1f} x {um(strip[3] - strip[1]):.1f} um at {100 * used / strip_area:.1f}% density (at most {STRIP_DENSITY_MAX}%)")

# SCAN
def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal() or iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm.getInst()
    return None


def source_of(net, depth=0):
    """The port or group gate that a net traces back to, through buffers, gates and the clock mux."""
    if net is None or depth > 40:
        return None
    if any(bterm for bterm in net.getBTerms()):
        return net.getBTerms()[0].getName()
    inst = driver(net)
    if inst is None:
        return None
    master = inst.getMaster().getName()
    group = re.match(r"u_test_clock\.u_group(\d)_gate", inst.getName())
    if master.startswith("ICG") and group:
        return f"group{group[1]}"
    pin = {"ICG": "CLK", "AO22": "A1", "BUF": "A", "CKBUF": "A", "HB": "A"}.get(re.match(r"[A-Z]+", master)[0].rstrip("x"))
    if master.startswith("ICG"):
        pin = "CLK"
    elif master.startswith("AO22"):
        pin = "A1"
    elif master.startswith(("BUF", "HB")):
        pin = "A"
    return source_of(inst.findITerm(pin).getNet(), depth + 1) if pin else None


flops = [inst for inst in insts if re.match(r"(SDFH|DFFHQN)", inst.getMaster().getName())]
test_control = [inst for inst in flops if inst.getName().startswith("u_test_clock.")]
scan = [inst for inst in flops if inst not in test_control]
plain = [inst.getName() for inst in scan if not inst.getMaster().getName().startswith("SDFH")]
check(not plain, f"{len(scan) - len(plain)} of {len(scan)} flops are SDFH scan flops ({len(test_control)} test-control flops kept plain)")
loose = [inst.getName() for inst in scan if source_of(inst.findITerm("SE").getNet()) != "scan_enable"]
check(not loose, f"every scan flop has SE on scan_enable ({len(loose)} not: {loose[:3]})")
gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
macro_gate = lambda gate: any(iterm.getInst().getMaster().isBlock() for iterm in gate.findITerm("GCLK").getNet().getITerms())
functional = [gate for gate in gates if not gate.getName().startswith("u_test_clock.") and not macro_gate(gate)]
loose = [gate.getName() for gate in functional if source_of(gate.findITerm("SE").getNet()) != "scan_enable"]
check(not loose, f"every functional clock gate ({len(functional)}) has SE on scan_enable ({len(loose)} not)")

groups = {}
for inst in scan:
    groups.setdefault(source_of(inst.findITerm("CLK").getNet()), []).append(um(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2)
if set(groups) == {"group0"}:
    print("skip  shift groups: not yet cut (the cut follows global placement)")
else:
    counts = {group: len(groups.get(group, [])) for group in ("group0", "group1", "group2", "group3")}
    check(set(groups) <= set(counts) and max(counts.values()) - min(counts.values()) <= max(2, 0.001 * len(scan)),
          f"shift groups of {list(counts.values())} flops, equal counts ({', '.join(str(key) for key in set(groups) - set(counts))})")
    spans = [(min(groups[group]), max(groups[group])) for group in counts if groups.get(group)]
    overlap = max((spans[i][1] - spans[i + 1][0] for i in range(len(spans) - 1)), default=0)
    check(overlap <= 5.0, f"groups contiguous along x, overlap at most {overlap:.1f} um after legalization (5 um allowed)")
    misplaced = []
    for inst in macros:
        clocks = {source_of(inst.findITerm(pin).getNet()) for pin in ("rclk", "wclk")}
        x = centre_x(inst)
        home = [group for group, (low, high) in zip(counts, spans) if low - 10 <= x <= high + 10]
        if len(clocks) != 1 or not clocks <= set(home):
            misplaced.append(f"{inst.getName()} {sorted(clocks)} at x = {x:.1f} um")
    check(not misplaced, f"every macro clocked from the group around it ({', '.join(misplaced) or 'all'})")
print("note  scan chains: held by scripts/check_chains.py")

print(f"\n{'FAIL' if failures else 'PASS'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
