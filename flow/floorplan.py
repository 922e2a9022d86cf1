# Macro and pin placement
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

level = os.environ["LEVEL"]
stage_dir = os.environ["BUILD_DIR"]
flow_dir = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(f"{stage_dir}/2_1_init.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source {flow_dir}/{level}.cfg.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_down(value, pitch, offset=0):
    return offset + (value - offset) // pitch * pitch


def bit_order(bterm):
    match = re.fullmatch(r"(.*?)\\?\[(\d+)\\?\]", bterm.getName())
    if match:
        return (match.group(1), int(match.group(2)))
    return (bterm.getName(), 0)


def anchor(value, low, high, horizontal=True):
    """A fraction of the span, or the centre of the instance named."""
    try:
        return low + int(float(value) * (high - low))
    except ValueError:
        box = block.findInst(value).getBBox()
        return (box.xMin() + box.xMax()) // 2 if horizontal else (box.yMin() + box.yMax()) // 2


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"Placed {inst.getName()} ({inst.getMaster().getName()}) {orient} at "
          f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")


core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
m4_pitch = to_dbu(0.048)

# Find SRAMs and partitions by their masters
macro_names = setting("kit(macros)").split()
block_names = setting("kit(blocks)").split()
rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in macro_names),
              key=lambda inst: inst.getName())
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in block_names),
                    key=lambda inst: inst.getName())
print(f"Found {len(rams)} SRAMs and {len(partitions)} partitions")

# Place partitions in a row along the south edge, on the row and track grid
if partitions:
    width = partitions[0].getMaster().getWidth()
    channel = to_dbu(number("floorplan(channel)"))
    row_width = len(partitions) * width + (len(partitions) - 1) * channel
    grid_x, grid_y = (to_dbu(float(value)) for value in setting("floorplan(partition_grid)").split())
    x = snap_down(core.xMin() + (core.dx() - row_width) // 2 + grid_x - 1, grid_x)
    y = snap_down(core.yMin() + to_dbu(number("floorplan(partition_south_gap)")) + grid_y - 1, grid_y)
    for partition in partitions:
        place(partition, x, y, "R0")
        x = snap_down(x + width + channel + grid_x - 1, grid_x)

# Place SRAMs as facing pairs: west one mirrored with pins east, east one with pins west
if rams:
    centers = setting("floorplan(ram_pair_centers)").split()
    if len(centers) * 2 != len(rams):
        sys.exit(f"Error: {len(rams)} SRAMs for {len(centers)} pairs")
    ram_channel = to_dbu(number("floorplan(ram_channel)"))
    north_gap = to_dbu(number("floorplan(ram_north_gap)"))
    for index, center in enumerate(centers):
        west, east = rams[2 * index], rams[2 * index + 1]
        width = west.getMaster().getWidth()
        height = west.getMaster().getHeight()
        middle = anchor(center, core.xMin(), core.xMax())

        # Put pins on M4 tracks, which start at 0.012 um with a 0.048 um pitch
        y = snap_down(core.yMax() - north_gap - height, m4_pitch)
        west_x = snap_down(middle - ram_channel // 2 - width, site_width, core.xMin())
        east_x = snap_down(middle + ram_channel // 2 + site_width - 1, site_width, core.xMin())
        place(west, west_x, y, "MY")
        place(east, east_x, y, "R0")

# Place pins in groups along each edge, on M5 tracks north and south and M4 tracks east and west
die = block.getDieArea()
pin_width = 0.024
pin_length = 0.240
inset = to_dbu(pin_length / 2)
edges = {
    "north": ("M5", die.xMin(), die.xMax(), die.yMax() - inset),
    "south": ("M5", die.xMin(), die.xMax(), die.yMin() + inset),
    "west": ("M4", die.yMin(), die.yMax(), die.xMin() + inset),
    "east": ("M4", die.yMin(), die.yMax(), die.xMax() - inset),
}
track_pitch = {"M4": to_dbu(0.048), "M5": to_dbu(0.048)}
track_offset = {"M4": to_dbu(0.012), "M5": to_dbu(0.012)}
spacing_tracks = int(setting("floorplan(pin_pitch_tracks)"))
signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
placed = set()
for edge, (layer, low, high, position) in edges.items():
    pitch = track_pitch[layer] * spacing_tracks
    spans = []
    groups = int(design.evalTclString(f"llength $floorplan(pins_{edge})"))
    for index in range(groups):
        center = design.evalTclString(f"lindex $floorplan(pins_{edge}) {index} 0")
        patterns = design.evalTclString(f"lindex $floorplan(pins_{edge}) {index} 1").split()
        members = []
        for pattern in patterns:
            matches = [bterm for bterm in signal_bterms
                       if fnmatch.fnmatchcase(bterm.getName(), pattern) and bterm.getName() not in placed]
            if not matches:
                sys.exit(f"Error: pin pattern {pattern} matches no port")
            matches.sort(key=bit_order)
            members.extend(matches)
            placed.update(bterm.getName() for bterm in matches)
        middle = anchor(center, low, high, edge in ("north", "south"))
        start = middle - (len(members) - 1) * pitch // 2
        start = snap_down(start, track_pitch[layer], track_offset[layer])
        if start < low + pitch or start + (len(members) - 1) * pitch > high - pitch:
            sys.exit(f"Error: {len(members)} pins do not fit the {edge} edge at {center}")
        end = start + (len(members) - 1) * pitch
        if any(start <= other_end + pitch and other_start <= end + pitch for other_start, other_end in spans):
            sys.exit(f"Error: pins at {center} overlap another group on the {edge} edge")
        spans.append((start, end))
        for number_on_edge, bterm in enumerate(members):
            along = (start + number_on_edge * pitch) / dbu
            across = position / dbu
            if edge in ("north", "south"):
                location, size = f"{along} {across}", f"{pin_width} {pin_length}"
            else:
                location, size = f"{across} {along}", f"{pin_length} {pin_width}"
            design.evalTclString(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
                                 f"-location {{{location}}} -pin_size {{{size}}} "
                                 f"-force_to_die_boundary -placed_status")
        print(f"Placed {len(members)} pins on the {edge} edge around {center}")

# Every signal port must have a side
missing = [bterm.getName() for bterm in signal_bterms if bterm.getName() not in placed]
if missing:
    sys.exit(f"Error: ports without a side: {' '.join(missing[:10])}")

design.writeDb(f"{stage_dir}/2_2_macros.odb")
print(f"Wrote {stage_dir}/2_2_macros.odb")
