#!/usr/bin/env python3
"""Verdict of the register-copy checks over the logs of the testbench runs that carried them."""

import argparse
import os
import re
import sys

ASSERTIONS = ("sample_select_is_count_step", "level_argument_is_level")

SELECT_LINE = re.compile(r"COPIES (\S+) sample_select_q checked in (\d+) cycles, (\d+) of them sweeping$")
LEVEL_LINE = re.compile(r"COPIES (\S+) level_argument_q checked at (\d+) reads$")
ERROR_LINE = re.compile(r"COPIES ERROR (\w+):")


def read_log(path):
    """Counts and failures of one run; a run without both count lines did not reach its end."""
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    selects = [SELECT_LINE.search(line) for line in lines]
    selects = [match for match in selects if match]
    levels = [LEVEL_LINE.search(line) for line in lines]
    levels = [match for match in levels if match]
    if len(selects) != 1 or len(levels) != 1:
        return None, f"{path}: {len(selects)} select and {len(levels)} level count lines, not one each"
    failures = {name: 0 for name in ASSERTIONS}
    for line in lines:
        match = ERROR_LINE.search(line)
        if match:
            if match.group(1) not in failures:
                return None, f"{path}: unknown assertion {match.group(1)}"
            failures[match.group(1)] += 1
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    run = {
        "cycles": int(selects[0].group(2)),
        "sweeping": int(selects[0].group(3)),
        "reads": int(levels[0].group(2)),
        "failures": failures,
        "bench": verdicts[0].split()[1] if len(verdicts) == 1 else "unparsed",
    }
    return run, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-fail", choices=ASSERTIONS,
                        help="pass only when this assertion, and no other, failed in a run that reached its end")
    arguments = parser.parse_args()

    problems = []
    runs = {}
    for path in arguments.logs:
        run, problem = read_log(path)
        if problem:
            problems.append(problem)
            continue
        runs[path] = run
        failed = ", ".join(f"{name} failed {count} times" for name, count in run["failures"].items() if count)
        print(f"{os.path.basename(path):28s} cycles {run['cycles']:7d}  sweeping {run['sweeping']:6d}  "
              f"reads {run['reads']:4d}  bench {run['bench']}{'  ' + failed if failed else ''}")

    sweeping = sum(run["sweeping"] for run in runs.values())
    reads = sum(run["reads"] for run in runs.values())
    print(f"total: {len(runs)} runs, {sweeping} sweep cycles, {reads} level reads")

    if arguments.expect_fail:
        other = [name for name in ASSERTIONS if name != arguments.expect_fail]
        fired = sum(run["failures"][arguments.expect_fail] for run in runs.values())
        wrong = sum(run["failures"][name] for run in runs.values() for name in other)
        if not fired:
            problems.append(f"{arguments.expect_fail} never failed on the bad copy")
        if wrong:
            problems.append(f"{', '.join(other)} failed on a copy with another fault")
    else:
        for path, run in runs.items():
            for name, count in run["failures"].items():
                if count:
                    problems.append(f"{path}: {name} failed {count} times")
            if run["bench"] != "PASS":
                problems.append(f"{path}: bench verdict {run['bench']}")
        if not sweeping:
            problems.append("no run swept a row, so sample_select_q was never checked in a sweep")
        if not reads:
            problems.append("no run read the level argument")

    for problem in problems:
        print(f"copies: {problem}")
    if problems:
        sys.exit(1)
    print("copies: failed on the bad copy, as it should" if arguments.expect_fail else "copies: PASS")


if __name__ == "__main__":
    main()
