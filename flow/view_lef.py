#!/usr/bin/env python3
"""Finishes the LEF abstract of the routed layout for the chip.

The abstract writer's outline and pin shapes are kept, and a port on a clock
net becomes USE CLOCK. The writer's antenna lines are replaced by figures
summed from the cell and macro LEFs over the routed nets, and its
obstructions by the die less the pin shapes on every layer that the block
uses.
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    sys.exit(f"view_lef: {message}")


def cell_antennas(paths):
    """{(cell, pin): (direction, gate area, diffusion area)} from cell and macro LEFs."""
    found = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                found[(macro, pin)] = ["", 0.0, 0.0]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                found[(macro, pin)][0] = words[1]
            # One gate or diffusion seen from several layers is counted once
            elif pin and words[0] == "ANTENNAGATEAREA":
                found[(macro, pin)][1] = max(found[(macro, pin)][1], float(words[1]))
            elif pin and words[0] == "ANTENNADIFFAREA":
                found[(macro, pin)][2] = max(found[(macro, pin)][2], float(words[1]))
    return found


def port_nets(path):
    """Instances' masters, the instance pins on each net that a port is on, and
    the ports whose net is a clock net."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    ports = {}
    clocks = set()
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        names = [pin for instance, pin in terminals if instance == "PIN"]
        if not names:
            continue
        loads = [(instance, pin) for instance, pin in terminals if instance != "PIN"]
        for name in names:
            ports[name] = loads
        if re.search(r"\+ USE CLOCK\b", entry):
            clocks.update(names)
    return masters, ports, clocks


def natural(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def free_rectangles(width, height, holes):
    """The die less the holes, as rectangles merged along x."""
    edges = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2]) if 0 < x < width})
    rectangles = []
    open_rows = {}
    for left, right in zip(edges, edges[1:]):
        blocked = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = 0
        for low, high in blocked:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        still_open = {}
        for span in free:
            start = open_rows.pop(span, left)
            still_open[span] = start
        for (low, high), start in open_rows.items():
            rectangles.append((start, low, left, high))
        open_rows = still_open
    for (low, high), start in open_rows.items():
        rectangles.append((start, low, width, high))
    return sorted(rectangles)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    antennas = cell_antennas(args.cell_lef)
    masters, ports, clocks = port_nets(args.def_file)

    # Abstract: size, and each pin's direction, use and port geometry
    lines = open(args.abstract).read().splitlines()
    macro = None
    size = None
    scale = None
    pins = {}
    pin = None
    in_port = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            scale = int(words[2])
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "port": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
            # The abstract writer takes the DEF pin's USE, which the pin
            # placement leaves at SIGNAL; the clock net's own USE wins.
            if words[1] == "SIGNAL" and pin in clocks:
                pins[pin]["use"] = "CLOCK"
        elif pin and words[0] == "PORT":
            in_port = True
            pins[pin]["port"].append("    PORT")
        elif pin and in_port:
            pins[pin]["port"].append("    " + line.strip() if words[0] == "END" else "      " + line.strip())
            if words[0] == "END":
                in_port = False
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not macro or not size or not scale or not pins:
        fail(f"{args.abstract} has no macro, size, units or pins")

    # Antenna figures of each signal pin
    figures = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports and pin["direction"] == "INPUT":
            figures[name] = (0.0, 0.0)
            continue
        if name not in ports:
            fail(f"port {name} is on no net of the DEF")
        gate = 0.0
        diffusion = 0.0
        for instance, instance_pin in ports[name]:
            master = masters.get(instance)
            if master is None or (master, instance_pin) not in antennas:
                fail(f"{instance}/{instance_pin} on {name} has no LEF pin")
            direction, gate_area, diffusion_area = antennas[(master, instance_pin)]
            if pin["direction"] == "INPUT":
                gate += gate_area
                diffusion += diffusion_area
            elif direction == "OUTPUT" or diffusion_area > 0:
                diffusion += diffusion_area
        figures[name] = (gate, diffusion)

    # Obstructions: the die less the pin shapes on each layer
    width = round(size[0] * scale)
    height = round(size[1] * scale)
    holes = {layer: [] for layer in LAYERS}
    for pin in pins.values():
        layer = None
        for text in pin["port"]:
            words = text.replace(";", " ").split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in holes:
                box = [round(float(value) * scale) for value in words[1:5]]
                holes[layer].append((min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))

    def microns(value):
        return f"{value / scale:.3f}".rstrip("0").rstrip(".")

    out = [
        "# Icicle-GSS abstract, written by make views from the routed database",
        "# ANTENNAGATEAREA of an input is the sum of the gate areas, from the cell and",
        "# macro LEFs, of every load on the input's net in the routed design (port",
        "# buffer, SRAM pins). An antenna diode on that net adds no gate area but its",
        "# diffusion area, given as ANTENNADIFFAREA. ANTENNADIFFAREA of an output is the",
        "# diffusion area of the pin that drives it, with any diode on the net.",
        "# Metal1 to TopMetal1 are obstructed over the whole die but for the pin shapes.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {scale} ;",
        "END UNITS",
        "",
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {macro} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(width)} BY {microns(height)} ;",
    ]
    supply = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    for name in sorted(set(pins) - set(supply), key=natural) + supply:
        pin = pins[name]
        out.append(f"  PIN {name}")
        out.append(f"    DIRECTION {pin['direction']} ;")
        out.append(f"    USE {pin['use']} ;")
        if name in figures:
            gate, diffusion = figures[name]
            if pin["direction"] == "INPUT":
                out.append("    ANTENNAMODEL OXIDE1 ;")
                out.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            if pin["direction"] == "OUTPUT" or diffusion > 0:
                out.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        out.extend(pin["port"])
        out.append(f"  END {name}")
    out.append("  OBS")
    for layer in LAYERS:
        out.append(f"    LAYER {layer} ;")
        for left, bottom, right, top in free_rectangles(width, height, holes[layer]):
            out.append(f"      RECT {microns(left)} {microns(bottom)} {microns(right)} {microns(top)} ;")
    out.append("  END")
    out.append(f"END {macro}")
    out.append("END LIBRARY")
    with open(args.out, "w") as output:
        output.write("\n".join(out) + "\n")

    inputs = [figures[name][0] for name in figures if pins[name]["direction"] == "INPUT"]
    outputs = [figures[name][1] for name in figures if pins[name]["direction"] == "OUTPUT"]
    used_as_clock = sorted(name for name, pin in pins.items() if pin["use"] == "CLOCK")
    print(f"view_lef: {len(pins)} pins, gate area per input {min(inputs):.4f} to {max(inputs):.4f} um2, "
          f"diffusion area per output {min(outputs):.4f} to {max(outputs):.4f} um2, clock pins {' '.join(used_as_clock)}")


if __name__ == "__main__":
    main()
