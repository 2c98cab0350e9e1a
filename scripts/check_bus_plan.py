import argparse
import os
import re
import statistics

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = os.path.join(ROOT, "doc/bus_plan.rst")
# each broken table must be refused for its own fault, named by the second field
BAD_PLANS = [(os.path.join(ROOT, "tests/cases", name), expect) for name, expect in
             (("bus_plan_unknown_column.rst", "has columns"),
              ("bus_plan_unparsed_row.rst", "unparsed line"),
              ("bus_plan_layer_m8.rst", "signals stay on M1 to M7"),
              ("bus_plan_thin_share.rst", "M2 and M3 share"))]
CLUSTERS = 6
BANKS = 4
STATION_DEPTH = 4
CREDIT_BITS = 3
COLUMNS = ["bus", "stages", "length (um)", "stretch (um)", "layers", "off layers (um)", "M2 and M3 (%)"]
THIN_LAYERS = ("M2", "M3")

# the walk between two stations stops at these cells and at every macro
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|INV|HB)")

# names that synthesis and the floorplan stages give; any other name was given
# by timing repair, the clock tree or routing
FLOORPLAN_NAME = re.compile(r"^(_\d+_|u_|TAP_|PHY_)")


class PlanError(Exception):
    pass


def esc(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_plan(path):
    if not os.path.exists(path):
        raise PlanError(f"{path} does not exist")
    with open(path) as plan_file:
        lines = plan_file.read().splitlines()
    start = [i for i, line in enumerate(lines) if line.strip() == ".. list-table:: Check limits"]
    if len(start) != 1:
        raise PlanError(f"{path} has {len(start)} check limits tables, expected 1")
    cells = []
    for line in lines[start[0] + 1:]:
        if line.strip() == "" or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        match = re.match(r"^   (\*| ) - (.*)$", line)
        if not match or (match.group(1) == " " and not cells):
            raise PlanError(f"unparsed line in the check limits table: {line.strip()}")
        if match.group(1) == "*":
            cells.append([])
        cells[-1].append(match.group(2).strip())
    if len(cells) < 2:
        raise PlanError(f"the check limits table in {path} has no rows")
    header, rows = cells[0], cells[1:]
    if header != COLUMNS:
        raise PlanError(f"the check limits table has columns {header}, expected {COLUMNS}")
    limits = {}
    for row in rows:
        if len(row) != len(COLUMNS):
            raise PlanError(f"row {row} of the check limits table has {len(row)} cells")
        name = row[0].strip("`")
        try:
            stages, length, stretch, off_layers = int(row[1]), float(row[2]), float(row[3]), float(row[5])
            thin = float(row[6])
        except ValueError:
            raise PlanError(f"row {row} of the check limits table does not parse")
        layers = row[4].split(", ")
        if stages < 1:
            raise PlanError(f"bus {name} has {stages} register stages")
        if not all(re.fullmatch(r"M[1-7]", layer) for layer in layers):
            raise PlanError(f"bus {name} has layers {row[4]}, and signals stay on M1 to M7")
        if not 0 <= thin <= 100:
            raise PlanError(f"bus {name} has an M2 and M3 share of {row[6]}%, outside 0 to 100")
        limits[name] = {"stages": stages, "length": length, "stretch": stretch, "layers": layers,
                        "off_layers": off_layers, "thin": thin}
    return limits


class Floorplan:
    # station areas, found from the macros
    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        mid_x = (core.xMin() + core.xMax()) // 2
        mid_y = (core.yMin() + core.yMax()) // 2
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        banks = {int(m.group(1)): inst.getBBox() for inst in macros
                 for m in [re.match(r"u_bank([0-3])\.", inst.getName())] if m}
        data = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
        if len(banks) != BANKS or len(data) != 2 * CLUSTERS:
            raise SystemExit(f"check_bus_plan: found {len(banks)} banks and {len(data)} data macros, "
                             f"expected {BANKS} and {2 * CLUSTERS}")
        west = [box for box in banks.values() if box.xMax() < mid_x]
        east = [box for box in banks.values() if box.xMin() > mid_x]
        if len(west) != 2 or len(east) != 2:
            raise SystemExit("check_bus_plan: expected two banks in each bank gap")
        south_top = max(box.yMax() for box in data if box.yMin() < mid_y)
        north_bottom = min(box.yMin() for box in data if box.yMin() > mid_y)
        west_gap = ((min(box.xMin() for box in west) + max(box.xMax() for box in west)) // 2)
        east_gap = ((min(box.xMin() for box in east) + max(box.xMax() for box in east)) // 2)
        self.areas = {"centre": (min(box.xMax() for box in west), south_top,
                                 max(box.xMin() for box in east), north_bottom)}
        spans = {1: (core.xMin(), mid_x), 2: (west_gap, east_gap), 3: (mid_x, core.xMax())}
        for cluster in range(1, CLUSTERS + 1):
            x0, x1 = spans[(cluster - 1) % 3 + 1]
            if cluster <= 3:
                self.areas[f"reach {cluster}"] = (x0, south_top, x1, core.yMax())
            else:
                self.areas[f"reach {cluster}"] = (x0, core.yMin(), x1, north_bottom)
        die = block.getDieArea()
        self.areas["west edge"] = (die.xMin(), die.yMin(), core.xMin(), die.yMax())
        self.areas["east edge"] = (core.xMax(), die.yMin(), die.xMax(), die.yMax())

    def area(self, name):
        # a list of boxes, for an area given as "A or B"
        boxes = []
        for part in name.split(" or "):
            if part not in self.areas:
                raise SystemExit(f"check_bus_plan: unknown station area {part}")
            boxes.append(self.areas[part])
        return boxes

    def spare(self, point, box):
        # distance to the nearest edge of the box that is not an edge of the core
        core = self.core
        edges = [point[0] - box[0] if box[0] > core[0] else None, box[2] - point[0] if box[2] < core[2] else None,
                 point[1] - box[1] if box[1] > core[1] else None, box[3] - point[1] if box[3] < core[3] else None]
        edges = [edge for edge in edges if edge is not None]
        return min(edges) if edges else float("inf")

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return "x {:.1f} to {:.1f}, y {:.1f} to {:.1f}".format(*(self.um(v) for v in (box[0], box[2], box[1], box[3])))


def pin_point(pin):
    if isinstance(pin, odb.dbBTerm):
        boxes = [box for bpin in pin.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            return None
        box = boxes[0]
    else:
        if not pin.getInst().isPlaced():
            return None
        box = pin.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found + [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def pin_key(pin):
    if isinstance(pin, odb.dbBTerm):
        return ("port", pin.getName())
    return (pin.getInst().getName(), pin.getMTerm().getName())


def pin_name(pin):
    return pin.getName() if isinstance(pin, odb.dbBTerm) else pin.getInst().getName().replace("\\", "")


class End:
    # a register, macro pin or port at one end of a bus bit
    def __init__(self, kind, name, group, area, pin=None):
        self.kind, self.name, self.group, self.area, self.pin = kind, name, group, area, pin

    def find(self, block, output):
        if self.kind == "port":
            return block.findBTerm(self.name)
        inst = block.findInst(esc(self.name))
        if inst is None:
            return None
        if self.kind == "macro":
            return inst.findITerm(self.pin)
        if output:
            pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            return pins[0] if len(pins) == 1 else None
        return inst.findITerm("D")


def credit_name(block):
    # Synthesis names the counter array by cluster and bit, or in some runs
    # (the RTL of 0b435f0) as its 18 flattened bits cut into rows of six, so
    # that cluster 6 holds [2][3] to [2][5]; the trace below still shows
    # whether each fetch unit's credit reaches the bits named for it.
    if block.findInst(esc(f"u_coalescer.credit_count[{CLUSTERS - 1}][0]_reg")):
        return lambda c, bit: f"u_coalescer.credit_count[{c}][{bit}]_reg"
    if block.findInst(esc(f"u_coalescer.credit_count[0][{CLUSTERS - 1}]_reg")):
        return lambda c, bit: (f"u_coalescer.credit_count[{(c * CREDIT_BITS + bit) // CLUSTERS}]"
                               f"[{(c * CREDIT_BITS + bit) % CLUSTERS}]_reg")
    return lambda c, bit: f"u_coalescer.credit_count[{c}][{bit}]_reg"


def buses(credit_reg=lambda c, bit: f"u_coalescer.credit_count[{c}][{bit}]_reg"):
    # bits as (label, source, sinks)
    found = {}

    def reach(c):
        return f"reach {c + 1}"

    def between(c):
        return f"reach {c + 1} or centre"

    def station(c, field, bit=None):
        name = f"u_crossbar.gen_station[{c}].{field}[{bit}]_reg" if field != "valid" else f"u_crossbar.fill_valid[{c}]_reg"
        return End("reg", name, f"return station {c + 1}", reach(c))

    bits = []
    for bank in range(BANKS):
        for bit in range(256):
            source = End("macro", f"u_bank{bank}.u_sram.u_macro", f"bank {bank}", None, f"rd_out[{bit}]")
            bits.append((f"bank {bank} rd_out[{bit}]", source, [station(c, "data_q", bit) for c in range(CLUSTERS)]))
        for bit in range(2, 10):
            source = End("reg", f"u_coalescer.read_line_q[{bank}][{bit}]_reg", "bank read registers", "centre")
            bits.append((f"bank {bank} read_line[{bit}]", source, [station(c, "line_q", bit) for c in range(CLUSTERS)]))
        # the select reaches every bit of each station, and is followed to the line bits that
        # every bank drives
        source = End("reg", f"u_coalescer.read_valid[{bank}]_reg", "bank read registers", "centre")
        sinks = [station(c, "valid") for c in range(CLUSTERS)]
        sinks += [station(c, "line_q", bit) for c in range(CLUSTERS) for bit in range(2, 10)]
        bits.append((f"bank {bank} read_valid", source, sinks))
        for c in range(CLUSTERS):
            source = End("reg", f"u_coalescer.read_mask_q[{bank}][{c}]_reg", "bank read registers", "centre")
            sinks = [station(c, "valid")] + [station(c, "line_q", bit) for bit in range(2, 10)]
            bits.append((f"bank {bank} read_mask[{c}]", source, sinks))
    found["bank_read"] = bits

    bits = []
    for c in range(CLUSTERS):
        unit = f"u_fetch{c + 1}"
        group = f"fill register {c + 1}"
        for bit in range(256):
            sink = End("reg", f"{unit}.fill_reg_data[{bit}]_reg", group, reach(c))
            bits.append((f"cluster {c + 1} data[{bit}]", station(c, "data_q", bit), [sink]))
        for bit in range(10):
            sink = End("reg", f"{unit}.fill_reg_line[{bit}]_reg", group, reach(c))
            bits.append((f"cluster {c + 1} line[{bit}]", station(c, "line_q", bit), [sink]))
        sink = End("reg", f"{unit}.fill_reg_valid_reg", group, reach(c))
        bits.append((f"cluster {c + 1} valid", station(c, "valid"), [sink]))
    found["return"] = bits

    bits = []
    for c in range(CLUSTERS):
        unit = f"u_fetch{c + 1}"
        group = f"input station {c + 1}"
        for bit in range(10):
            source = End("reg", f"{unit}.miss_line[{bit}]_reg", f"miss register {c + 1}", between(c))
            sinks = [End("reg", f"u_coalescer.station_line[{c}][{slot * 10 + bit}]_reg", group, "centre")
                     for slot in range(STATION_DEPTH)]
            bits.append((f"cluster {c + 1} miss_line[{bit}]", source, sinks))
        source = End("reg", f"{unit}.miss_valid_reg", f"miss register {c + 1}", between(c))
        sinks = [End("reg", f"u_coalescer.station_valid[{c}][{slot}]_reg", group, "centre")
                 for slot in range(STATION_DEPTH)]
        bits.append((f"cluster {c + 1} miss_valid", source, sinks))
    found["miss_request"] = bits

    bits = []
    for c in range(CLUSTERS):
        unit = f"u_fetch{c + 1}"
        group = f"credit counter {c + 1}"
        sinks = [End("reg", credit_reg(c, bit), group, "centre") for bit in range(CREDIT_BITS)]
        sinks += [End("reg", f"u_coalescer.{flag}[{c}]_reg", group, "centre") for flag in ("has_credit", "credit_many")]
        source = End("reg", f"{unit}.fill_credit_reg", f"fetch credit flops {c + 1}", between(c))
        bits.append((f"cluster {c + 1} fill_credit", source, sinks))
        sinks = [End("reg", f"{unit}.station_credits[{bit}]_reg", f"fetch credit flops {c + 1}", between(c))
                 for bit in range(CREDIT_BITS)]
        source = End("reg", f"u_coalescer.miss_credit[{c}]_reg", f"coalescer credit flop {c + 1}", between(c))
        bits.append((f"cluster {c + 1} miss_credit", source, sinks))
    found["credit"] = bits

    bits = []
    for bit in range(8):
        node = End("reg", f"u_ring_node.ring_out_data[{bit}]_reg", "ring node", "centre")
        bits.append((f"ring_in_data[{bit}]", End("port", f"ring_in_data[{bit}]", "ring in", "west edge"), [node]))
        bits.append((f"ring_out_data[{bit}]", node, [End("port", f"ring_out_data[{bit}]", "ring out", "east edge")]))
    # in_frame and ring_out_frame have the same next state, so synthesis keeps one flop for both
    node = End("reg", "u_ring_node.in_frame_reg", "ring node", "centre")
    bits.append(("ring_in_frame", End("port", "ring_in_frame", "ring in", "west edge"), [node]))
    bits.append(("ring_out_frame", node, [End("port", "ring_out_frame", "ring out", "east edge")]))
    found["ring"] = bits
    return found


def trace(source_pin, sink_pin, stages, limit=2000):
    # walk back from the sink to the source through combinational cells and
    # through the D pin of at most stages - 1 registers; returns the pins in
    # order, driver and load alternating, or None
    downstream = {}
    queue = [(sink_pin, 0)]
    source = pin_key(source_pin)
    seen = 0
    while queue and seen < limit:
        load, passed = queue.pop(0)
        seen += 1
        net = load.getNet()
        if net is None:
            continue
        for driver in drivers(net):
            if pin_key(driver) == source:
                hops = [driver, load]
                step = load
                while pin_key(step) in downstream:
                    next_driver, next_load = downstream[pin_key(step)]
                    hops += [next_driver, next_load]
                    step = next_load
                return hops
            if isinstance(driver, odb.dbBTerm):
                continue
            master = driver.getInst().getMaster()
            if master.isBlock():
                continue
            if SEQUENTIAL.match(master.getName()):
                data = driver.getInst().findITerm("D")
                if passed + 1 < stages and data is not None and pin_key(data) not in downstream:
                    downstream[pin_key(data)] = (driver, load)
                    queue.append((data, passed + 1))
                continue
            for pin in driver.getInst().getITerms():
                if pin.isInputSignal() and pin.getNet() is not None and pin_key(pin) not in downstream:
                    downstream[pin_key(pin)] = (driver, load)
                    queue.append((pin, passed))
    return None


def wire_layers(net):
    # length in dbu on each routing layer of a routed net
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            layer = decoder.getLayer()
            if last is not None and layer is not None:
                lengths[layer.getName()] = lengths.get(layer.getName(), 0) + distance(point, last)
            last = point
    return lengths


def stage_of(block):
    routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
    added = sum(1 for inst in block.getInsts() if not FLOORPLAN_NAME.match(inst.getName()))
    return routed, added > 0


def check(block, limits, selected=None, stretch=None, quiet=False):
    # stretch: None to hold the spacing limit only once timing repair has added
    # its repeaters, True or False to force it either way
    plan = Floorplan(block)
    failures = []
    say = (lambda text: None) if quiet else print
    all_buses = buses(credit_name(block))
    routed, repaired = stage_of(block)
    if stretch is None:
        stretch = repaired or routed
    for name in limits:
        if name not in all_buses:
            failures.append(f"plan: bus {name} has no bit list in the check")
    for name in all_buses:
        if name not in limits:
            failures.append(f"plan: bus {name} has no row in the check limits table")

    for name, box in plan.areas.items():
        say(f"area {name}: {plan.box(box)}")

    places = {}
    for name, bits in all_buses.items():
        if name not in limits or (selected and name not in selected):
            continue
        limit = limits[name]
        spacing = limit["stretch"] * plan.dbu
        reach = limit["length"] * plan.dbu
        ends, hops_seen, repeaters, layer_miss, wired = {}, [], {}, {}, set()
        per_layer = {}
        worst_hop = (0, "")
        found = 0
        for label, source, sinks in bits:
            source_pin = source.find(block, output=True)
            if source_pin is None:
                failures.append(f"{name}: {label}: no {source.kind} {source.name} {source.pin or ''}".rstrip())
                continue
            start = pin_point(source_pin)
            if start is None:
                failures.append(f"{name}: {label}: {source.name} is not placed")
                continue
            places.setdefault(source.group, {})[source.name] = (start, source.area)
            for sink in sinks:
                sink_pin = sink.find(block, output=False)
                if sink_pin is None:
                    failures.append(f"{name}: {label}: no {sink.kind} {sink.name}")
                    continue
                end = pin_point(sink_pin)
                if end is None:
                    failures.append(f"{name}: {label}: {sink.name} is not placed")
                    continue
                places.setdefault(sink.group, {})[sink.name] = (end, sink.area)
                hops = trace(source_pin, sink_pin, limit["stages"])
                if hops is None:
                    failures.append(f"{name}: {label}: {sink.name} is not reached from {source.name} "
                                    f"within {limit['stages']} register stage{'s' if limit['stages'] > 1 else ''}")
                    continue
                found += 1
                ends.setdefault(sink.group, []).append(distance(start, end))
                if distance(start, end) > reach:
                    failures.append(f"length: {name}: {label}: {plan.um(distance(start, end)):.1f} um from "
                                    f"{source.name} to {sink.name}, over {limit['length']:g} um")
                for driver, load in zip(hops[0::2], hops[1::2]):
                    here, there = pin_point(driver), pin_point(load)
                    if here is None or there is None:
                        failures.append(f"{name}: {label}: unplaced cell on the path to {sink.name}")
                        break
                    length = distance(here, there)
                    hops_seen.append(length)
                    if not isinstance(load, odb.dbBTerm) and REPEATER.match(load.getInst().getMaster().getName()):
                        repeaters[load.getInst().getName()] = load.getInst().getMaster().getName()
                    if length > worst_hop[0]:
                        worst_hop = (length, f"{label}, {pin_name(driver)} to {pin_name(load)}")
                    if stretch and length > spacing:
                        failures.append(f"stretch: {name}: {label}: {plan.um(length):.1f} um from "
                                        f"{pin_name(driver)} to {pin_name(load)}, over {limit['stretch']:g} um")
                    net = load.getNet()
                    if routed and net.getName() not in wired:
                        wired.add(net.getName())
                        if net.getWire() is None:
                            failures.append(f"layers: {name}: {label}: net {net.getName()} has no wires")
                            continue
                        lengths = wire_layers(net)
                        for layer, amount in lengths.items():
                            per_layer[layer] = per_layer.get(layer, 0) + amount
                        off = {layer: amount for layer, amount in lengths.items() if layer not in limit["layers"]}
                        if sum(off.values()) > limit["off_layers"] * plan.dbu:
                            layer_miss[net.getName()] = off
        if found == 0:
            failures.append(f"{name}: no bits found")
            continue
        say(f"{name}: {len(bits)} bits, {found} paths, within {limit['stages']} stage"
            f"{'s' if limit['stages'] > 1 else ''}")
        for group, lengths in ends.items():
            say(f"{name}: to {group}: {len(lengths)} paths, end to end worst {plan.um(max(lengths)):.1f} um, "
                f"median {plan.um(statistics.median(lengths)):.1f} um, limit {limit['length']:g} um")
        held = "held" if stretch else "not held before timing repair"
        say(f"{name}: {len(hops_seen)} stretches, longest {plan.um(worst_hop[0]):.1f} um ({worst_hop[1]}), "
            f"mean {plan.um(statistics.mean(hops_seen)):.1f} um, limit {limit['stretch']:g} um {held}")
        masters = {}
        for master in repeaters.values():
            masters[master] = masters.get(master, 0) + 1
        listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda m: -m[1])[:6])
        say(f"{name}: {len(repeaters)} buffers and inverters on the paths{': ' + listed if listed else ''}")
        if routed:
            say(f"{name}: layers {', '.join(limit['layers'])}, {len(wired)} nets, "
                f"{len(layer_miss)} with more than {limit['off_layers']:g} um off them")
            for net_name, off in layer_miss.items():
                listed = ", ".join(f"{plan.um(amount):.1f} um on {layer}" for layer, amount in sorted(off.items()))
                failures.append(f"layers: {name}: net {net_name} has {listed}, off the plan's layers")
            total = sum(per_layer.values())
            if total == 0:
                failures.append(f"layers: {name}: the routed nets of the bus have no wire")
            else:
                listed = ", ".join(f"{layer} {plan.um(amount):.0f} ({100 * amount / total:.1f}%)"
                                   for layer, amount in sorted(per_layer.items()))
                say(f"{name}: {plan.um(total):.0f} um of wire: {listed}")
                thin = 100 * sum(per_layer.get(layer, 0) for layer in THIN_LAYERS) / total
                say(f"{name}: {thin:.1f}% on M2 and M3, limit {limit['thin']:g}%")
                if thin > limit["thin"]:
                    failures.append(f"M2 and M3: {name}: {thin:.1f}% of the wire, over {limit['thin']:g}%")
        else:
            say(f"{name}: layers not held, the database has no routed wires")

    for group, members in places.items():
        area = next(iter(members.values()))[1]
        if area is None:
            continue
        boxes = plan.area(area)
        points = [point for point, _ in members.values()]
        span = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
                max(p[1] for p in points))
        outside = sorted(member for member, (point, _) in members.items() if not inside(point, boxes))
        spare = min((max(plan.spare(point, box) for box in boxes if inside(point, [box]))
                     for point in points if inside(point, boxes)), default=None)
        margin = f", {plan.um(spare):.1f} um inside at the nearest" if spare is not None else ""
        say(f"station {group}: {len(members)} pins at {plan.box(span)}, {len(outside)} outside {area}{margin}")
        for member in outside:
            point = members[member][0]
            failures.append(f"area: {member} at ({plan.um(point[0]):.1f}, {plan.um(point[1]):.1f}) "
                            f"is outside {area}")
    return failures


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_bus_plan: {path} does not exist")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise SystemExit(f"check_bus_plan: {path} cannot be read: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"check_bus_plan: {path} holds no block")
    return database


def far_corner(block, inst):
    core = block.getCoreArea()
    box = inst.getBBox()
    x = core.xMin() if box.xMin() > (core.xMin() + core.xMax()) // 2 else core.xMax() - box.getDX()
    y = core.yMin() if box.yMin() > (core.yMin() + core.yMax()) // 2 else core.yMax() - box.getDY()
    return x, y


def move(inst, x, y):
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y)


