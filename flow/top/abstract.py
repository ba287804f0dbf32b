import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from abstract_common import RECT, fail, layer_numbers, read_abstract, rectangles  # noqa: E402

# Inputs come from make as -rd variables: raw, gds, lyt, strip (um), stripes, output.
TRIM_LAYERS = ["M3", "M4", "M5", "M6"]
CUT_LAYERS = ["V3", "V4", "V5"]
STRIP = float(strip)


# RESERVED STRIPES
reserved = {}
for line in open(stripes).read().split("\n"):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5:
        fail("cannot read the stripe line '%s'" % line)
    reserved.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
if not reserved:
    fail("no reserved stripe in " + stripes)

# KIT LAYER NUMBERS
numbers = layer_numbers(lyt, TRIM_LAYERS + CUT_LAYERS + list(reserved) + ["V6", "V7"])

# ABSTRACT
lines, units, size = read_abstract(raw)


def box(x1, y1, x2, y2):
    return pya.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))


# Signal pin shapes and the obstruction section, layer by layer. Supply pins span the die
# on M9 and mark no edge.
pins = {}
obstruction = {}
obstruction_order = []
obstruction_start = obstruction_end = None
section = None
power = False
layer = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"PIN \S+$", stripped):
        section = "pin"
        power = False
    elif stripped == "OBS":
        section = "obs"
        obstruction_start = index
    elif section == "obs" and stripped == "END":
        obstruction_end = index
        section = None
    elif re.match(r"END \S+$", stripped) and section == "pin":
        section = None
    if section == "pin" and re.match(r"USE (POWER|GROUND) ;", stripped):
        power = True
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        if section == "obs" and layer not in obstruction:
            obstruction[layer] = []
            obstruction_order.append(layer)
        continue
    if "POLYGON" in stripped and (layer in TRIM_LAYERS or layer in reserved):
        fail("a POLYGON on %s, which this script does not read (line %d)" % (layer, index + 1))
    found = RECT.match(line)
    if found:
        shape = box(*[float(value) for value in found.groups()])
        if section == "pin" and not power:
            pins.setdefault(layer, pya.Region()).insert(shape)
        elif section == "obs":
            obstruction[layer].append(line)
if obstruction_start is None or obstruction_end is None:
    fail("no OBS section in " + raw)

# PIN EDGES
width, height = size
edges = {
    "west": box(0, 0, STRIP, height),
    "east": box(width - STRIP, 0, width, height),
    "south": box(0, 0, width, STRIP),
    "north": box(0, height - STRIP, width, height),
}
strips = pya.Region()
for edge, band in edges.items():
    touching = sum((region & pya.Region(band)).count() for region in pins.values())
    if touching:
        strips.insert(band)
        print("abstract: %s edge: %d pin shapes" % (edge, touching))
strips.merge()
if strips.is_empty():
    fail("no signal pin lies on an edge of the die")


def written(name):
    region = pya.Region()
    for line in obstruction.get(name, []):
        region.insert(box(*[float(value) for value in RECT.match(line).groups()]))
    return region


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * units  # GDS database units to LEF database units


# The layout's shapes of a layer within an area, flattened through the lanes and cells.
def drawn(name, area):
    index = layout.find_layer(numbers[name], 0)
    if index is None:
        fail("no %s in %s" % (name, gds))
    region = pya.Region()
    for part in area.each():
        search = part.bbox().transformed(pya.ICplxTrans(1.0 / scale))
        region.insert(pya.RecursiveShapeIterator(layout, top, index, search, True))
    return region.transformed(pya.ICplxTrans(scale)) & area


# METAL IN THE STRIPS
# The writer merges every shape of a layer within its bloat distance, which covers the
# pins' neighbourhood along each edge, and the chip's wires into the pins would break
# the spacing rule against it. Within the strips the obstructions become the top's own
# metal, less the pins, with the cuts that the writer leaves out.
new_obstruction = {}
for name in TRIM_LAYERS:
    kept = written(name)
    before = kept.count()
    real = drawn(name, strips) - pins.get(name, pya.Region())
    new_obstruction[name] = rectangles((kept - strips) + real, name)
    print("abstract: %s: %d obstruction rectangles as written, %d after, %d real shapes in the strips"
          % (name, before, len(new_obstruction[name]), real.count()))

cut_obstruction = {}
for name in CUT_LAYERS:
    if name in obstruction:
        fail("the abstract already draws %s" % name)
    cuts = drawn(name, strips)
    cut_obstruction[name] = [polygon.bbox() for polygon in cuts.merged().each()]
    print("abstract: %s: %d cuts in the strips" % (name, len(cut_obstruction[name])))

# FREE STRIPES
# The floorplan's obstructions for the chip's bus come out as obstructions of the
# abstract, and are cut away once the GDS is seen to hold no metal or cut in them.
for name, boxes in reserved.items():
    free = pya.Region()
    for x1, y1, x2, y2 in boxes:
        free.insert(box(x1, y1, x2, y2))
    for shapes in [name] + ["V6", "V7"]:
        inside = drawn(shapes, free)
        if not inside.is_empty():
            fail("%d %s shapes of the layout lie in the reserved stripes, first at %s"
                 % (inside.count(), shapes, inside.bbox()))
    if name in pins and not (pins[name] & free).is_empty():
        fail("a pin on %s lies in the reserved stripes" % name)
    kept = written(name)
    new_obstruction[name] = rectangles(kept - free, name)
    print("abstract: %s: %d reserved stripes, %.1f%% of the die left free, %d obstruction rectangles"
          % (name, len(boxes), 100.0 * free.merged().area() / (width * height * units * units),
             len(new_obstruction[name])))

# WRITE
def rect_line(rect):
    return "     RECT  %g %g %g %g ;" % (rect.left / units, rect.bottom / units, rect.right / units, rect.top / units)


output_lines = lines[:obstruction_start + 1]
for name in obstruction_order:
    output_lines.append("    LAYER %s ;" % name)
    if name in new_obstruction:
        output_lines.extend(rect_line(rect) for rect in new_obstruction[name])
    else:
        output_lines.extend(obstruction[name])
for name in TRIM_LAYERS + list(reserved):
    if name not in obstruction and new_obstruction[name]:
        output_lines.append("    LAYER %s ;" % name)
        output_lines.extend(rect_line(rect) for rect in new_obstruction[name])
for name in CUT_LAYERS:
    output_lines.append("    LAYER %s ;" % name)
    output_lines.extend(rect_line(rect) for rect in cut_obstruction[name])
output_lines.extend(lines[obstruction_end:])
with open(output, "w") as handle:
    handle.write("\n".join(output_lines))
print("abstract: wrote " + output)
