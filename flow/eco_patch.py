# ECO patch on the routed partition

import json
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch_cone as cone  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|DLH)")
FLOP = re.compile(r"^DFFHQN?x(\d)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SUPPLY = ("POWER", "GROUND")

tech = openroad.Tech()
design = openroad.Design(tech)
stage_dir = os.environ["BUILD_DIR"]
prefix = os.environ.get("ECO_PREFIX", "eco_")


def say(message):
    print(f"eco patch: {message}", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def tcl(command):
    """Run one tool command and stop on its error, which Python would not see."""
    result = design.evalTclString(
        f"if {{[catch {{{command}}} eco_result]}} {{set eco_result \"ERROR $eco_result\"}} "
        f"else {{set eco_result \"OK $eco_result\"}}")
    if result.startswith("ERROR"):
        fail(f"{command.split()[0]}: {result[6:]}")
    return result[3:]


def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def position(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


class Patch:
    """The revised cones, built into the open database."""

    def __init__(self, block, patch):
        self.block = block
        self.database = block.getDataBase()
        self.patch = patch
        self.added = []
        self.removed = []
        self.nets = {}
        self.inverters = {}
        self.anchors = {}
        self.pinned = {}
        self.touched = set()
        self.registers = {}
        for inst in block.getInsts():
            if SEQUENTIAL.match(inst.getMaster().getName()):
                self.registers[SUFFIX.sub("", inst.getName().replace("\\", ""))] = inst

    def master(self, name):
        master = self.database.findMaster(name)
        if master is None:
            fail(f"cell {name} is not in the database's libraries")
        return master

    def new_inst(self, master, name):
        if self.block.findInst(name) is not None:
            fail(f"instance {name} already exists")
        inst = odb.dbInst.create(self.block, self.master(master), name)
        self.added.append(inst)
        return inst

    def new_net(self, name):
        if self.block.findNet(name) is not None:
            fail(f"net {name} already exists")
        net = odb.dbNet.create(self.block, name)
        self.touched.add(net.getName())
        return net

    def anchor(self, net, iterm):
        """Note a pin of the frozen design that pulls the new cells on this net."""
        self.anchors.setdefault(net.getName(), []).append(position(iterm))

    def output_net(self, iterm, name):
        net = iterm.getNet()
        if net is None:
            net = self.new_net(name)
            iterm.connect(net)
        return net

    def leaf_net(self, net, leaf):
        """Find the database net of a signal that the cone reads, inverted where the leaf says so."""
        kind = leaf["kind"]
        inverted = leaf.get("inverted", False)
        output = None
        if kind == "register":
            inst = self.registers.get(leaf["name"])
            if inst is None or leaf["pin"] not in ("Q", "QN"):
                fail(f"register output {leaf['name']}/{leaf['pin']} is not in the database")
            output = inst.findITerm("QN")
            source = self.output_net(output, f"{prefix}{clean(leaf['name'])}_qn")
            inverted ^= leaf["pin"] == "Q"
        elif kind == "port":
            port = self.block.findBTerm(leaf["name"])
            if port is None or port.getNet() is None:
                fail(f"input port {leaf['name']} is not connected in the database")
            source = port.getNet()
            following = loads(source)
            if len(following) == 1 and BUFFER.match(following[0].getInst().getMaster().getName()):
                output = following[0].getInst().getFirstOutput()
                source = output.getNet()
        elif kind in ("macro", "gate"):
            inst = self.block.findInst(db_name(leaf["name"]))
            if inst is None or inst.findITerm(leaf["pin"]) is None:
                fail(f"{kind} pin {leaf['name']}/{leaf['pin']} is not in the database")
            output = inst.findITerm(leaf["pin"])
            source = self.output_net(output, f"{prefix}{clean(leaf['name'])}_{clean(leaf['pin'])}")
        elif kind == "constant":
            tie = self.new_inst(f"TIE{'HI' if leaf['value'] else 'LO'}x1_ASAP7_75t_L", f"{prefix}tie_{clean(net)}")
            source = self.new_net(f"{prefix}{clean(net)}")
            tie.getFirstOutput().connect(source)
        else:
            fail(f"cone leaf {net} of kind {kind} cannot be joined")
        if output is not None:
            self.anchor(source, output)
        self.touched.add(source.getName())
        if inverted:
            source = self.inverter(source)
        return source

    def inverter(self, source):
        """Give a net of the base its complement, once."""
        if source.getName() not in self.inverters:
            name = f"{prefix}{clean(source.getName())}_inverse"
            inst = self.new_inst("INVx1_ASAP7_75t_L", name)
            inst.findITerm("A").connect(source)
            if self.anchors.get(source.getName()):
                self.pinned[name] = self.anchors[source.getName()][0]
            inverse = self.new_net(f"{name}_net")
            inst.findITerm("Y").connect(inverse)
            self.inverters[source.getName()] = inverse
        return self.inverters[source.getName()]

    def endpoint(self, change):
        """Find the database pin that a changed cone ends at."""
        if change["instance"] == "":
            port = self.block.findBTerm(change["pin"])
            if port is None or port.getNet() is None:
                fail(f"output port {change['pin']} is not connected in the database")
            source = driver(port.getNet())
            if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
                fail(f"output port {change['pin']} has no port buffer to take the cone")
            return source.getInst().findITerm("A")
        inst = self.registers.get(change["instance"]) or self.block.findInst(db_name(change["instance"]))
        if inst is None or inst.findITerm(change["pin"]) is None:
            fail(f"endpoint {change['instance']}/{change['pin']} is not in the database")
        if change["pin"] == "CLK":
            fail(f"the clock of {change['instance']} changes, which the patch does not build")
        return inst.findITerm(change["pin"])

    def add_register(self, register, chains):
        """Add a scan flop on a clock leaf and scan chain of its nearest partner."""
        match = FLOP.match(register["master"])
        if match is None:
            fail(f"added register {register['name']} is a {register['master']}, which has no scan twin here")
        partners = [self.registers[name] for name in register["clock_partners"] if name in self.registers]
        if not partners:
            fail(f"no partner of added register {register['name']} is in the database")
        target = self.centroid()
        partner = min(partners, key=lambda inst: abs(centre(inst)[0] - target[0]) + abs(centre(inst)[1] - target[1]))
        size, flavor = match.groups()
        flop = self.new_inst(f"SDFHx{size}_ASAP7_75t_{flavor}", db_name(register["instance"]))
        flop.findITerm("CLK").connect(partner.findITerm("CLK").getNet())
        flop.findITerm("SE").connect(partner.findITerm("SE").getNet())
        output = self.output_net(flop.findITerm("QN"), f"{prefix}{clean(register['name'])}_qn")
        self.registers[register["name"]] = flop

        # Put the flop behind its partner in the partner's chain
        partner_name = partner.getName()
        chain = next((chain for chain in chains if partner_name in chain["flops"]), None)
        if chain is None:
            fail(f"partner {partner_name} of added register {register['name']} is on no reported chain")
        index = chain["flops"].index(partner_name)
        if index + 1 < len(chain["flops"]):
            following = self.block.findInst(chain["flops"][index + 1]).findITerm("SI")
        else:
            port = self.block.findBTerm(chain["scan_out"])
            following = driver(port.getNet()).getInst().findITerm("A")

        # Take over the link's net, with any hold buffer on it, and drive the next link
        link = following.getNet()
        following.disconnect()
        following.connect(output)
        flop.findITerm("SI").connect(link)
        for net in (output, link):
            self.touched.add(net.getName())
        chain["flops"].insert(index + 1, flop.getName())
        chain["length"] += 1
        chain["inverted"] = chain["length"] % 2 == 1
        self.anchor(output, partner.findITerm("QN"))
        say(f"added register {flop.getName()} on {partner.findITerm('CLK').getNet().getName()} "
            f"behind {partner_name} in chain {chain['chain']}")
        return flop

    def centroid(self):
        points = [point for group in self.anchors.values() for point in group]
        if not points:
            fail("the patch has no pin in the frozen design to place it by")
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def slack(self, iterms):
        """Worst setup slack in ps through the given pins of new cells, on placement estimates."""
        names = " ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in iterms)
        values = tcl(f"lmap pin [get_pins {{{names}}}] {{get_property $pin slack_max}}").split()
        numbers = [float(value) for value in values if value not in ("INF", "-INF", "inf")]
        return min(numbers) if numbers else float("inf")

    def buffer(self, name, master, location, iterms, targets):
        """Put a new buffer at a place and move the given load pins onto it."""
        source = iterms[0].getNet()
        buffer = self.new_inst(master, name)
        output = self.new_net(f"{name}_net")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("Y").connect(output)
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(output)
        self.touched.add(source.getName())
        x = int(location[0] - buffer.getMaster().getWidth() / 2)
        y = int(location[1] - buffer.getMaster().getHeight() / 2)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        targets[name] = location
        return buffer

    def isolate(self, targets, slack_limit, reach, budget):
        """Buffer the new loads of each critical base net beside its frozen driver,
        the most critical first, while the cell budget lasts."""
        tcl("estimate_parasitics -placement")
        added = {inst.getName() for inst in self.added}
        units = self.block.getDbUnitsPerMicron()
        candidates = []
        for name in sorted(self.anchors):
            net = self.block.findNet(name)
            source = driver(net) if net is not None else None
            if source is None or source.getInst().getName() in added:
                continue
            new_loads = [iterm for iterm in loads(net) if iterm.getInst().getName() in added]
            if not new_loads or all(iterm.getInst().getName() in self.pinned for iterm in new_loads):
                continue
            x, y = position(source)
            far = max(abs(position(iterm)[0] - x) + abs(position(iterm)[1] - y) for iterm in new_loads) / units
            slack = self.slack(new_loads)
            if far >= reach and slack <= slack_limit:
                candidates.append((slack, name, (x, y), new_loads))
        count = 0
        for slack, name, location, new_loads in sorted(candidates, key=lambda item: item[:2]):
            if len(self.added) >= budget:
                break
            self.buffer(f"{prefix}{clean(name)}_tap", os.environ.get("ECO_TAP_CELL", "BUFx4f_ASAP7_75t_SL"),
                        location, new_loads, targets)
            count += 1
        say(f"{len(candidates)} base nets feed new paths under {slack_limit} ps from {reach} um or more away")
        return count

    def split(self, targets, slack_limit, group, budget):
        """Give each group of nearby loads of a wide critical net of the patch its own
        buffer, the most critical net first, while the cell budget lasts."""
        tcl("estimate_parasitics -placement")
        candidates = []
        for inst in list(self.added):
            for output in inst.getITerms():
                net = output.getNet()
                if not output.isOutputSignal() or net is None or net.getSigType() in SUPPLY:
                    continue
                if len(loads(net)) > group:
                    slack = self.slack([output])
                    if slack <= slack_limit:
                        candidates.append((slack, net.getName()))
        count = 0
        for slack, name in sorted(candidates):
            net = self.block.findNet(name)
            members = loads(net)
            groups = cluster([position(iterm) for iterm in members], -(-len(members) // group))
            if len(self.added) + len(groups) > budget:
                break
            base_name = clean(name[len(prefix):] if name.startswith(prefix) else name)
            for index, chosen in enumerate(groups):
                points = [position(members[i]) for i in chosen]
                middle = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                self.buffer(f"{prefix}{base_name}_split{index}",
                            os.environ.get("ECO_SPLIT_CELL", "BUFx4f_ASAP7_75t_SL"), middle,
                            [members[i] for i in chosen], targets)
            count += 1
        return count

    def sweep(self, nets):
        """Remove the gates that the old cones leave without loads."""
        work = [net.getName() for net in nets]
        while work:
            net = self.block.findNet(work.pop())
            if net is None or net.getSigType() in SUPPLY + ("CLOCK",):
                continue
            if loads(net) or net.getBTerms():
                continue
            source = driver(net)
            if source is None:
                if not list(net.getITerms()):
                    self.touched.discard(net.getName())
                    odb.dbNet.destroy(net)
                continue
            inst = source.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()) or \
                    inst.getName() in {added.getName() for added in self.added}:
                continue
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            if any(loads(other) or other.getBTerms() for other in outputs):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            if any(other.getBTerms() for other in inputs):
                continue
            self.removed.append({"name": inst.getName(), "master": master.getName()})
            odb.dbInst.destroy(inst)
            for other in outputs:
                self.touched.discard(other.getName())
                odb.dbNet.destroy(other)
            for other in inputs:
                self.touched.add(other.getName())
            work.extend(other.getName() for other in inputs)

    def place(self, rounds=50):
        """Set each new cell at the mean of the pins it connects to, and each cell
        that drives a changed register pin at that pin, then legalize."""
        start = self.centroid()
        cells = {inst.getName(): self.pinned.get(inst.getName(), start) for inst in self.added}
        for _ in range(rounds):
            for inst in self.added:
                if inst.getName() in self.pinned:
                    continue
                points = []
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or net.getSigType() in SUPPLY:
                        continue
                    points.extend(self.anchors.get(net.getName(), []))
                    for other in net.getITerms():
                        name = other.getInst().getName()
                        if name != inst.getName() and name in cells:
                            points.append(cells[name])
                if points:
                    cells[inst.getName()] = (sum(x for x, y in points) / len(points),
                                             sum(y for x, y in points) / len(points))
        core = self.block.getCoreArea()
        for inst in self.added:
            x, y = cells[inst.getName()]
            master = inst.getMaster()
            x = min(max(int(x - master.getWidth() / 2), core.xMin()), core.xMax() - master.getWidth())
            y = min(max(int(y - master.getHeight() / 2), core.yMin()), core.yMax() - master.getHeight())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
        return cells


def cluster(points, count, rounds=20):
    """Group points into the given number of nearby groups (k-means on Manhattan centres)."""
    order = sorted(range(len(points)), key=lambda i: points[i])
    centres = [points[order[(2 * k + 1) * len(points) // (2 * count)]] for k in range(count)]
    groups = []
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for i, (x, y) in enumerate(points):
            nearest = min(range(len(centres)), key=lambda k: abs(centres[k][0] - x) + abs(centres[k][1] - y))
            groups[nearest].append(i)
        centres = [(sum(points[i][0] for i in group) / len(group), sum(points[i][1] for i in group) / len(group))
                   if group else centres[k] for k, group in enumerate(groups)]
    return [group for group in groups if group]


def legalize(block, frozen):
    """Legalize the new cells with every frozen cell locked, and stop if a frozen cell moved."""
    locked = []
    for inst in block.getInsts():
        if inst.getName() in frozen and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")
    moved = [inst.getName() for inst in block.getInsts() if inst.getName() in frozen
             and frozen[inst.getName()] != (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())]
    if moved:
        fail(f"{len(moved)} frozen cells moved or changed size, first {moved[0]}")


def route(block):
    """Route the changed nets in detail. The router can stop with DRT-1231 on the
    pin of a net that kept its wires; take that net's wires off too and route again."""
    for attempt in range(1, 4):
        result = design.evalTclString(
            "utl::teeStringBegin\n"
            f"set eco_failed [catch {{detailed_route -output_drc {stage_dir}/{os.environ['OUTPUT']}_drc.rpt "
            "-drc_report_iter_step 2 -droute_end_iter 64 -verbose 1} eco_message]\n"
            "set eco_output [utl::teeStringEnd]\n"
            "list $eco_failed $eco_message")
        failed = result.startswith("1")
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point",
                          design.evalTclString("set eco_output"))
        if not failed:
            break
        if attempt == 3 or not pins:
            fail(f"detailed_route: {design.evalTclString('set eco_message')}")
        for pin in pins:
            inst_name, pin_name = pin.rsplit("/", 1)
            inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
            if inst is None or inst.findITerm(pin_name) is None:
                fail(f"DRT-1231 names {pin}, which is not in the database")
            net = inst.findITerm(pin_name).getNet()
            if net is not None and net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
                say(f"took the wires off {net.getName()} at {pin}")
    tcl("check_antennas")
    if tcl("design_is_routed -verbose") != "1":
        fail("the patch left open nets")


def main():
    chains = json.load(open(os.environ["SCAN_REPORT"]))
    place_only = os.environ.get("ECO_PLACE_ONLY", "0") == "1"

    # ECO_STOP=placement writes the placed patch without routing it, to judge a
    # change on placement estimates first
    stop_placed = os.environ.get("ECO_STOP", "") == "placement"

    # Read the frozen database with its constraints. The tool's -threads option
    # does not reach its Python mode, where the detailed router ran on one thread.
    tree_built = int(os.path.basename(os.environ["SOURCE_DB"])[0] >= "4")
    tcl(f"set_thread_count {int(os.environ.get('ECO_THREADS', '1'))}")
    tcl("source flow/common.tcl")
    tcl("source flow/$level.eco.tcl")
    tcl("read_timing_views {slow fast}")
    tcl(f"read_db {os.environ['SOURCE_DB']}")
    tcl(f"read_constraints {tree_built}")
    if tree_built:
        tcl("set_propagated_clock [all_clocks]")
    tcl("set_wire_parasitics")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in SUPPLY)
    if not routed and not place_only:
        fail(f"{os.environ['SOURCE_DB']} is not routed")
    say(f"read {os.environ['SOURCE_DB']}: {len(list(block.getInsts()))} instances, "
        f"{'routed' if routed else 'not routed, so the patch is placed only'}")

    # Track every net changed from here on, so that the global router gives
    # guides to exactly those. It must start before the first edit, since it
    # sees only the nets made or changed after it starts.
    if routed and not stop_placed:
        tcl("set_routing_layers -signal [join $place(signal_layers) -] -clock [join $place(clock_layers) -]")
        tcl("set_global_routing_layer_adjustment [join $place(signal_layers) -] $route(layer_adjustment)")
        tcl("global_route -start_incremental")

    # Compare the revised netlist with the database's own, and find the cones to build
    tcl(f"write_verilog {stage_dir}/{os.environ['OUTPUT']}_base.v")
    patch = cone.build_patch(f"{stage_dir}/{os.environ['OUTPUT']}_base.v", os.environ["REVISED"],
                             os.environ["LIBERTY"].split(), os.environ.get("ECO_IGNORE_PORTS", "scan_out*").split())
    with open(f"{stage_dir}/{os.environ['OUTPUT']}_cone.json", "w") as handle:
        json.dump(patch, handle, indent=1)

    # Note every cell's place, so that nothing frozen may move
    frozen = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
              for inst in block.getInsts()}

    # Find the nets the cones read
    eco = Patch(block, patch)
    added_registers = {register["name"] for register in patch["registers"]}
    for net, leaf in patch["leaves"].items():
        if leaf["kind"] != "register" or leaf["name"] not in added_registers:
            eco.nets[net] = eco.leaf_net(net, leaf)

    # Add the new registers on clock leaves and scan chains
    for register in patch["registers"]:
        if "QN" not in register["pins"]:
            fail(f"added register {register['name']} has no QN output")
        eco.add_register(register, chains)
    for net, leaf in patch["leaves"].items():
        if net not in eco.nets:
            eco.nets[net] = eco.leaf_net(net, leaf)

    # Create the cones' gates and nets
    for gate in patch["gates"]:
        for pin, net in gate["pins"].items():
            if eco.nets.get(net) is None:
                eco.nets[net] = eco.new_net(f"{prefix}{clean(net)}")
    for gate in patch["gates"]:
        inst = eco.new_inst(gate["master"], f"{prefix}{clean(gate['name'])}")
        for pin, net in gate["pins"].items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{gate['master']} has no pin {pin}")
            iterm.connect(eco.nets[net])
    for register in patch["registers"]:
        eco.registers[register["name"]].findITerm("D").connect(eco.nets[register["pins"]["D"]])
    say(f"created {len(eco.added)} cells and {len(eco.touched)} nets")

    # Give each base net that now drives many new gates a buffer of the patch's own.
    # Nets are never named as their driver, since a parasitics file would then
    # read the net's inner nodes as that instance's pins.
    # The frozen driver then sees one more load instead of dozens, and the repair
    # below, which may not reconnect frozen cells, can size and buffer the patch's net.
    # The patch's inverters of base nets stay on the base net beside its driver,
    # since a late select such as the clamp would otherwise pass two more cells.
    fanout_limit = int(os.environ.get("ECO_FANOUT_LIMIT", "8"))
    added_names = {inst.getName() for inst in eco.added}
    fanout_buffers = 0
    for net in sorted({eco.nets[name].getName() for name in patch["leaves"]}):
        source = block.findNet(net)
        if driver(source) is not None and driver(source).getInst().getName() in added_names:
            continue
        new_loads = [iterm for iterm in loads(source) if iterm.getInst().getName() in added_names
                     and iterm.getInst().getName() not in eco.pinned]
        if len(new_loads) <= fanout_limit:
            continue
        name = f"{prefix}{clean(net)}_fanout"
        buffer = eco.new_inst("BUFx2_ASAP7_75t_L", name)
        output = eco.new_net(f"{name}_net")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("Y").connect(output)
        for iterm in new_loads:
            iterm.disconnect()
            iterm.connect(output)
        if eco.anchors.get(net):
            eco.pinned[name] = eco.anchors[net][0]
        fanout_buffers += 1
    say(f"put a buffer before the new loads of {fanout_buffers} base nets with more than {fanout_limit} of them")

    # Move each changed endpoint onto its new cone
    moved = 0
    dropped = []
    for change in patch["changed"]:
        if change["instance"] in added_registers:
            continue
        moved += 1
        pin = eco.endpoint(change)
        old = pin.getNet()
        pin.disconnect()
        pin.connect(eco.nets[change["net"]])
        eco.anchor(eco.nets[change["net"]], pin)
        source = driver(eco.nets[change["net"]])
        if source is not None and source.getInst().getName() in {inst.getName() for inst in eco.added}:
            eco.pinned[source.getInst().getName()] = position(pin)
        if old is not None:
            dropped.append(old)
            eco.touched.add(old.getName())
    say(f"moved {moved} endpoints onto the new cones")

    # Sweep the gates left without loads
    eco.sweep(dropped)
    say(f"swept {len(eco.removed)} cells of the old cones")
    for cell in eco.removed:
        print(f"  removed {cell['name']} ({cell['master']})")

    # Place the new cells among their pins with every frozen cell locked. Each
    # new cell keeps a site free on either side. Two sites did not lessen the
    # detailed router's faults after its first pass (1,469 against 1,483), and
    # the longer wires cost 30 ps of setup slack.
    targets = eco.place()
    padding = int(os.environ.get("ECO_PADDING", "1"))
    if padding:
        tcl(f"set_placement_padding -instances [get_cells {{{prefix}*}}] -left {padding} -right {padding}")
    legalize(block, frozen)

    # Give every wide net of the patch on a critical path a buffer for each group
    # of nearby loads. Then tap each base net that feeds a critical new path
    # through a buffer beside its frozen driver, so that the driver sees one pin
    # and the buffer drives the new wire. Both stop short of the cell limit, which
    # must leave room for the delay cells below.
    budget = int(os.environ.get("ECO_CELL_LIMIT", "400")) - int(os.environ.get("ECO_CELL_RESERVE", "15"))
    tap_slack = float(os.environ.get("ECO_TAP_SLACK", "60"))
    splits = eco.split(targets, tap_slack, int(os.environ.get("ECO_SPLIT_LOADS", "10")), budget)
    taps = eco.isolate(targets, tap_slack, float(os.environ.get("ECO_TAP_REACH", "4")), budget)
    say(f"tapped {taps} base nets beside their drivers and split {splits} wide nets of the patch")
    if padding:
        tcl(f"set_placement_padding -instances [get_cells {{{prefix}*}}] -left {padding} -right {padding}")
    legalize(block, frozen)

    # Repair slew and setup with every frozen cell held by dont_touch, so that
    # only the patch's own cells are resized. Pin swaps, cloning and buffering
    # would reconnect frozen cells, which dont_touch refuses with ODB-0370.
    tcl("set_cell_limits")
    if os.environ.get("ECO_REPAIR", "1") == "1":
        held = [inst for inst in block.getInsts() if inst.getName() in frozen and not inst.isDoNotTouch()]
        for inst in held:
            inst.setDoNotTouch(True)
        # Hold every net from a frozen driver to a frozen load as well. Where the
        # patch loads such a net, repair_design would buffer ahead of the frozen
        # loads, which dont_touch refuses (RSZ-3006 on run late-1's partition); the
        # taps above serve the patch's critical paths on these nets.
        held_nets = []
        for net in block.getNets():
            if net.isDoNotTouch() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            net_drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            net_loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if (net_drivers and all(iterm.getInst().getName() in frozen for iterm in net_drivers)
                    and any(iterm.getInst().getName() in frozen for iterm in net_loads)):
                net.setDoNotTouch(True)
                held_nets.append(net)
        tcl("estimate_parasitics -placement")
        tcl("repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)")
        # Aim past the flow's margin, since the routed wires of a patch read slower
        # than their placement estimate
        margin = os.environ.get("ECO_SETUP_MARGIN", "40")
        tcl(f"repair_timing -setup -setup_margin {margin} -skip_pin_swap -skip_gate_cloning "
            "-skip_buffer_removal -skip_buffering")
        for inst in held:
            inst.setDoNotTouch(False)
        for net in held_nets:
            net.setDoNotTouch(False)

        # Give every new cell on a path under the threshold the SLVT flavour of its
        # size, which has the same footprint, so the placement stands
        tcl("estimate_parasitics -placement")
        vt_slack = float(os.environ.get("ECO_SLVT_SLACK", "100"))
        swapped = 0
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            if inst.getName() in frozen or not re.search(r"_ASAP7_75t_[LR]$", name):
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if outputs and eco.slack(outputs) < vt_slack:
                inst.swapMaster(eco.master(re.sub(r"_[LR]$", "_SL", name)))
                swapped += 1
        say(f"swapped {swapped} new cells on paths under {vt_slack:.0f} ps of setup slack to SLVT")
        legalize(block, frozen)

    # Time the new paths on placement estimates, and delay each new path that
    # would miss hold at the fast corner by delay cells at its register, a round at a time
    margin = float(os.environ.get("ECO_HOLD_MARGIN", tcl("set eco(hold_margin)")))
    delays = 0
    tcl("unset_dont_use {HB1xp67_ASAP7_75t_*}")
    for round_number in range(4):
        tcl("estimate_parasitics -placement")
        cells = " ".join(f"{{{db_name(register['instance'])}}}" for register in patch["registers"])
        tcl(f"set eco_pins [get_pins -of_objects [get_cells [list {{{prefix}*}} {cells}]] "
            f"-filter \"direction == output\"]")
        for delay, corner in (("max", "slow"), ("min", "fast")):
            tcl(f"report_checks -through $eco_pins -path_delay {delay} -corner {corner} -format end "
                f"-group_path_count 5")
        short = tcl(f"""join [lmap path [find_timing_paths -through $eco_pins -path_delay min -corner fast \
            -group_path_count 1000 -endpoint_path_count 1 -slack_max {margin}] {{
            get_full_name [get_property $path endpoint]}}] "\n" """).split()
        if not short:
            break
        for pin in short:
            inst_name, pin_name = db_name(pin).rsplit("/", 1)
            x, y = position(block.findInst(inst_name).findITerm(pin_name))
            label = f"{prefix}hold_{delays}"
            delays += 1
            name = tcl(f"get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L "
                       f"-load_pins [get_pins {{{db_name(pin)}}}] -location {{{x / units} {y / units}}} "
                       f"-buffer_name {label} -net_name {label}_net]")
            buffer = block.findInst(name)
            if buffer is None:
                fail(f"no delay cell was inserted at {pin}")
            eco.added.append(buffer)
            targets[name] = (x, y)
            for iterm in buffer.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY:
                    eco.touched.add(iterm.getNet().getName())
        say(f"round {round_number + 1}: put a delay cell before {len(short)} register pins under {margin} ps "
            f"of hold slack at the fast corner")
        legalize(block, frozen)
    else:
        fail(f"new paths still miss {margin} ps of hold after four rounds of delay cells")

    # Count every cell that the base lacks, the repair's too, and every net they touch
    eco.added = [inst for inst in block.getInsts() if inst.getName() not in frozen]
    for inst in eco.added:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY:
                eco.touched.add(iterm.getNet().getName())

    # Report how far the new cells went from their targets and from the flow-state SRAMs
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    shifts = []
    reaches = []
    for inst in eco.added:
        x, y = centre(inst)
        target = targets.get(inst.getName(), (x, y))
        shifts.append((abs(x - target[0]) + abs(y - target[1])) / units)
        distance = min(max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax())
                       for box in (sram.getBBox() for sram in srams)) / units if srams else float("nan")
        reaches.append(distance)
    say(f"legalized {len(eco.added)} cells: moved {max(shifts):.1f} um at most from their targets, "
        f"{sum(reaches) / len(reaches):.1f} um on average and {max(reaches):.1f} um at most from a flow-state SRAM")

    # Take the wires off every net whose pins changed, and route only those. A
    # full global route would give new guides to every net, and the detailed
    # router would then route the whole partition again (3.5 hours in one run,
    # without converging). The incremental route gives guides to the changed
    # nets, and the detailed router keeps the wires of every other net.
    nets = [block.findNet(name) for name in sorted(eco.touched)]
    nets = [net for net in nets if net is not None]
    rerouted = 0
    for net in nets:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
            rerouted += 1
    say(f"took the wires off {rerouted} of {len(nets)} changed nets")
    if routed and not stop_placed:
        tcl("global_route -end_incremental")
        route(block)

    # Count the frozen cells that moved or changed, which the legalizer's check
    # already holds at zero
    moved_cells = [inst.getName() for inst in block.getInsts() if inst.getName() in frozen
                   and frozen[inst.getName()] != (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())]

    # Write the database, the chains and the report
    tcl("global_connect")
    tcl(f"write_db {stage_dir}/{os.environ['OUTPUT']}.odb")
    with open(f"{stage_dir}/scan_chains.json", "w") as handle:
        json.dump(chains, handle, indent=1)
    report = {
        "source": os.environ["SOURCE_DB"],
        "routed": routed and not stop_placed,
        "cells_added": len(eco.added),
        "cells_moved": len(moved_cells),
        "cells_removed": len(eco.removed),
        "registers_added": len(patch["registers"]),
        "endpoints_changed": len(patch["changed"]),
        "nets_rerouted": len(nets),
        "delay_cells": delays,
        "largest_shift_um": round(max(shifts), 2),
        "mean_sram_distance_um": round(sum(reaches) / len(reaches), 2),
        "added": [inst.getName() for inst in eco.added],
        "removed": eco.removed,
    }
    with open(f"{stage_dir}/{os.environ['OUTPUT']}_patch.json", "w") as handle:
        json.dump(report, handle, indent=1)
    say(f"cells added {report['cells_added']}, removed {report['cells_removed']}, nets rerouted {len(nets)}")
    limit = int(os.environ.get("ECO_CELL_LIMIT", "400"))
    total = len(eco.added) + len(moved_cells)
    say(f"cells added and moved: {len(eco.added)} and {len(moved_cells)}, {total} against the limit of {limit}, "
        f"{'within it' if total <= limit else 'OVER IT'}; {delays} of the added cells are delay cells")
    names = ", ".join(f'"{cell["name"].replace(chr(92), "")}"' for cell in eco.removed)
    say(f"removed cells for the [frozen] except list: [\"FILLER_*\"{', ' if names else ''}{names}]")
    say(f"wrote {stage_dir}/{os.environ['OUTPUT']}.odb")


main()
