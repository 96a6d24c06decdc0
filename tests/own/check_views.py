#!/usr/bin/env python3
"""Checks the hand-off views against the routed layout.

Each corner's SPEF must be the nominal extraction with its capacitance scaled
by the corner's factor. The Liberty arcs of every port that a mode's
constraints clock are compared, in both modes at both corners, with the
timing of the routed netlist in OpenSTA on that corner's SPEF, and the LEF
abstract's size, pins and pin use with the DEF. Anything that can't be read
or found fails.
"""
import argparse
import bisect
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES = ["func", "scan_shift"]
CORNERS = ["slow", "fast"]

# The clocks' ports, which the LEF gives USE CLOCK
CLOCK_PORTS = {"clk", "apb_clk"}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Liberty

def liberty_groups(text):
    """Nested groups as (name, argument, attributes, children)."""
    tokens = re.findall(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    tokens = [token for token in tokens if not token.startswith("/*") and token != "\\"]
    position = 0

    def group(name, argument):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, argument, attributes, children)
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[key] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values[0] if values else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(values)
            else:
                fail(f"Liberty: unparsed statement at '{key} {tokens[position]}'")
        if name != "file":
            fail(f"Liberty: group {name}({argument}) is not closed")
        return (name, argument, attributes, children)

    return group("file", "")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Liberty:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"Liberty {path}: {error}")
        root = liberty_groups(text)
        libraries = [child for child in root[3] if child[0] == "library"]
        if len(libraries) != 1:
            fail(f"Liberty {path}: {len(libraries)} libraries")
        library = libraries[0]
        self.path = path
        self.templates = {}
        self.pins = {}
        for child in library[3]:
            if child[0] == "lu_table_template":
                self.templates[child[1]] = child
            elif child[0] == "cell":
                self._pins(child)
        if not self.pins:
            fail(f"Liberty {path}: no pins")

    def _pins(self, group):
        for child in group[3]:
            if child[0] == "pin":
                self.pins[child[1]] = child
            elif child[0] == "bus":
                self._pins(child)

    def capacitance(self, port, edge):
        attributes = self.pins[port][2]
        value = attributes.get(f"{edge}_capacitance", attributes.get("capacitance"))
        if value is None:
            fail(f"Liberty {self.path}: {port} has no capacitance")
        return float(value)

    def table(self, group):
        """Axes by variable name and the values of one table group."""
        template = self.templates.get(group[1]) if group[1] != "scalar" else None
        if group[1] != "scalar" and template is None:
            fail(f"Liberty {self.path}: no template {group[1]}")
        axes = []
        for number in (1, 2):
            variable = template[2].get(f"variable_{number}") if template else None
            if variable is None:
                continue
            index = group[2].get(f"index_{number}") or template[2].get(f"index_{number}")
            if not index:
                fail(f"Liberty {self.path}: table {group[1]} has no index_{number}")
            axes.append((variable, numbers(index[0][0])))
        rows = [numbers(row) for row in group[2]["values"][0]]
        if len(axes) == 2 and (len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows)):
            fail(f"Liberty {self.path}: table of template {group[1]} does not fit its axes")
        return axes, rows

    def timings(self, port, related, timing_type):
        pin = self.pins.get(port)
        if pin is None:
            return []
        return [timing for timing in pin[3] if timing[0] == "timing"
                and timing[2].get("related_pin") == related and timing[2].get("timing_type") == timing_type]

    def arc(self, port, related, timing_type, table_name, early):
        pin = self.pins.get(port)
        if pin is None:
            fail(f"Liberty {self.path}: no pin {port}")
        found = self.timings(port, related, timing_type)
        if not found:
            fail(f"Liberty {self.path}: {port} has no {timing_type} arc from {related}")
        # The writer puts early times in the group with an sdf_cond and late
        # times in the plain one; a single group serves both.
        if len(found) > 1:
            found = [timing for timing in found if ("sdf_cond" in timing[2]) == early]
        if len(found) != 1:
            fail(f"Liberty {self.path}: {port} has no single {'early' if early else 'late'} {timing_type} arc")
        tables = [child for child in found[0][3] if child[0] == table_name]
        if len(tables) != 1:
            fail(f"Liberty {self.path}: {port} {timing_type} has no {table_name}")
        return self.table(tables[0])


