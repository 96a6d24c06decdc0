"""Congestion map of a global route, from its guide file.

Every guide box that spans more than one gcell is a wire through each gcell
that it covers, on its layer. The map shows, for each gcell, the larger of
the horizontal (Metal3, Metal5) and vertical (Metal2, Metal4) demand as a
share of the tracks that the global route may use there (the layer
adjustments of flow/route_layers.tcl). Macros and straps are not taken off
the capacity, so the map reads low over the SRAMs.
"""
import argparse
import subprocess
import sys

import numpy as np

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
KEEP = {"Metal2": 0.8, "Metal3": 0.8, "Metal4": 0.85, "Metal5": 0.85}
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")


def read_guides(path):
    boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guide boxes in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    boxes = read_guides(args.guide)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = max(x1 for _, _, x1, _, _ in boxes) // gcell + 1
    rows = max(y1 for _, _, _, y1, _ in boxes) // gcell + 1
    demand = {layer: np.zeros((rows, columns)) for layer in PITCH}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in demand:
            continue
        i0, i1, j0, j1 = x0 // gcell, x1 // gcell, y0 // gcell, y1 // gcell
        if i1 - i0 <= 1 and j1 - j0 <= 1:
            continue
        demand[layer][j0:j1, i0:i1] += 1

    size_um = gcell / args.dbu
    capacity = {layer: size_um / PITCH[layer] * KEEP[layer] for layer in PITCH}
    horizontal = sum(demand[layer] for layer in HORIZONTAL) / sum(capacity[layer] for layer in HORIZONTAL)
    vertical = sum(demand[layer] for layer in VERTICAL) / sum(capacity[layer] for layer in VERTICAL)
    share = np.maximum(horizontal, vertical)

    # Blue under 50%, through green and yellow to red at 100% and over
    scaled = np.clip((share - 0.5) / 0.5, 0.0, 1.0)
    red = np.where(scaled < 0.5, 2 * scaled, 1.0)
    green = np.where(scaled < 0.5, 1.0, 2 * (1 - scaled))
    blue = np.where(share < 0.5, 1.0 - share, 0.0)
    image = (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)[::-1]
    header = f"P6 {columns} {rows} 255\n".encode()
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as picture:
        picture.write(header + image.tobytes())
    subprocess.run(["convert", ppm, "-filter", "point", "-resize", "300%", "-strip", args.out], check=True)

    with open(args.report, "w") as report:
        report.write(f"gcell {size_um:.2f} um, {columns} x {rows}\n")
        for limit in (0.8, 0.9, 1.0):
            report.write(f"gcells at or above {limit:.0%}: {int((share >= limit).sum())}\n")
        worst = np.unravel_index(np.argmax(share), share.shape)
        report.write(f"highest {share[worst]:.0%} at x {worst[1] * size_um:.1f} um, y {worst[0] * size_um:.1f} um\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
