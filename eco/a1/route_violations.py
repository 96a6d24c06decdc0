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

    with open(args.nets) as handle:
        nets = {line.split()[0] for line in handle if line.strip()}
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

    own = [violation for violation in violations if nets & set(violation[1])]
    for kind, sources, box in own:
        print(f"route_violations: {kind} on {' '.join(sources)}, {box}")

    with open(args.antenna) as handle:
        match = re.fullmatch(r"antenna_violations (\d+)\s*", handle.read())
    if not match:
        sys.exit(f"route_violations: {args.antenna} has no antenna count")
    antenna = int(match.group(1))

    print(f"route_violations: {len(own)} violations on the ECO's {len(nets)} nets "
          f"({len(violations)} in the whole report), {antenna} antenna violations")
    if own or antenna:
        sys.exit(1)


if __name__ == "__main__":
    main()
