#!/usr/bin/env python3
"""Writes the figures of the integration notes from the views and a sign-off report.

Antenna figures come from the LEF abstract, clock insertion from the Liberty
models, and power, drop, slack and size from a whole sign-off run's
report.json, which must be of the layout that the views were built from.
A figure that is missing from its input stops the script.
"""
import argparse
import collections
import hashlib
import json
import re
import sys

CORNERS = ["slow", "fast"]
MODES = ["func", "scan_shift"]


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")


# LEF abstract

def lef_pins(path):
    """{pin: {DIRECTION, USE, ANTENNAGATEAREA, ANTENNADIFFAREA}} of the abstract."""
    pins = {}
    pin = None
    for line in read(path).splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pins[pin][words[0]] = float(words[1])
    if not pins:
        fail(f"{path} has no pins")
    return pins


def area(value):
    return f"{value:.2f}"


def names(pins):
    return ", ".join(f"``{name}``" for name in pins)


def antenna_rows(path):
    pins = lef_pins(path)
    signals = {name: pin for name, pin in pins.items() if pin.get("USE") not in ("POWER", "GROUND")}
    inputs = {name: pin for name, pin in signals.items() if pin.get("DIRECTION") == "INPUT"}
    outputs = {name: pin for name, pin in signals.items() if pin.get("DIRECTION") == "OUTPUT"}
    if not inputs or not outputs:
        fail(f"{path} has no signal inputs or outputs")
    for name, pin in inputs.items():
        if "ANTENNAGATEAREA" not in pin:
            fail(f"{path}: input {name} has no ANTENNAGATEAREA")
    for name, pin in outputs.items():
        if "ANTENNADIFFAREA" not in pin:
            fail(f"{path}: output {name} has no ANTENNADIFFAREA")

    gates = {name: pin["ANTENNAGATEAREA"] for name, pin in inputs.items()}
    loaded = {name: value for name, value in gates.items() if value > 0}
    unread = sorted(name for name, value in gates.items() if value == 0)
    clocks = sorted(name for name, pin in signals.items() if pin.get("USE") == "CLOCK")
    if not loaded or not clocks:
        fail(f"{path} has no loaded input or no clock pin")
    rows = [(f"inputs with loads ({len(loaded)})",
             f"{area(min(loaded.values()))} to {area(max(loaded.values()))}", "")]

    # The five largest gate areas and the clock pins, equal figures on one row
    largest = sorted(loaded, key=lambda name: -loaded[name])[:5]
    shown = {}
    for name in largest + [name for name in clocks if name not in largest]:
        shown.setdefault(area(loaded[name]), []).append(name)
    for value, group in sorted(shown.items(), key=lambda item: -float(item[0])):
        rows.append((names(group), value, ""))
    if unread:
        rows.append((f"unread: {names(unread)}", "0", ""))

    diodes = sorted(name for name, pin in inputs.items() if pin.get("ANTENNADIFFAREA", 0) > 0)
    rows.append(("inputs with a diode on their net", "", names(diodes) if diodes else "none"))

    diffusions = {name: pin["ANTENNADIFFAREA"] for name, pin in outputs.items()}
    rows.append((f"outputs ({len(diffusions)})", "",
                 f"{area(min(diffusions.values()))} to {area(max(diffusions.values()))}"))
    counts = collections.Counter(area(value) for value in diffusions.values())
    common, count = counts.most_common(1)[0]
    others = {}
    for name in sorted(diffusions):
        if area(diffusions[name]) != common:
            others.setdefault(area(diffusions[name]), []).append(name)
    rows.append((f"outputs at the common figure ({count})", "", common))
    for value, group in sorted(others.items()):
        rows.append((names(group), "", value))
    return rows


# Liberty models

