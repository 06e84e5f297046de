#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# the free-chain build flag of bank 0's allocator, a control flop whose
# reset value is the only thing that defines it
RTL_OLD = "    if (!rst_n) begin\n      building <= 1'b1;\n"
RTL_NEW = "    if (!rst_n) begin\n"
NETLIST_FLOP = "u_core.g_bank[0].u_alloc.building"


def drop_reset(path):
    text = path.read_text()
    if text.count(RTL_OLD) != 1:
        sys.exit(f"mutate: the reset of building is not found exactly once in {path}")
    path.write_text(text.replace(RTL_OLD, RTL_NEW))
    print(f"mutate: reset of building removed in {path}")


def cut_data_input(path):
    text = path.read_text()
    blocks = [match for match in re.finditer(r"^ \S+ \\?(\S+) +\((.*?)\);", text, re.M | re.S)
              if match.group(1).startswith(NETLIST_FLOP)]
    if len(blocks) != 1:
        sys.exit(f"mutate: {len(blocks)} flops named {NETLIST_FLOP}* in {path}, expected one")
    block = blocks[0]
    pin = re.search(r"\.D\(([^()]*)\)", block.group(2))
    if not pin:
        sys.exit(f"mutate: {block.group(1)} has no D connection")
    start = block.start(2) + pin.start(1)
    end = block.start(2) + pin.end(1)
    path.write_text(text[:start] + text[end:])
    print(f"mutate: D of {block.group(1)} ({pin.group(1).strip()}) left open in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("rtl", "netlist"):
        sys.exit("usage: mutate.py rtl|netlist FILE")
    target = Path(sys.argv[2])
    drop_reset(target) if sys.argv[1] == "rtl" else cut_data_input(target)
