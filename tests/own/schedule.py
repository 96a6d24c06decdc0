#!/usr/bin/env python3
"""The fitter's cycle record on the working RTL against a release, run by run and lane count by lane count."""

import argparse
import concurrent.futures
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time

from lane_copy import ROOT, CopyError, make_copy
from lanes import RUN_CASES, SOURCES, Run, generate_cases, read_design, simulate

RELEASE = "8ddd2c3"
MONITOR = "tests/own/gss_schedule_monitor.sv"
SIDES = ("reference", "candidate")

HEADER = re.compile(r"lanes (\d+) instance \S+$")
TRAILER = re.compile(r"end (\d+) cycles (\d+) lines$")
LINE = re.compile(r"(\d+) (rst_n=\S+(?: \w+=\S+)+)$")


class Record:
    """The monitor's file of one simulation."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.cycles = []
        self.problem = None
        self.end = None

    def read(self, lanes):
        try:
            with open(self.path, errors="replace") as handle:
                self.lines = [line.rstrip("\n") for line in handle]
        except OSError:
            self.problem = "no cycle record"
            return
        if not self.lines:
            self.problem = "empty cycle record"
            return
        header = HEADER.match(self.lines[0])
        if not header:
            self.problem = f"unparsed header {self.lines[0][:60]!r}"
            return
        if int(header.group(1)) != lanes:
            self.problem = f"the copy runs {header.group(1)} lanes"
            return
        trailer = TRAILER.match(self.lines[-1])
        if len(self.lines) < 2 or not trailer:
            self.problem = "no end line, the run was cut short"
            return
        body = self.lines[1:-1]
        if not body:
            self.problem = "no cycle lines"
            return
        if int(trailer.group(2)) != len(body):
            self.problem = f"the end line counts {trailer.group(2)} lines, the file holds {len(body)}"
            return
        last = -1
        for number, line in enumerate(body, start=2):
            match = LINE.match(line)
            if not match or int(match.group(1)) <= last:
                self.problem = f"unparsed line {number}: {line[:60]!r}"
                return
            last = int(match.group(1))
            self.cycles.append(last)
        self.end = int(trailer.group(1))

    def state_at(self, cycle):
        """Fields in force at a cycle: those of the last line at or before it."""
        index = None
        for position, line_cycle in enumerate(self.cycles):
            if line_cycle > cycle:
                break
            index = position
        if index is None:
            return {}
        return dict(word.split("=", 1) for word in self.lines[index + 1].split()[1:])


class Pair:
    def __init__(self, lanes, name, plusargs, out):
        self.lanes = lanes
        self.name = name
        self.runs = {}
        self.records = {}
        for side in SIDES:
            record = os.path.join(out, side, "logs", name + ".cycles")
            self.runs[side] = Run(lanes, name, plusargs + [f"+schedule_log={record}"])
            self.records[side] = Record(record)
        self.verdict = "not run"
        self.reason = ""
        self.difference = []


def apply_release_patch(tree, patch):
    """Applies COMMIT:PATH, a patch kept in git, to the release's RTL; a reversed or failed patch stops."""
    commit, _, path = patch.partition(":")
    text = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    if text.returncode != 0 or not path:
        raise CopyError(f"no patch {patch}: {text.stderr.decode(errors='replace').strip()}")
    # --forward refuses a patch that is already applied, which --batch would reverse
    result = subprocess.run(["patch", "--forward", "--batch", "-s", "-p1", "-d", tree], input=text.stdout,
                            capture_output=True)
    if result.returncode != 0:
        output = (result.stdout + result.stderr).decode(errors="replace").strip()
        raise CopyError(f"patch {patch} does not apply to the release: {output}")


def take_release(commit, out):
    """Release RTL and design.json from git into out/release; returns the full commit hash."""
    tree = os.path.join(out, "release")
    if os.path.isdir(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    full = subprocess.run(["git", "rev-parse", "--verify", commit + "^{commit}"],
                          capture_output=True, text=True)
    if full.returncode != 0:
        raise CopyError(f"no commit {commit}: {full.stderr.strip()}")
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "rtl", "design.json"],
                             capture_output=True)
    if archive.returncode != 0:
        raise CopyError(f"git archive {commit} failed: {archive.stderr.decode(errors='replace').strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as handle:
        handle.extractall(tree, filter="data")
    return tree, full.stdout.strip()


def describe_candidate(fault):
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], capture_output=True, text=True,
                           check=True)
    state = "with uncommitted changes" if dirty.stdout.strip() else "clean"
    text = f"candidate: rtl/ of the working tree at {head.stdout.strip()[:12]} ({state})"
    return text + (f", fault {fault}" if fault else "")


