#!/usr/bin/env python3
"""Copy of a DEF with one instance pin taken off its net, to see a layout check fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance", help="instance name as the DEF writes it")
    parser.add_argument("pin")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("bad_def: no NETS section")
    token = re.compile(r"\(\s*" + re.escape(args.instance) + r"\s+" + re.escape(args.pin) + r"\s*\)")
    nets, count = token.subn("", text[start:end])
    if count != 1:
        sys.exit(f"bad_def: {args.instance} {args.pin} found {count} times in NETS, not once")
    with open(args.target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"bad_def: {args.instance}/{args.pin} taken off its net in {args.target}")


if __name__ == "__main__":
    main()