def interpolate(axes, rows, point):
    """Bilinear lookup, extrapolated linearly beyond the table as STA does."""

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    values = []
    for variable, _ in axes:
        if variable not in point:
            fail(f"no value for the table variable {variable}")
        values.append(point[variable])
    if len(axes) == 0:
        return rows[0][0]
    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = bracket(axes[0][1], values[0])
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = bracket(axes[0][1], values[0])
    low2, high2, share2 = bracket(axes[1][1], values[1])

    def along(row):
        return rows[row][low2] + share2 * (rows[row][high2] - rows[row][low2])

    return along(low1) + share1 * (along(high1) - along(low1))


# Constraints

class Constraints:
    def __init__(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"SDC {path}: {error}")
        self.clock_port = {}
        self.period = {}
        self.uncertainty = {}
        self.derate = {}
        self.load = None
        self.clocked = []
        for line in lines:
            if re.match(r"^(set_driving_cell|set_input_transition)\b", line):
                fail(f"SDC {path}: the views' constraints must set no input slew: {line}")
            match = re.match(r"^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$", line)
            if match:
                self.clock_port[match.group(1)] = match.group(3)
                self.period[match.group(1)] = float(match.group(2))
            match = re.match(r"^set_timing_derate -(early|late) -cell_delay -net_delay (\S+)$", line)
            if match:
                self.derate[match.group(1)] = float(match.group(2))
            match = re.match(r"^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]$", line)
            if match:
                self.uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            match = re.match(r"^set_(input|output)_delay -clock (\S+) .*-(max|min) \S+ \[get_ports (\{[^}]*\}|\S+)\]$", line)
            if match:
                patterns = match.group(4).strip("{}").split()
                self.clocked.append((patterns, match.group(2), match.group(1), match.group(3)))
            match = re.match(r"^set_load (\S+) \[all_outputs\]$", line)
            if match:
                self.load = float(match.group(1))
        if self.load is None:
            fail(f"SDC {path}: no set_load on all outputs")
        if set(self.derate) != {"early", "late"}:
            fail(f"SDC {path}: no early and late cell derates")
        if not self.clocked:
            fail(f"SDC {path}: no port has an input or output delay")
        for clock in self.clock_port:
            for side in ("setup", "hold"):
                if (clock, side) not in self.uncertainty:
                    fail(f"SDC {path}: no {side} uncertainty for {clock}")

    def ports(self, names):
        """(port, clock, input or output) of every port with a delay at both sides."""
        sides = {}
        for patterns, clock, direction, side in self.clocked:
            for pattern in patterns:
                expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
                matched = [name for name in names if expression.match(name)]
                if not matched:
                    fail(f"SDC: {pattern} matches no port")
                for name in matched:
                    sides.setdefault((name, clock, direction), set()).add(side)
        for key, found in sides.items():
            if found != {"max", "min"}:
                fail(f"SDC: {key[0]} has a {key[2]} delay on {key[1]} for {' and '.join(found)} only")
        return sorted(sides)


# Timing of the routed netlist

def arc_names(ports):
    for port, clock, kind in ports:
        for edge in ("rise", "fall"):
            for side in ("max", "min"):
                yield f"{port}:{edge}:{side}", port, clock, kind, edge, side