def changed_files(release_tree):
    with open(os.path.join(release_tree, "design.json")) as handle:
        files = json.load(handle)["files"]
    changed = []
    for path in files:
        if not path.startswith("rtl/"):
            continue
        with open(os.path.join(release_tree, path), "rb") as first, open(path, "rb") as second:
            if first.read() != second.read():
                changed.append(os.path.basename(path))
    return "RTL files that differ from the release: " + (", ".join(changed) or "none")


def bench_note(commit):
    held = subprocess.run(["git", "diff", "--quiet", commit, "--", "tb"])
    if held.returncode == 0:
        return f"the testbench in tb/ equals that of {commit}"
    return f"the testbench in tb/ differs from that of {commit}; both copies run the working one"


def prepare(lanes, arguments, design, release_tree):
    out = os.path.join(arguments.out, str(lanes))
    os.makedirs(out, exist_ok=True)
    print(f"== {lanes} lanes")

    sim_lists = {}
    for side in SIDES:
        side_out = os.path.join(out, side)
        if os.path.isdir(os.path.join(side_out, "logs")):
            shutil.rmtree(os.path.join(side_out, "logs"))
        if side == "reference":
            report = make_copy(lanes, side_out, source=release_tree)
        else:
            report = make_copy(lanes, side_out, arguments.fault)
        print("\n".join(f"   {side}: {line}" for line in report))
        with open(os.path.join(side_out, "bench.f")) as handle:
            bench = [line.strip() for line in handle if line.strip()]
        sim_lists[side] = os.path.join(side_out, "sim.f")
        subprocess.run([SOURCES, sim_lists[side], os.path.join(side_out, "design.f"), MONITOR] + bench,
                       check=True, stdout=subprocess.DEVNULL)

    cases, refused = generate_cases(lanes, out)
    for name, words in refused.items():
        print(f"   the case generator refused {name}: {words}")

    left_out = set()
    for item in arguments.leave_out:
        count, _, names = item.partition(":")
        if int(count) == lanes:
            left_out.update(names.split(","))

    pairs = []
    jobs = []
    for name, plusargs in design["runs"]:
        if arguments.runs and name not in arguments.runs:
            continue
        pair = Pair(lanes, name, plusargs, out)
        pairs.append(pair)
        case = RUN_CASES.get(name)
        if name in left_out:
            pair.verdict = "left out"
            pair.reason = f"refused: {refused[case]}" if case in refused else "left out by the caller"
        elif case in refused:
            pair.verdict = "FAIL"
            pair.reason = f"the case generator refused {case}"
        else:
            for side in SIDES:
                jobs.append((pair.runs[side], os.path.join(out, side), sim_lists[side], cases))
    return pairs, jobs


