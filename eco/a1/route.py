"""Revision A1 ECO, scratch routing session: revision A0's final DEF with the
ECO table's connections made, every other net held as special wiring, and
only the touched nets routed. The routed nets are then spliced into a copy of
revision A0's DEF by splice.py.

The router, left to itself on the routed design, also moves neighbouring nets
and the clock trunks whatever their wire type, so each held net's wires are
turned into fixed special shapes before it runs."""

import os
import re
import sys

import odb
from openroad import Design, Tech


stated_nets = None
whole = set()


def fail(message):
    print(f"eco route: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    global stated_nets
    rows = []
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"# Nets rerouted: (\d+)", line)
            if match:
                stated_nets = int(match.group(1))
            match = re.match(r"# Routed whole: (.*)", line)
            if match:
                whole.update(find_net(name).getName() for name in match.group(1).split())
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            pins = {}
            for item in row["pins"].split():
                if "=" not in item:
                    fail(f"{path}:{number}: pin entry '{item}' has no net")
                pin, net = item.split("=", 1)
                pins[pin] = net
            row["pins"] = pins
            rows.append(row)
    if not rows:
        fail(f"{path} lists no change")
    return rows


environment = {name: os.environ.get(name) for name in
               ("ECO_DEF", "ECO_TABLE", "ECO_OUT", "ECO_THREADS", "ECO_TOP_LAYER", "PDK_ROOT", "FLOW_HOME")}
for name, value in environment.items():
    if not value:
        fail(f"{name} is not set")
out = environment["ECO_OUT"]
os.makedirs(out, exist_ok=True)

