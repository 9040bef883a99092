#!/usr/bin/env python3
"""Usage: m8_shape.py GOOD_GDS KIT_LYT BAD_GDS"""
import re
import sys

import klayout.db as kdb

good, kit_lyt, bad = sys.argv[1:]
with open(kit_lyt, encoding="utf-8") as handle:
    text = handle.read()
numbers = dict(re.findall(r"'(M8|V7) : (\d+)/0'", text))
numbers.update(re.findall(r"<symbols>(V7|M8)='(\d+)/0'</symbols>", text))

# One M8 strip across the top cell and one V7 cut under it.
layout = kdb.Layout()
layout.read(good)
top = layout.top_cell()
box = top.bbox()
metal = layout.layer(int(numbers["M8"]), 0)
cut = layout.layer(int(numbers["V7"]), 0)
top.shapes(metal).insert(kdb.Box(box.left, box.center().y - 400, box.right, box.center().y + 400))
top.shapes(cut).insert(kdb.Box(box.center().x - 150, box.center().y - 150, box.center().x + 150, box.center().y + 150))
layout.write(bad)
print(f"added an M8 strip and a V7 cut to {bad}")
