#!/usr/bin/env python3
"""Revision A1's ECO table applied to revision A0's netlist, against the
register file's intended next state: each held read-data bit must load A0's
value with the new term ORed in, only when a read is served, and no other
bit may change. A quick check before routing; sign-off's equivalence check
is the proof."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tests", "own"))
from netlist import Netlist, NetlistError  # noqa: E402

PATTERNS = 8192
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


def fail(message):
    sys.exit(f"check_logic: {message}")


def read_liberty(path):
    """Output functions of each combinational cell, and the sequential cells."""
    with open(path) as handle:
        text = handle.read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(match.group(1))
            continue
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                functions[(match.group(1), pin.group(1))] = function.group(1)
    return functions, sequential


def python_of(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)


class Evaluator:
    """Bit-parallel values of every net, one bit per pattern."""

    def __init__(self, netlist, functions, sequential):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(1)
        self.values = {}
        self.driver = {}
        for cell, pins in netlist.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[netlist.find(net)] = (cell, pin)

    def set(self, net, value):
        self.values[self.netlist.find(net)] = value & self.mask

    def value(self, net):
        stack = [self.netlist.find(net)]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            kind = self.netlist.cells[source[0]] if source else None
            function = self.functions.get((kind, source[1])) if source else None
            if source is None or kind in self.sequential or function is None:
                # registers, memories and ports take random values
                self.values[top] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            inputs = {pin: self.netlist.find(net) for pin, net in self.netlist.pins[source[0]].items()
                      if pin != source[1]}
            names = set(re.findall(r"\b[A-Za-z_]\w*\b", function)) - {"values"}
            missing = [inputs[name] for name in names if name in inputs and inputs[name] not in self.values]
            if any(name not in inputs for name in names if name not in ("0", "1")):
                fail(f"{source[0]} ({kind}) has an unconnected input in {function}")
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.values[inputs[name]] for name in names if name in inputs}
            if function in ("0", "1"):
                self.values[top] = self.mask if function == "1" else 0
            else:
                self.values[top] = eval(python_of(function)) & self.mask
            stack.pop()
        return self.values[self.netlist.find(net)]


def pattern(test):
    return sum(1 << index for index in range(PATTERNS) if test(index))


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        row["pins"] = dict(item.split("=", 1) for item in row["pins"].split())
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="revision A0's final netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    try:
        base = Netlist(args.netlist)
        patched = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))

    # The table applied to a second copy
    for row in read_table(args.table):
        if row["instance"] not in patched.pins:
            fail(f"no instance {row['instance']}")
        for pin, net in row["pins"].items():
            patched.pins[row["instance"]][pin] = net

    def registers(netlist, prefix):
        found = {}
        for cell in netlist.cells:
            match = re.match(re.escape(prefix) + r"(?:\[(\d+)\])?\$", cell)
            if match and "Q" in netlist.pins[cell]:
                found[int(match.group(1) or 0)] = cell
        if not found:
            fail(f"no register {prefix}")
        return found

    # Patterns: every word address with both directions and both serve
    # states, the held data bit both ways, and DROP_COUNT zero or with one or
    # two bits set, so that each bit decides the OR
    address = {bit: pattern(lambda index, bit=bit: ((index % 1024) >> (bit - 2)) & 1) for bit in range(2, 12)}
    write = pattern(lambda index: (index >> 10) & 1)
    serve = pattern(lambda index: (index >> 11) & 1)
    held = pattern(lambda index: (index >> 12) & 1)
    chooser = random.Random(9)
    drops = [0] * 16
    for index in range(PATTERNS):
        pick = chooser.randrange(18)
        if pick < 16:
            drops[pick] |= 1 << index
        elif pick == 16:
            drops[chooser.randrange(16)] |= 1 << index
            drops[chooser.randrange(16)] |= 1 << index
    mask = (1 << PATTERNS) - 1

    def word(value):
        result = mask
        for bit in range(2, 12):
            result &= address[bit] if (value >> bit) & 1 else address[bit] ^ mask
        return result

    results = {}
    for name, netlist in (("A0", base), ("A1", patched)):
        evaluator = Evaluator(netlist, functions, sequential)
        for bit, cell in registers(netlist, "u_apb.hold_addr").items():
            if bit >= 2:
                evaluator.set(netlist.pins[cell]["Q"], address[bit])
        evaluator.set(netlist.pins[registers(netlist, "u_apb.hold_write")[0]]["Q"], write)
        evaluator.set(netlist.pins[registers(netlist, "u_regs.armed")[0]]["Q"], serve)
        evaluator.set(netlist.pins[registers(netlist, "u_regs.ack")[0]]["Q"], 0)
        evaluator.set(netlist.pins[registers(netlist, "u_regs.u_request_sync.q")[0]]["Q"], 0)
        for bit, cell in registers(netlist, "u_regs.drop_count").items():
            evaluator.set(netlist.pins[cell]["Q"], drops[bit])
        data = registers(netlist, "u_regs.ack_rdata")
        for cell in data.values():
            evaluator.set(netlist.pins[cell]["Q"], held)
        results[name] = {bit: evaluator.value(netlist.pins[cell]["D"]) for bit, cell in data.items()}

    drops_seen = 0
    for value in drops:
        drops_seen |= value
    new_terms = {4: word(0x008) & drops_seen, 8: word(0x000)}
    read_served = serve & (write ^ mask)
    failures = 0
    for bit in sorted(results["A0"]):
        expected = results["A0"][bit] | (read_served & new_terms.get(bit, 0))
        wrong = results["A1"][bit] ^ expected
        if wrong:
            failures += 1
            index = (wrong & -wrong).bit_length() - 1
            print(f"check_logic: ack_rdata[{bit}] loads {(results['A1'][bit] >> index) & 1} where "
                  f"{(expected >> index) & 1} is due, at word address {(index % 1024) * 4:#05x}, "
                  f"write {(write >> index) & 1}, serve {(serve >> index) & 1}, held bit {(held >> index) & 1}")
    changed = sum(bin((results["A1"][bit] ^ results["A0"][bit])).count("1") for bit in (4, 8))
    if changed == 0:
        fail("the table changes neither bit 4 nor bit 8")
    if failures:
        fail(f"{failures} of {len(results['A0'])} read-data bits load a wrong value")
    print(f"check_logic: pass, {len(results['A0'])} read-data bits over {PATTERNS} patterns, "
          f"bits 4 and 8 changed in {changed}")


if __name__ == "__main__":
    main()
