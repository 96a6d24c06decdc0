#!/usr/bin/env python3
"""Named edits of a copy of the RTL: faults for the bad-input runs and a trial clock gate."""

import argparse
import hashlib
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# A flop that carries a write strobe one core cycle late
LATE_FLOP = """  logic {name};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {name} <= 1'b0;
    else
      {name} <= write_to({offset});
  end

"""
LATE_STROBE = LATE_FLOP + "  // control and configuration\n"


def gated_late(name, offset, write):
    """A register behind C0's write gate that takes its write one core cycle
    late. The late strobe also opens the gate, or the write would be lost."""
    return [
        ("rtl/gss_regs.sv", "  // Written values sit behind",
         LATE_FLOP.format(name=name, offset=offset) + "  // Written values sit behind"),
        ("rtl/gss_regs.sv", "    .enable    (write_strobe || !rst_n),\n",
         f"    .enable    (write_strobe || {name} || !rst_n),\n"),
        ("rtl/gss_regs.sv", f"      if (write_to({offset}))\n        {write}",
         f"      if ({name})\n        {write}"),
    ]


def floor_gate(enable):
    """CAL_FLOOR behind a gss_clock_gate of its own, with the enable's code."""
    return f"""  // CAL_FLOOR behind its own clock gate
  logic floor_write;
  logic floor_clk;

{enable}
  gss_clock_gate u_floor_gate (
    .clk       (clk),
    .enable    (floor_write),
    .scan_en   (scan_en),
    .gated_clk (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n)
      cal_floor <= 14'h0100;
    else
      cal_floor <= hold_wdata[13:0];
  end

  // Shadowed registers."""


FLOOR_WRITE = "  assign floor_write = write_strobe && (word_addr == REG_CAL_FLOOR);\n"
FLOOR_WRITE_LATE = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      floor_write <= 1'b0;
    else
      floor_write <= write_strobe && (word_addr == REG_CAL_FLOOR);
  end
"""


def gated_floor(enable):
    return [
        ("rtl/gss_regs.sv", "  input  logic             rst_n,\n  input  logic             req,\n",
         "  input  logic             rst_n,\n  input  logic             scan_en,\n"
         "  input  logic             req,\n"),
        ("rtl/gss_regs.sv", "      cal_floor       <= 14'h0100;\n", ""),
        ("rtl/gss_regs.sv", "      if (write_to(REG_CAL_FLOOR))\n        cal_floor <= hold_wdata[13:0];\n\n", ""),
        ("rtl/gss_regs.sv", "  // Shadowed registers.", floor_gate(enable)),
        ("rtl/icicle_gss.sv", "    .rst_n             (core_rst_n),\n    .req               (req),\n",
         "    .rst_n             (core_rst_n),\n    .scan_en           (scan_en),\n"
         "    .req               (req),\n"),
    ]


# Each edit: kind, meaning and a list of (file, text, replacement). Every
# text must occur exactly once in its file. A fault changes the function, a
# gate edit must not.
EDITS = {
    "floor-late": (
        "fault",
        "CAL_FLOOR takes a write one core cycle after its write strobe",
        [
            ("rtl/gss_regs.sv", "  // control and configuration\n",
             LATE_STROBE.format(name="floor_write_late", offset="REG_CAL_FLOOR")),
            ("rtl/gss_regs.sv", "      if (write_to(REG_CAL_FLOOR))\n",
             "      if (floor_write_late)\n"),
        ],
    ),
    "drop-clear-late": (
        "fault",
        "DROP_COUNT is cleared one core cycle after the write strobe",
        [
            ("rtl/gss_regs.sv", "  // control and configuration\n",
             LATE_STROBE.format(name="drop_clear_late", offset="REG_DROP_COUNT")),
            ("rtl/gss_regs.sv", "      if (write_to(REG_DROP_COUNT))\n",
             "      if (drop_clear_late)\n"),
        ],
    ),
    "floor-gated-late": (
        "fault",
        "CAL_FLOOR behind its own clock gate, enabled by its write strobe one core cycle late",
        gated_floor(FLOOR_WRITE_LATE),
    ),
    "merge-gate-late": (
        "fault",
        "the coefficient gate of gss_merge opens one core cycle after the boundary sample",
        [
            ("rtl/gss_merge.sv", "  logic coefficient_clk;\n",
             "  logic coefficient_clk;\n  logic switch_late;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n)\n      switch_late <= 1'b0;\n    else\n      switch_late <= s1_switch;\n"
             "  end\n"),
            ("rtl/gss_merge.sv", "    .enable    (s1_switch || !rst_n),\n",
             "    .enable    (switch_late || !rst_n),\n"),
        ],
    ),
    "free-gate-inverted": (
        "fault",
        "the free map's group gates of gss_detector open when their group is not touched",
        [
            ("rtl/gss_detector.sv", "      .enable    (group_touched || !rst_n),\n",
             "      .enable    (!group_touched || !rst_n),\n"),
        ],
    ),
    "threshold-late": (
        "fault",
        "PEAK_THRESHOLD takes a write one core cycle after its write strobe, on C0's write gate",
        gated_late("threshold_write_late", "REG_PEAK_THRESHOLD", "cfg_threshold <="),
    ),
    "floor-gated": (
        "gate",
        "CAL_FLOOR behind its own clock gate, enabled by its write strobe, test enable on scan_en",
        gated_floor(FLOOR_WRITE),
    ),
}


class EditError(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()[:12]


def apply_edit(name, tree):
    """Applies the edit to the RTL under tree (tree/rtl/...); returns lines for the report."""
    if name not in EDITS:
        raise EditError(f"no edit {name}; known: {', '.join(sorted(EDITS))}")
    kind, meaning, changes = EDITS[name]
    before = {}
    for path, old, new in changes:
        target = os.path.join(tree, path)
        if not os.path.exists(target):
            raise EditError(f"{target} does not exist")
        before.setdefault(path, digest(target))
        with open(target) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            raise EditError(f"{name}: the text to change occurs {count} times in {path}, not once")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
    report = [f"{kind} {name}: {meaning}"]
    for path, md5 in before.items():
        report.append(f"  {path}: md5 {md5} -> {digest(os.path.join(tree, path))}")
    return report


def copy_rtl(out, source=ROOT):
    """Copies rtl/ of source to out/rtl and constraints/ beside it, as synthesis reads them."""
    for folder in ("rtl", "constraints"):
        target = os.path.join(out, folder)
        if os.path.isdir(target):
            shutil.rmtree(target)
        shutil.copytree(os.path.join(source, folder), target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, choices=sorted(EDITS))
    parser.add_argument("--out", required=True, help="folder that gets rtl/ and constraints/ with the edit")
    parser.add_argument("--source", default=ROOT, help="tree whose rtl/ and constraints/ are copied")
    arguments = parser.parse_args()
    try:
        copy_rtl(arguments.out, arguments.source)
        report = apply_edit(arguments.edit, arguments.out)
    except (EditError, OSError) as error:
        sys.exit(f"rtl_edits: {error}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
