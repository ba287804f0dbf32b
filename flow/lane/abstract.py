import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from abstract_common import RECT, fail, layer_numbers, read_abstract, rectangles  # noqa: E402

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
CLEARANCE = 0.1  # um of exact drawing around the metal joined to a pin
M3_FRINGE = 0.13  # um, the pins' depth (84 nm) and a V3 enclosure beyond it


# KIT LAYER NUMBERS
numbers = layer_numbers(lyt, TRIM_LAYERS + CUT_LAYERS)

# ABSTRACT
lines, units, size = read_abstract(raw)


def box(x1, y1, x2, y2):
    return pya.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))


# Pin shapes and the obstruction section, layer by layer. For each pin shape on a
# trimmed layer, the line after which further shapes of that pin can go.
pins = {}
signal_pins = {}
pin_shapes = []
supply = False
obstruction = {}
obstruction_order = []
obstruction_start = obstruction_end = None
section = None
layer = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"PIN \S+$", stripped):
        section = "pin"
        supply = False
    elif section == "pin" and re.match(r"USE (POWER|GROUND) ;", stripped):
        supply = True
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
            if layer in TRIM_LAYERS and not supply:
                signal_pins.setdefault(layer, pya.Region()).insert(shape)
                pin_shapes.append((index, layer, shape))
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
pin_extension = {}
drawn_everywhere = pya.Region()
for name in TRIM_LAYERS:
    index = layout.find_layer(numbers[name], 0)
    if index is None:
        fail("no %s in %s" % (name, gds))
    metal = pya.Region(top.begin_shapes_rec(index))
    metal = metal.transformed(pya.ICplxTrans(scale))
    # Metal that touches a signal pin is that pin's net and joins the pin whole, so that a top
    # wire ending on the pin has no obstruction at its end. Around that metal, as in the
    # strips, the obstruction is the lane's own metal of other nets, since the merged
    # obstruction against the far end of such a wire broke the end-of-line keep-out.
    layer_pins = pins.get(name, pya.Region())
    joined = metal.merged().interacting(signal_pins.get(name, pya.Region()))
    drawn = (strips + joined.sized(round(CLEARANCE * units))).merged()
    real = (metal & drawn).merged() - joined
    drawn_everywhere += drawn
    for line_index, layer, shape in pin_shapes:
        if layer == name:
            extra = joined.interacting(pya.Region(shape)) - layer_pins
            pin_extension[line_index] = rectangles(extra, name)
    kept = pya.Region()
    for line in obstruction[name]:
        kept.insert(box(*[float(value) for value in RECT.match(line).groups()]))
    before = kept.count()
    kept = kept - drawn
    rects = rectangles(kept + real, name)
    new_obstruction[name] = rects
    joined_pins = sum(1 for line_index, layer, shape in pin_shapes
                      if layer == name and pin_extension[line_index])
    print("abstract: %s: %d obstruction rectangles as written, %d after, %d shapes of other"
          " metal in the strips, %d pins joined by metal behind them"
          % (name, before, len(rects), real.count(), joined_pins))

# M3 under the pins is closed along both edges. The router reached pins there through
# V3 from M3, whose enclosures stood at the corners of the lane's own M3 tracks, half a
# pitch away, and broke the corner spacing rule (M3.S.6) that the router does not check.
if "M3" not in obstruction:
    fail("no obstruction on M3 in the abstract")
fringe = pya.Region()
fringe.insert(box(0, 0, M3_FRINGE, height))
fringe.insert(box(width - M3_FRINGE, 0, width, height))
lane_m3 = pya.Region()
for line in obstruction["M3"]:
    lane_m3.insert(box(*[float(value) for value in RECT.match(line).groups()]))
new_obstruction["M3"] = rectangles(lane_m3 + fringe, "M3")
print("abstract: M3: %d obstruction rectangles as written, %d with the edge fringes"
      % (lane_m3.count(), len(new_obstruction["M3"])))

# The abstract draws no cuts. Where the metal is drawn exactly, the lane's own cuts are
# added, so that the top's cuts keep their spacing to them.
cut_obstruction = {}
for name in CUT_LAYERS:
    index = layout.find_layer(numbers[name], 0)
    if index is None:
        fail("no %s in %s" % (name, gds))
    cuts = pya.Region(top.begin_shapes_rec(index)).transformed(pya.ICplxTrans(scale)) & drawn_everywhere
    cut_obstruction[name] = [polygon.bbox() for polygon in cuts.merged().each()]
    print("abstract: %s: %d cuts in the strips" % (name, len(cut_obstruction[name])))

# WRITE
def rect_line(rect, indent):
    return "%sRECT  %g %g %g %g ;" % (indent, rect.left / units, rect.bottom / units,
                                      rect.right / units, rect.top / units)


output_lines = []
for index, line in enumerate(lines[:obstruction_start + 1]):
    output_lines.append(line)
    for rect in pin_extension.get(index, []):
        output_lines.append(rect_line(rect, line[:len(line) - len(line.lstrip())]))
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
