#!/usr/bin/env python3
"""Write the sign-off design description of revision A1 from the patched copy's own."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.tree, path)
        if not os.path.exists(full):
            sys.exit(f"design.py: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The testbench runs from the project's root and reads the copy's cases
    if bench["data"] != [os.path.join(args.tree, "tests/cases")]:
        sys.exit(f"design.py: expected the cases folder as the bench's only data, found {bench['data']}")
    bench["plusargs"] = [f"{plusargs} +cases={bench['data'][0]}" for plusargs in bench["plusargs"]]

    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["flow"]["config"] = moved(design["flow"]["config"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
