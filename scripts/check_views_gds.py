import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="GDS against the LEF abstract: top cell, outline and pins")
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the layer map")
parser.add_argument("--pins", required=True, help="lef_pins.tsv from scripts/check_views.tcl")
parser.add_argument("--outline", required=True, help="lef_outline.txt from scripts/check_views.tcl")
parser.add_argument("--summary", required=True, help="file that the results are added to")
args = parser.parse_args()

failures = []
summary = open(args.summary, "a")


def result(item, ok, detail):
    line = f"{'PASS' if ok else 'FAIL'} {item}: {detail}"
    print(line)
    summary.write(line + "\n")
    if not ok:
        failures.append(item)


def first(names):
    return ", ".join(sorted(names)[:5])


# LAYER MAP
layer_map = {}
text = open(args.lyt).read()
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    layer_map[name] = (int(number), int(datatype))

# LEF
design, width, height = open(args.outline).read().split()
width, height = float(width), float(height)
lef_rects = {}
for line in open(args.pins):
    name, layer, x0, y0, x1, y1 = line.split("\t")
    lef_rects.setdefault(name, []).append((layer, float(x0), float(y0), float(x1), float(y1)))

# GDS
layout = db.Layout()
layout.read(args.gds)
dbu = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
result("gds_top", tops == [design], f"top cell {', '.join(tops)}, LEF macro {design}")
top = layout.cell(design) if design in tops else layout.top_cells()[0]

box = top.bbox()
found = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
outline_ok = all(abs(a - b) < 0.001 for a, b in zip(found, (0.0, 0.0, width, height)))
result("gds_outline", outline_ok,
       f"GDS {found[2] - found[0]:.3f} x {found[3] - found[1]:.3f} um at ({found[0]:.3f}, {found[1]:.3f}), "
       f"LEF {width:.3f} x {height:.3f} um")

# PIN LABELS AND SHAPES
# Every LEF pin has a label of its name on its layer, inside its rectangle, and every LEF rectangle is drawn as
# a pin shape of the same size.
labels = {}
pin_shapes = {}
for name, (number, datatype) in layer_map.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if name.endswith(".LABEL") and shape.is_text():
            label = shape.text
            labels.setdefault(label.string, []).append((name[:-6], label.x * dbu, label.y * dbu))
        elif name.endswith(".PIN") and not shape.is_text():
            shape_box = shape.bbox()
            pin_shapes.setdefault(name[:-4], set()).add(
                (round(shape_box.left * dbu, 3), round(shape_box.bottom * dbu, 3),
                 round(shape_box.right * dbu, 3), round(shape_box.top * dbu, 3)))

missing = set(lef_rects) - set(labels)
extra = set(labels) - set(lef_rects)
words = []
if missing:
    words.append(f"{len(missing)} LEF pins without a label ({first(missing)})")
if extra:
    words.append(f"{len(extra)} labels without a LEF pin ({first(extra)})")
misplaced = []
for name in set(lef_rects) & set(labels):
    for layer, x, y in labels[name]:
        if not any(layer == rect[0] and rect[1] - 0.001 <= x <= rect[3] + 0.001 and rect[2] - 0.001 <= y <= rect[4] + 0.001
                   for rect in lef_rects[name]):
            misplaced.append(f"{name} on {layer} at ({x:.3f}, {y:.3f})")
if misplaced:
    words.append(f"{len(misplaced)} labels off their LEF pin ({', '.join(sorted(misplaced)[:5])})")
result("gds_pins", not words,
       "; ".join(words) if words else f"{len(labels)} labels, each on its LEF pin's layer and rectangle")

undrawn = []
for name, rects in lef_rects.items():
    for layer, x0, y0, x1, y1 in rects:
        if (round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)) not in pin_shapes.get(layer, set()):
            undrawn.append(f"{name} {layer}")
count = sum(len(rects) for rects in lef_rects.values())
result("gds_pin_shapes", not undrawn,
       f"{len(undrawn)} of {count} LEF pin rectangles not drawn as pin shapes ({', '.join(undrawn[:5])})" if undrawn
       else f"{count} LEF pin rectangles drawn as pin shapes")

summary.close()
if failures:
    print(f"VIEWS FAIL: {', '.join(failures)}")
    sys.exit(1)
print("VIEWS PASS: GDS")
