#!/usr/bin/env python3
"""Copy of a netlist with cell pins moved to other nets or constants, to see a check fail."""

import argparse
import re
import sys

from netlist import pin_list


def statement_of(text, instance):
    if re.search(r"[^\w]", instance):
        pattern = r"\s" + re.escape("\\" + instance) + r"\s"
    else:
        pattern = r"\s" + re.escape(instance) + r"\s*\("
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"bad netlist: no instance {instance}")
    start = match.start()
    return start, text.index(";", start)


def pins_of(statement, instance):
    name_end = statement.index(instance) + len(instance)
    return dict(pin_list(statement[statement.index("(", name_end) + 1:]))


def reconnect(text, instance, pin, value):
    if value.startswith("\\") and not value[-1].isspace():
        value += " "
    start, end = statement_of(text, instance)
    statement = text[start:end]
    pins = pins_of(statement, instance)
    if pin not in pins:
        sys.exit(f"bad netlist: {instance} has no pin {pin}")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*" + re.escape(pins[pin]) + r"\s*\)")
    changed, count = connection.subn(lambda _: f".{pin}({value})", statement, count=1)
    if count != 1:
        sys.exit(f"bad netlist: cannot rewrite {instance}/{pin}")
    print(f"{instance}/{pin}: {pins[pin]} -> {value}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("changes", nargs="+", metavar="INSTANCE/PIN=NET",
                        help="NET is a constant, a net, or @INSTANCE/PIN for the net on that pin")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    for change in arguments.changes:
        target, value = change.split("=", 1)
        instance, pin = target.rsplit("/", 1)
        if value.startswith("@"):
            source, source_pin = value[1:].rsplit("/", 1)
            start, end = statement_of(text, source)
            pins = pins_of(text[start:end], source)
            if source_pin not in pins:
                sys.exit(f"bad netlist: {source} has no pin {source_pin}")
            value = pins[source_pin]
        text = reconnect(text, instance, pin, value)
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
