#!/usr/bin/env python3
"""Power estimate report: totals by class and by unit from the timer's tables."""

import argparse
import collections
import re
import sys

CLASSES = [
    ("flip_flop", "flip-flops", "Sequential"),
    ("clock", "clock tree and clock gates", "Clock"),
    ("sram", "SRAMs", "Macro"),
    ("other", "other logic", "Combinational"),
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
TOP_LEVEL = "(top level)"


class ReportError(Exception):
    pass


def read_annotation(path):
    """Pin counts by the source of their activity, as report_activity_annotation writes them."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if not match:
                raise ReportError(f"{path}: unread line '{line.rstrip()}'")
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise ReportError(f"{path}: no count of unannotated pins")
    if sum(counts.values()) == 0:
        raise ReportError(f"{path}: no pins")
    return counts


def read_groups(path):
    """Internal, switching, leakage and total power of each group of report_power, in watts."""
    groups = {}
    number = r"(-?\d+(?:\.\d+)?(?:e[-+]\d+)?)"
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or re.fullmatch(r"-+", text):
                continue
            if text.startswith("Group ") or re.fullmatch(r"(Power\s+)+\(Watts\)", text):
                continue
            if re.fullmatch(r"(\d+(\.\d+)?%\s*)+", text):
                continue
            match = re.fullmatch(r"(\w+)" + r"\s+" + r"\s+".join([number] * 4) + r"(\s+\d+(\.\d+)?%)?", text)
            if not match:
                raise ReportError(f"{path}: unread line '{text}'")
            groups[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no group {', '.join(missing)}")
    return groups


def read_instances(path, classes):
    """Rows of the per-instance table: name, cell, class and four powers in watts."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not set(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]) <= set(header):
            raise ReportError(f"{path}: header '{' '.join(header)}' lacks a column")
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header) or (classes and fields.get("class") not in [name for name, _, _ in CLASSES]):
                raise ReportError(f"{path}:{number}: unread row '{line.rstrip()}'")
            try:
                powers = [float(fields[column]) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                raise ReportError(f"{path}:{number}: unread power in '{line.rstrip()}'") from None
            rows.append((fields["instance"], fields["cell"], fields.get("class"), powers))
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def unit(name):
    return name.split(".", 1)[0] if "." in name else TOP_LEVEL


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the estimate's folder")
    parser.add_argument("--database", required=True, help="the layout database, for the title")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--min-annotated", required=True, type=float, help="least share of annotated pins, in %%")
    parser.add_argument("--groups", help="the timer's group report (default DIR/groups.txt)")
    parser.add_argument("--reference", help="a per-instance table of the same layout to compare with, by class")
    arguments = parser.parse_args()
    folder = arguments.dir

    try:
        counts = read_annotation(f"{folder}/annotation.txt")
        groups = read_groups(arguments.groups or f"{folder}/groups.txt")
        rows = read_instances(f"{folder}/instances.tsv", classes=True)
        with open(f"{folder}/wires.txt") as handle:
            wires = handle.read().split()
        if len(wires) != 2 or wires[0] != "wires":
            raise ReportError(f"{folder}/wires.txt: unread")
        reference = read_instances(arguments.reference, classes=False) if arguments.reference else None
    except (OSError, ReportError) as error:
        sys.exit(f"power_report: {error}")

    lines = [f"Power estimate of {arguments.database} at {arguments.period_ns} ns, "
             f"typical corner, workload from reset release, wires from {wires[1].replace('_', ' ')}", ""]
    failures = []

    # Annotation
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    share = 100.0 * annotated / pins
    lines.append(f"Annotated pins: {annotated} of {pins} ({share:.2f} %, at least {arguments.min_annotated} % needed)")
    if share < arguments.min_annotated:
        failures.append(f"only {share:.2f} % of the pins have an activity of their own")

    # By class
    by_class = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _, _ in CLASSES}
    for _, _, name, powers in rows:
        entry = by_class[name]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += powers[index]
    total = [sum(entry[index] for entry in by_class.values()) for index in range(5)]
    lines += ["", f"Total: {milliwatts(total[4])} mW (internal {milliwatts(total[1])}, switching "
              f"{milliwatts(total[2])}, leakage {milliwatts(total[3])})", "", "By class (mW)", ""]
    class_rows = []
    for name, title, group in CLASSES:
        cells, internal, switching, leakage, power = by_class[name]
        if cells == 0:
            failures.append(f"no instance of the class {title}")
        class_rows.append([title, cells, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                           milliwatts(power), f"{100.0 * power / total[4]:.1f} %" if total[4] else "-"])
        # Each class must be the timer's group of the same cells, to the
        # three digits that its report gives
        timer = groups[group][3]
        if abs(power - timer) > max(0.01 * timer, 5e-5):
            failures.append(f"{title}: {milliwatts(power)} mW by instance, {milliwatts(timer)} mW in the group {group}")
    class_rows.append(["total", total[0], milliwatts(total[1]), milliwatts(total[2]), milliwatts(total[3]),
                       milliwatts(total[4]), "100.0 %"])
    lines += table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], class_rows)
    if abs(total[4] - groups["Total"][3]) > max(0.01 * groups["Total"][3], 5e-5):
        failures.append(f"total {milliwatts(total[4])} mW by instance, {milliwatts(groups['Total'][3])} mW by the timer")

    # By unit
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, _, kind, powers in rows:
        by_unit[unit(name)][kind] += powers[3]
        by_unit[unit(name)]["cells"] += 1
    unit_rows = []
    for name in sorted(by_unit, key=lambda key: -sum(by_unit[key][kind] for kind, _, _ in CLASSES)):
        entry = by_unit[name]
        power = sum(entry[kind] for kind, _, _ in CLASSES)
        unit_rows.append([name, entry["cells"]] + [milliwatts(entry[kind]) for kind, _, _ in CLASSES]
                         + [milliwatts(power)])
    lines += ["", "By unit (mW), each name's part before the first dot; clock tree buffers, port buffers and "
              "spare cells are top level", ""]
    lines += table(["Unit", "Cells", "Flip-flops", "Clock", "SRAMs", "Other", "Total"], unit_rows)

    # Against a reference table
    if reference is not None:
        classes = {name: kind for name, _, kind, _ in rows}
        compared = collections.defaultdict(lambda: [0.0, 0])
        for name, _, _, powers in reference:
            kind = classes.get(name, "missing")
            compared[kind][0] += powers[3]
            compared[kind][1] += 1
        reference_total = sum(entry[0] for entry in compared.values())
        lines += ["", f"Against {arguments.reference} (mW), its instances taken in this estimate's classes", ""]
        compare_rows = []
        for name, title, _ in CLASSES:
            estimate = by_class[name][4]
            other = compared[name][0]
            compare_rows.append([title, milliwatts(estimate), milliwatts(other), milliwatts(estimate - other),
                                 f"{100.0 * (estimate - other) / other:+.1f} %" if other else "-"])
        compare_rows.append([f"not in this layout ({compared['missing'][1]} cells)", "-",
                             milliwatts(compared["missing"][0]), "-", "-"])
        compare_rows.append(["total", milliwatts(total[4]), milliwatts(reference_total),
                             milliwatts(total[4] - reference_total),
                             f"{100.0 * (total[4] - reference_total) / reference_total:+.1f} %"])
        lines += table(["Class", "Estimate", "Reference", "Difference", "Relative"], compare_rows)

    lines.append("")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append("PASS: every section written")
    with open(f"{folder}/report.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{folder}/figures.txt", "w") as handle:
        handle.write(f"power_mw {total[4] * 1e3:.2f}\n")
        for name, _, _ in CLASSES:
            handle.write(f"{name}_mw {by_class[name][4] * 1e3:.2f}\n")
        handle.write(f"annotated_pins_pct {share:.2f}\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"power_report: {len(failures)} failures, see {folder}/report.txt")


if __name__ == "__main__":
    main()
