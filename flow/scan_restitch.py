import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
passes = int(os.environ["SCAN_PASSES"])

# chains as stitched at placement
# The list gives names without the escapes that the database keeps.
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
chains = []
with open(os.environ["SCAN_CHAIN_INPUT"]) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"clock": fields[2], "scan_in": fields[4], "scan_out": fields[5], "flops": []})
        else:
            flop = by_name.get(fields[0])
            if flop is None:
                sys.exit(f"restitch: {fields[0]} is not in the database")
            chains[-1]["flops"].append(flop)
if not chains:
    sys.exit("restitch: the chain list holds no chain")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def snake(items, count, place):
    # horizontal passes from north to south, run west, east, west in turn
    items = sorted(items, key=lambda item: place(item)[1], reverse=True)
    size = -(-len(items) // count)
    order = []
    for index in range(count):
        part = sorted(items[index * size:(index + 1) * size], key=lambda item: place(item)[0])
        order.append(part if index % 2 == 0 else part[::-1])
    return order


# The tree's leaf nets are known only now. Flops on one leaf net are stitched
# next to each other, so that a shift path mostly joins two flops whose clock
# arrives from the same buffer and needs no hold buffer. The leaves of a chain
# are visited in the placement's own west-east passes.
first_stages = set()
for chain in chains:
    flops = chain["flops"]
    last = flops[-1]
    leaves = {}
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        leaves.setdefault(net.getName(), []).append(flop)

    def leaf_place(name):
        members = leaves[name]
        return (sum(centre(flop)[0] for flop in members) / len(members),
                sum(centre(flop)[1] for flop in members) / len(members))

    order = []
    for index, part in enumerate(snake(list(leaves), min(passes, len(leaves)), leaf_place)):
        for name in part:
            members = sorted(leaves[name], key=lambda flop: centre(flop)[0])
            order += members if index % 2 == 0 else members[::-1]
    if len(order) != len(flops):
        sys.exit("restitch: a chain lost flops")

    # The flop that placement chose to end the chain still ends it, since it
    # is known to be no synchroniser first stage and to drive no port.
    order.remove(last)
    order.append(last)
    chain["order"] = order

# port buffers
# Every port meets a buffer beside its pin (scan ports below, the others after
# the chains), so that the chip sees one
# small input load and one strong driver whatever flop ends the chain. They
# are not kept, since hold repair must be able to buffer behind them.
port_master = block.getDataBase().findMaster(os.environ["SCAN_PORT_BUFFER"])
if port_master is None:
    sys.exit(f"restitch: no cell {os.environ['SCAN_PORT_BUFFER']}")
added = 0


def port_buffer(port, name, inbound):
    global added
    net = port.getNet()
    if inbound:
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if all(iterm.getInst().getMaster().getName().startswith("BUF") for iterm in sinks):
            return
    else:
        source = driver(net)
        if source is not None and source.getInst().getMaster().getName().startswith("BUF"):
            return
    box = list(port.getBPins())[0].getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - port_master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - port_master.getHeight())
    buffer = odb.dbInst.create(block, port_master, name)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    # the net is named apart from the buffer: a netlist in which a wire and a
    # cell share a name cannot be read by Yosys, and STA warns on it (STA-1652)
    new_net = odb.dbNet.create(block, name + "_net")
    if inbound:
        for iterm in sinks:
            iterm.disconnect()
            iterm.connect(new_net)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(new_net)
    else:
        port.disconnect()
        port.connect(new_net)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(new_net)
        # The port's name goes with the port. Left on the driver's net, it made
        # write_verilog join that net to the port as well, so that the port had
        # two drivers and a loop through its buffer (release build V2, ports
        # cluster6_rsp_hit and cluster6_rsp_valid).
        if net.getName() == port.getName():
            inner = port.getName() + "_inner"
            if block.findNet(inner) is not None:
                sys.exit(f"restitch: {inner} is taken")
            net.rename(inner)
            new_net.rename(port.getName())
    added += 1


# stitch
links = 0
same_leaf = 0
with open(os.environ["SCAN_CHAIN_LIST"], "w") as listing:
    listing.write("# chain clock length scan_in scan_out inverting, then the flops from scan_in to scan_out\n")
    for index, chain in enumerate(chains):
        scan_in = block.findBTerm(chain["scan_in"])
        scan_out = block.findBTerm(chain["scan_out"])
        if scan_in is None or scan_out is None:
            sys.exit(f"restitch: no port pair for chain {index}")
        previous = scan_in.getNet()
        previous_leaf = None
        for flop in chain["order"]:
            shift_in = flop.findITerm("SI")
            shift_in.disconnect()
            shift_in.connect(previous)
            leaf = flop.findITerm("CLK").getNet().getName()
            links += 1
            same_leaf += leaf == previous_leaf
            previous_leaf = leaf
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                sys.exit(f"restitch: {flop.getName()} has no QN net")
        # repair may have put buffers in front of the port
        net = scan_out.getNet()
        while net is not None and net.getName() != previous.getName():
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith(("BUF", "HB")):
                sys.exit(f"restitch: chain {index} no longer ends on its last flop")
            net = source.getInst().findITerm("A").getNet()
        port_buffer(scan_in, f"scan_in_buffer_{index}", inbound=True)
        port_buffer(scan_out, f"scan_out_buffer_{index}", inbound=False)
        inverting = "yes" if len(chain["order"]) % 2 else "no"
        listing.write(f"chain {index} {chain['clock']} {len(chain['order'])} {chain['scan_in']} "
                      f"{chain['scan_out']} {inverting}\n")
        for flop in chain["order"]:
            listing.write("  " + flop.getName().replace("\\", "") + "\n")

# every other port that switches
# Sign-off wants a buffer or pad at each such port. Placement repair buffers
# most ports for their wire, but not one whose loads sit beside its pin, so K4
# left four inputs of cluster 6 driving logic. The clocks keep their trees.
clock_ports = set(os.environ["CLOCK_INPUTS"].split())
scan_ports = {name for chain in chains for name in (chain["scan_in"], chain["scan_out"])}
data_added = 0
for port in list(block.getBTerms()):
    net = port.getNet()
    if port.getSigType() in ("POWER", "GROUND") or net is None or net.getSigType() == "CLOCK" \
            or port.getName() in clock_ports:
        continue
    if port.getName() in scan_ports:
        continue
    inbound = port.getIoType() == "INPUT"
    if inbound and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    if not inbound and driver(net) is None:
        continue
    before = added
    port_buffer(port, f"port_buffer_{data_added}", inbound)
    data_added += added - before
print(f"restitch: {data_added} other port buffers added")

# QN nets that placement made for the chain alone and that now carry nothing
for net in list(block.getNets()):
    if re.match(r"scan_chain\d+_", net.getName()) and len(net.getITerms()) + len(net.getBTerms()) < 2:
        sys.exit(f"restitch: {net.getName()} is left with one pin")

print(f"restitch: {same_leaf} of {links} shift links join flops on one clock leaf")
print(f"restitch: {added} scan port buffers added")
design.writeDb(os.environ["OUTPUT_DB"])