def find(block, name):
    inst = block.findInst(esc(name))
    if inst is None:
        raise SystemExit(f"check_bus_plan: self-test needs {name}, which the database does not have")
    return inst


def station_to_corner(block, limits):
    inst = find(block, "u_crossbar.gen_station[2].data_q[5]_reg")
    move(inst, *far_corner(block, inst))


def input_station_to_corner(block, limits):
    inst = find(block, "u_coalescer.station_line[4][3]_reg")
    move(inst, *far_corner(block, inst))


def short_length(block, limits):
    limits["bank_read"]["length"] = 100.0


def unknown_bus(block, limits):
    limits["return_bus"] = dict(limits["return"])


def renamed_register(block, limits):
    find(block, "u_fetch3.fill_reg_data[17]_reg").rename("u_fetch3.fill_reg_data_17_reg")


def extra_stage(block, limits):
    # a second flop between return station 5 and its fill register
    fill = find(block, "u_fetch5.fill_reg_data[40]_reg")
    data = fill.findITerm("D")
    net = data.getNet()
    data.disconnect()
    flop = odb.dbInst.create(block, fill.getMaster(), "extra_stage_reg")
    between = odb.dbNet.create(block, "extra_stage_q")
    flop.findITerm("D").connect(net)
    [iterm for iterm in flop.getITerms() if iterm.isOutputSignal()][0].connect(between)
    flop.findITerm("CLK").connect(fill.findITerm("CLK").getNet())
    data.connect(between)
    move(flop, *fill.getLocation())


