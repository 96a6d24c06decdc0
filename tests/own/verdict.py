#!/usr/bin/env python3
"""Verdict of an own testbench, read from the lines that it prints under its own name."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("name", help="the word that starts the testbench's lines, such as XRESET")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the testbench ran to its end and failed")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        sys.exit(f"verdict: cannot read {arguments.log}: {error.strerror}")

    prefix = arguments.name + " "
    own = [line for line in lines if line.startswith(prefix)]
    verdicts = [line[len(prefix):] for line in own if line[len(prefix):] in ("PASS", "FAIL")]
    error_lines = [line for line in lines if f"{arguments.name} ERROR" in line]
    for line in error_lines[:20]:
        print(line)
    for line in own:
        if line[len(prefix):] not in ("PASS", "FAIL") and line not in error_lines:
            print(line)
    errors = len(error_lines)

    if not verdicts:
        sys.exit(f"verdict: {arguments.log} has no {arguments.name} PASS or FAIL line")
    if len(verdicts) > 1:
        sys.exit(f"verdict: {arguments.log} has {len(verdicts)} verdict lines")
    passed = verdicts[0] == "PASS" and errors == 0
    if arguments.expect_fail:
        if passed:
            sys.exit(f"verdict: {arguments.name} passed on a bad input ({arguments.log})")
        print(f"{arguments.name} failed on the bad input, as it should")
        return
    if not passed:
        sys.exit(f"verdict: {arguments.name} FAIL, {errors} error lines ({arguments.log})")
    print(f"{arguments.name} PASS")


if __name__ == "__main__":
    main()
