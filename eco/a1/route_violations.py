#!/usr/bin/env python3
"""Fail on any router violation or antenna violation that names a net of the ECO."""

import argparse
import re
import sys


REACH = 300


def wiring(path, nets):
    """Each listed net's wiring statements, as written in a DEF."""
    found = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in nets else None
                if current:
                    found[current] = []
            if current:
                statement = re.search(r"(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$", line)
                if statement:
                    found[current].append(statement.group(1))
    return found


def statement_box(statement):
    """A box around a wiring statement, in database units."""
    points = []
    last = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split(" RECT ")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    if not points:
        sys.exit(f"route_violations: unread wiring statement: {statement[:80]}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = [min(xs) - 300, min(ys) - 300, max(xs) + 300, max(ys) + 300]
    rectangle = re.search(r"RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", statement)
    if rectangle:
        dx1, dy1, dx2, dy2 = (int(value) for value in rectangle.groups())
        box = [points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2]
    return box


def added_boxes(base, routed, nets):
    before = wiring(base, nets)
    after = wiring(routed, nets)
    boxes = []
    for name, statements in after.items():
        old = set(before.get(name, []))
        boxes.extend(statement_box(statement) for statement in statements if statement not in old)
    if not boxes:
        sys.exit("route_violations: the ECO's nets have no added wires")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--nets", required=True, help="the ECO's nets, as the scratch session lists them")
    parser.add_argument("--antenna", required=True, help="the antenna summary of the routing session")
    parser.add_argument("--base", required=True, help="revision A0's final DEF")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    args = parser.parse_args()

    nets = set()
    base_of = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            nets.add(fields[0])
            if len(fields) > 2 and fields[2] != "-":
                nets.add(fields[2])
                base_of[fields[2]] = fields[0]
    if not nets:
        sys.exit(f"route_violations: {args.nets} lists no net")

    violations = []
    kind = None
    sources = None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                sources = re.findall(r"net:(\S+)", text)
            elif text.startswith("bbox"):
                if kind is None or sources is None:
                    sys.exit(f"route_violations: {args.report}:{number}: a box without its type or sources")
                corners = re.fullmatch(r"bbox = \(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\) on Layer \S+", text)
                if not corners:
                    sys.exit(f"route_violations: {args.report}:{number}: unread box: {text[:80]}")
                box = tuple(float(value) * 1000 for value in corners.groups())
                violations.append((kind, sources, text, box))
                kind = sources = None
            else:
                sys.exit(f"route_violations: {args.report}:{number}: unread line: {text[:80]}")

    # A tap net's port is a copy of its base net's wires, and both are one
    # net in the layout, so shapes of a tap and its base alone are not
    # judged here. Sign-off's DRC judges them in the GDS.
    def one_net(sources):
        return any(set(sources) <= {tap, base} for tap, base in base_of.items())

    # The router also flags spacing between a rerouted net's wires and a held
    # net where both lie exactly as in A0, which A0's sign-off passed. Only a
    # violation within reach of a wire that the ECO added counts.
    added = added_boxes(args.base, args.routed, nets)

    def near_added(box):
        x1, y1, x2, y2 = box
        return any(x1 <= b[2] + REACH and b[0] - REACH <= x2 and y1 <= b[3] + REACH and b[1] - REACH <= y2
                   for b in added)

    own = [violation for violation in violations if nets & set(violation[1]) and not one_net(violation[1])
           and near_added(violation[3])]
    kept_as_a0 = [violation for violation in violations if nets & set(violation[1]) and not one_net(violation[1])
                  and not near_added(violation[3])]
    own_net = [violation for violation in violations if nets & set(violation[1]) and one_net(violation[1])]
    for kind, sources, text, box in own:
        print(f"route_violations: {kind} on {' '.join(sources)}, {text}")

    with open(args.antenna) as handle:
        match = re.fullmatch(r"antenna_violations (\d+)\s*", handle.read())
    if not match:
        sys.exit(f"route_violations: {args.antenna} has no antenna count")
    antenna = int(match.group(1))

    print(f"route_violations: {len(own)} violations on the ECO's {len(nets)} nets near their added wires "
          f"({len(kept_as_a0)} on wires as A0 has them, {len(own_net)} within a tapped net and its tap, "
          f"{len(violations)} in the whole report), {antenna} antenna violations")
    if own or antenna:
        sys.exit(1)


if __name__ == "__main__":
    main()
