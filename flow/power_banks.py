#!/usr/bin/env python3
"""Power of a routed layout by unit, by class and by register bank.

Reads a table of the power of each instance (sign-off's, from one of its run
folders, or the flow's estimate), the activity of each pin where sign-off
gives it, and the share of cycles each clock gate is open from
`make gate-duty`. Prints reStructuredText tables for the power analysis.
"""
import argparse
import collections
import re
import sys

# The register banks of the power analysis: name, registers, gates, enable
BANKS = [
    ("Linker clipped queue", r"u_linker\.u_clipped_queue\..*entries", r"u_linker\.u_clipped_queue\.",
     "push into the entry"),
    ("Linker unclipped queue", r"u_linker\.u_unclipped_queue\..*entries", r"u_linker\.u_unclipped_queue\.",
     "push into the entry"),
    ("Linker input queue", r"u_linker\.u_input_queue\..*entries", r"u_linker\.u_input_queue\.",
     "push into the entry"),
    ("Event output queue", r"u_event_out\.u_queue\..*entries", r"u_event_out\.u_queue\.",
     "push into the entry"),
    ("Linker slot entries", r"u_linker\.slot_entry", r"u_linker\.gen_slot",
     "descriptor read for the slot"),
    ("Linker held push", r"u_linker\.push_held", r"u_linker\.u_push_gate",
     "closed event pushed"),
    ("Register file written values", r"u_regs\.(pend_threshold|staged_gain|cal_enable|detect_enable|cfg_|fit_k|cal_floor|cal_turn)",
     r"u_regs\.u_write_gate", "synchronized register write"),
    ("Register file coefficients", r"u_regs\.(pend_gain|pend_offset)", r"u_regs\.u_coefficient_gate",
     "register write or regression update"),
    ("Detector free map", r"u_detector\.free_map", r"u_detector\.gen_free_group",
     "release or row write in the group of 16"),
    ("Fitter event", r"u_fitter\.event_q", r"u_fitter\.u_event_gate", "event accepted"),
    ("Fitter result", r"u_fitter\.result_q", r"u_fitter\.u_result_gate", "last pass solved"),
    ("Fitter release", r"u_fitter\.release_(pointers|count)_q", r"u_fitter\.u_release_gate",
     "result taken"),
    ("Merge coefficients", r"u_merge\d\.(active_threshold|active_gain|active_bank|bank_offset)",
     r"u_merge\d\.u_coefficient_gate", "track boundary"),
]

GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    print(f"power_banks: {message}", file=sys.stderr)
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def is_flop(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def is_clock_tree(instance, cell):
    return cell == GATE_CELL or re.match(r"(clkbuf_|clkload|gate_tree)", instance) is not None


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} has no instance table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            instances[fields[0]] = (fields[1], float(fields[-1]))
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_activity(path, clock_rate):
    """Share of cycles in which each flop's Q pin changes."""
    change = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
                change[register_name(name)] = float(match.group(2)) / clock_rate
    if not change:
        fail(f"{path} holds no Q pin activity")
    return change


