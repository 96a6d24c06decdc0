# Picture of the layout with the cells shaded by unit, the SRAMs named and
# the signal pins on the die edge, drawn by KLayout from the table of
# flow/unit_boxes.tcl
# klayout -zz -r flow/unit_picture.py -rd boxes=TABLE -rd out=PNG

import pya

units = [
    ("merge and position", ("u_merge", "u_position"), 0xE6A532),
    ("regression", ("u_regression",), 0xC85A96),
    ("detector", ("u_detector",), 0x3C8CDC),
    ("linker", ("u_linker",), 0x50B45A),
    ("reporter", ("u_reporter",), 0x8C6E46),
    ("fitter solver", ("u_fitter.u_solver",), 0xDC3C3C),
    ("fitter lanes, capture", ("u_fitter",), 0xF08C8C),
    ("event output", ("u_event_out",), 0x32BEBE),
    ("APB and registers", ("u_apb", "u_regs"), 0x7850C8),
    ("buffers, trees, unnamed logic", ("",), 0x8C8C8C),
]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("icicle_gss")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
outline = layout.layer(100, 0)
macros = layout.layer(101, 0)
pins = layout.layer(102, 0)
labels = layout.layer(103, 0)

def box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))

die = None
for line in open(boxes):
    kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
    shape = box(x0, y0, x1, y1)
    if kind == "die":
        die = shape
        top.shapes(outline).insert(shape)
    elif kind == "macro":
        top.shapes(macros).insert(shape)
        label = pya.DText(name.split(".")[0], pya.DTrans(shape.center().x, shape.center().y))
        label.halign = 1
        label.valign = 1
        top.shapes(labels).insert(label)
    elif kind == "pin":
        top.shapes(pins).insert(shape.enlarged(6.0, 6.0))
    else:
        for index, (unit, prefixes, color) in enumerate(units):
            if any(name.startswith(prefix) for prefix in prefixes):
                top.shapes(unit_layers[index]).insert(shape)
                break
if die is None:
    raise RuntimeError("unit_picture: the table has no die")

# legend east of the die
legend_x = die.right + 60.0
step = die.height() / (len(units) + 1)
for index, (unit, prefixes, color) in enumerate(units):
    y = die.top - (index + 1) * step
    top.shapes(unit_layers[index]).insert(pya.DBox(legend_x, y, legend_x + 60.0, y + 60.0))
    top.shapes(labels).insert(pya.DText(unit, pya.DTrans(legend_x + 90.0, y + 30.0)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "36")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "false")
view.show_layout(layout, False)

def style(layer_index, fill, frame, pattern=0, width=0):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % layer_index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.clear_layers()
for index, (unit, prefixes, color) in enumerate(units):
    style(index + 1, color, color)
style(101, 0x505050, 0x000000, 0, 2)
style(102, 0x000000, 0x000000)
style(100, 0xffffff, 0x000000, 1, 2)
style(103, 0x000000, 0x000000)

view.max_hier()
view.zoom_box(pya.DBox(die.left - 20.0, die.bottom - 20.0, legend_x + 900.0, die.top + 20.0))
view.save_image(out, 1400, 720)
