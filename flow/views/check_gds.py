# klayout -b -rd gds=IN.gds -rd lef=IN.lef -r check_gds.py
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cell()
box = top.dbbox()
with open(lef) as text:
    width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text.read(), re.M).groups())

# the memories have no layout in the kit, so their cells are empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds: {gds}: top cell {' '.join(tops)}, {layout.cells()} cells, "
      f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
print(f"gds: empty cells {' '.join(empty) or 'none'}")
print(f"lef: size {width:.3f} x {height:.3f} um")
if len(tops) != 1 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 \
        or any(not name.startswith("fake") for name in empty):
    print("views check: GDS does not match the abstract")
    sys.exit(1)
print(f"views check: {tops[0]} GDS")
