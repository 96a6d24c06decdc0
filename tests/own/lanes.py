#!/usr/bin/env python3
"""The testbench against the reference model at other fitter lane counts, from a copy of the RTL."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

from lane_copy import ROOT, CopyError, make_copy

SIMULATE = "tools/own_sim.sh"
SOURCES = "tests/own/sources.sh"
GENERATOR = "model/gen_cases.py"
COMMITTED_CASES = "tests/cases"

# The case that each run reads. Runs not named here build their own scenes.
RUN_CASES = {
    "workload": "workload",
    "merge": "merge",
    "regression": "regression",
    "link": "link",
    "config": "config",
    "fit_worst": "fit_worst",
    "fit_wide": "fit_wide",
    "backpressure": "workload",
    "core_reset": "fit_worst",
}

# The workload's layout is chosen for the lane count, so it is the one case
# whose stimulus and results may differ between lane counts.
LAYOUT_CASES = {"workload"}

# meta.hex words that may differ: the lane count and the drain cycles, and in
# the expected CAPABILITY its lane field [3:0] alone
META_LANES = 9
META_FREE = {META_LANES, 10}
META_CAPABILITY = 12

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def time_in_seconds(text):
    match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not match:
        raise ValueError(f"unreadable time {text!r}")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


class Run:
    def __init__(self, lanes, name, plusargs):
        self.lanes = lanes
        self.name = name
        self.plusargs = plusargs
        self.verdict = "not run"
        self.reason = ""
        self.failed_checks = []
        self.fit_cycles_max = None
        self.schedule = None
        self.figures = {}
        self.cycles = None
        self.wall = None
        self.log = None
        self.ended = False

    @property
    def passed(self):
        return self.verdict == "PASS"


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        names = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise ValueError(f"bench entry {entry!r} names no single run")
        runs.append((names[0], words))
    return {
        "top": bench["top"],
        "timescale": bench["timescale"],
        "runs": runs,
        "period_ns": float(design["clocks"][0]["period_ns"]),
    }


def generate_cases(lanes, out):
    """Cases for the lane count; returns the cases that the generator refused, with its words."""
    cases = os.path.join(out, "cases")
    log = os.path.join(out, "cases.log")
    # A case left from an earlier run must not stand in for one refused now
    if os.path.isdir(cases):
        shutil.rmtree(cases)
    result = subprocess.run([sys.executable, "-B", GENERATOR, "--lanes", str(lanes), "--output", cases],
                            capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    refused = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+)\s+FAILED: (.*)", line)
        if match:
            refused[match.group(1)] = match.group(2)
    if result.returncode != 0 and not refused:
        raise CopyError(f"the case generator exited with {result.returncode} (log {log})")
    return cases, refused


def read_words(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def compare_cases(cases, lanes):
    """Each generated case against the committed one: the same stimulus and results."""
    notes = []
    problems = []
    for name in sorted(os.listdir(COMMITTED_CASES)):
        committed = os.path.join(COMMITTED_CASES, name)
        generated = os.path.join(cases, name)
        if not os.path.isdir(committed) or name in LAYOUT_CASES or not os.path.isdir(generated):
            continue
        found = len(problems)
        for file_name in sorted(os.listdir(committed)):
            first = read_words(os.path.join(committed, file_name))
            second_path = os.path.join(generated, file_name)
            if not os.path.exists(second_path):
                problems.append(f"{name}/{file_name} was not generated")
                continue
            second = read_words(second_path)
            if file_name != "meta.hex":
                if first != second:
                    problems.append(f"{name}/{file_name} differs from the committed case")
                continue
            if len(first) != len(second):
                problems.append(f"{name}/meta.hex has {len(second)} words, the committed one {len(first)}")
                continue
            for index, (a, b) in enumerate(zip(first, second)):
                if index == META_CAPABILITY:
                    if int(a, 16) & ~0xF != int(b, 16) & ~0xF or int(b, 16) & 0xF != lanes:
                        problems.append(f"{name}/meta.hex CAPABILITY {b} is not the committed {a} with {lanes} lanes")
                    continue
                if a != b and index not in META_FREE:
                    problems.append(f"{name}/meta.hex word {index} is {b}, the committed one {a}")
                elif a != b and index != META_LANES:
                    notes.append(f"{name}/meta.hex word {index} is {b}, the committed one {a}")
            if int(second[META_LANES], 16) != lanes:
                problems.append(f"{name}/meta.hex gives {int(second[META_LANES], 16)} lanes")
        if len(problems) == found:
            notes.append(f"{name}: stimulus and expected results equal the committed case")
    return notes, problems


def read_log(run, log, expected_name):
    """Fills the run from its log; the bench's last line is its verdict."""
    try:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError:
        run.verdict = "no log"
        return
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    last = [line for line in lines if line.strip()][-1:] or [""]
    names = [line for line in lines if re.match(r"run \S+, clk period", line)]
    if len(verdicts) != 1 or last[0] != verdicts[0]:
        run.verdict = "unparsed"
        run.reason = f"{len(verdicts)} verdict lines, last line {last[0][:60]!r}"
        return
    if len(names) != 1 or names[0].split()[1] != expected_name + ",":
        run.verdict = "unparsed"
        run.reason = "the log does not name the run"
        return
    run.verdict = verdicts[0].split()[1]
    run.ended = True
    for line in lines:
        match = re.match(r"check (\S+)\s+(ok|FAIL)\s+(\d+) compared, (\d+) wrong", line)
        if match and match.group(2) == "FAIL":
            run.failed_checks.append(match.group(1))
        if match and match.group(1) == "fit_worst.schedule":
            run.schedule = match.group(2)
        match = re.search(r"NOTE DROP_COUNT \d+, EVENT_COUNT \d+, FIT_CYCLES_MAX (\d+)", line)
        if match:
            run.fit_cycles_max = int(match.group(1))
        match = re.match(r"FIGURE (\S+) (-?\d+)$", line)
        if match:
            run.figures[match.group(1)] = int(match.group(2))


