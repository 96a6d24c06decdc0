# Picture of revision A1's ECO: the wires that it added on Metal1 to Metal3,
# the spare cells that it used and the register file's cells, drawn by
# KLayout from the A0 and A1 DEF files
# klayout -zz -r eco/a1/picture.py -rd base=A0.def -rd eco=A1.def -rd nets=NETS -rd table=TABLE -rd out=PNG

import re

import pya

colors = {"Metal1": 0x3C8CDC, "Metal2": 0xDC3C3C, "Metal3": 0x32A050}
widths = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2}


def net_names(path):
    names = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        names.add(fields[0])
    if not names:
        raise RuntimeError(f"picture: {path} lists no net")
    return names


def wiring(path, names):
    found = {}
    current = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in names else None
            if current:
                found[current] = []
        if current:
            statement = re.search(r"(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$", line)
            if statement:
                found[current].append(statement.group(1))
    return found


def components(path, wanted):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line) if inside else None
        if match and wanted(match.group(1)):
            places[match.group(1)] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


names = net_names(nets)
before = wiring(base, names)
after = wiring(eco, names)
used = set()
for line in open(table):
    if line.startswith("spare_"):
        used.add(line.split("\t")[0])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("icicle_gss_a1")
layer_index = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}
registers = layout.layer(10, 0)
spares = layout.layer(11, 0)
labels = layout.layer(12, 0)

# added wires
for name, statements in after.items():
    old = set(before.get(name, []))
    for statement in statements:
        if statement in old or " RECT " in statement:
            continue
        layer = statement.split()[0]
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            x = last[0] if x == "*" else int(x) / 1000
            y = last[1] if y == "*" else int(y) / 1000
            last = (x, y)
            points.append(last)
        if layer in layer_index and len(points) == 2:
            (x0, y0), (x1, y1) = points
            half = 1.2
            top.shapes(layer_index[layer]).insert(
                pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

# the register file's cells and the spare cells used
for name, (x, y) in components(eco, lambda name: name.startswith("u_regs.")).items():
    top.shapes(registers).insert(pya.DBox(x, y, x + 3.0, y + 3.78))
for name, (x, y) in components(eco, lambda name: name in used).items():
    top.shapes(spares).insert(pya.DBox(x - 2.0, y - 2.0, x + 6.0, y + 6.0))
    cluster = re.match(r"(spare_x\d+_y\d+)", name).group(1)
for cluster in sorted({re.match(r"(spare_x\d+_y\d+)", name).group(1) for name in used}):
    places = [place for name, place in components(eco, lambda name: name.startswith(cluster + "_")).items()]
    x = min(place[0] for place in places)
    y = places[0][1]
    text = pya.DText(cluster, pya.DTrans(x, y + 12.0))
    top.shapes(labels).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "14")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def style(number, fill, frame, pattern=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


style(10, 0xC8B4E6, 0xC8B4E6)
for index, name in enumerate(colors):
    style(index + 1, colors[name], colors[name])
style(11, 0x000000, 0x000000)
style(12, 0x000000, 0x000000)
view.max_hier()
view.zoom_box(pya.DBox(110.0, 170.0, 790.0, 720.0))
view.save_image(out, 900, 730)
