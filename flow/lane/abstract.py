import math
import re
import sys

import pya

# The lane's abstract with its obstructions drawn exactly along the pin edges.
#
# The abstract writer merges every shape of a layer within a bloat distance into one
# obstruction. Along the lane's east and west edges that covers the whole pin strip
# on M4 and M6, although the routed lane has there only each pin's own wire, one
# track from the next. The top's wires into those pins then break the spacing rule
# against the obstruction at every pin. Within a strip along each edge, this script
# replaces the abstract's obstructions on the pin layers and the layer between them
# by the lane's real metal from its GDS, less the pins themselves, and adds the lane's
# V4 and V5 cuts there, which the writer leaves out: without them the top's vias onto
# the pins stood 24 nm from the lane's own (V5 spacing at sign-off, run top-18).
# Elsewhere the abstract is unchanged.
#
# Inputs come from make as -rd variables: raw (the abstract as written), gds (the
# lane's GDS), lyt (the kit's layer map), strip (width in um), output.

TRIM_LAYERS = ["M4", "M5", "M6"]
CUT_LAYERS = ["V4", "V5"]
STRIP = float(strip)


def fail(message):
    print("abstract: " + message)
    sys.exit(1)


# KIT LAYER NUMBERS
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
mapping = options.lefdef_config.layer_map.to_string()
numbers = {}
for name, number, datatype in re.findall(r"^(\w+) : (\d+)/(\d+)$", mapping, re.M):
    if datatype == "0":
        numbers[name] = int(number)
for name in TRIM_LAYERS + CUT_LAYERS:
    if name not in numbers:
        fail("no GDS layer for %s in the layer map" % name)

# ABSTRACT
lines = open(raw).read().split("\n")
units = None
size = None
for line in lines:
    found = re.match(r"\s*DATABASE MICRONS (\d+) ;", line)
    if found:
        units = int(found.group(1))
    found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
    if found:
        size = (float(found.group(1)), float(found.group(2)))
if units is None or size is None:
    fail("no UNITS or SIZE in " + raw)

RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def box(x1, y1, x2, y2):
    return pya.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))


# Pin shapes and the obstruction section, layer by layer.
pins = {}
obstruction = {}
obstruction_order = []
obstruction_start = obstruction_end = None
section = None
layer = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"PIN \S+$", stripped):
        section = "pin"
    elif stripped == "OBS":
        section = "obs"
        obstruction_start = index
    elif section == "obs" and stripped == "END":
        obstruction_end = index
        section = None
    elif re.match(r"END \S+$", stripped) and section == "pin":
        section = None
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        if section == "obs" and layer not in obstruction:
            obstruction[layer] = []
            obstruction_order.append(layer)
        continue
    if "POLYGON" in stripped and layer in TRIM_LAYERS:
        fail("a POLYGON on %s, which this script does not read (line %d)" % (layer, index + 1))
    found = RECT.match(line)
    if found:
        shape = box(*[float(value) for value in found.groups()])
        if section == "pin":
            pins.setdefault(layer, pya.Region()).insert(shape)
        elif section == "obs":
            obstruction[layer].append(line)
if obstruction_start is None or obstruction_end is None:
    fail("no OBS section in " + raw)
for name in TRIM_LAYERS:
    if name not in obstruction:
        fail("no obstruction on %s in the abstract" % name)

# LANE METAL IN THE STRIPS
width, height = size
strips = pya.Region()
strips.insert(box(0, 0, STRIP, height))
strips.insert(box(width - STRIP, 0, width, height))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * units  # GDS database units to LEF database units

new_obstruction = {}
for name in TRIM_LAYERS:
    index = layout.find_layer(numbers[name], 0)
    if index is None:
        fail("no %s in %s" % (name, gds))
    metal = pya.Region(top.begin_shapes_rec(index))
    metal = metal.transformed(pya.ICplxTrans(scale))
    real = (metal & strips) - pins.get(name, pya.Region())
    kept = pya.Region()
    for line in obstruction[name]:
        kept.insert(box(*[float(value) for value in RECT.match(line).groups()]))
    before = kept.count()
    kept = kept - strips
    merged = (kept + real).merged()
    rects = []
    for polygon in merged.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if piece.area() != piece.bbox().area():
                fail("a piece on %s is no rectangle: %s" % (name, piece))
            rects.append(piece.bbox())
    new_obstruction[name] = rects
    print("abstract: %s: %d obstruction rectangles as written, %d after, %d real shapes in the strips"
          % (name, before, len(rects), real.count()))

# The abstract draws no cuts. Within the strips the lane's own cuts are added, so that
# the top's cuts keep their spacing to them.
cut_obstruction = {}
for name in CUT_LAYERS:
    index = layout.find_layer(numbers[name], 0)
    if index is None:
        fail("no %s in %s" % (name, gds))
    cuts = pya.Region(top.begin_shapes_rec(index)).transformed(pya.ICplxTrans(scale)) & strips
    cut_obstruction[name] = [polygon.bbox() for polygon in cuts.merged().each()]
    print("abstract: %s: %d cuts in the strips" % (name, len(cut_obstruction[name])))

# WRITE
output_lines = lines[:obstruction_start + 1]
for name in obstruction_order:
    output_lines.append("    LAYER %s ;" % name)
    if name in new_obstruction:
        for rect in new_obstruction[name]:
            output_lines.append("     RECT  %g %g %g %g ;" % (
                rect.left / units, rect.bottom / units, rect.right / units, rect.top / units))
    else:
        output_lines.extend(obstruction[name])
for name in CUT_LAYERS:
    if name in obstruction:
        fail("the abstract already draws %s" % name)
    output_lines.append("    LAYER %s ;" % name)
    for rect in cut_obstruction[name]:
        output_lines.append("     RECT  %g %g %g %g ;" % (
            rect.left / units, rect.bottom / units, rect.right / units, rect.top / units))
output_lines.extend(lines[obstruction_end:])
with open(output, "w") as handle:
    handle.write("\n".join(output_lines))
print("abstract: wrote " + output)
