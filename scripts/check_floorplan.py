# Floorplan and scan targets
#
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL FLOORPLAN.odb PLACED.odb
# The targets are the specification's (Torrent-SCHED specification, sections Floorplan
# and Scan and clock gating); the flow's own settings are read from flow/LEVEL.cfg.tcl.

import fnmatch
import re
import sys

import odb

level, floorplan_odb, placed_odb = sys.argv[1:4]

TARGETS = {
    "tsched_part": {
        "aspect": (1.1, 1.35),
        "core": (132.84, 109.08),
        "start_utilization": (0.44, 0.50),
        "utilization_setting": 0.47,
        "macros": {"fakeregfile_128x64": 4},
        "top_layer": "M6",
        "chains": range(0, 6),
        "chain_limit": 1000,
        "pins": {
            "north": ["req_*", "now_in*", "crd_ret", "esort_count*", "dsort_count*", "event_*", "clk", "rst_n"],
            "south": ["dep_*"],
            "west": ["scan_*"],
        },
    },
    "tsched_top": {
        "aspect": (2.2, 2.8),
        "macros": {"fakeram_256x128": 8, "tsched_part": 4},
        "channel_limit": 12.0,
        "top_layer": "M7",
        "chains": range(24, 31),
        "chain_limit": 1000,
        "pins": {
            "north": ["enq*", "crd*", "clk", "rst_n"],
            "south": ["dep*"],
            "west": ["s_axil_*", "aclk", "aresetn", "tbase*", "scan_*"],
        },
    },
}

KEEP_OUT_UM = 1.0

failures = []
checked = 0


def check(condition, message):
    """Count one check and keep its message when it fails."""
    global checked
    checked += 1
    status = "ok  " if condition else "FAIL"
    print(f"{status} {message}")
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


target = TARGETS[level]

# Read the flow's settings for this level
design, block = load(floorplan_odb)
settings_text = open(f"flow/{level}.cfg.tcl").read()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die = odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax())
core = odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax())
width = die.dx() / dbu
height = die.dy() / dbu
print(f"{level}: die {width:.2f} x {height:.2f} um")

# Check the outline
if "aspect" in target:
    low, high = target["aspect"]
    check(low <= width / height <= high, f"aspect {width / height:.2f} within {low}..{high}")

# Check the core's size where the specification fixes it
if "core" in target:
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    check(abs(core_width - target["core"][0]) < 0.001 and abs(core_height - target["core"][1]) < 0.001,
          f"core {core_width:.2f} x {core_height:.2f} um is {target['core'][0]} x {target['core'][1]}")

# Check the starting utilization and its setting
if "start_utilization" in target:
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        # Count each flop at the size of the scan flop that replaces it
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            master = design.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}") or master
        cell_area += master.getWidth() * master.getHeight()
    utilization = cell_area / (core.dx() * core.dy())
    low, high = target["start_utilization"]
    check(low <= utilization <= high, f"starting utilization {utilization:.3f} within {low}..{high}")
    match = re.search(r"^set floorplan\(utilization\)\s+(\S+)", settings_text, re.M)
    value = float(match.group(1)) if match else None
    check(value == target["utilization_setting"], f"flow setting floorplan(utilization) = {value}")

# Check the routing layers: the setting and every signal pin
match = re.search(r"^set place\(signal_layers\)\s+\{(\S+)\s+(\S+)\}", settings_text, re.M)
top_setting = match.group(2) if match else None
check(top_setting == target["top_layer"], f"flow setting place(signal_layers) tops at {top_setting}")
tech_layers = [layer.getName() for layer in design.getTech().getLayers() if layer.getType() == "ROUTING"]
limit = tech_layers.index(target["top_layer"])
high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            name = box.getTechLayer().getName()
            if name in tech_layers and tech_layers.index(name) > limit:
                high_pins.append(bterm.getName())
check(not high_pins, f"no signal pin above {target['top_layer']} ({len(high_pins)} found)")


