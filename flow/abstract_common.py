import re
import sys

import pya

RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def fail(message):
    print("abstract: " + message)
    sys.exit(1)


# GDS layer numbers of the kit's routing layers, from its layer map.
def layer_numbers(lyt, names):
    technology = pya.Technology()
    technology.load(lyt)
    # Each object is held, since klayout destroys a temporary before the next call.
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map.to_string()
    numbers = {}
    for name, number, datatype in re.findall(r"^(\w+) : (\d+)/(\d+)$", mapping, re.M):
        if datatype == "0":
            numbers[name] = int(number)
    for name in names:
        if name not in numbers:
            fail("no GDS layer for %s in the layer map" % name)
    return numbers


# The abstract as written, with its database units and size.
def read_abstract(raw):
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
    return lines, units, size


def rectangles(region, name):
    result = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if piece.area() != piece.bbox().area():
                fail("a piece on %s is no rectangle: %s" % (name, piece))
            result.append(piece.bbox())
    return result