def clock_tree_paths(path, port):
    """Rise delays of min_clock_tree_path and max_clock_tree_path at the smallest input slew."""
    text = read(path)
    start = text.find(f'pin("{port}")')
    if start < 0:
        fail(f"{path} has no pin {port}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r';\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"', body)
        if not match:
            fail(f"{path}: {port} has no {kind} with a cell_rise table")
        template = re.search(r"lu_table_template\(" + match.group(1) + r"\)\s*\{(.*?)\}", text, re.S)
        index = re.search(r'index_1\("([^"]+)"\)', template.group(1)) if template else None
        if not index:
            fail(f"{path}: no index_1 in template {match.group(1)}")
        slews = [float(value) for value in index.group(1).split(",")]
        values = [float(value) for value in match.group(2).split(",")]
        if len(values) != len(slews):
            fail(f"{path}: {port} {kind} does not fit template {match.group(1)}")
        found[kind] = values[slews.index(min(slews))]
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


# Stand-alone constraints

def mean_arrivals(path, clocks):
    """{clock: {corner: ns}} from the comments of the views' constraints."""
    found = {}
    for line in read(path).splitlines():
        match = re.match(r"^# (\S+) mean arrival: (\S+) ns slow, (\S+) ns fast$", line)
        if match:
            found[match.group(1)] = {"slow": float(match.group(2)), "fast": float(match.group(3))}
    for clock in clocks:
        if clock not in found:
            fail(f"{path} gives no mean arrival of {clock}")
    return found


# Sign-off report

def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return value


def item(report, check, name, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    fail(f"{path} has no item {check} {name}")


def corner_name(report, prefix, path):
    """The report's corner name of the slow or the fast corner."""
    found = sorted({match.group(1) for name in report.get("figures", {})
                    for match in [re.match(r"^hold_slack_func_(" + prefix + r"_\w+)_ns$", name)] if match})
    if len(found) != 1:
        fail(f"{path} names no single {prefix} corner in its hold slack figures")
    return found[0]


def register_names(text):
    """A path of the slack item, without the cells' pin and mapped flop suffixes."""
    match = re.search(r"\),\s*(.+)$", text)
    if not match:
        fail(f"slack item '{text}' names no path")
    return re.sub(r"\$_\w+?_/\w+", "", match.group(1))


def signoff_rows(report, path):
    rows = []
    total = item(report, "power", "total", path)
    condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not condition:
        fail(f"{path}: power item '{total}' names no workload, mode and corner")
    rows.append(("power at the workload",
                 f"{figure(report, 'power_mw', path):.1f} mW, ``{condition.group(3)}``, "
                 f"mode {condition.group(2)}, {condition.group(1)}"))
    for net in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{net}", path)
        drop = re.match(r"^(\S+) % \(at most (\S+)\), (\S+) mV", text)
        if not drop:
            fail(f"{path}: ir item drop/{net} '{text}' can't be read")
        rows.append((f"static IR drop, {net}", f"{float(drop.group(1)):.2f}% ({drop.group(3)} mV), limit {drop.group(2)}%"))
    rows.append(("static IR drop, worst rail", f"{figure(report, 'ir_drop_pct', path):.2f}%"))

    for kind in ("setup", "hold"):
        worst = figure(report, f"{kind}_slack_ns", path)
        found = None
        for entry in report.get("checks", {}).get("slack", {}).get("items", []):
            match = re.match(r"^" + kind + r"/(\w+)/(\S+)$", entry.get("name", ""))
            value = re.match(r"^(\S+) ns", entry.get("text", ""))
            if match and value and (found is None or float(value.group(1)) < found[0]):
                found = (float(value.group(1)), match.group(1), match.group(2), entry["text"])
        if found is None or abs(found[0] - worst) > 1e-3:
            fail(f"{path}: no {kind} slack item gives the figure {kind}_slack_ns = {worst}")
        rows.append((f"{kind} slack, worst", f"{worst:+.3f} ns, mode {found[1]}, ``{found[2]}``"))
        rows.append((f"{kind} slack, worst path", register_names(found[3])))

    rows.append(("clock skew (``clock_skew_ns``)", f"{figure(report, 'clock_skew_ns', path):.2f} ns"))
    rows.append(("die", f"{figure(report, 'die_width_um', path):,.2f} x {figure(report, 'die_height_um', path):,.2f} um"))
    rows.append(("registers", f"{figure(report, 'registers', path):,.0f}"))
    return rows


# Output

def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        # An empty first cell would continue the row above
        if not row[0]:
            fail(f"table {title} has a row without a first cell")
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def keyed(values, what, keys):
    found = {}
    for value in values:
        key, _, item_value = value.partition("=")
        if key not in keys or not item_value or key in found:
            fail(f"--{what} wants one KEY=VALUE for each of {', '.join(keys)}, not {value}")
        found[key] = item_value
    if set(found) != set(keys):
        fail(f"--{what} is missing for {', '.join(key for key in keys if key not in found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="MODE:CORNER=Liberty")
    parser.add_argument("--clock", action="append", default=[], help="CLOCK=PORT")
    parser.add_argument("--sdc", required=True, help="the views' stand-alone constraints of func")
    parser.add_argument("--report", action="append", required=True, metavar="[GRADE=]REPORT",
                        help="a sign-off report of the layout, once for each speed grade; the first gives the "
                             "clock arrivals")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the views were built from")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run named: the figures must name the sign-off run they come from (RUN=...)")
    libs = keyed(args.lib, "lib", [f"{mode}:{corner}" for mode in MODES for corner in CORNERS])
    clocks = {}
    for value in args.clock:
        clock, _, port = value.partition("=")
        if not clock or not port:
            fail(f"--clock wants CLOCK=PORT, not {value}")
        clocks[clock] = port
    if not clocks:
        fail("no --clock given")

    reports = []
    for value in args.report:
        label, _, path = value.rpartition("=") if "=" in value else ("", "", value)
        try:
            report = json.loads(read(path))
        except ValueError as error:
            fail(f"{path} is no JSON: {error}")
        if report.get("verdict") != "PASS" or report.get("not_run"):
            fail(f"{path} is not a whole sign-off run that passed: verdict {report.get('verdict')}, "
                 f"not run {report.get('not_run')}")
        layout = report.get("inputs", {}).get(args.def_file)
        if layout is None:
            fail(f"{path} names no input {args.def_file}")
        with open(args.def_file, "rb") as stream:
            digest = hashlib.sha256()
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
        if digest.hexdigest() != layout:
            fail(f"{path} was made on another layout than {args.def_file}")
        reports.append((label, path, report))
    _, report_path, report = reports[0]

    # Modes whose models agree share a row
    insertion = []
    for clock, port in clocks.items():
        rows = {}
        for mode in MODES:
            cells = []
            for corner in CORNERS:
                early, late = clock_tree_paths(libs[f"{mode}:{corner}"], port)
                cells.append(f"{early:.2f} to {late:.2f} ns")
            rows.setdefault(tuple(cells), []).append(mode)
        for cells, modes in rows.items():
            insertion.append((clock, f"``{port}``", ", ".join(modes), *cells))

    views_means = mean_arrivals(args.sdc, clocks)
    arrivals = []
    for clock in clocks:
        row = [clock]
        for corner in CORNERS:
            signoff_mean = figure(report, f"clock_arrival_{clock}_func_{corner_name(report, corner, report_path)}_ns",
                                  report_path)
            row += [f"{views_means[clock][corner]:.3f} ns", f"{signoff_mean:.3f} ns"]
        arrivals.append(tuple(row))

    run = args.run.strip()
    lines = [f".. Generated by make integration-figures (doc/integration_figures.py) from {args.lef},",
             f"   the Liberty models and constraints beside it and the report of sign-off run {run}. Do not edit.", ""]
    lines += table("Antenna figures of icicle_gss.lef (um2)", ["Pins", "ANTENNAGATEAREA", "ANTENNADIFFAREA"],
                   antenna_rows(args.lef))
    lines += table("Clock insertion in the models, rise at the smallest input slew",
                   ["Clock", "Port", "Models", "Slow corner", "Fast corner"], insertion)
    lines += table(f"Mean clock arrival at the registers, in the views' constraints and in sign-off run {run}",
                   ["Clock", "Views, slow", "Sign-off, slow", "Views, fast", "Sign-off, fast"], arrivals)
    for label, path, grade_report in reports:
        title = f"Figures of sign-off run {run}" + (f", {label}" if label else "")
        lines += table(title, ["Figure", "Value"], signoff_rows(grade_report, path))
    with open(args.out, "w") as output:
        output.write("\n".join(lines))
    print(f"integration_figures: {args.out} from run {run}")


if __name__ == "__main__":
    main()
