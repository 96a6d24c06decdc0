#!/usr/bin/env python3
"""Cells and area of the fitter's solver by function, from a flat netlist."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dlh|dll|lgcp|slgcp)")
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Registers by function, as named in the solver
FUNCTIONS = [
    ("dividers", ["gen_divider"]),
    ("multiplier and accumulator", ["partial_0_q", "partial_1_q", "partial_2_q", "product_q", "acc_q"]),
    ("operand selection", ["mac_a_q", "mac_b_q", "select_a_q", "select_b_q", "group_a_q", "group_b_q",
                           "clamp_a_q", "clamp_b_q"]),
    ("pass totals", ["a00_q", "a01_q", "a11_q", "a02_q", "a12_q", "a22_q", "b0_q", "b1_q", "b2_q",
                     "finish_plain_q", "finish_eta_term_q", "finish_square_term_q", "finish_store_q",
                     "finish_negative_q", "finish_sum_q", "finish_factor_q", "finish_weight_q",
                     "finish_eta_q", "finish_size_q"]),
    ("cofactor and numerator registers", ["cofactor_q", "numerator_q", "numerator_negative_q",
                                          "determinant_q"]),
    ("block scaling", ["shift_a_q", "shift_b_q", "shift_c_q", "level_search"]),
    ("updates", ["alpha_q", "level_q", "mantissa_q", "exponent_q", "cx_q", "cy_q", "gx_q", "gy_q",
                 "kx2_q", "ky2_q", "rkx_q", "rky_q", "rkx2_q", "rky2_q", "reciprocal_q", "failed_q",
                 "centre_x_q", "centre_y_q", "dx_q", "dy_q", "kx_floor", "ky_floor", "shape_pending_q",
                 "reciprocal_pending_q", "u2_q", "w2_q", "px_q", "py_q", "tx_q", "ty_q"]),
    ("table builder", ["even_t_q", "odd_t_q", "even_d_q", "odd_d_q", "row_t_q", "row_d_q", "building_q",
                       "build_step_q", "write_1_q", "write_2_q", "write_step_1_q", "write_step_2_q"]),
    ("exponential units", ["u_exp_even", "u_exp_odd", "u_exp_factor"]),
    ("tables", ["column", "row_factor_q", "row_weight_q"]),
    ("clock gates", ["gen_gate"]),
    ("program control", ["program_q", "step_q", "log_pass_q", "rows_q", "store_", "index_", "negate_",
                         "load_", "issue_", "eta_"]),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def cell_areas(liberty):
    areas = {}
    name = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def function_of(local_name):
    first = local_name.split(".")[0]
    for function, prefixes in FUNCTIONS:
        for prefix in prefixes:
            if first.startswith(prefix):
                return function
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--prefix", default="u_fitter.u_solver.")
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = PIN.findall(body)
        inputs = [net for pin, net in pins if pin not in OUTPUT_PINS and net]
        outputs = [net for pin, net in pins if pin in OUTPUT_PINS and net]
        cells[name] = (master, inputs)
        for net in outputs:
            driver[net] = name
    if not cells:
        sys.exit("solver_breakdown: no cells read from " + args.netlist)

    solver = [name for name in cells if name.startswith(args.prefix)]
    if not solver:
        sys.exit("solver_breakdown: no cell under " + args.prefix)

    # Each register's fan-in cone within the solver; a cell in several
    # cones is shared out equally between their functions.
    reached = collections.defaultdict(set)
    unknown = collections.Counter()
    for name, (master, inputs) in cells.items():
        if not (SEQUENTIAL.match(master) or master.startswith("RM_")):
            continue
        if name.startswith(args.prefix):
            local = name[len(args.prefix):]
            function = function_of(local)
            if function is None:
                unknown[re.sub(r"[\[$].*", "", local)] += 1
                function = "other"
        else:
            function = "inputs of other units"
        reached[name].add(function)
        stack = list(inputs)
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            source_master, source_inputs = cells[source]
            if SEQUENTIAL.match(source_master) or source_master.startswith("RM_"):
                continue
            if not source.startswith(args.prefix):
                continue
            reached[source].add(function)
            stack.extend(source_inputs)

    count = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    for name in solver:
        master = cells[name][0]
        functions = reached.get(name) or {"unread"}
        twin = SCAN_TWIN.get(master, master)
        if twin not in areas:
            sys.exit("solver_breakdown: no area for " + twin)
        for function in functions:
            count[function] += 1.0 / len(functions)
            area[function] += areas[twin] / len(functions)
        if SEQUENTIAL.match(master):
            registers[next(iter(functions))] += 1

    order = [function for function, _ in FUNCTIONS] + ["other", "inputs of other units", "unread"]
    print(f"{'function':36s} {'cells':>8s} {'registers':>10s} {'area um2':>10s}")
    for function in order:
        if count[function] or function in dict(FUNCTIONS):
            print(f"{function:36s} {count[function]:8.0f} {registers[function]:10d} {area[function]:10.0f}")
    print(f"{'solver':36s} {len(solver):8d} {sum(registers.values()):10d} {sum(area.values()):10.0f}")
    if unknown:
        print("registers of no listed function: " + ", ".join(f"{k} ({v})" for k, v in unknown.most_common()))


if __name__ == "__main__":
    main()