# views
tech = Tech()
platform = os.path.join(environment["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
sram = os.path.join(environment["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
for lef in (f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef",
            f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"):
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["ECO_DEF"])
block = design.getBlock()
design.evalTclString(f"set_thread_count {environment['ECO_THREADS']}")

def find_net(name):
    # The database keeps the DEF's escaped bus brackets
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


# connections from the table
touched = set()
created = set()
losing = set()
gained = {}
for row in read_table(environment["ECO_TABLE"]):
    instance = block.findInst(row["instance"])
    if instance is None:
        fail(f"no instance {row['instance']}")
    if row["cluster"] != "-" and not row["instance"].startswith(row["cluster"] + "_"):
        fail(f"{row['instance']} is not a cell of cluster {row['cluster']}")
    for pin, name in row["pins"].items():
        iterm = instance.findITerm(pin)
        if iterm is None:
            fail(f"{row['instance']} has no pin {pin}")
        net = find_net(name)
        if net is None:
            if not name.startswith("eco_"):
                fail(f"net {name} of {row['instance']}/{pin} does not exist, and new nets start with eco_")
            net = odb.dbNet_create(block, name)
            created.add(name)
        old = iterm.getNet()
        if old is not None:
            if old.getName() == net.getName():
                fail(f"{row['instance']}/{pin} is already on {name}")
            touched.add(old.getName())
            losing.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        touched.add(net.getName())
        gained.setdefault(net.getName(), []).append(iterm)

# A tie net that has lost every load is removed with its wires, and its tie
# cell's output is left open like any unused spare output.
removed = []
for name in sorted(touched):
    net = block.findNet(name)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and len(drivers) == 1 and drivers[0].getMTerm().getMaster().getName() == "sg13g2_tielo":
        drivers[0].disconnect()
        odb.dbNet_destroy(net)
        removed.append(name)
    elif not loads or len(drivers) != 1 or net.getBTerms():
        fail(f"net {name} has {len(drivers)} drivers and {len(loads)} loads after the change")
touched -= set(removed)
if stated_nets != len(touched) + len(removed):
    fail(f"the table states {stated_nets} nets rerouted, and the change touches {len(touched) + len(removed)}")

# Held nets: each wire becomes special shapes of the same size
decoder = odb.dbWireDecoder()
OPCODE_MASK = 0x1F
OPCODE_RECT = 14


def shapes_of(wire):
    """Rectangles (layer, x1, y1, x2, y2) and vias (via, x, y) of a routed wire."""
    rectangles = []
    vias = []
    layer = None
    rule = None
    last = None
    extension = None
    raw_rectangles = None
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return rectangles, vias
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            rule = None
            last = None
            extension = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                point_extension = None
            else:
                x, y, point_extension = decoder.getPoint_ext()
            if last is not None:
                width = layer_width(layer, rule)
                half = width // 2
                start = half if extension is None else extension
                end = half if point_extension is None else point_extension
                (x0, y0) = last
                if y0 == y:
                    low, high = sorted(((x0, start), (x, end)))
                    rectangles.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif x0 == x:
                    low, high = sorted(((y0, start), (y, end)))
                    rectangles.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    fail(f"{wire.getNet().getName()}: a diagonal segment")
            last = (x, y)
            extension = point_extension
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias.append((via, last[0], last[1]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer == bottom else bottom
            extension = None
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle offsets are not reachable from Python,
            # so they are read from the wire's own opcode list: a RECT opcode
            # holds the first offset, and three operands follow.
            if raw_rectangles is None:
                raw_rectangles = [index for index in range(wire.length())
                                  if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT]
            index = raw_rectangles.pop(0)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            rectangles.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            fail(f"{wire.getNet().getName()}: wire opcode {opcode} is not handled")


def layer_width(layer, rule):
    if rule is not None:
        layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


held = 0
held_shapes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    rectangles, vias = shapes_of(wire)
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in rectangles:
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox_create(special, via, x, y, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    held_shapes += len(rectangles) + len(vias)

# A net that only gains loads keeps its wires, so layers above the ECO's top
# layer stay as they are and its pins keep their access. Its new pins move to
# a tap net whose port is those wires, and the router adds only a branch.
# Nets that the table lists as routed whole are the exception, where a
# branch left a notch against the wires that it joins.
tapped = {}
routing_layers = {layer.getName(): layer.getRoutingLevel()
                  for layer in tech.getDB().getTech().getLayers() if layer.getRoutingLevel() > 0}
top_level = routing_layers.get(environment["ECO_TOP_LAYER"])
if top_level is None:
    fail(f"{environment['ECO_TOP_LAYER']} is not a routing layer")
for name in sorted(touched - losing - created):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        fail(f"net {name} gains loads but has no wires to tap")
    if name in whole:
        continue
    tap_name = f"eco_tap_{len(tapped)}"
    tap = odb.dbNet_create(block, tap_name)
    for iterm in gained[name]:
        iterm.disconnect()
        iterm.connect(tap)
    port = odb.dbBTerm_create(tap, tap_name)
    port.setIoType("INPUT")
    pin = odb.dbBPin_create(port)
    rectangles, vias = shapes_of(wire)
    for layer, x1, y1, x2, y2 in rectangles:
        if layer.getName() in routing_layers:
            odb.dbBox_create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    tapped[name] = tap_name

for name in touched - set(tapped):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

with open(os.path.join(out, "nets.txt"), "w") as handle:
    for name in sorted(touched):
        kind = "new" if name in created else "tapped" if name in tapped else "rerouted"
        handle.write(f"{name}\t{kind}\t{tapped.get(name, '-')}\t"
                     f"{' '.join(f'{i.getInst().getName()}/{i.getMTerm().getName()}' for i in gained.get(name, []))}\n")
    for name in removed:
        handle.write(f"{name}\tremoved\t-\t\n")
print(f"eco route: {len(touched)} nets to route ({len(created)} new, {len(tapped)} tapped), {len(removed)} tie nets removed, "
      f"{held} nets held with {held_shapes} shapes")

# The routing session reads this DEF
design.evalTclString(f"write_def {out}/prepared.def")
print("eco route: prepared")
