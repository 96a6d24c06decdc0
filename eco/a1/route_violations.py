#!/usr/bin/env python3
"""Fail on any router violation or antenna violation that names a net of the ECO."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--nets", required=True, help="the ECO's nets, as the scratch session lists them")
    parser.add_argument("--antenna", required=True, help="the antenna summary of the routing session")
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
                violations.append((kind, sources, text))
                kind = sources = None
            else:
                sys.exit(f"route_violations: {args.report}:{number}: unread line: {text[:80]}")

    # A tap net's port is a copy of its base net's wires, and both are one
    # net in the layout, so shapes of a tap and its base alone are not
    # judged here. Sign-off's DRC judges them in the GDS.
    def one_net(sources):
        return any(set(sources) <= {tap, base} for tap, base in base_of.items())

    own = [violation for violation in violations if nets & set(violation[1]) and not one_net(violation[1])]
    own_net = [violation for violation in violations if nets & set(violation[1]) and one_net(violation[1])]
    for kind, sources, box in own:
        print(f"route_violations: {kind} on {' '.join(sources)}, {box}")

    with open(args.antenna) as handle:
        match = re.fullmatch(r"antenna_violations (\d+)\s*", handle.read())
    if not match:
        sys.exit(f"route_violations: {args.antenna} has no antenna count")
    antenna = int(match.group(1))

    print(f"route_violations: {len(own)} violations on the ECO's {len(nets)} nets "
          f"({len(own_net)} within a tapped net and its tap, {len(violations)} in the whole report), "
          f"{antenna} antenna violations")
    if own or antenna:
        sys.exit(1)


if __name__ == "__main__":
    main()