def run_sta(mode, corner, ports, args):
    """Path reports of every arc, by name; None where the routed netlist has no path."""
    os.makedirs(args.work, exist_ok=True)
    arcs_path = os.path.join(args.work, f"arcs_{mode}_{corner}.txt")
    with open(arcs_path, "w") as arcs:
        for name, port, clock, kind, edge, side in arc_names(ports):
            arcs.write(f"{name} {kind} {{{port}}} {clock} {edge} {side}\n")
    paths = os.path.join(args.work, f"paths_{mode}_{corner}.json")
    log = os.path.join(args.work, f"sta_{mode}_{corner}.log")
    if os.path.exists(paths):
        os.remove(paths)
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_NETLIST=args.netlist, VIEW_SPEF=args.spef[corner],
                       VIEW_SDC=args.sdc[mode], VIEW_ARCS=arcs_path, VIEW_PATHS=paths)
    with open(log, "w") as output:
        try:
            result = subprocess.run([args.sta, "-no_splash", "-exit", args.sta_script], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"STA of {mode} at the {corner} corner took longer than {args.timeout} s")
        except OSError as error:
            fail(f"STA could not start: {error}")
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        fail(f"STA of {mode} at the {corner} corner failed (exit {result.returncode}), see {log}:\n"
             + "\n".join(text.splitlines()[-10:]))
    warnings = [line for line in text.splitlines() if re.match(r"^Warning", line)]
    if warnings:
        fail(f"STA of {mode} at the {corner} corner warned, see {log}:\n" + "\n".join(warnings[:10]))
    try:
        found = {item["name"]: (item["report"], item["exact"]) for item in json.load(open(paths))}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"STA of {mode} at the {corner} corner: {paths} can't be read: {error}")
    missing = [name for name, *_ in arc_names(ports) if name not in found]
    if missing:
        fail(f"STA of {mode} at the {corner} corner gave no report for {len(missing)} arcs, such as {missing[0]}")
    return found


def sta_figure(report, exact, name, port, clock, kind, side, constraints):
    checks = report.get("checks") if isinstance(report, dict) else None
    if not checks or len(checks) != 1:
        fail(f"STA found no path for {name}")
    check = checks[0]
    try:
        source = check["source_path"]
        nanoseconds = 1e9
        if kind == "output":
            if source[-1]["pin"] != port or check["source_clock"] != clock:
                fail(f"STA path for {name} ends at {source[-1]['pin']} from {check['source_clock']}")
            clock_point = check["source_clock_path"][0]
            if clock_point["pin"] != constraints.clock_port[clock]:
                fail(f"STA path for {name} is launched from {clock_point['pin']}, not from the clock port")
            slews = {"input_net_transition": clock_point["slew"] * nanoseconds,
                     "total_output_net_capacitance": constraints.load}
            return (exact["arrival"] - clock_point["arrival"]) * nanoseconds, slews
        if source[0]["pin"] != port or check["target_clock"] != clock:
            fail(f"STA path for {name} starts at {source[0]['pin']} into {check['target_clock']}")
        clock_point = check["target_clock_path"][0]
        if clock_point["pin"] != constraints.clock_port[clock]:
            fail(f"STA path for {name} is captured from {clock_point['pin']}, not from the clock port")
        # Setup is checked at the next edge of the port's own clock, hold at the same edge
        if check["source_clock"] != clock:
            fail(f"STA path for {name} is launched by {check['source_clock']}")
        edge = clock_point["arrival"] + (constraints.period[clock] * 1e-9 if side == "max" else 0.0)
        delay = exact["arrival"] - exact["start"]
        required = exact["required"]
        slews = {"related_pin_transition": clock_point["slew"] * nanoseconds,
                 "constrained_pin_transition": source[0]["slew"] * nanoseconds}
        # The Liberty checks carry no clock uncertainty; the chip adds its own
        if side == "max":
            value = (edge - required + delay) * nanoseconds - constraints.uncertainty[(clock, "setup")]
        else:
            value = (required - delay - edge) * nanoseconds - constraints.uncertainty[(clock, "hold")]
        return value, slews
    except (KeyError, IndexError, TypeError) as error:
        fail(f"STA report for {name} lacks {error}")


def liberty_figure(liberty, port, clock, kind, edge, side, point, constraints):
    related = constraints.clock_port[clock]
    if kind == "output":
        # As the chip's STA takes the arc: the output's own capacitance adds
        # to the load, and the cell derate applies to the delay
        axes, rows = liberty.arc(port, related, "rising_edge", f"cell_{edge}", early=(side == "min"))
        point = dict(point)
        point["total_output_net_capacitance"] += liberty.capacitance(port, edge)
        derate = constraints.derate["early" if side == "min" else "late"]
        return derate * interpolate(axes, rows, point)
    else:
        timing_type = "setup_rising" if side == "max" else "hold_rising"
        axes, rows = liberty.arc(port, related, timing_type, f"{edge}_constraint", early=False)
    return interpolate(axes, rows, point)