def edge_of(box):
    """The die edge that a pin shape touches."""
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# Check the pin sides
wrong = []
unlisted = []
placed = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [side for side, patterns in target["pins"].items()
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not wanted:
        unlisted.append(name)
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            placed += 1
            if edge_of(box) != wanted[0]:
                wrong.append(f"{name} on {edge_of(box)}")
check(not unlisted, f"every signal pin has a side in the specification ({len(unlisted)} without: {unlisted[:4]})")
check(placed > 0 and not wrong, f"{placed} pin shapes on their edges ({len(wrong)} wrong: {wrong[:4]})")

# Check the macros: count, keep-outs and orientation
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for master, count in target["macros"].items():
    found = [inst for inst in macros if inst.getMaster().getName() == master]
    check(len(found) == count, f"{len(found)} {master} placed, {count} planned")


def pin_side(inst):
    """The side of a placed macro that holds its signal pins."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        middle_x = (pin.xMin() + pin.xMax()) / 2
        sides.add("west" if middle_x < (box.xMin() + box.xMax()) / 2 else "east")
    return sides


srams = [inst for inst in macros if inst.getMaster().getName().startswith("fake")]
# Rows are cut around each SRAM, which keeps cells out of a ring round it
rows = [row.getBBox() for row in block.getRows()]
ring = int(KEEP_OUT_UM * dbu)
for inst in srams:
    box = inst.getBBox()
    blocked = [row for row in rows if row.xMin() < box.xMax() + ring and row.xMax() > box.xMin() - ring
               and row.yMin() < box.yMax() + ring and row.yMax() > box.yMin() - ring]
    check(not blocked, f"{inst.getName()} keeps a {KEEP_OUT_UM} um ring free of rows ({len(blocked)} rows inside)")

# Each SRAM's pins face its partner across the pair's channel
for inst in srams:
    box = inst.getBBox()
    partners = [other for other in srams if other is not inst
                and abs(other.getBBox().yMin() - box.yMin()) < 5 * dbu]
    if not partners:
        check(False, f"{inst.getName()} has a partner in its row")
        continue
    partner = min(partners, key=lambda other: abs(other.getBBox().xMin() - box.xMin()))
    facing = "east" if partner.getBBox().xMin() > box.xMin() else "west"
    sides = pin_side(inst)
    check(sides == {facing}, f"{inst.getName()} ({inst.getOrient()}) pins face {facing}: {sorted(sides)}")

# Place SRAMs along the north edge of the partition, or the north strip of the top
if level == "tsched_part":
    for inst in srams:
        gap = (core.yMax() - inst.getBBox().yMax()) / dbu
        check(gap <= 10.0, f"{inst.getName()} within 10 um of the north edge ({gap:.1f})")
else:
    blocks = sorted([inst for inst in macros if inst.getMaster().getName() == "tsched_part"],
                    key=lambda inst: inst.getBBox().xMin())
    bottoms = {inst.getBBox().yMin() for inst in blocks}
    check(len(bottoms) == 1, "partitions in one row")
    low = min(bottoms) if bottoms else 0
    check(bottoms and (low - core.yMin()) / dbu <= 5.0, "partition row on the south edge")
    for left, right in zip(blocks, blocks[1:]):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        check(0 <= channel <= target["channel_limit"], f"channel {left.getName()}-{right.getName()} {channel:.1f} um")
    strip = max((inst.getBBox().yMax() for inst in blocks), default=0)
    check(all(inst.getBBox().yMin() >= strip for inst in srams), "flow-table SRAMs in the north strip")
    for index, inst in enumerate(blocks):
        box = inst.getBBox()
        ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(f"dep{index}_")]
        inside = all(box.xMin() <= pin.getBBox().xMin() and pin.getBBox().xMax() <= box.xMax()
                     for bterm in ports for pin in bterm.getBPins())
        check(ports and inside, f"dep{index}_* pins over {inst.getName()}")

# Trace the scan chains in the placed database
design, block = load(placed_odb)
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in block.getInsts() if re.match(r"DFFH", inst.getMaster().getName())]
check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")
on_chain = set()
lengths = []


def is_scan_end(net, index):
    """A net that feeds a scan input or the chain's scan output."""
    return any(i.getMTerm().getName() == "SI" for i in net.getITerms()) \
        or any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms())


def follow_buffers(net, index):
    """Search the buffers and inverters that a net drives for the next scan input."""
    if net is None:
        return None
    frontier = [net]
    for _ in range(8):
        if any(is_scan_end(each, index) for each in frontier):
            return next(each for each in frontier if is_scan_end(each, index))
        following = []
        for each in frontier:
            for iterm in each.getITerms():
                if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        frontier = following
    return net


for index in target["chains"]:
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        check(False, f"scan_in[{index}] exists")
        continue
    net = follow_buffers(port.getNet(), index)
    length = 0
    ended = False
    while net is not None and length <= len(scan_flops):
        sinks = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(sinks) != 1:
            ended = any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms())
            break
        flop = sinks[0].getInst()
        on_chain.add(flop.getName())
        length += 1
        net = follow_buffers(flop.findITerm("QN").getNet(), index)
    lengths.append(length)
    check(ended and 0 < length <= target["chain_limit"],
          f"chain {index} from scan_in to scan_out, {length} flops (limit {target['chain_limit']})")
print(f"chain lengths {lengths}")
check(len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on the checked chains")

print(f"{checked - len(failures)} of {checked} checks passed")
sys.exit(1 if failures else 0)