def read_duty(path):
    duty = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "GATE":
                fail(f"unparsed line in {path}: {line.strip()}")
            name = re.sub(r"^[^.]+\.dut\.", "", fields[1])
            name = re.sub(r"\.u_duty$", "", name)
            duty[name] = int(fields[2]) / int(fields[3])
    if not duty:
        fail(f"{path} lists no gate")
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", help="sign-off run folder")
    parser.add_argument("--instances", help="power of each instance, in place of the run's")
    parser.add_argument("--activity", help="activity of each pin, in place of the run's")
    parser.add_argument("--duty", required=True, help="gate duty from make gate-duty")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--gate-mw", type=float, default=0.002, help="own power of one gate")
    parser.add_argument("--ungated", type=int, default=15, help="ungated register groups to list")
    args = parser.parse_args()

    if not args.run and not args.instances:
        fail("give --run or --instances")
    instances = read_instances(args.instances or f"{args.run}/power/instances.tsv")
    clock_rate = 1e9 / args.period_ns
    activity = args.activity or (f"{args.run}/activity/activity.tcl" if args.run else None)
    change = read_activity(activity, clock_rate) if activity else {}
    duty = read_duty(args.duty)

    # by unit and class
    classes = ("flip-flops", "clock tree", "SRAMs", "other logic")
    table = collections.defaultdict(lambda: dict.fromkeys(classes, 0.0))
    flops = 0
    for instance, (cell, power) in instances.items():
        if cell.startswith("RM_"):
            kind = "SRAMs"
        elif is_flop(cell):
            kind = "flip-flops"
            flops += 1
        elif is_clock_tree(instance, cell):
            kind = "clock tree"
        else:
            kind = "other logic"
        unit = instance.split(".")[0] if instance.startswith("u_") and "." in instance else "top level"
        if kind == "clock tree" and unit == "top level":
            unit = "clock tree"
        table[unit][kind] += power * 1e3
    total = sum(sum(row.values()) for row in table.values())
    tree = sum(row["clock tree"] for row in table.values())

    print(f"Total {total:.2f} mW, {flops} flip-flops, clock tree {tree:.2f} mW\n")
    print("=" * 16 + " " + " ".join(["=" * 11] * 5))
    print(f"{'Unit':16} " + " ".join(f"{name:>11}" for name in classes + ("total mW",)))
    print("=" * 16 + " " + " ".join(["=" * 11] * 5))
    for unit in sorted(table, key=lambda key: -sum(table[key].values())):
        row = table[unit]
        print(f"{unit:16} " + " ".join(f"{row[name]:11.2f}" for name in classes) + f" {sum(row.values()):11.2f}")
    sums = {name: sum(row[name] for row in table.values()) for name in classes}
    print(f"{'all':16} " + " ".join(f"{sums[name]:11.2f}" for name in classes) + f" {total:11.2f}")
    print("=" * 16 + " " + " ".join(["=" * 11] * 5) + "\n")

    # banks
    tree_per_sink = tree / flops
    flop_power = {register_name(name): (cell, power) for name, (cell, power) in instances.items() if is_flop(cell)}
    claimed = set()
    print("=" * 30 + " " + " ".join(["=" * 8] * 7))
    print(f"{'Bank':30} {'bits':>8} {'gates':>8} {'loads %':>8} {'changes':>8} {'flops mW':>8} {'tree mW':>8} {'saving':>8}")
    print("=" * 30 + " " + " ".join(["=" * 8] * 7))
    saving_total = 0.0
    for name, registers, gates, _enable in BANKS:
        members = [register for register in flop_power if re.match(registers, register)]
        if not members:
            fail(f"bank {name} matches no flip-flop")
        claimed.update(members)
        open_shares = [share for gate, share in duty.items() if re.match(gates, gate)]
        if not open_shares:
            fail(f"bank {name} matches no gate in {args.duty}")
        load = sum(open_shares) / len(open_shares)
        changes = sum(change.get(register, 0.0) for register in members) / len(members)
        power = sum(flop_power[register][1] for register in members) * 1e3
        tree_power = tree_per_sink * len(members)
        gated = sum(1 for instance, (cell, _power) in instances.items()
                    if cell == GATE_CELL and re.match(gates, instance))
        saving = (power + tree_power) * (1 - load) - args.gate_mw * len(open_shares)
        saving_total += saving
        print(f"{name:30} {len(members):8d} {gated:8d} {load * 100:8.2f} {changes * 100:8.2f} "
              f"{power:8.3f} {tree_power:8.3f} {saving:8.2f}")
    print(f"{'all':30} {len(claimed):8d} {'':8} {'':8} {'':8} {'':8} {'':8} {saving_total:8.2f}")
    print("=" * 30 + " " + " ".join(["=" * 8] * 7) + "\n")

    # largest register groups outside the banks
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, False])
    for register, (cell, power) in flop_power.items():
        if register in claimed:
            continue
        group = re.sub(r"\[\d+\]", "[]", register)
        entry = groups[group]
        entry[0] += 1
        entry[1] += power * 1e3
        entry[2] += change.get(register, 0.0)
    print("=" * 50 + " " + " ".join(["=" * 8] * 3))
    print(f"{'Register group outside the banks':50} {'bits':>8} {'mW':>8} {'changes':>8}")
    print("=" * 50 + " " + " ".join(["=" * 8] * 3))
    for group, (bits, power, changes, _) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.ungated]:
        print(f"{group:50} {bits:8d} {power:8.3f} {changes / bits * 100:8.2f}")
    print("=" * 50 + " " + " ".join(["=" * 8] * 3))


if __name__ == "__main__":
    main()