def long_stretch(block, limits):
    # the first cell after return station 1, bit 0, moved to the far corner
    source = find(block, "u_crossbar.gen_station[0].data_q[0]_reg")
    source = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()][0]
    sink = find(block, "u_fetch1.fill_reg_data[0]_reg").findITerm("D")
    hops = trace(source, sink, 1)
    if hops is None or len(hops) < 4:
        raise SystemExit("check_bus_plan: self-test needs a cell between return station 1 and its fill register")
    cell = hops[1].getInst()
    move(cell, *far_corner(block, cell))


def wrong_layer(block, limits):
    # one bus net given an M8 wire, which also makes the database count as routed
    sink = find(block, "u_fetch2.fill_reg_data[3]_reg").findITerm("D")
    # On a routed database the net has its wire already, and create would
    # return none; the router's wire goes, and the M8 one takes its place.
    if sink.getNet().getWire() is not None:
        odb.dbWire.destroy(sink.getNet().getWire())
    wire = odb.dbWire.create(sink.getNet())
    if wire is None:
        raise SystemExit("check_bus_plan: self-test could not give the bus net a wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M8"), "ROUTED")
    x, y = pin_point(sink)
    encoder.addPoint(x, y)
    encoder.addPoint(x + 60 * block.getDbUnitsPerMicron(), y)
    encoder.end()


