#!/usr/bin/env python3
"""Copy of the design's RTL with another fitter lane count, and optionally one fault."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = "rtl/gss_pkg.sv"
LANE_PATTERN = re.compile(r"(localparam\s+int\s+FIT_LANES\s*=\s*)(\d+)(\s*;)")

# Lane counts that the specification accepts (Size and lane count)
ACCEPTED_LANES = (2, 3, 4)

# Faults for the bad-input runs: file, text, replacement and what it does.
# Every text must occur exactly once in its file.
FAULTS = {
    "solve-slip-1": (
        "rtl/gss_fit_solver.sv",
        "7'd83: c.last_step = 1'b1;",
        "7'd84: c.last_step = 1'b1;",
        "the solve program between passes ends one step later",
    ),
    "solve-slip-7": (
        "rtl/gss_fit_solver.sv",
        "7'd83: c.last_step = 1'b1;",
        "7'd90: c.last_step = 1'b1;",
        "the solve program between passes ends seven steps later",
    ),
    "two-lane-sums": (
        "rtl/gss_fitter.sv",
        "for (int lane = 0; lane < FIT_LANES; lane++) begin\n      for (int slot = 0; slot < 5; slot++)",
        "for (int lane = 0; lane < 2; lane++) begin\n      for (int slot = 0; slot < 5; slot++)",
        "the row sums add lanes 0 and 1 only",
    ),
    "select-held-at-row-end": (
        "rtl/gss_fitter.sv",
        "    else if (sweeping)\n      sample_select_q <=",
        "    else if (sweeping && !sweep_last)\n      sample_select_q <=",
        "the sample select keeps its last step when a row's sweep ends",
    ),
    "level-argument-at-gain-store": (
        "rtl/gss_fit_solver.sv",
        "    else if (round_select_4[SHIFT_9])\n      level_argument_q <=",
        "    else if (round_select_4[SHIFT_8])\n      level_argument_q <=",
        "the level argument is copied at the gain store instead of the level store",
    ),
    "free-release-ungated": (
        "rtl/gss_detector.sv",
        "    assign group_touched = (release_linker_valid && release_linker_ptr[7:4] == 4'(g)) ||",
        "    assign group_touched = !(release_linker_valid && release_linker_ptr[7:4] == 4'(g)) ||",
        "a linker release into a group of the free map no longer opens the group's gate",
    ),
    "offset-from-current-banks": (
        "rtl/gss_merge.sv",
        "assign s3_offset = bank_offset_next[s3_bank];",
        "assign s3_offset = bank_offset[s3_bank];",
        "the stage-4 offset is read from the banks' current state, not their next state",
    ),
}


class CopyError(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()[:12]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise CopyError(f"{where}: the text to change occurs {count} times, not once")
    return text.replace(old, new)


def changed_lines(first, second):
    one = first.splitlines()
    two = second.splitlines()
    if len(one) != len(two):
        return None
    return [index + 1 for index, (a, b) in enumerate(zip(one, two)) if a != b]


def make_copy(lanes, out, fault=None, source=ROOT):
    """Writes out/rtl/, out/design.f and out/bench.f, and returns the lines of out/copy.txt.

    The RTL and design.json come from the tree at source, for example release
    files taken out of git. Other listed files keep their repository paths."""
    if lanes not in ACCEPTED_LANES:
        raise CopyError(f"FIT_LANES {lanes} is not one of {ACCEPTED_LANES}")
    if fault is not None and fault not in FAULTS:
        raise CopyError(f"no fault {fault}; known: {', '.join(sorted(FAULTS))}")

    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    if PACKAGE not in design["files"]:
        raise CopyError(f"design.json does not list {PACKAGE}")

    rtl_out = os.path.join(out, "rtl")
    if os.path.isdir(rtl_out):
        shutil.rmtree(rtl_out)
    os.makedirs(rtl_out)

    listed = []
    copies = {}
    for path in design["files"]:
        if not path.startswith("rtl/"):
            listed.append(path)
            continue
        copy = os.path.join(rtl_out, os.path.basename(path))
        if copy in copies.values():
            raise CopyError(f"two design files copy to {copy}")
        shutil.copyfile(os.path.join(source, path), copy)
        copies[path] = copy
        listed.append(copy)

    # the package: FIT_LANES only
    with open(os.path.join(source, PACKAGE)) as handle:
        original = handle.read()
    matches = LANE_PATTERN.findall(original)
    if len(matches) != 1:
        raise CopyError(f"{PACKAGE}: FIT_LANES is set {len(matches)} times, not once")
    package_lanes = int(matches[0][1])
    package = LANE_PATTERN.sub(lambda match: f"{match.group(1)}{lanes}{match.group(3)}", original)
    lines = changed_lines(original, package)
    if lines is None or len(lines) != (0 if lanes == package_lanes else 1):
        raise CopyError(f"{PACKAGE}: the copy differs in more than the FIT_LANES line")
    with open(copies[PACKAGE], "w") as handle:
        handle.write(package)

    report = [f"lanes {lanes} (package {package_lanes})"]
    if lines:
        report.append(f"{PACKAGE} line {lines[0]}: {package.splitlines()[lines[0] - 1].strip()}")

    if fault is not None:
        path, old, new, meaning = FAULTS[fault]
        with open(copies[path]) as handle:
            text = handle.read()
        with open(copies[path], "w") as handle:
            handle.write(replace_once(text, old, new, path))
        report.append(f"fault {fault} in {path}: {meaning}")

    # every other copy must equal its source
    for path, copy in copies.items():
        same = digest(os.path.join(source, path)) == digest(copy)
        expected_same = not (path == PACKAGE and lines) and not (fault and path == FAULTS[fault][0])
        if same != expected_same:
            raise CopyError(f"{copy} {'equals' if same else 'differs from'} {path}")
        if not same:
            report.append(f"{copy}: md5 {digest(copy)}")

    with open(os.path.join(out, "design.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in listed))
    with open(os.path.join(out, "bench.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in design["bench"]["files"]))
    with open(os.path.join(out, "copy.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in report))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()
    os.chdir(ROOT)
    try:
        report = make_copy(arguments.lanes, arguments.out, arguments.fault)
    except (CopyError, OSError, KeyError, ValueError) as error:
        sys.exit(f"lane_copy: {error}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
