#!/usr/bin/env python3
"""Writes one corner's SPEF from the nominal extraction.

The corner takes the nominal capacitance times a factor and the nominal
resistance, as sign-off's corners do. The factor goes into the C_UNIT line,
so the nets themselves are copied unchanged.
"""
import argparse
import re
import shutil
import sys


def fail(message):
    sys.exit(f"view_spef: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--cap-scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0.5 < args.cap_scale < 2.0:
        fail(f"capacitance factor {args.cap_scale} is no corner factor")

    units = {}
    with open(args.nominal, "rb") as nominal, open(args.out, "wb") as out:
        for raw in nominal:
            line = raw.decode("ascii", "replace")
            match = re.match(r"^\*([CRL])_UNIT\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3))
                if match.group(1) == "C":
                    value = float(match.group(2)) * args.cap_scale
                    raw = f"*C_UNIT {value:.6g} {match.group(3)}\n".encode()
            out.write(raw)
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
        if "C" not in units or "R" not in units:
            fail(f"{args.nominal} has no C_UNIT or R_UNIT line in its header")
        if units["C"] != (1.0, "PF") or units["R"] != (1.0, "OHM"):
            fail(f"{args.nominal} is not a nominal extraction in 1 PF and 1 OHM: {units}")
        shutil.copyfileobj(nominal, out, 1 << 24)
    print(f"view_spef: {args.out}, capacitance of {args.nominal} times {args.cap_scale:g}, resistance as extracted")


if __name__ == "__main__":
    main()
