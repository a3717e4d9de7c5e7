import re
import sys

import pya

MACROS = {"fakeram_256x64": 4, "fakeregfile_128x64": 8}


def fail(message):
    print(f"FAIL {message}")
    print("GDS VIEW CHECK FAIL")
    sys.exit(1)


# OUTLINE FROM THE ABSTRACT
with open(lef) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
if not size:
    fail(f"{lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds} has top cells {tops}, not {design} alone")
top = layout.cell(design)
box = top.bbox().to_dtype(layout.dbu)
print(f"{gds}: {design}, {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"the layout's extent differs from the abstract's {width:.3f} x {height:.3f} um")

# MACROS
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
for name, expected in MACROS.items():
    print(f"{name:20s} {counts.get(name, 0)} instances")
    if counts.get(name, 0) != expected:
        fail(f"{counts.get(name, 0)} instances of {name}, not {expected}")
print(f"{sum(counts.values())} instances of {len(counts)} cells")
print("GDS VIEW CHECK PASS")