LABELS = {("output", "max"): "late out", ("output", "min"): "early out",
          ("input", "max"): "setup", ("input", "min"): "hold"}


def optimism(kind, side, difference):
    """The part of a difference by which the model is easier on the chip than the layout."""
    return difference if (kind, side) == ("output", "min") else -difference


def check_timing(args, ports, report):
    """Every clocked port of each mode, at each corner; the STA sessions run side by side."""
    failures = 0
    summary = []
    constraints = {mode: Constraints(args.sdc[mode]) for mode in MODES}
    arcs = {mode: constraints[mode].ports(ports) for mode in MODES}
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(run_sta, *run, arcs[run[0]], args) for run in runs}
        results = {run: future.result() for run, future in futures.items()}
    for mode, corner in runs:
        liberty = Liberty(args.lib[(mode, corner)])
        reports = results[(mode, corner)]
        report.append(f"timing of {mode} at the {corner} corner: {args.lib[(mode, corner)]} against {args.spef[corner]}")
        report.append(f"  {'arc':28} {'kind':12} {'STA ns':>9} {'Liberty ns':>11} {'diff ps':>8}")
        worst = {"optimistic": (0.0, "none"), "pessimistic": (0.0, "none")}
        compared = 0
        untimed = set()
        failed = 0
        for name, port, clock, kind, edge, side in arc_names(arcs[mode]):
            report_json, exact = reports[name]
            timing_type = {("output", "max"): "rising_edge", ("output", "min"): "rising_edge",
                           ("input", "max"): "setup_rising", ("input", "min"): "hold_rising"}[(kind, side)]
            modelled = bool(liberty.timings(port, constraints[mode].clock_port[clock], timing_type))
            if exact is None and not modelled:
                untimed.add(port)
                continue
            if exact is None or not modelled:
                failed += 1
                where = "the model only" if modelled else "the routed netlist only"
                report.append(f"  {name:28} {LABELS[(kind, side)]:12} timed in {where} FAIL")
                continue
            sta_value, point = sta_figure(report_json, exact, name, port, clock, kind, side, constraints[mode])
            liberty_value = liberty_figure(liberty, port, clock, kind, edge, side, point, constraints[mode])
            difference = (liberty_value - sta_value) * 1000.0
            easier = optimism(kind, side, difference)
            verdict = "ok" if -args.pessimistic_ps <= easier <= args.optimistic_ps else "FAIL"
            if verdict != "ok":
                failed += 1
            compared += 1
            for direction, amount in (("optimistic", easier), ("pessimistic", -easier)):
                if amount > worst[direction][0]:
                    worst[direction] = (amount, f"{name} {LABELS[(kind, side)]}")
            report.append(f"  {name:28} {LABELS[(kind, side)]:12} {sta_value:9.4f} {liberty_value:11.4f} "
                          f"{difference:8.1f} {verdict}")
        if compared == 0:
            fail(f"no arc of {mode} at the {corner} corner could be compared")
        line = (f"{mode} at the {corner} corner: {compared} arcs of {len(arcs[mode])} ports, "
                f"largest optimistic {worst['optimistic'][0]:.1f} ps ({worst['optimistic'][1]}), "
                f"largest pessimistic {worst['pessimistic'][0]:.1f} ps ({worst['pessimistic'][1]}), {failed} failures")
        if untimed:
            line += f"; no path in the layout nor the model from {' '.join(sorted(untimed))}"
        report.append("  " + line)
        summary.append(line)
        failures += failed
    report.append(f"tolerance: {args.optimistic_ps} ps where the model is optimistic, "
                  f"{args.pessimistic_ps} ps where it is pessimistic")
    return failures, summary


# Parasitics

