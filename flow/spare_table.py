#!/usr/bin/env python3
"""Writes the table of spare cell clusters for the integration notes."""

import argparse
import collections
import csv
import re


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_eco(path):
    """Rows of an ECO table: instance, cluster, function and pins, after # comments."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"spare_table: {path} holds no header")
    header = lines[0].split("\t")
    for column in ("instance", "cluster", "function"):
        if column not in header:
            raise SystemExit(f"spare_table: {path} has no {column} column")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"spare_table: unread line in {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def kind_of(master):
    return re.sub(r"_\d+$", "", master.removeprefix("sg13g2_"))


def cell_list(cells):
    counts = collections.Counter(cell.removeprefix("sg13g2_") for cell in cells.split(","))
    return ", ".join(name if count == 1 else f"{count} {name}" for name, count in counts.items())


def grid(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clusters", required=True, help="spares.tsv of the spares stage")
    parser.add_argument("--tiles", required=True, help="spare_tiles.tsv of the spares stage")
    parser.add_argument("--run", required=True, help="run that made the reports")
    parser.add_argument("--eco", help="ECO table of a metal-only revision, whose used cells are marked")
    parser.add_argument("--revision", help="name of that revision, such as A1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.eco) != bool(args.revision):
        parser.error("--eco and --revision go together")

    tiles = {row["cluster"]: row for row in read_table(args.tiles) if row["cluster"] != "-"}
    clusters = read_table(args.clusters)
    if not clusters:
        raise SystemExit(f"spare_table: no cluster in {args.clusters}")
    if sorted(tiles) != sorted(row["cluster"] for row in clusters):
        raise SystemExit("spare_table: the cluster report and the tile table name different clusters")

    def order(row):
        tile = tiles[row["cluster"]]
        return int(tile["row"]), int(tile["column"])

    # Used cells by cluster, each a cell that the cluster holds, sorted west to east
    kinds = {row["cluster"]: [kind_of(master) for master in row["cells"].split(",")] for row in clusters}
    used = collections.defaultdict(list)
    functions = {}
    for row in read_eco(args.eco) if args.eco else []:
        if row["cluster"] == "-":
            continue
        match = re.fullmatch(re.escape(row["cluster"]) + r"_([a-z0-9]+)_(\d+)", row["instance"])
        if row["cluster"] not in kinds:
            raise SystemExit(f"spare_table: {row['instance']} names cluster {row['cluster']}, which the reports do not hold")
        if not match or kinds[row["cluster"]].count(match.group(1)) <= int(match.group(2)):
            raise SystemExit(f"spare_table: {row['instance']} is no cell of {row['cluster']}")
        if row["instance"] in functions:
            raise SystemExit(f"spare_table: {row['instance']} stands twice in {args.eco}")
        used[row["cluster"]].append((kinds[row["cluster"]].index(match.group(1)), int(match.group(2)), row["instance"]))
        functions[row["instance"]] = row["function"]
    if args.eco and not functions:
        raise SystemExit(f"spare_table: {args.eco} uses no spare cell")

    def used_cells(cluster):
        return ", ".join(instance.removeprefix(cluster + "_") for *_, instance in sorted(used.get(cluster, [])))

    rows = []
    for row in sorted(clusters, key=order):
        tile = tiles[row["cluster"]]
        share = 100.0 * float(row["unit_area_um2"]) / float(row["cell_area_um2"])
        rows.append([
            row["cluster"],
            row["unit"],
            f"{share:.0f}",
            f"{float(tile['x0_um']):.2f} to {float(tile['x1_um']):.2f}",
            f"{float(tile['y0_um']):.2f} to {float(tile['y1_um']):.2f}",
            f"{float(row['x_um']):.2f}, {float(row['y_um']):.2f}",
            cell_list(row["cells"]),
        ] + ([used_cells(row["cluster"]) or "-"] if args.eco else []))

    header = ["Cluster", "Largest unit", "Unit share (%)", "Tile x (um)", "Tile y (um)", "Row start (um)", "Cells, west to east"]
    source = f"the spare reports of run {args.run}"
    if args.eco:
        header.append(f"Used in revision {args.revision}")
        source += f" and the ECO table {args.eco}"
    lines = [
        f".. Generated by flow/spare_table.py (make spare-table) from {source}; do not edit.",
        "",
    ]
    lines += grid(header, rows)

    if args.eco:
        cells = [instance for row in sorted(clusters, key=order) for *_, instance in sorted(used.get(row["cluster"], []))]
        lines += ["", f"The cells that revision {args.revision} uses, with their function in its ECO table:", ""]
        lines += grid(["Cell", "Function"], [[instance, functions[instance]] for instance in cells])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_table: {len(rows)} clusters written to {args.out}")
    if args.eco:
        counts = collections.Counter(kinds[cluster][position] for cluster, cells in used.items() for position, *_ in cells)
        print(f"spare_table: revision {args.revision} uses {len(functions)} cells in {len(used)} clusters "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})")


if __name__ == "__main__":
    main()