def simulate(run, design, out, sim_list, cases, seconds, threads=None):
    log = os.path.join(out, "logs", run.name + ".log")
    end = log[:-len(".log")] + ".end"
    run.log = log
    os.makedirs(os.path.dirname(log), exist_ok=True)
    for stale in (log, end):
        if os.path.exists(stale):
            os.remove(stale)
    options = ["--seconds", str(seconds), "--time-unit", design["timescale"], "--end", end]
    if threads:
        options += ["--threads", str(threads)]
    command = ([SIMULATE] + options + [log, design["top"], sim_list] + run.plusargs
               + [f"+cases={cases}", f"+period_ns={design['period_ns']:g}"])
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    run.wall = time.monotonic() - start
    read_log(run, log, run.name)
    if result.returncode != 0:
        detail = (result.stderr.strip().splitlines() or ["no message"])[-1]
        if run.verdict == "PASS":
            run.verdict = "FAIL"
        run.reason = (run.reason + "; " if run.reason else "") + detail
        return
    try:
        ticks = int(read_words(end)[0].split()[1])
        precision = time_in_seconds(design["timescale"].split("/")[1])
        run.cycles = round(ticks * precision / (design["period_ns"] * 1e-9))
    except (OSError, IndexError, ValueError) as error:
        run.verdict = "unparsed"
        run.reason = f"no end time ({error})"


def check_lanes(lanes, arguments, design):
    out = os.path.join(arguments.out, str(lanes))
    if os.path.isdir(os.path.join(out, "logs")):
        shutil.rmtree(os.path.join(out, "logs"))
    os.makedirs(out, exist_ok=True)
    left_out = {}
    for item in arguments.leave_out:
        count, _, names = item.partition(":")
        if int(count) == lanes:
            left_out.update({name: "left out" for name in names.split(",")})
    runs = [Run(lanes, name, plusargs) for name, plusargs in design["runs"]
            if not arguments.runs or name in arguments.runs]

    print(f"== {lanes} lanes")
    report = make_copy(lanes, out, arguments.fault)
    print("\n".join("   " + line for line in report))
    cases, refused = generate_cases(lanes, out)
    for name, words in refused.items():
        print(f"   the case generator refused {name}: {words}")
    notes, problems = compare_cases(cases, lanes)
    for line in notes:
        print("   " + line)
    for line in problems:
        print("   FAIL " + line)

    sim_list = os.path.join(out, "sim.f")
    with open(os.path.join(out, "bench.f")) as handle:
        bench = [line.strip() for line in handle if line.strip()]
    subprocess.run([SOURCES, sim_list, os.path.join(out, "design.f")] + bench, check=True)

    todo = []
    for run in runs:
        case = RUN_CASES.get(run.name)
        if run.name in left_out:
            run.verdict = "left out"
            run.reason = f"refused: {refused[case]}" if case in refused else "left out by the caller"
        elif case in refused:
            run.verdict = "no case"
            run.reason = f"the case generator refused {case}"
        else:
            todo.append(run)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda run: simulate(run, design, out, sim_list, cases, arguments.seconds), todo))
    return runs, problems


