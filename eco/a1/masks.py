#!/usr/bin/env python3
"""Mask by mask comparison of two GDS files around a metal-only ECO"""
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Examples of moved instances or changed cells given in the report
EXAMPLES = 20


class CheckError(Exception):
    pass


def layer_key(info):
    return (info.layer, info.datatype)


def layer_label(key):
    return f"{key[0]}/{key[1]}"


# Kit layer names

def kit_layer_names(technology):
    """Layer names by (layer, datatype), from the layer properties that the
    kit's technology file names."""
    if not technology:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set, so the kit's layer names can't be found")
        technology = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
    try:
        properties_file = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read the technology file {technology}: {error}")
    if not properties_file:
        raise CheckError(f"{technology} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology), properties_file)
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read the layer properties {properties_path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CheckError(f"{properties_path} gives no layer names")
    return names, properties_path


def allowed_layers(entries, names):
    """(layer, datatype) pairs from kit names or number/datatype."""
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for entry in entries:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry in by_name:
            allowed.add(by_name[entry])
        else:
            raise CheckError(f"allowed layer '{entry}' is neither a kit layer name nor number/datatype")
    return allowed


# Reading and hierarchy

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    return layout


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    return digest.hexdigest()


def instance_key(layout, instance):
    """Placement of an instance or array, free of cell indexes."""
    key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def instance_name(instance):
    return instance.property(1) if instance.has_prop_id() else None


def summarize(layout):
    """Flat shape counts by layer, the layers of each cell's tree and the
    cells placed in the top cell alone."""
    top = layout.top_cell()
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements[index]
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()

    counts = collections.Counter()
    local_layers = {}
    odd_shapes = []
    odd_flags = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
    for cell in layout.each_cell():
        used = set()
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            key = layer_key(layout.get_info(index))
            used.add(key)
            if placements[cell.cell_index()]:
                counts[key] += placements[cell.cell_index()] * shapes.size()
            # A zero-width path has no area and would drop out of the XOR
            for shape in shapes.each(db.Shapes.SPaths):
                if shape.path_width == 0:
                    odd_shapes.append(f"zero-width path on {layer_label(key)} in {cell.name}")
                    break
            for shape in shapes.each(odd_flags):
                odd_shapes.append(f"shape of type {shape.type()} on {layer_label(key)} in {cell.name}")
                break
        local_layers[cell.cell_index()] = used

    tree_layers = {}
    for index in layout.each_cell_bottom_up():
        used = set(local_layers[index])
        for child in layout.cell(index).each_child_cell():
            used |= tree_layers[child]
        tree_layers[index] = used
    top_only = {layout.cell(index).name for index in tree_layers
                if set(layout.cell(index).each_parent_cell()) == {top.cell_index()}}
    return {
        "counts": +counts,
        "tree_layers": {layout.cell(index).name: used for index, used in tree_layers.items()},
        "top_only": top_only,
        "odd_shapes": odd_shapes,
    }


def top_placements(layout, routing):
    """Instances of the top cell that are not routing, by placement, with
    their names for the report."""
    placed = collections.Counter()
    names = collections.defaultdict(list)
    for instance in layout.top_cell().each_inst():
        if layout.cell(instance.cell_index).name in routing:
            continue
        key = instance_key(layout, instance)
        placed[key] += 1
        names[key].append(instance_name(instance))
    return placed, names


def local_texts(shapes):
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def cell_differences(base, eco, name):
    """How one cell's own shapes and instances differ between the files."""
    first = base.cell(base.cell_by_name(name))
    second = eco.cell(eco.cell_by_name(name))
    found = []
    infos = {layer_key(base.get_info(index)): base.get_info(index) for index in base.layer_indexes()}
    infos.update({layer_key(eco.get_info(index)): eco.get_info(index) for index in eco.layer_indexes()})
    for key, info in sorted(infos.items()):
        index_base = base.find_layer(info)
        index_eco = eco.find_layer(info)
        shapes_base = first.shapes(index_base) if index_base is not None else db.Shapes()
        shapes_eco = second.shapes(index_eco) if index_eco is not None else db.Shapes()
        if shapes_base.is_empty() and shapes_eco.is_empty():
            continue
        if not (db.Region(shapes_base) ^ db.Region(shapes_eco)).is_empty() \
                or local_texts(shapes_base) != local_texts(shapes_eco):
            found.append(layer_label(key))
    instances_base = collections.Counter(instance_key(base, instance) for instance in first.each_inst())
    instances_eco = collections.Counter(instance_key(eco, instance) for instance in second.each_inst())
    if instances_base != instances_eco:
        found.append("instances")
    return found


# Regions hold no texts, so labels are compared as flat lists of strings and
# positions. Their size and orientation are not compared.
def flat_texts(layout, index):
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


# The XOR runs flat in tiles rather than in deep mode. The top cell holds all
# the routing, so deep mode ran on one thread here, and its merged area of
# Via1 came out 1.88 um2 above the flat figure.
def compare_layers(files, keys, threads, tile):
    """XOR and merged area of every layer, tile by tile. A layer missing from
    one file is added to it empty."""
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.dbu = files[0][2].dbu
    outputs = []
    script = []
    for number, key in enumerate(keys):
        for side, (_, _, layout) in zip("ab", files):
            index = layout.layer(db.LayerInfo(*key))
            processor.input(f"{side}{number}", layout, layout.top_cell().cell_index(), index)
        difference = db.Region()
        areas = [AreaSum(), AreaSum()]
        processor.output(f"x{number}", difference)
        processor.output(f"area_a{number}", areas[0])
        processor.output(f"area_b{number}", areas[1])
        outputs.append((difference, areas))
        script.append(f"_output(x{number}, _tile & (a{number} ^ b{number})); "
                      f"_output(area_a{number}, a{number}.area(_tile.bbox)); "
                      f"_output(area_b{number}, b{number}.area(_tile.bbox))")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return outputs


# Comparison

def mask_name(row):
    return row["name"] or layer_label(row["key"])


def compare(args, names, allowed):
    failures = []
    started = time.time()
    digests = [sha256(args.base), sha256(args.eco)]
    base = read_layout(args.base)
    eco = read_layout(args.eco)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} um in {args.base}, {eco.dbu} um in {args.eco}")
    dbu_area = base.dbu * base.dbu
    files = [("base", args.base, base), ("eco", args.eco, eco)]
    if base.top_cell().name != eco.top_cell().name:
        failures.append(f"top cells differ: {base.top_cell().name} in {args.base}, {eco.top_cell().name} in {args.eco}")

    summaries = {label: summarize(layout) for label, _, layout in files}
    for label, path, _ in files:
        for odd in summaries[label]["odd_shapes"]:
            failures.append(f"{path}: {odd} can't be compared as a region")
        if not summaries[label]["counts"]:
            failures.append(f"{path} holds no shapes under its top cell")

    # Cells and placements
    # A cell placed in the top cell alone and with every shape on allowed
    # layers is routing (the router's vias). It may come or go, since the
    # router can add a via type, and its shapes are checked by the XOR.
    # Every other cell must be in both files and placed as before, and every
    # cell in both files but the top cell must hold the same shapes and
    # instances, which covers cells inside the SRAMs that hold only metal.
    def is_routing(summary, name):
        used = summary["tree_layers"][name]
        return name in summary["top_only"] and used and used <= allowed

    routing = set()
    for label, _, _ in files:
        routing |= {name for name in summaries[label]["tree_layers"] if is_routing(summaries[label], name)}
    for label, _, _ in files:
        routing -= {name for name in summaries[label]["tree_layers"] if not is_routing(summaries[label], name)}

    cells = {label: set(summaries[label]["tree_layers"]) - routing for label, _, _ in files}
    top_names = {base.top_cell().name, eco.top_cell().name}
    for label, other in (("base", "eco"), ("eco", "base")):
        missing = sorted(cells[label] - cells[other] - top_names)
        if missing:
            path = args.eco if other == "eco" else args.base
            failures.append(f"{len(missing)} cells missing from {path}: {' '.join(missing[:EXAMPLES])}")
    routing_only = sorted(name for name in routing
                          if (name in summaries["base"]["tree_layers"]) != (name in summaries["eco"]["tree_layers"]))

    changed_cells = []
    common = set(summaries["base"]["tree_layers"]) & set(summaries["eco"]["tree_layers"])
    for name in sorted(common - top_names):
        found = cell_differences(base, eco, name)
        if found:
            changed_cells.append(f"{name} ({', '.join(found)})")
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells changed: {'; '.join(changed_cells[:EXAMPLES])}")

    placed_base, names_base = top_placements(base, routing)
    placed_eco, names_eco = top_placements(eco, routing)
    removed = placed_base - placed_eco
    added = placed_eco - placed_base
    placement_lines = []
    moved_from = {}
    for key in removed:
        for name in names_base[key]:
            if name:
                moved_from[name] = key
    for key, count in sorted(added.items()):
        for name in names_eco[key][:count]:
            if name in moved_from:
                old = moved_from.pop(name)
                placement_lines.append(f"moved {name} ({key[0]}) from {old[1]} to {key[1]}")
            else:
                placement_lines.append(f"added {name or 'unnamed'} ({key[0]}) at {key[1]}")
    for name, key in sorted(moved_from.items()):
        placement_lines.append(f"removed {name} ({key[0]}) at {key[1]}")
    unnamed_removed = sum(names_base[key].count(None) for key in removed)
    if unnamed_removed:
        placement_lines.append(f"removed {unnamed_removed} unnamed instances")
    if removed or added:
        failures.append(f"placements differ ({sum(removed.values())} removed, {sum(added.values())} added): "
                        + "; ".join(placement_lines[:EXAMPLES]))

    # Layers
    keys = sorted(set(summaries["base"]["counts"]) | set(summaries["eco"]["counts"]))
    rows = []
    try:
        outputs = compare_layers(files, keys, args.threads, args.tile)
    except RuntimeError as error:
        raise CheckError(f"the tiled XOR stopped: {error}")
    for key, (difference, areas) in zip(keys, outputs):
        row = {"key": key, "name": names.get(key, ""),
               "shapes": [summaries[label]["counts"].get(key, 0) for label, _, _ in files]}
        try:
            texts = [flat_texts(layout, layout.find_layer(db.LayerInfo(*key))) for _, _, layout in files]
            difference.merge()
            row["area"] = [area.value * dbu_area for area in areas]
            row["xor_area"] = difference.area() * dbu_area
            row["xor_regions"] = difference.count()
            row["texts"] = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
            row["status"] = "changed" if row["xor_regions"] or row["texts"] else "same"
        except RuntimeError as error:
            row.update(area=[0.0, 0.0], xor_area=0.0, xor_regions=0, texts=0, status="error")
            failures.append(f"layer {layer_label(key)} can't be compared: {error}")
        rows.append(row)

    changed = [row for row in rows if row["status"] == "changed"]
    for row in changed:
        if row["key"] not in allowed:
            failures.append(f"{mask_name(row)} ({layer_label(row['key'])}) changed "
                            f"and is not allowed to: {row['xor_regions']} regions, {row['xor_area']:.6f} um2, "
                            f"{row['texts']} texts")

    return {
        "files": [(label, path, layout.top_cell().name, digest)
                  for (label, path, layout), digest in zip(files, digests)],
        "rows": rows,
        "changed": changed,
        "routing": sorted(routing),
        "routing_only": routing_only,
        "placement_lines": placement_lines,
        "changed_cells": changed_cells,
        "failures": failures,
        "seconds": time.time() - started,
    }


# Report

def write_report(path, args, names_file, allowed, names, result, error):
    lines = [f"# Mask comparison, written by eco/a1/masks.py with KLayout {db.__version__}"]
    if result:
        for label, file_path, top, digest in result["files"]:
            lines.append(f"# {label}: {file_path} (top cell {top}, sha256 {digest})")
    else:
        lines.append(f"# base: {args.base}")
        lines.append(f"# eco: {args.eco}")
    lines.append(f"# layer names: {names_file}")
    lines.append("# allowed to change: " + " ".join(sorted(names.get(key, layer_label(key)) for key in allowed)))
    if result:
        lines.append("# routing cells (all their layers allowed): " + (" ".join(result["routing"]) or "none"))
        if result["routing_only"]:
            lines.append("# routing cells in one file only: " + " ".join(result["routing_only"]))
        lines.append("layer\tname\tshapes_base\tshapes_eco\tarea_base_um2\tarea_eco_um2"
                     "\txor_area_um2\txor_regions\ttexts_differing\tstatus")
        for row in result["rows"]:
            lines.append("\t".join([layer_label(row["key"]), row["name"] or "-", str(row["shapes"][0]),
                                    str(row["shapes"][1]), f"{row['area'][0]:.6f}", f"{row['area'][1]:.6f}",
                                    f"{row['xor_area']:.6f}", str(row["xor_regions"]), str(row["texts"]),
                                    row["status"]]))
        lines.append("changed masks: " + (" ".join(mask_name(row) for row in result["changed"]) or "none"))
        for line in result["placement_lines"]:
            lines.append(f"placement: {line}")
        for line in result["changed_cells"]:
            lines.append(f"cell changed: {line}")
        lines.append(f"run time: {result['seconds']:.0f} s on {args.threads} threads, tiles of {args.tile:g} um")
    failures = [error] if error else result["failures"]
    for failure in failures:
        lines.append(f"fail: {failure}")
    lines.append("result: " + ("FAIL" if failures else "PASS"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the layout the ECO starts from")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--allow", default="", help="layers that may change, kit names or number/datatype")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--technology", help="KLayout technology file giving the layer properties")
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    names, names_file, allowed, result, error = {}, "not read", set(), None, None
    try:
        names, names_file = kit_layer_names(args.technology)
        allowed = allowed_layers(args.allow.split(), names)
        result = compare(args, names, allowed)
    except CheckError as problem:
        error = str(problem)
    failures = write_report(args.report, args, names_file, allowed, names, result, error)

    if result:
        print("masks: changed masks: " + (" ".join(mask_name(row) for row in result["changed"]) or "none"))
        print(f"masks: run time {result['seconds']:.0f} s")
    for failure in failures:
        print(f"masks: {failure}")
    if failures:
        print(f"masks: FAIL, {args.base} against {args.eco}, see {args.report}")
        sys.exit(1)
    print(f"masks: PASS, {args.base} against {args.eco}, see {args.report}")


main()
