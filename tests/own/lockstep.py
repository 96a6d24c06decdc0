#!/usr/bin/env python3
"""Every output port of icicle_gss on the working RTL against a release, cycle by cycle, in every bench run."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

from lane_copy import LANE_PATTERN, PACKAGE, ROOT, CopyError, make_copy
from lanes import SOURCES, Run, read_design, simulate
from rtl_edits import EDITS, EditError, apply_edit
from schedule import bench_note, changed_files, describe_candidate, take_release

RELEASE = "e85432f"
MONITOR = "tests/own/gss_port_monitor.sv"
TOP = "rtl/icicle_gss.sv"
CASES = "tests/cases"
SIDES = ("reference", "candidate")

HEADER = re.compile(r"ports( \w+)+$")
TRAILER = re.compile(r"end core (\d+) apb (\d+) lines (\d+)$")
LINE = re.compile(r"(core|apb) (\d+) (\d+\.\d+) (rst_n=\S+(?: \w+=\S+)+)$")
OUTPUT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", re.MULTILINE)


def output_ports(tree):
    """Output ports of icicle_gss in tree/rtl/icicle_gss.sv, from its port list."""
    with open(os.path.join(tree, TOP)) as handle:
        text = handle.read()
    header = re.search(r"module\s+icicle_gss\b.*?\);", text, re.DOTALL)
    if not header:
        raise CopyError(f"no module icicle_gss in {tree}/{TOP}")
    return OUTPUT.findall(header.group(0))


def package_lanes(tree):
    with open(os.path.join(tree, PACKAGE)) as handle:
        found = LANE_PATTERN.findall(handle.read())
    if len(found) != 1:
        raise CopyError(f"{tree}/{PACKAGE} sets FIT_LANES {len(found)} times, not once")
    return int(found[0][1])


class Record:
    """The port monitor's file of one simulation."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.ports = []
        self.problem = None
        self.ends = None

    def read(self, expected_ports):
        try:
            with open(self.path, errors="replace") as handle:
                self.lines = [line.rstrip("\n") for line in handle]
        except OSError:
            self.problem = "no port record"
            return
        if not self.lines or not HEADER.match(self.lines[0]):
            self.problem = "no header line" if not self.lines else f"unparsed header {self.lines[0][:60]!r}"
            return
        self.ports = self.lines[0].split()[1:]
        missing = sorted(set(expected_ports) - set(self.ports))
        if missing:
            self.problem = f"the monitor does not record the outputs {', '.join(missing)}"
            return
        trailer = TRAILER.match(self.lines[-1])
        if len(self.lines) < 3 or not trailer:
            self.problem = "no end line, the run was cut short"
            return
        body = self.lines[1:-1]
        if int(trailer.group(3)) != len(body):
            self.problem = f"the end line counts {trailer.group(3)} lines, the file holds {len(body)}"
            return
        last = {"core": -1, "apb": -1}
        for number, line in enumerate(body, start=2):
            match = LINE.match(line)
            if not match or int(match.group(2)) <= last[match.group(1)]:
                self.problem = f"unparsed line {number}: {line[:60]!r}"
                return
            last[match.group(1)] = int(match.group(2))
        self.ends = {"core": int(trailer.group(1)), "apb": int(trailer.group(2))}

    def state_at(self, clock, cycle):
        """Fields of a clock's sample at a cycle: its last line at or before that cycle."""
        found = None
        for line in self.lines[1:-1]:
            words = line.split()
            if words[0] != clock:
                continue
            if int(words[1]) > cycle:
                break
            found = words
        if found is None:
            return {}
        return dict(word.split("=", 1) for word in found[3:])


class Pair:
    def __init__(self, period, name, plusargs, out):
        self.period = period
        self.name = name
        self.runs = {}
        self.records = {}
        self.folders = {}
        for side in SIDES:
            self.folders[side] = os.path.join(out, side, f"{period:g}")
            record = os.path.join(self.folders[side], "logs", name + ".ports")
            self.runs[side] = Run(0, name, plusargs + [f"+port_log={record}"])
            self.records[side] = Record(record)
        self.verdict = "not run"
        self.reason = ""
        self.difference = []


