# Placement regions along the data flow
import os
import sys
from collections import deque

import odb

source, target = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

QUEUE_WIDTH_UM = float(os.environ.get("QUEUE_WIDTH_UM", "90"))
CHANNEL_SIDE_UM = float(os.environ.get("CHANNEL_SIDE_UM", "18"))
HALO_UM = 2.0
DEPTH = 3


def microns(value):
    return value / dbu


def plain(inst):
    return inst.getName().replace("\\", "")


def is_register(inst):
    name = inst.getMaster().getName()
    return name.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))


# Find partitions and SRAM pairs by master class
partitions = {}
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    if plain(inst).startswith("u_port"):
        partitions[int(plain(inst)[len("u_port"):])] = inst
    else:
        srams.append(inst)
partition_top = max(microns(inst.getBBox().yMax()) for inst in partitions.values())
sram_bottom = min(microns(inst.getBBox().yMin()) for inst in srams)
print(f"crossbar band from {partition_top:.2f} to {sram_bottom:.2f} um")

# Define each group's boxes
groups = {}
for port, partition in sorted(partitions.items()):
    box = partition.getBBox()
    centre = microns(box.xMin() + box.xMax()) / 2
    groups[f"queue{port}"] = {
        "prefix": f"u_xbar.g_port[{port}].u_queue.",
        "boxes": [(centre - QUEUE_WIDTH_UM / 2, partition_top + HALO_UM,
                   centre + QUEUE_WIDTH_UM / 2, sram_bottom - HALO_UM)],
    }
for channel in range(len(partitions)):
    prefix = f"g_channel[{channel}]."
    pair = sorted((inst for inst in srams if plain(inst).startswith(prefix)),
                  key=lambda inst: inst.getBBox().xMin())
    if len(pair) != 2:
        sys.exit(f"regions: channel {channel} has {len(pair)} SRAMs")
    left, right = (inst.getBBox() for inst in pair)
    y0, y1 = microns(left.yMin()), microns(left.yMax())
    groups[f"channel{channel}"] = {
        "prefix": prefix,
        "boxes": [
            (microns(left.xMin()) - HALO_UM - CHANNEL_SIDE_UM, y0, microns(left.xMin()) - HALO_UM, y1),
            (microns(left.xMax()) + HALO_UM, y0, microns(right.xMin()) - HALO_UM, y1),
            (microns(right.xMax()) + HALO_UM, y0, microns(right.xMax()) + HALO_UM + CHANNEL_SIDE_UM, y1),
        ],
    }

# Seed each group with its named cells, then give it the unnamed logic that
# reaches its registers within a few gates and no other group's as soon
owner = {}
depth = {}
queue = deque()
for name, group in groups.items():
    for inst in block.getInsts():
        if plain(inst).startswith(group["prefix"]) and not inst.getMaster().isBlock():
            owner[inst.getName()] = name
            depth[inst.getName()] = 0
            queue.append(inst)
contested = set()
while queue:
    inst = queue.popleft()
    level = depth[inst.getName()]
    if level >= DEPTH or inst.getName() in contested:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
            continue
        for other_term in net.getITerms():
            other = other_term.getInst()
            other_name = other.getName()
            if other.getMaster().isBlock() or is_register(other) or other.isFixed():
                continue
            if other_name not in owner:
                owner[other_name] = owner[inst.getName()]
                depth[other_name] = level + 1
                queue.append(other)
            elif owner[other_name] != owner[inst.getName()] and depth[other_name] == level + 1:
                contested.add(other_name)
for name in contested:
    owner.pop(name, None)

# Make the regions and their groups, and report each one's fill
for name, group in groups.items():
    region = odb.dbRegion_create(block, name)
    area = 0.0
    for x0, y0, x1, y1 in group["boxes"]:
        odb.dbBox_create(region, int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu))
        area += (x1 - x0) * (y1 - y0)
    db_group = odb.dbGroup_create(region, name)
    cell_area = 0.0
    count = 0
    for inst_name, group_name in owner.items():
        if group_name != name:
            continue
        inst = block.findInst(inst_name)
        db_group.addInst(inst)
        master = inst.getMaster()
        cell_area += microns(master.getWidth()) * microns(master.getHeight())
        count += 1
    print(f"{name}: {count} cells, {cell_area:.0f} um2 in {area:.0f} um2 ({100 * cell_area / area:.0f}%)")
print(f"{len(contested)} cells reached by two groups stay free")

odb.write_db(database, target)
print(f"Wrote {target}")
