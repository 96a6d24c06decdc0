#!/usr/bin/env python3
"""Copy of a DEF with one instance pin taken off its net, or moved onto another
net, to see a layout check fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance", help="instance name as the DEF writes it")
    parser.add_argument("pin")
    parser.add_argument("--onto", help="net, as the DEF writes it, that the pin moves onto")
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
    if args.onto:
        entry = re.compile(r"^(\s*- " + re.escape(args.onto) + r")(?=\s)", re.MULTILINE)
        nets, count = entry.subn(lambda match: f"{match.group(1)} ( {args.instance} {args.pin} )", nets)
        if count != 1:
            sys.exit(f"bad_def: net {args.onto} found {count} times in NETS, not once")
    with open(args.target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    where = f"moved onto {args.onto}" if args.onto else "taken off its net"
    print(f"bad_def: {args.instance}/{args.pin} {where} in {args.target}")


if __name__ == "__main__":
    main()