def compare(pair):
    for side in SIDES:
        run = pair.runs[side]
        if run.verdict != "PASS":
            pair.verdict = "FAIL"
            pair.reason = f"{side} bench verdict {run.verdict}" + (f" ({run.reason})" if run.reason else "")
            return
    for side in SIDES:
        record = pair.records[side]
        record.read(pair.lanes)
        if record.problem:
            pair.verdict = "FAIL"
            pair.reason = f"{side}: {record.problem}"
            return

    reference = pair.records["reference"].lines
    candidate = pair.records["candidate"].lines
    for index in range(max(len(reference), len(candidate))):
        first = reference[index] if index < len(reference) else "(none)"
        second = candidate[index] if index < len(candidate) else "(none)"
        if first != second:
            break
    else:
        pair.verdict = "same"
        return

    # The earlier of the two line cycles is the first cycle at which they disagree
    cycles = [int(line.split()[0]) if line.split()[0].isdigit() else None for line in (first, second)]
    known = [cycle for cycle in cycles if cycle is not None]
    cycle = min(known) if known else None
    pair.verdict = "DIFFERS"
    pair.reason = f"first at cycle {cycle}" if cycle is not None else f"first at line {index + 1}"
    pair.difference = [f"lanes {pair.lanes}, run {pair.name}, line {index + 1}, cycle {cycle}",
                       f"  reference: {first}",
                       f"  candidate: {second}"]
    if cycle is not None:
        states = [pair.records[side].state_at(cycle) for side in SIDES]
        fields = [field for field in states[0] if states[0].get(field) != states[1].get(field)]
        if fields:
            pair.difference.append(f"  at cycle {cycle} the two differ in {', '.join(fields)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default=RELEASE, help="commit of the reference RTL")
    parser.add_argument("--release-patch", action="append", default=[], metavar="COMMIT:PATH",
                        help="a patch from git applied to the reference RTL, such as a register-map change "
                             "that the working testbench expects")
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs by name; all of them when none")
    parser.add_argument("--leave-out", action="append", default=[], metavar="LANES:RUN,RUN",
                        help="runs not made at that lane count, reported as left out")
    parser.add_argument("--fault", help="a fault of tests/own/lane_copy.py in the candidate copy")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every run ran and passed its bench and some cycle record differs")
    parser.add_argument("--seconds", type=float, default=60)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1, help="simulator threads of each run")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    start = time.monotonic()
    try:
        design = read_design()
        named = set(arguments.runs)
        for item in arguments.leave_out:
            named.update(item.partition(":")[2].split(","))
        unknown = named - {name for name, _ in design["runs"]}
        if unknown:
            raise CopyError(f"no bench run {', '.join(sorted(unknown))}")
        os.makedirs(arguments.out, exist_ok=True)
        release_tree, commit = take_release(arguments.release, arguments.out)
        for patch in arguments.release_patch:
            apply_release_patch(release_tree, patch)
        print(f"reference: rtl/ of {commit}" + "".join(f", with {patch}" for patch in arguments.release_patch))
        print(describe_candidate(arguments.fault))
        print(changed_files(release_tree))
        print(bench_note(arguments.release))
        pairs = []
        jobs = []
        for lanes in arguments.lanes:
            lane_pairs, lane_jobs = prepare(lanes, arguments, design, release_tree)
            pairs += lane_pairs
            jobs += lane_jobs
    except (CopyError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"schedule: {error}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda job: simulate(job[0], design, job[1], job[2], job[3], arguments.seconds,
                                             arguments.threads), jobs))
    for pair in pairs:
        if pair.verdict == "not run":
            compare(pair)

    rows = ["lanes\trun\tverdict\tcycles\treference_lines\tcandidate_lines\treference_wall_s\tcandidate_wall_s\tnote"]
    print(f"\n{'lanes':<6}{'run':<16}{'verdict':<10}{'cycles':>8}{'lines':>14}{'wall (s)':>13}  note")
    for pair in pairs:
        counts = [str(len(pair.records[side].cycles)) if pair.records[side].cycles else "" for side in SIDES]
        walls = [f"{pair.runs[side].wall:.2f}" if pair.runs[side].wall is not None else "" for side in SIDES]
        end = pair.records["reference"].end
        lines = "/".join(counts) if any(counts) else ""
        wall = "/".join(walls) if any(walls) else ""
        print(f"{pair.lanes:<6}{pair.name:<16}{pair.verdict:<10}{'' if end is None else end:>8}"
              f"{lines:>14}{wall:>13}  {pair.reason}")
        rows.append("\t".join([str(pair.lanes), pair.name, pair.verdict, "" if end is None else str(end)]
                              + counts + walls + [pair.reason]))
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    differing = [pair for pair in pairs if pair.verdict == "DIFFERS"]
    failed = [pair for pair in pairs if pair.verdict == "FAIL"]
    left = [pair for pair in pairs if pair.verdict == "left out"]
    same = [pair for pair in pairs if pair.verdict == "same"]
    for pair in differing:
        print("\ndifference: " + "\n".join(pair.difference))
    total = time.monotonic() - start
    print(f"\nschedule: {len(same)} of {len(pairs) - len(left)} runs equal, {len(differing)} differ, "
          f"{len(failed)} failed, {len(left)} left out, {len(jobs)} simulations, {total:.1f} s")
    if differing:
        print("schedule: first difference, " + differing[0].difference[0])

    if arguments.expect_difference:
        if failed or not differing:
            sys.exit("schedule: the bad input was not shown to differ with every run passing its bench")
        print(f"schedule: {len(differing)} runs differ on the bad input while every bench passed, as they must")
        return
    if failed or differing or not same:
        sys.exit("schedule: FAIL")
    print("schedule: PASS")


if __name__ == "__main__":
    main()
