#!/usr/bin/env python3
"""Usage: stamp_gds.py FINAL_GDS VIEW_GDS LIBRARY_NAME"""
import re
import sys

import klayout.db as kdb

source, target, name = sys.argv[1:]
name = re.sub(r"[^A-Za-z0-9_.-]+", "_", name)

# The library name carries the run and the commit. Dates stay zero so that
# the same database gives the same file.
layout = kdb.Layout()
layout.read(source)
options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = name
options.gds2_write_timestamps = False
layout.write(target, options)



def shape_counts(library):
    counts = {}
    for index in library.layer_indexes():
        info = library.get_info(index)
        counts[(info.layer, info.datatype)] = sum(cell.shapes(index).size() for cell in library.each_cell())
    return {key: value for key, value in counts.items() if value}


check = kdb.Layout()
check.read(target)
written = check.meta_info_value("libname")
if written != name:
    print(f"FAIL stamp_gds: {target} reads back the library name '{written}', not '{name}'")
    sys.exit(1)
if shape_counts(check) != shape_counts(layout) or check.cells() != layout.cells():
    print(f"FAIL stamp_gds: {target} holds other cells or shapes than {source}")
    sys.exit(1)
print(f"stamp_gds: {target} written as library {name}, {check.cells()} cells and their shapes as in {source}")