def thin_share(block, limits):
    # a bank read net on M2 alone under a 10% share, so that the rule fires on a
    # placed database too, where this is the only routed net
    sink = find(block, "u_crossbar.gen_station[1].data_q[7]_reg").findITerm("D")
    net = sink.getNet()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    if wire is None:
        raise SystemExit("check_bus_plan: self-test could not give the bus net a wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M2"), "ROUTED")
    x, y = pin_point(sink)
    encoder.addPoint(x, y)
    encoder.addPoint(x + 15 * block.getDbUnitsPerMicron(), y)
    encoder.end()
    limits["bank_read"]["thin"] = 10.0


# A case counts as caught only by a failure that names what it broke and that
# the unchanged database does not give, because that one may break the plan too.
SELF_TESTS = [
    ("return station 3 bit 5 in the far corner", station_to_corner, ["return"], None,
     "area: u_crossbar.gen_station[2].data_q[5]_reg at"),
    ("input station 5 bit 3 in the far corner", input_station_to_corner, ["miss_request"], None,
     "area: u_coalescer.station_line[4][3]_reg at"),
    ("a bank read length limit of 100 um", short_length, ["bank_read"], None, "length: bank_read:"),
    ("a bus name that the check does not know", unknown_bus, ["return"], None, "plan: bus return_bus"),
    ("a fill register under another name", renamed_register, ["return"], None,
     "no reg u_fetch3.fill_reg_data[17]_reg"),
    ("a register stage added on a return bit", extra_stage, ["return"], None,
     "u_fetch5.fill_reg_data[40]_reg is not reached"),
    ("a return cell moved across the core", long_stretch, ["return"], True, "stretch: return: cluster 1 data[0]:"),
    ("a return net routed on M8", wrong_layer, ["return"], None, "um on M8"),
    ("bank read wire on M2 and M3 over a 10% share", thin_share, ["bank_read"], None, "M2 and M3: bank_read:"),
]


