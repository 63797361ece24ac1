import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: read_back_gds.py BLOCK.gds BLOCK.lef")
gds_file, lef_file = sys.argv[1:]

# LEF PINS
lef_pins = set()
with open(lef_file) as stream:
    for line in stream:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            lef_pins.add(match.group(1))
if not lef_pins:
    sys.exit(f"no PIN in {lef_file}")

# GDS
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{len(tops)} top cells: {[cell.name for cell in tops]}")
top = tops[0]
box = top.dbbox()
print(f"top cell {top.name}, bounding box {box.width():.3f} x {box.height():.3f} um "
      f"from ({box.left:.3f}, {box.bottom:.3f})")

# LABELS IN THE TOP CELL
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, set()).add(f"{info.layer}/{info.datatype}")
by_layer = {}
for name, layers in labels.items():
    for layer in layers:
        by_layer[layer] = by_layer.get(layer, 0) + 1
print(f"{len(labels)} label names in the top cell, by layer: "
      + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
print(f"{len(lef_pins)} LEF pins")

missing = sorted(lef_pins - set(labels))
extra = sorted(set(labels) - lef_pins)
print(f"LEF pins without a label: {len(missing)} {missing[:8]}")
print(f"labels that are no LEF pin: {len(extra)} {extra[:8]}")
if missing or extra or top.name != "dscd":
    print("GDS READ-BACK FAIL")
    sys.exit(1)
print("GDS READ-BACK PASS")