def spef_header(stream, path):
    """Header lines up to the first section after it, and the C_UNIT line's factor."""
    lines = []
    scale = None
    for raw in stream:
        lines.append(raw)
        text = raw.decode("ascii", "replace")
        match = re.match(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", text)
        if match:
            scale = float(match.group(1))
        if re.match(r"^\*(NAME_MAP|PORTS|D_NET)", text):
            break
    if scale is None:
        fail(f"SPEF {path}: no C_UNIT in PF in its header")
    return lines, scale


def check_parasitics(args, report):
    failures = 0
    try:
        with open(args.nominal_spef, "rb") as nominal:
            nominal_header, nominal_scale = spef_header(nominal, args.nominal_spef)
    except OSError as error:
        fail(f"SPEF {args.nominal_spef}: {error}")
    for corner in CORNERS:
        path = args.spef[corner]
        wanted = nominal_scale * args.cap_scale[corner]
        try:
            with open(args.nominal_spef, "rb") as nominal, open(path, "rb") as scaled:
                spef_header(nominal, args.nominal_spef)
                header, scale = spef_header(scaled, path)
                others = [line for line in header if not line.startswith(b"*C_UNIT")]
                nominal_others = [line for line in nominal_header if not line.startswith(b"*C_UNIT")]
                same = others == nominal_others
                while same:
                    first = nominal.read(1 << 24)
                    second = scaled.read(1 << 24)
                    if first != second:
                        same = False
                    if not first:
                        break
        except OSError as error:
            fail(f"SPEF {path}: {error}")
        verdict = "ok" if same and abs(scale - wanted) < 1e-9 else "FAIL"
        if verdict != "ok":
            failures += 1
        report.append(f"parasitics at the {corner} corner: {path}, capacitance unit {scale:g} pF "
                      f"(nominal {nominal_scale:g} times {args.cap_scale[corner]:g}), "
                      f"{'nets and resistance as extracted' if same else 'nets differ from the nominal extraction'} {verdict}")
    return failures


# LEF and DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"DEF {path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry) if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: [^()]*?)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if not place:
                fail(f"DEF {path}: pin {name} has a shape but no placement")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENT:
                fail(f"DEF {path}: pin {name} has orientation {orient}")
            for layer, x1, y1, x2, y2 in layers:
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(origin_x + x for x, _ in corners)
                ys = sorted(origin_y + y for _, y in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        if not direction or not shapes:
            fail(f"DEF {path}: pin {name} has no direction or shape")
        pins[name] = (direction.group(1), sorted(shapes), use.group(1) if use else "SIGNAL")
    if len(pins) != int(section.group(1)):
        fail(f"DEF {path}: {len(pins)} pins read of {section.group(1)}")
    return size, scale, pins


def lef_abstract(path, scale):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"LEF {path}: {error}")
    size = None
    pins = {}
    antenna = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, [], None]
            antenna[pin] = {}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin][2] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [round(float(value) * scale) for value in words[1:5]]
            shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                obstructions.append(shape)
            elif pin:
                pins[pin][1].append(shape)
            else:
                fail(f"LEF {path}:{number}: a RECT outside a pin or OBS")
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            antenna[pin][words[0]] = float(words[1])
    if size is None:
        fail(f"LEF {path}: no SIZE")
    return size, {name: (direction, sorted(shapes), use) for name, (direction, shapes, use) in pins.items()}, antenna, obstructions


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def check_abstract(args, report):
    failures = []
    clock_ports = set()
    for mode in MODES:
        clock_ports |= set(Constraints(args.sdc[mode]).clock_port.values())
    if clock_ports != CLOCK_PORTS:
        failures.append(f"the constraints clock {sorted(clock_ports)}, not {sorted(CLOCK_PORTS)}")
    def_size, scale, def_set = def_pins(args.def_file)
    lef_size, lef_set, antenna, obstructions = lef_abstract(args.lef, scale)
    if abs(def_size[0] - lef_size[0]) > 1e-6 or abs(def_size[1] - lef_size[1]) > 1e-6:
        failures.append(f"size {lef_size} in the LEF, {def_size} in the DEF")
    missing = sorted(set(def_set) - set(lef_set))
    extra = sorted(set(lef_set) - set(def_set))
    if missing:
        failures.append(f"{len(missing)} DEF pins not in the LEF, such as {missing[:3]}")
    if extra:
        failures.append(f"{len(extra)} LEF pins not in the DEF, such as {extra[:3]}")
    shapes = 0
    for name in sorted(set(def_set) & set(lef_set)):
        if def_set[name][0] != lef_set[name][0]:
            failures.append(f"{name} is {lef_set[name][0]} in the LEF, {def_set[name][0]} in the DEF")
        if def_set[name][1] != lef_set[name][1]:
            failures.append(f"{name} has shapes {lef_set[name][1][:2]} in the LEF, {def_set[name][1][:2]} in the DEF")
        use = "CLOCK" if name in clock_ports else def_set[name][2]
        if lef_set[name][2] != use:
            failures.append(f"{name} is USE {lef_set[name][2]} in the LEF, not USE {use}")
        shapes += len(def_set[name][1])
        direction = lef_set[name][0]
        if name in ("VDD", "VSS"):
            continue
        wanted = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(direction)
        if wanted is None or wanted not in antenna[name]:
            failures.append(f"{name} ({direction}) has no {wanted or 'antenna figure'}")
    covered = {shape[0] for shape in obstructions}
    for layer in LAYERS:
        if layer not in covered:
            failures.append(f"no obstruction on {layer}")
    pin_shapes = [shape for _, (_, shapes_of_pin, _) in lef_set.items() for shape in shapes_of_pin]
    for shape in obstructions:
        if any(overlaps(shape, pin_shape) for pin_shape in pin_shapes):
            failures.append(f"obstruction {shape} overlaps a pin shape")
            break
    uses = {}
    for name, pin in lef_set.items():
        uses[pin[2]] = uses.get(pin[2], 0) + 1
    report.append(f"abstract: size {lef_size[0]} x {lef_size[1]} um, {len(lef_set)} pins and {shapes} pin shapes "
                  f"against the DEF's {len(def_set)}, {len(obstructions)} obstructions on {len(covered)} layers")
    report.append("  pin use: " + ", ".join(f"{count} {use}" for use, count in sorted(uses.items(), key=str))
                  + f"; clock ports {' '.join(sorted(name for name in lef_set if lef_set[name][2] == 'CLOCK'))}")
    for failure in failures[:20]:
        report.append(f"  {failure} FAIL")
    ports = [name for name in def_set if def_set[name][2] not in ("POWER", "GROUND")]
    return len(failures), ports


