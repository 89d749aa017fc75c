import re
import sys

import odb

CHAINS = 16
GROUPS = 4
LENGTH_SPREAD_MAX = 0.02
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"(SDF|DFF)")
FIRST_STAGE = re.compile(r"_sync\.stage1\b")

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm.getInst()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm.getNet()
    return None


group_of_net = {}


def clock_group(net, depth=0):
    """The shift group whose gate drives a clock net, through buffers, functional gates and the clock mux."""
    if net is None or depth > 40:
        return None
    key = net.getName()
    if key not in group_of_net:
        group_of_net[key] = traced_group(net, depth)
    return group_of_net[key]


def traced_group(net, depth):
    inst = driver(net)
    if inst is None:
        return None
    gate = re.match(r"u_test_clock\.u_group(\d)_gate\.", inst.getName())
    master = inst.getMaster().getName()
    if gate and master.startswith("ICG"):
        return int(gate[1])
    if master.startswith("ICG"):
        return clock_group(inst.findITerm("CLK").getNet(), depth + 1)
    if FLOP.match(master):
        return None
    groups = {clock_group(iterm.getNet(), depth + 1) for iterm in inst.getITerms()
              if iterm.getMTerm().getIoType() == "INPUT" and iterm.getNet() is not None} - {None}
    return groups.pop() if len(groups) == 1 else None


def port_source(net, depth=0):
    """The input port that drives a net through buffers and inverters, with the inversions on the way."""
    if net is None or depth > 40:
        return None, 0
    if net.getBTerms():
        return net.getBTerms()[0].getName(), 0
    inst = driver(net)
    if inst is None or not PASS_THROUGH.match(inst.getMaster().getName()):
        return None, 0
    port, inversions = port_source(inst.findITerm("A").getNet(), depth + 1)
    return port, inversions + inst.getMaster().getName().startswith(("INV", "CKINV"))


def scan_mux_output(iterm):
    """The output net of an AO22 that passes this input while scan_enable is high and its other pair while it is low."""
    inst = iterm.getInst()
    if not inst.getMaster().getName().startswith("AO22"):
        return None
    pin = iterm.getMTerm().getName()
    pairs = {"A": ("A1", "A2"), "B": ("B1", "B2")}
    own, other = (pairs["A"], pairs["B"]) if pin in pairs["A"] else (pairs["B"], pairs["A"])
    partner = own[1] if pin == own[0] else own[0]

    def enable(name):
        return port_source(inst.findITerm(name).getNet())

    if enable(partner) != ("scan_enable", 0):
        return None
    if ("scan_enable", 1) not in (enable(other[0]), enable(other[1])):
        return None
    return output_net(inst)


