"""Writes sign-off's design description of a faster speed grade from design.json."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    parser.add_argument("--bench-period-ns", type=float, required=True,
                        help="period that each testbench run applies, on the bench's 1 ps grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.design} has no single clock on port clk")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # The bench takes the first +period_ns it finds, and sign-off appends the
    # clock's own period last. At a 1 ps resolution 6.667 ns is applied as
    # 6.668 ns, which the bench check rejects against a 6.667 ns clock.
    plusargs = design["bench"]["plusargs"]
    if any("period_ns" in entry for entry in plusargs):
        raise SystemExit(f"grade_design: {args.design} already sets period_ns in a run")
    design["bench"]["plusargs"] = [f"{entry} +period_ns={args.bench_period_ns:g}" for entry in plusargs]

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