def keyed(values, what, keys):
    """KEY=VALUE arguments, one for each of keys."""
    found = {}
    for value in values:
        key, _, item = value.partition("=")
        if ":" in key:
            key = tuple(key.split(":"))
        if key not in keys or not item:
            fail(f"--{what} takes one of {', '.join(':'.join(key) if isinstance(key, tuple) else key for key in keys)}"
                 f" with =VALUE, not {value}")
        if key in found:
            fail(f"--{what} is given twice for {value.partition('=')[0]}")
        found[key] = item
    if set(found) != set(keys):
        missing = [":".join(key) if isinstance(key, tuple) else key for key in keys if key not in found]
        fail(f"--{what} is missing for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", default=[], help="MODE:CORNER=Liberty")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF")
    parser.add_argument("--cap-scale", action="append", default=[], help="CORNER=factor on the nominal capacitance")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=constraints of the models")
    parser.add_argument("--nominal-spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--pessimistic-ps", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sta-script", default=os.path.join(os.path.dirname(__file__), "view_sta.tcl"))
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    report = []
    summary = []
    try:
        args.lib = keyed(args.lib, "lib", [(mode, corner) for mode in MODES for corner in CORNERS])
        args.spef = keyed(args.spef, "spef", CORNERS)
        args.sdc = keyed(args.sdc, "sdc", MODES)
        args.cap_scale = {corner: float(value) for corner, value in keyed(args.cap_scale, "cap-scale", CORNERS).items()}
        failures, ports = check_abstract(args, report)
        failures += check_parasitics(args, report)
        summary = list(report)
        start = len(report)
        timing_failures, timing_summary = check_timing(args, ports, report)
        failures += timing_failures
        summary += timing_summary + [line for line in report[start:] if line.endswith(" FAIL")] + report[-1:]
    except (CheckError, ValueError) as error:
        report.append(f"check_views: {error}")
        summary.append(report[-1])
        failures = None
    print("\n".join(summary))
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print(f"check_views: the whole table is in {args.report}")
    if failures is None:
        print("check_views: FAIL, the check could not run to the end")
        return 1
    print(f"check_views: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