def successors(net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions on the way.
    A plain flop counts when the net reaches its D through a scan mux."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [(bterm.getName(), inversions) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append((inst, inversions))
            elif PASS_THROUGH.match(master):
                pending.append((output_net(inst), inversions + master.startswith(("INV", "CKINV"))))
            elif scan_mux_output(iterm) is not None:
                found += [(load.getInst(), inversions) for load in scan_mux_output(iterm).getITerms()
                          if load.getMTerm().getName() == "D" and load.getInst().getMaster().getName().startswith("DFF")]
    return found


# DATABASE
odb_path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
print(f"checking {odb_path}")

flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
test_control = {inst.getName() for inst in flops if inst.getName().startswith("u_test_clock.")}
# Spare flops are a test exclusion: tied off and unused, they hold no state of the design.
spare_flops = {inst.getName() for inst in flops if inst.getName().startswith("spare_")}
scan_flops = {inst.getName() for inst in flops} - test_control - spare_flops

# TRACE
chains = []
chain_of = {}
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    chain = {"index": index, "flops": [], "inversions": 0, "end": None, "error": None}
    chains.append(chain)
    if port is None or port.getNet() is None:
        chain["error"] = f"scan_in[{index}] missing or unconnected"
        continue
    net = port.getNet()
    while True:
        reached = successors(net)
        if len(reached) != 1:
            where = chain["flops"][-1].getName() if chain["flops"] else f"scan_in[{index}]"
            names = [item if isinstance(item, str) else item.getName() for item, _ in reached]
            chain["error"] = f"after {where}: {len(reached)} scan loads {names[:3]}"
            break
        item, inversions = reached[0]
        chain["inversions"] += inversions
        if isinstance(item, str):
            chain["end"] = item
            break
        if item.getName() in chain_of:
            chain["error"] = f"{item.getName()} reached again (chain {chain_of[item.getName()]})"
            break
        chain_of[item.getName()] = index
        chain["flops"].append(item)
        chain["inversions"] += 1
        net = item.findITerm("QN").getNet()

for chain in chains:
    first = chain["flops"][0].getName() if chain["flops"] else "-"
    print(f"      chain {chain['index']:2}: {len(chain['flops'])} flops, {'inverting' if chain['inversions'] % 2 else 'non-inverting'}, "
          f"first {first}, to {chain['end'] or chain['error']}")

# CHAINS COMPLETE
broken = [f"chain {chain['index']}: {chain['error'] or 'ends on ' + chain['end']}" for chain in chains
          if chain["error"] or chain["end"] != f"scan_out[{chain['index']}]"]
check(not broken, f"{CHAINS} chains each run from scan_in[c] to scan_out[c] ({'; '.join(broken) or 'all'})")

# MEMBERSHIP
missing = sorted(scan_flops - set(chain_of))
stray = sorted(set(chain_of) & (test_control | spare_flops))
muxed = sum(1 for name in chain_of if not block.findInst(name).getMaster().getName().startswith("SDF"))
check(not missing and not stray,
      f"{len(chain_of)} of {len(scan_flops)} flops in a chain ({muxed} through a scan mux), {len(test_control)} test-control"
      f" and {len(spare_flops)} spare flops in none"
      f"{': missing ' + ', '.join(missing[:3]) if missing else ''}{': excluded flop chained ' + ', '.join(stray) if stray else ''}")

# LENGTHS
lengths = [len(chain["flops"]) for chain in chains]
spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
check(min(lengths) > 0 and spread <= LENGTH_SPREAD_MAX,
      f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}% (at most {100 * LENGTH_SPREAD_MAX:.0f}%)")

# GROUPS
# Chains 4g to 4g+3 belong to shift group g, and each of their flops takes that group's clock.
strays = []
for chain in chains:
    home = chain["index"] * GROUPS // CHAINS
    others = [(inst.getName(), clock_group(inst.findITerm("CLK").getNet())) for inst in chain["flops"]]
    others = [(name, group) for name, group in others if group != home]
    if others:
        strays.append(f"chain {chain['index']}: {len(others)} flops not in group {home}, first {others[0][0]} in {others[0][1]}")
check(not strays, f"every chain inside its own shift group ({'; '.join(strays) or 'all'})")

# CHAIN ENDS
ends = [f"chain {chain['index']} {position} {inst.getName()}" for chain in chains if chain["flops"]
        for position, inst in (("starts on", chain["flops"][0]), ("ends on", chain["flops"][-1]))
        if FIRST_STAGE.search(inst.getName())]
first_stages = sorted(name for name in scan_flops if FIRST_STAGE.search(name))
check(first_stages and not ends, f"no chain starts or ends on a synchronizer first stage ({len(first_stages)} found, "
      f"{'; '.join(ends) or 'none at an end'})")

# MACRO GROUPS
# A macro's clock gates join the group whose x range holds the centre of its pin edge. The edge is
# the side of the master that holds its signal pins, turned by the macro's orientation. A group's
# range starts at its westmost chained flop.
ORIENTED = {"R0": (1, 0, 0, 1), "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "R180": (-1, 0, 0, -1),
            "R90": (0, -1, 1, 0), "R270": (0, 1, -1, 0), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def pin_edge_x(inst):
    master = inst.getMaster()
    half_width, half_height = master.getWidth() / 2, master.getHeight() / 2
    points = [(((box.xMin() + box.xMax()) / 2 - half_width) / half_width, ((box.yMin() + box.yMax()) / 2 - half_height) / half_height)
              for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
              for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    u = sum(point[0] for point in points) / len(points)
    v = sum(point[1] for point in points) / len(points)
    a, b, c, d = ORIENTED[inst.getOrient()]
    east, north = a * u + b * v, c * u + d * v
    box = inst.getBBox()
    if abs(east) < abs(north):
        return (box.xMin() + box.xMax()) / 2
    return box.xMax() if east > 0 else box.xMin()


starts = {}
for chain in chains:
    group = chain["index"] * GROUPS // CHAINS
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in chain["flops"]]
    if xs:
        starts[group] = min(starts.get(group, xs[0]), min(xs))
misplaced = []
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
for inst in macros:
    edge = pin_edge_x(inst)
    expected = sum(1 for group in range(1, GROUPS) if group in starts and edge >= starts[group])
    clocks = {iterm.getMTerm().getName(): clock_group(iterm.getNet()) for iterm in inst.getITerms()
              if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("rclk", "wclk")}
    groups = set(clocks.values())
    print(f"      macro {inst.getName()}: {inst.getOrient()}, pin edge at x = {edge / dbu:.1f} um, group "
          f"{', '.join(f'{pin} {group}' for pin, group in sorted(clocks.items()))} (rule: {expected})")
    if groups != {expected}:
        misplaced.append(f"{inst.getName()} in {sorted(groups, key=str)}, edge in {expected}")
print("      group ranges start at x = " + ", ".join(f"{starts[group] / dbu:.1f}" for group in sorted(starts)) + " um")
check(macros and not misplaced, f"{len(macros)} macros clocked by the group that holds their pin edge "
      f"({'; '.join(misplaced) or 'all'})")

# PORT BUFFERS
# Every output that switches is driven by a buffer. Outputs tied to a constant do not switch.
unbuffered = []
outputs = [bterm for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"]
tied = 0
for bterm in outputs:
    cell = driver(bterm.getNet())
    master = cell.getMaster().getName() if cell else "none"
    if master.startswith("TIE"):
        tied += 1
    elif not master.startswith("BUF"):
        unbuffered.append(f"{bterm.getName()} ({master})")
check(not unbuffered, f"{len(outputs) - tied - len(unbuffered)} of {len(outputs) - tied} switching outputs driven by a buffer, {tied} tied "
      f"({'unbuffered: ' + ', '.join(sorted(unbuffered)) if unbuffered else 'none unbuffered'})")

print(f"\n{'FAIL' if failures else 'PASS'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