def bench_verdicts(pair):
    words = []
    for side in SIDES:
        run = pair.runs[side]
        words.append(f"{side} bench {run.verdict}" + (f" ({run.reason})" if run.reason else ""))
    return ", ".join(words)


def compare(pair, expected_ports):
    """Compares the two records even where a bench failed, since a failing run still writes its record."""
    for side in SIDES:
        record = pair.records[side]
        record.read(expected_ports)
        if record.problem:
            pair.verdict = "FAIL"
            pair.reason = f"{side}: {record.problem}; {bench_verdicts(pair)}"
            return

    reference = pair.records["reference"].lines
    candidate = pair.records["candidate"].lines
    for index in range(1, max(len(reference), len(candidate))):
        first = reference[index] if index < len(reference) else "(none)"
        second = candidate[index] if index < len(candidate) else "(none)"
        if first != second:
            break
    else:
        if any(pair.runs[side].verdict != "PASS" for side in SIDES):
            pair.verdict = "FAIL"
            pair.reason = f"equal ports, {bench_verdicts(pair)}"
            return
        pair.verdict = "same"
        return

    # The earlier of the two lines is the first sample at which they disagree
    matches = [LINE.match(line) for line in (first, second)]
    timed = [(float(match.group(3)), match.group(1), int(match.group(2))) for match in matches if match]
    pair.verdict = "DIFFERS"
    if not timed:
        pair.reason = f"the records end differently at line {index + 1}"
        pair.difference = [f"period {pair.period} ns, run {pair.name}, line {index + 1}",
                           f"  reference: {first[:200]}", f"  candidate: {second[:200]}"]
        return
    at_time, clock, cycle = min(timed)
    states = [pair.records[side].state_at(clock, cycle) for side in SIDES]
    fields = [field for field in states[0] if states[0].get(field) != states[1].get(field)]
    pair.reason = f"first at {clock} cycle {cycle} ({at_time:.3f} ns): {', '.join(fields) or 'record end'}"
    pair.difference = [f"period {pair.period} ns, run {pair.name}, {clock} cycle {cycle} at {at_time:.3f} ns",
                       f"  {bench_verdicts(pair)}"]
    for field in fields:
        pair.difference.append(f"  {field}: reference {states[0].get(field, '(none)')}, "
                               f"candidate {states[1].get(field, '(none)')}")
    if not fields:
        pair.difference += [f"  reference: {first[:200]}", f"  candidate: {second[:200]}"]


