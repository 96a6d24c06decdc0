#!/usr/bin/env python3
"""Fail unless two LEF abstracts have the same pins, with the same shapes."""

import re
import sys


def pins(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found[match.group(1)] = " ".join(match.group(2).split())
    if not found:
        sys.exit(f"lef_pins: {path} has no pin")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py REFERENCE.lef OTHER.lef")
    reference, other = pins(sys.argv[1]), pins(sys.argv[2])
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    changed = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for label, names in (("missing", missing), ("added", extra), ("changed", changed)):
        if names:
            print(f"lef_pins: {len(names)} pins {label}: {' '.join(names[:10])}")
    if missing or extra or changed:
        sys.exit(1)
    print(f"lef_pins: {len(reference)} pins equal in {sys.argv[1]} and {sys.argv[2]}")


if __name__ == "__main__":
    main()