def self_test(path, limits):
    missed = 0
    baselines = {}
    for title, mutate, selected, stretch, expect in SELF_TESTS:
        key = (tuple(selected), stretch)
        if key not in baselines:
            database = load(path)
            baselines[key] = set(check(database.getChip().getBlock(), limits, selected, stretch, quiet=True))
            odb.dbDatabase.destroy(database)
        database = load(path)
        block = database.getChip().getBlock()
        copy = {name: dict(value) for name, value in limits.items()}
        mutate(block, copy)
        failures = check(block, copy, selected, stretch, quiet=True)
        hit = [failure for failure in failures if expect in failure and failure not in baselines[key]]
        print(f"self-test {title}: {'caught' if hit else 'MISSED'}{' (' + hit[0] + ')' if hit else ''}")
        missed += not hit
        odb.dbDatabase.destroy(database)
    for path, expect in BAD_PLANS:
        try:
            read_plan(path)
            print(f"self-test plan {os.path.basename(path)}: MISSED, it was read")
            missed += 1
        except PlanError as error:
            caught = expect in str(error)
            print(f"self-test plan {os.path.basename(path)}: {'caught' if caught else 'MISSED, refused for another fault'} "
                  f"({error})")
            missed += not caught
    total = len(SELF_TESTS) + len(BAD_PLANS)
    if missed:
        raise SystemExit(f"check_bus_plan: self-test missed {missed} of {total} bad inputs")
    print(f"check_bus_plan: self-test caught all {total} bad inputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        limits = read_plan(args.plan)
    except PlanError as error:
        raise SystemExit(f"check_bus_plan: {error}")

    if args.self_test:
        self_test(args.placed, limits)
        return

    database = load(args.placed)
    block = database.getChip().getBlock()
    routed, repaired = stage_of(block)
    if routed:
        print("stage: routed, so stations, stages, lengths, stretches and layers are held")
    elif repaired:
        print("stage: placed after timing repair, so stations, stages, lengths and stretches are held")
    else:
        print("stage: placed before timing repair, so stations, stages and lengths are held")
    failures = check(block, limits)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    if failures:
        raise SystemExit(f"check_bus_plan: {len(failures)} failures in {args.placed}")
    print(f"check_bus_plan: {args.placed} holds to the bus plan")


main()