def prepare(arguments, design, release_tree):
    """Copies of both RTL trees with the monitor in their source lists."""
    sim_lists = {}
    expected_ports = {}
    for side in SIDES:
        side_out = os.path.join(arguments.out, side)
        source = release_tree if side == "reference" else ROOT
        report = make_copy(package_lanes(source), side_out, source=source)
        print("\n".join(f"{side}: {line}" for line in report))
        if side == "candidate" and arguments.edit:
            report = apply_edit(arguments.edit, side_out)
            print("\n".join(f"{side}: {line}" for line in report))
        expected_ports[side] = output_ports(side_out)
        with open(os.path.join(side_out, "bench.f")) as handle:
            bench = [line.strip() for line in handle if line.strip()]
        sim_lists[side] = os.path.join(side_out, "sim.f")
        subprocess.run([SOURCES, sim_lists[side], os.path.join(side_out, "design.f"), MONITOR] + bench,
                       check=True, stdout=subprocess.DEVNULL)
    if expected_ports["reference"] != expected_ports["candidate"]:
        raise CopyError(f"the output ports differ: reference {' '.join(expected_ports['reference'])}, "
                        f"candidate {' '.join(expected_ports['candidate'])}")
    print(f"outputs compared: {' '.join(expected_ports['reference'])}")
    return sim_lists, expected_ports["reference"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default=RELEASE, help="commit of the reference RTL")
    parser.add_argument("--periods", type=float, nargs="+", default=[7.142], help="clk periods in ns")
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs by name; all of them when none")
    parser.add_argument("--edit", choices=sorted(EDITS), help="an edit of tests/own/rtl_edits.py in the candidate")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every run ended on both copies and some port record differs")
    parser.add_argument("--seconds", type=float, default=120)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="simulator threads of each run")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    start = time.monotonic()
    try:
        design = read_design()
        unknown = set(arguments.runs) - {name for name, _ in design["runs"]}
        if unknown:
            raise CopyError(f"no bench run {', '.join(sorted(unknown))}")
        os.makedirs(arguments.out, exist_ok=True)
        for side in SIDES:
            if os.path.isdir(os.path.join(arguments.out, side)):
                shutil.rmtree(os.path.join(arguments.out, side))
        release_tree, commit = take_release(arguments.release, arguments.out)
        print(f"reference: rtl/ of {commit}")
        print(describe_candidate(None) + (f", edit {arguments.edit}" if arguments.edit else ""))
        print(changed_files(release_tree))
        print(bench_note(arguments.release))
        sim_lists, ports = prepare(arguments, design, release_tree)
    except (CopyError, EditError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"lockstep: {error}")

    pairs = []
    jobs = []
    for period in arguments.periods:
        grade_design = dict(design, period_ns=period)
        for name, plusargs in design["runs"]:
            if arguments.runs and name not in arguments.runs:
                continue
            pair = Pair(period, name, plusargs, arguments.out)
            pairs.append(pair)
            for side in SIDES:
                jobs.append((pair.runs[side], grade_design, pair.folders[side], sim_lists[side]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda job: simulate(job[0], job[1], job[2], job[3], CASES, arguments.seconds,
                                             arguments.threads), jobs))
    for pair in pairs:
        compare(pair, ports)

    rows = ["period_ns\trun\tverdict\tcore_cycles\tapb_cycles\treference_lines\tcandidate_lines"
            "\treference_bench\tcandidate_bench\treference_wall_s\tcandidate_wall_s\tnote"]
    print(f"\n{'period':<8}{'run':<16}{'verdict':<9}{'core':>8}{'apb':>7}{'lines':>15}{'bench':>11}"
          f"{'wall (s)':>12}  note")
    for pair in pairs:
        ends = pair.records["reference"].ends or {}
        counts = [str(len(pair.records[side].lines) - 2) if pair.records[side].ends else "" for side in SIDES]
        benches = [pair.runs[side].verdict for side in SIDES]
        walls = [f"{pair.runs[side].wall:.2f}" if pair.runs[side].wall is not None else "" for side in SIDES]
        lines = "/".join(counts) if any(counts) else ""
        print(f"{pair.period:<8g}{pair.name:<16}{pair.verdict:<9}{ends.get('core', ''):>8}{ends.get('apb', ''):>7}"
              f"{lines:>15}{'/'.join(benches):>11}{'/'.join(walls):>12}  {pair.reason}")
        rows.append("\t".join([f"{pair.period:g}", pair.name, pair.verdict, str(ends.get("core", "")),
                               str(ends.get("apb", ""))] + counts + benches + walls + [pair.reason]))
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    differing = [pair for pair in pairs if pair.verdict == "DIFFERS"]
    failed = [pair for pair in pairs if pair.verdict == "FAIL"]
    same = [pair for pair in pairs if pair.verdict == "same"]
    for pair in differing:
        print("\ndifference: " + "\n".join(pair.difference))
    total = time.monotonic() - start
    print(f"\nlockstep: {len(same)} of {len(pairs)} runs equal at every port, {len(differing)} differ, "
          f"{len(failed)} failed, {len(jobs)} simulations, {total:.1f} s")
    if differing:
        print("lockstep: first difference, " + differing[0].difference[0])

    if arguments.expect_difference:
        if failed or not differing:
            sys.exit("lockstep: the bad input was not shown to differ with every run ended")
        passed = sum(pair.runs["candidate"].verdict == "PASS" for pair in differing)
        print(f"lockstep: {len(differing)} runs differ on the bad input, as they must "
              f"({passed} of them with the candidate's bench passing)")
        return
    if failed or differing or len(same) != len(pairs) or not pairs:
        sys.exit("lockstep: FAIL")
    print("lockstep: PASS")


if __name__ == "__main__":
    main()
