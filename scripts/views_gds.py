# GDS read-back
# Run by KLayout in batch mode: klayout -b -r views_gds.py -rd gds=GDS -rd lef=LEF

import re
import sys

import pya

METALS = {f"M{index}": number for index, number in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
LABEL_DATATYPE = 2
DIE_AREA = (235, 0)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Read the abstract's size and pins, to hold the layout to them
text = open(lef).read()  # noqa: F821, set by -rd
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
pins = dict(re.findall(r"^\s*PIN\s+(\S+)\n.*?LAYER\s+(M\d)\s*;", text, re.M | re.S))
print(f"read {lef}: {size.group(1)} x {size.group(2)} um, {len(pins)} pins")  # noqa: F821

# Read the layout
layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by -rd
tops = layout.top_cells()
print(f"read {gds}: {layout.cells()} cells, top cells {[cell.name for cell in tops]}")  # noqa: F821
if [cell.name for cell in tops] != ["stream_engine"]:
    fail("the layout's only top cell must be stream_engine")
    sys.exit(1)
top = tops[0]

# Check the die area against the abstract
die = layout.find_layer(*DIE_AREA)
box = top.bbox_per_layer(die) if die is not None else pya.Box()
width, height = box.width() * layout.dbu, box.height() * layout.dbu
print(f"die area {width:.3f} x {height:.3f} um at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
if box.empty() or box.left != 0 or box.bottom != 0 or abs(width - float(size.group(1))) > 1e-3 \
        or abs(height - float(size.group(2))) > 1e-3:
    fail("the die area differs from the abstract's size")

# Check that every cell the top places has a layout, the SRAMs aside
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
srams = {name for name in empty if name.startswith("fakeram")}
print(f"{len(list(top.called_cells()))} cells placed, empty: {sorted(empty)}")
for name in sorted(empty - srams):
    fail(f"cell {name} has no layout")

# Check the metal layers and the pin labels
counts = []
for name, number in METALS.items():
    index = layout.find_layer(number, 0)
    shapes = 0 if index is None else top.shapes(index).size()
    counts.append(f"{name} {shapes}")
    if not shapes:
        fail(f"no {name} shapes in the top cell")
print(f"top-cell shapes: {', '.join(counts)}")
labels = {}
for name, number in METALS.items():
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, set()).add(name)
missing = [name for name, layer in pins.items() if layer not in labels.get(name, set())]
print(f"pin labels: {len(labels)}, of the abstract's {len(pins)} pins {len(pins) - len(missing)} labelled on their layer")
for name in missing[:10]:
    fail(f"pin {name} has no label on {pins[name]}")

print(f"views check (GDS): {len(failures)} failures")
sys.exit(1 if failures else 0)
