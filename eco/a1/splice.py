#!/usr/bin/env python3
"""Revision A1's DEF: revision A0's DEF with the ECO's nets taken from the
scratch routing session. Every other line of A0's DEF is kept as it is."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


def sections(lines):
    """Start and end line of each DEF section that has a count."""
    found = {}
    name = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\s+(\d+)\s*;", line)
        if match:
            name = match.group(1)
            found[name] = [number, None]
        elif name and line.startswith(f"END {name}"):
            found[name][1] = number
            name = None
    return found


def entries(lines, start, end):
    """Entries of a section, by name, each a list of lines, in order."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            if current in result:
                fail(f"entry {current} appears twice")
            result[current] = []
            order.append(current)
        if current is None:
            fail(f"line outside an entry: {line.strip()[:80]}")
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"entry {current} does not end")
    return result, order


def read(path):
    with open(path) as handle:
        lines = handle.readlines()
    found = sections(lines)
    for name in ("VIAS", "NETS", "COMPONENTS", "PINS"):
        if name not in found or found[name][1] is None:
            fail(f"{path} has no complete {name} section")
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision A0's final DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the scratch session's list of ECO nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_sections = read(args.base)
    routed, routed_sections = read(args.routed)

    changes = {}
    taps = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{args.nets}: unread line {line.strip()[:80]}")
            name, kind, tap, pins = fields
            changes[name] = kind
            if kind == "tapped":
                taps[name] = (tap, [pin.rsplit("/", 1) for pin in pins.split()])
    if not changes:
        fail(f"{args.nets} lists no net")

    base_nets, base_order = entries(base, *base_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    for name, kind in changes.items():
        if kind in ("rerouted", "removed", "tapped") and name not in base_nets:
            fail(f"{kind} net {name} is not in {args.base}")
        if kind == "new" and name in base_nets:
            fail(f"new net {name} is already in {args.base}")
        if kind in ("rerouted", "new", "tapped"):
            source = taps[name][0] if kind == "tapped" else name
            if source not in routed_nets:
                fail(f"net {source} is not in {args.routed}")
            if not any("ROUTED" in line for line in routed_nets[source]):
                fail(f"net {source} has no wires in {args.routed}")

    def tapped_entry(name):
        # A0's entry with the new pins and the tap's wires added
        tap, pins = taps[name]
        lines = list(base_nets[name])
        added = "".join(f" ( {instance} {pin} )" for instance, pin in pins)
        if " + USE SIGNAL" not in lines[0]:
            fail(f"net {name}: no '+ USE SIGNAL' on the first line of its entry")
        lines[0] = lines[0].replace(" + USE SIGNAL", added + " + USE SIGNAL", 1)
        if not lines[-1].rstrip().endswith(";"):
            fail(f"net {name}: its entry does not end with ';'")
        lines[-1] = re.sub(r"\s*;\s*$", "\n", lines[-1])
        wiring = [line for line in routed_nets[tap] if re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
        if not wiring:
            fail(f"tap {tap} of {name} has no wires")
        for line in wiring:
            lines.append(re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line).replace(" ;", ""))
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        return lines

    # The placement must be the base's, line for line
    base_components = base[base_sections["COMPONENTS"][0]:base_sections["COMPONENTS"][1]]
    routed_components = routed[routed_sections["COMPONENTS"][0]:routed_sections["COMPONENTS"][1]]
    if base_components != routed_components:
        fail("the scratch session's components differ from the base's")

    # Vias that the router made for the ECO's nets
    base_vias, base_via_order = entries(base, *base_sections["VIAS"])
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"])
    used = set()
    for name, kind in changes.items():
        if kind != "removed":
            for line in routed_nets[taps[name][0] if kind == "tapped" else name]:
                used.update(re.findall(r"\)\s+(\S+)\s*$", line.rstrip(" ;\n")))
    added_vias = [name for name in routed_via_order if name not in base_vias and name in used]

    out = []
    via_start, via_end = base_sections["VIAS"]
    net_start, net_end = base_sections["NETS"]
    net_count = 0
    kept = [name for name in base_order if changes.get(name) != "removed"]
    new = [name for name, kind in changes.items() if kind == "new"]
    for number, line in enumerate(base):
        if number == via_start:
            out.append(f"VIAS {len(base_via_order) + len(added_vias)} ;\n")
        elif number == via_end:
            for name in added_vias:
                out.extend(routed_vias[name])
            out.append(line)
        elif number == net_start:
            out.append(f"NETS {len(kept) + len(new)} ;\n")
        elif net_start < number < net_end:
            continue
        elif number == net_end:
            for name in kept:
                kind = changes.get(name)
                if kind == "rerouted":
                    out.extend(routed_nets[name])
                elif kind == "tapped":
                    out.extend(tapped_entry(name))
                else:
                    out.extend(base_nets[name])
                net_count += 1
            for name in new:
                out.extend(routed_nets[name])
                net_count += 1
            out.append(line)
        else:
            out.append(line)

    with open(args.out, "w") as handle:
        handle.writelines(out)
    counts = {kind: sum(1 for value in changes.values() if value == kind) for kind in ("rerouted", "tapped", "new", "removed")}
    print(f"splice: {net_count} nets, {counts['rerouted']} rerouted, {counts['tapped']} tapped, {counts['new']} new, "
          f"{counts['removed']} removed, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
