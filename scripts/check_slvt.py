#!/usr/bin/env python3
"""SLVT share of the standard cells in the lane, the top and the whole block."""

import argparse
import re
import sys

LIMIT = 32.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "wba_lane"}


def count_cells(path, module):
    """Masters of the instances in one module of a netlist."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", netlist.read(), flags=re.S)
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"{path}: no module {module}")

    masters = {}
    for statement in body.group(1).split(";")[1:]:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if not match:
            sys.exit(f"{path}: statement not understood: {' '.join(words)[:120]}")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def tally(masters, path):
    """Standard cells and SLVT cells, fill, tap and decap left out."""
    cells = slvt = 0
    for master, count in masters.items():
        if master in MACROS or PHYSICAL.match(master):
            continue
        if not STANDARD.search(master):
            sys.exit(f"{path}: unknown master {master}")
        cells += count
        if master.endswith("_SL"):
            slvt += count
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    args = parser.parse_args()

    lane = count_cells(args.lane, "wba_lane")
    top = count_cells(args.top, "wba_top")
    lanes = top.get("wba_lane", 0)
    if lanes == 0:
        sys.exit(f"{args.top}: no wba_lane instance")

    lane_cells, lane_slvt = tally(lane, args.lane)
    top_cells, top_slvt = tally(top, args.top)
    rows = [
        ("lane", lane_cells, lane_slvt),
        ("top", top_cells, top_slvt),
        (f"block (top + {lanes} lanes)", top_cells + lanes * lane_cells, top_slvt + lanes * lane_slvt),
    ]

    failed = False
    print(f"{'level':<24} {'cells':>9} {'SLVT':>9} {'share':>8}")
    for name, cells, slvt in rows:
        if cells == 0:
            print(f"{name:<24} no standard cells")
            failed = True
            continue
        share = 100.0 * slvt / cells
        failed |= share > LIMIT
        print(f"{name:<24} {cells:>9} {slvt:>9} {share:>7.1f}%  {'pass' if share <= LIMIT else 'FAIL'}")
    print(f"limit {LIMIT:.0f}%, fill, tap and decap cells left out")
    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
