# Merge the routed DEF with the cells' and SRAMs' layouts into one GDS (KLayout)
#
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd lefs="..." -rd cells="..."
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_dir = os.path.dirname(os.path.abspath(def_file))

# The flow platform's technology and layer map, with the LEF views given by
# absolute path: the .lyt names them relative to the DEF's folder, and with
# paths that do not resolve the vias are dropped with only a warning. The
# LEF/DEF settings are a copy, so they are set back into the options.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
config.read_lef_with_def = True
config.map_file = os.path.join(platform, os.path.basename(config.map_file))
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell and SRAM layouts replace the LEF abstracts of the same name
abstracts = {layout.cell(index).name: index for index in top.each_child_cell()}
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in abstracts:
            continue
        target = layout.cell(abstracts[cell.name])
        target.clear()
        target.copy_tree(cell)
        del abstracts[cell.name]

missing = sorted(name for name in abstracts if not name.startswith("VIA_"))
if missing:
    raise RuntimeError("gds: no layout for " + ", ".join(missing))

# Pin shapes of the block's ports (datatype 2) also go on the drawing
# layers (datatype 0), so that the decks see their metal.
for layer in (8, 10, 30, 50, 67, 126):
    pins = layout.find_layer(layer, 2)
    if pins is not None:
        top.shapes(layout.layer(layer, 0)).insert(top.shapes(pins))

layout.write(out)
print("gds: wrote %s, top cell %s" % (out, top.name))
