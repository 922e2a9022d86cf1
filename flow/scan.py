# Torrent-SCHED scan insertion

import argparse
import json
import math
import re
import sys

import odb

FLOP = re.compile(r"^DFFHQN?x(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx")
CLOCK_BUFFER = re.compile(r"^(BUF|CKBUF|HB)")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_LIMIT = 1000
BAND_ROWS = 4


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def find_master(database, name):
    master = database.findMaster(name)
    if master is None:
        sys.exit(f"scan: cell {name} is not in the libraries")
    return master


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        sys.exit(f"scan: port {name} not found")
    net = port.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        port.connect(net)
    return net


def output_net(block, inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        net = odb.dbNet.create(block, inst.getName() + "_" + pin.lower())
        inst.findITerm(pin).connect(net)
    return net


def replace(database, block):
    """Swap each plain flop for the scan flop of its size and Vt."""
    scan_enable = port_net(block, "scan_en")
    swapped = 0
    inverted = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if match is None:
            continue
        size, flavor = match.groups()
        master = find_master(database, f"SDFHx{size}_ASAP7_75t_{flavor}")

        # Record the flop's connections and place
        name = inst.getName()
        data = inst.findITerm("D").getNet()
        clock = inst.findITerm("CLK").getNet()
        has_true_output = inst.findITerm("Q") is not None
        output = inst.findITerm("Q" if has_true_output else "QN").getNet()
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()

        # Recreate it under the same name, so register names survive
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, master, name)
        scan.setLocation(*location)
        scan.setOrient(orient)
        scan.setPlacementStatus(status)
        scan.findITerm("D").connect(data)
        scan.findITerm("CLK").connect(clock)
        scan.findITerm("SE").connect(scan_enable)

        # Restore a true output with an inverter, since SDFH has only QN
        if has_true_output:
            inverse = odb.dbNet.create(block, name + "_qn")
            scan.findITerm("QN").connect(inverse)
            inverter = odb.dbInst.create(block, find_master(database, f"INVx3_ASAP7_75t_{flavor}"), name + "_q_inverter")
            inverter.setLocation(*location)
            inverter.setPlacementStatus(status)
            inverter.findITerm("A").connect(inverse)
            if output is not None:
                inverter.findITerm("Y").connect(output)
            inverted += 1
        elif output is not None:
            scan.findITerm("QN").connect(output)

        # Feed the flop's own output to its scan input until the chains are stitched
        scan.findITerm("SI").connect(output_net(block, scan, "QN"))
        swapped += 1

    print(f"scan: replaced {swapped} flops with SDFH ({inverted} needed an output inverter)")
    return swapped


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_source(net):
    """Follow a clock net back through gates and buffers to its port."""
    for depth in range(64):
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        name = inst.getMaster().getName()
        if CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif CLOCK_BUFFER.match(name) or CLOCK_INVERTER.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def order_stripe(flops, band_height):
    """Snake through a stripe in horizontal bands, alternating direction."""
    bands = {}
    for inst in flops:
        x, y = centre(inst)
        bands.setdefault(y // band_height, []).append((x, inst))
    ordered = []
    for number, key in enumerate(sorted(bands)):
        row = sorted(bands[key], key=lambda item: (item[0], item[1].getName()))
        if number % 2:
            row.reverse()
        ordered.extend(inst for x, inst in row)
    return ordered


def port_location(block, name):
    port = block.findBTerm(name)
    for pin in port.getBPins():
        box = pin.getBBox()
        if pin.getPlacementStatus() != "NONE":
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def scan_input_net(net):
    """Skip an input buffer that the flow put on the port and that drives nothing yet."""
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if len(loads) == 1 and CLOCK_BUFFER.match(loads[0].getInst().getMaster().getName()):
        after = loads[0].getInst().getFirstOutput().getNet()
        if after is not None and not any(term.isInputSignal() for term in after.getITerms()):
            return after
    return net


def remove_dangling(inst):
    """Remove a tie or buffer that drives nothing after the port is taken over."""
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            loads = [other for other in term.getNet().getITerms() if other.isInputSignal()]
            if loads or term.getNet().getBTermCount():
                return
    sources = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
    odb.dbInst.destroy(inst)
    for net in sources:
        term = driver(net)
        if term is not None and re.match(r"^(TIE|BUF)", term.getInst().getMaster().getName()):
            remove_dangling(term.getInst())


def drive_scan_output(database, block, name, last):
    """Drive the scan output port from the chain's last flop through a buffer."""
    net = port_net(block, name)
    for term in list(net.getITerms()):
        if term.isOutputSignal():
            inst = term.getInst()
            term.disconnect()
            remove_dangling(inst)
    flavor = SCAN_FLOP.match(last.getMaster().getName()).group(1)
    label = name.replace("[", "_buffer_").rstrip("]")
    buffer = odb.dbInst.create(block, find_master(database, f"BUFx2_ASAP7_75t_{flavor}"), label)
    buffer.setLocation(*last.getLocation())
    buffer.setPlacementStatus(last.getPlacementStatus())
    buffer.findITerm("A").connect(output_net(block, last, "QN"))
    buffer.findITerm("Y").connect(net)


def stitch(database, block, chains, first):
    """Split each clock's scan flops into stripes by x and chain each stripe by location."""
    domains = {clock: [] for clock, count in chains}
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        clock = clock_source(inst.findITerm("CLK").getNet())
        if clock not in domains:
            sys.exit(f"scan: flop {inst.getName()} is clocked by {clock}, which has no chains")
        domains[clock].append(inst)

    row_height = min(row.getSite().getHeight() for row in block.getRows())
    band_height = BAND_ROWS * row_height
    report = []
    index = first
    for clock, count in chains:
        flops = domains[clock]
        if len(flops) > count * CHAIN_LIMIT:
            sys.exit(f"scan: {len(flops)} flops on {clock} do not fit {count} chains of {CHAIN_LIMIT}")
        flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
        size = math.ceil(len(flops) / count)
        for part in range(count):
            chain = order_stripe(flops[part * size:(part + 1) * size], band_height)
            scan_in = f"scan_in[{index}]"
            scan_out = f"scan_out[{index}]"
            if not chain:
                sys.exit(f"scan: chain {index} on {clock} would be empty")

            # Start at the end nearer the scan input pin, once pins are placed
            pin = port_location(block, scan_in)
            if pin is not None and distance(pin, centre(chain[-1])) < distance(pin, centre(chain[0])):
                chain.reverse()

            # Connect scan input, each flop's QN to the next SI, and scan output
            chain[0].findITerm("SI").connect(scan_input_net(port_net(block, scan_in)))
            for previous, inst in zip(chain, chain[1:]):
                inst.findITerm("SI").connect(output_net(block, previous, "QN"))
            drive_scan_output(database, block, scan_out, chain[-1])

            # Each SDFH inverts once, so an odd chain returns the pattern inverted
            print(f"scan: chain {index} on {clock}: {len(chain)} flops, {scan_in} -> {scan_out}")
            report.append({"chain": index, "clock": clock, "scan_in": scan_in, "scan_out": scan_out,
                           "length": len(chain), "inverted": len(chain) % 2 == 1,
                           "flops": [inst.getName() for inst in chain]})
            index += 1
    return report


def chain_plan(text):
    plan = []
    for item in text.split(","):
        clock, count = item.split(":")
        plan.append((clock, int(count)))
    return plan


def main():
    parser = argparse.ArgumentParser(prog="scan.py")
    steps = parser.add_subparsers(dest="step", required=True)
    swap = steps.add_parser("replace", help="swap flops for scan flops")
    swap.add_argument("input")
    swap.add_argument("output")
    chain = steps.add_parser("stitch", help="stitch placed scan flops into chains")
    chain.add_argument("input")
    chain.add_argument("output")
    chain.add_argument("--chains", type=chain_plan, required=True, help="clock:count,... in port order")
    chain.add_argument("--first", type=int, default=0, help="index of the first scan port")
    chain.add_argument("--report", help="JSON file listing each chain's flops in shift order")
    arguments = parser.parse_args()

    database, block = read(arguments.input)
    if arguments.step == "replace":
        replace(database, block)
    else:
        report = stitch(database, block, arguments.chains, arguments.first)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                json.dump(report, handle, indent=1)
    odb.write_db(database, arguments.output)
    print(f"scan: wrote {arguments.output}")


main()