def describe(run):
    parts = []
    if run.cycles is not None:
        parts.append(f"{run.cycles} cycles")
    if run.fit_cycles_max is not None:
        parts.append(f"FIT_CYCLES_MAX {run.fit_cycles_max}")
    if run.schedule:
        # The specification's schedule for five rows without row writes, so
        # that a slip inside the check's allowance for writes shows
        shortest = 268 + 72 * 5 // run.lanes
        if run.fit_cycles_max is not None:
            parts.append(f"{run.fit_cycles_max - shortest:+d} on {shortest}")
        parts.append(f"schedule {run.schedule}")
    for name in ("clipped_events", "clipped_interval_cycles", "merge_latency_cycles"):
        if name in run.figures:
            parts.append(f"{name} {run.figures[name]}")
    if run.failed_checks:
        parts.append("failed: " + " ".join(run.failed_checks[:6]))
    if run.reason:
        parts.append(run.reason)
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs by name; all of them when none")
    parser.add_argument("--leave-out", action="append", default=[], metavar="LANES:RUN,RUN",
                        help="runs not made at that lane count, reported as left out")
    parser.add_argument("--fault", help="a fault of tests/own/lane_copy.py in the copy")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when a run ran to its end and the testbench failed it")
    parser.add_argument("--expect-check", metavar="CHECK",
                        help="with --expect-fail: the testbench check that must be among the failures")
    parser.add_argument("--seconds", type=float, default=120)
    parser.add_argument("--jobs", type=int, default=1)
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
        results = [check_lanes(lanes, arguments, design) for lanes in arguments.lanes]
    except (CopyError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"lanes: {error}")

    runs = [run for lane_runs, _ in results for run in lane_runs]
    problems = [problem for _, lane_problems in results for problem in lane_problems]
    rows = ["lanes\trun\tverdict\tcycles\tfit_cycles_max\twall_s\tnote"]
    print(f"\n{'lanes':<6}{'run':<16}{'verdict':<10}{'wall':>7}  figures")
    for run in runs:
        wall = f"{run.wall:.2f}" if run.wall is not None else ""
        print(f"{run.lanes:<6}{run.name:<16}{run.verdict:<10}{wall:>7}  {describe(run)}")
        rows.append("\t".join([str(run.lanes), run.name, run.verdict,
                               "" if run.cycles is None else str(run.cycles),
                               "" if run.fit_cycles_max is None else str(run.fit_cycles_max),
                               wall, describe(run)]))
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    simulated = [run for run in runs if run.verdict not in ("left out",)]
    passed = sum(run.passed for run in simulated)
    left = len(runs) - len(simulated)
    total = time.monotonic() - start
    print(f"lanes: {passed} of {len(simulated)} runs passed, {left} left out, "
          f"{len(problems)} case differences, {total:.1f} s")

    if arguments.expect_fail:
        bench_failures = [run for run in simulated if run.ended and run.verdict == "FAIL"]
        if arguments.expect_check:
            bench_failures = [run for run in bench_failures if arguments.expect_check in run.failed_checks]
        if not bench_failures:
            sys.exit("lanes: no run failed on the testbench's own checks with the bad input"
                     + (f" ({arguments.expect_check})" if arguments.expect_check else ""))
        print(f"lanes: the testbench failed {len(bench_failures)} runs on the bad input, as it must")
        return
    if passed != len(simulated) or problems or not simulated:
        sys.exit("lanes: FAIL")
    print("lanes: PASS")


if __name__ == "__main__":
    main()
