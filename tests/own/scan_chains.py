#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in through SCD and Q to scan_out."""

import argparse
import csv
import os
import re
import sys

from netlist import Netlist, NetlistError

CHAINS = 8
CORE_CHAINS = 7
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class ChainError(Exception):
    pass


def scan_flops(netlist):
    return {name for name, pins in netlist.pins.items() if "SCD" in pins and "Q" in pins}


def loads(netlist, net, flops):
    """Scan inputs and ports reached from a net through buffers and inverters, with their polarity."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        root = netlist.find(net)
        if root in seen:
            continue
        seen.add(root)
        for name, pin in netlist.sinks.get(root, []):
            cell = netlist.cells[name]
            if pin == "SCD" and name in flops:
                found.append(("flop", name, parity))
            elif pin == "A" and BUFFER.match(cell) and "X" in netlist.pins[name]:
                frontier.append((netlist.pins[name]["X"], parity))
            elif pin == "A" and INVERTER.match(cell) and "Y" in netlist.pins[name]:
                frontier.append((netlist.pins[name]["Y"], parity ^ 1))
        port = port_roots(netlist, "output").get(root)
        if port is not None and port.startswith("scan_out["):
            found.append(("port", port, parity))
    return found


def port_roots(netlist, direction):
    key = f"_{direction}_roots"
    if not hasattr(netlist, key):
        roots = {netlist.find(port): port for port, kind in netlist.ports.items() if kind == direction}
        setattr(netlist, key, roots)
    return getattr(netlist, key)


def trace(netlist, chain, flops):
    net = f"scan_in[{chain}]"
    if net not in netlist.ports:
        raise ChainError(f"no port {net}")
    order = []
    parity = 0
    while True:
        reached = loads(netlist, net, flops)
        next_flops = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port"]
        where = order[-1] if order else net
        if len(next_flops) > 1:
            names = ", ".join(item[1] for item in next_flops[:4])
            raise ChainError(f"chain {chain} forks after {where} into {names}")
        if next_flops and ports:
            raise ChainError(f"chain {chain} reaches {ports[0][1]} and goes on after {where}")
        if not next_flops and not ports:
            raise ChainError(f"chain {chain} ends after {where} without reaching scan_out[{chain}]")
        if ports:
            if ports[0][1] != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {ports[0][1]}")
            return order, parity ^ ports[0][2]
        _, flop, step = next_flops[0]
        if flop in order:
            raise ChainError(f"chain {chain} loops at {flop}")
        order.append(flop)
        parity ^= step
        net = netlist.pins[flop]["Q"]


def clock_port(netlist, flop):
    """Clock port of a flop, through buffers, inverters and clock gates."""
    net = netlist.pins[flop].get("CLK")
    for _ in range(32):
        if net is None:
            return None
        root = netlist.find(net)
        if root in port_roots(netlist, "input"):
            return port_roots(netlist, "input")[root]
        driver = None
        for name, pin in netlist.sinks.get(root, []):
            if pin in ("X", "Y", "GCLK"):
                driver = name
        if driver is None:
            return None
        pins = netlist.pins[driver]
        net = pins.get("CLK", pins.get("A"))
    return None


def flow_report(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return {int(row["chain"]): row for row in csv.DictReader(handle, delimiter="\t")}


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="length file for the testbench")
    parser.add_argument("--report", help="chain table written by the flow, compared when given")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        sys.exit(f"scan chains: {error}")
    flops = scan_flops(netlist)
    if not flops:
        sys.exit(f"scan chains: {arguments.netlist} has no scan flops, so it is not stitched")

    chains = []
    try:
        for chain in range(CHAINS):
            chains.append(trace(netlist, chain, flops))
    except ChainError as error:
        sys.exit(f"scan chains: {error}")

    failures = []
    chained = set()
    for chain, (order, _) in enumerate(chains):
        chained.update(order)
        expected = "clk" if chain < CORE_CHAINS else "apb_clk"
        clocks = {clock_port(netlist, flop) for flop in order}
        if clocks != {expected}:
            failures.append(f"chain {chain} has flops on {sorted(map(str, clocks))}, expected {expected}")
    missing = sorted(flops - chained)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    report = flow_report(arguments.report) if arguments.report else None
    if arguments.report and report is None:
        print(f"no chain table {arguments.report}, so the chains are not compared with it")
    print(f"{'chain':>5}  {'clock':<8} {'length':>6}  {'inverted':<8} first / last")
    for chain, (order, parity) in enumerate(chains):
        clock = "clk" if chain < CORE_CHAINS else "apb_clk"
        print(f"{chain:>5}  {clock:<8} {len(order):>6}  {'yes' if parity else 'no':<8} {order[0]} / {order[-1]}")
        if report is not None:
            row = report.get(chain)
            listed = (int(row["flops"]), unescape(row["first"]), unescape(row["last"])) if row else None
            if listed != (len(order), order[0], order[-1]):
                failures.append(f"chain {chain}: the netlist has {len(order)} flops from {order[0]} to "
                                f"{order[-1]}, the flow's table {listed}")
    print(f"scan flops {len(flops)}, on chains {len(chained)}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        for order, _ in chains:
            handle.write(f"{len(order):08x}\n")
        mask = sum(parity << chain for chain, (_, parity) in enumerate(chains))
        handle.write(f"{mask:08x}\n")

    for failure in failures:
        print(f"scan chains: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
