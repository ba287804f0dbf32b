#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare an abstract's pins with the pin shapes of its GDS.")
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--free", help="reserved stripes, one 'LAYER X1 Y1 X2 Y2' line each, in um")
arguments = parser.parse_args()

# ASAP7 stream numbers of the routing layers; pins are on datatype 251.
METALS = {"M%d" % level: number for level, number in zip(range(1, 10), [19, 20, 30, 40, 50, 60, 70, 80, 90])}
PIN_DATATYPE = 251
faults = []


def fail(message):
    print("CHECK lef_pins FAIL: " + message)
    sys.exit(1)


# ABSTRACT
# Pins and obstructions as boxes in LEF database units, by layer.
text = open(arguments.lef).read()
found = re.search(r"DATABASE MICRONS (\d+) ;", text)
if not found:
    fail("no UNITS in " + arguments.lef)
units = int(found.group(1))
macros = re.findall(r"^MACRO (\S+)", text, re.M)
if len(macros) != 1:
    fail("%d macros in %s, not one" % (len(macros), arguments.lef))
macro = macros[0]


def box(values):
    return db.Box(*[round(float(value) * units) for value in values])


lef_pins = {}
supply_pins = set()
obstruction = {}
pin = None
section = None
layer = None
for number, line in enumerate(text.split("\n"), 1):
    stripped = line.strip()
    if re.match(r"PIN \S+$", stripped):
        pin = stripped.split()[1]
        section = "pin"
        lef_pins.setdefault(pin, {})
    elif stripped == "OBS":
        section = "obs"
    elif section == "pin" and stripped == "END " + pin:
        section = None
    elif section == "obs" and stripped == "END":
        section = None
    if section == "pin" and re.match(r"USE (POWER|GROUND) ;", stripped):
        supply_pins.add(pin)
    found = re.match(r"LAYER (\S+) ;", stripped)
    if found:
        layer = found.group(1)
        continue
    if stripped.startswith("POLYGON") and section:
        fail("a POLYGON at line %d, which this check does not read" % number)
    found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped)
    if found and section == "pin":
        lef_pins[pin].setdefault(layer, db.Region()).insert(box(found.groups()))
    elif found and section == "obs":
        obstruction.setdefault(layer, db.Region()).insert(box(found.groups()))
if not lef_pins:
    fail("no pin in " + arguments.lef)

# GDS PIN SHAPES
# The DEF reader of the GDS merge puts each pin's net name on its shapes as property 1.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(macro)
if top is None:
    fail("no cell %s in %s" % (macro, arguments.gds))
scale = db.ICplxTrans(layout.dbu * units)
gds_pins = {}
for name, number in METALS.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = shape.property(1)
        if net is None:
            faults.append("a %s pin shape without a net name at %s" % (name, shape.bbox()))
            continue
        gds_pins.setdefault(str(net), {}).setdefault(name, db.Region()).insert(shape.polygon.transformed(scale))
if not gds_pins:
    fail("no pin shape in " + arguments.gds)

# GDS METAL
# An abstract may draw the metal behind a signal pin as part of the pin; that part must
# be the layout's own metal.
metal = {}


def drawn_metal(layer):
    if layer not in metal:
        index = layout.find_layer(METALS[layer], 0)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index)).transformed(scale)
        metal[layer] = region.merged()
    return metal[layer]


# COMPARE
# Each pin must hold the GDS's pin shapes on each layer, anything more must be the
# layout's metal, and no obstruction may cover any part of a signal pin.
shapes = 0
for name in sorted(set(lef_pins) | set(gds_pins)):
    if name not in gds_pins:
        faults.append("pin %s is in the abstract only" % name)
        continue
    if name not in lef_pins:
        faults.append("pin %s is in the GDS only" % name)
        continue
    for layer in sorted(set(lef_pins[name]) | set(gds_pins[name])):
        lef_shape = lef_pins[name].get(layer, db.Region()).merged()
        gds_shape = gds_pins[name].get(layer, db.Region()).merged()
        shapes += gds_shape.count()
        if not (gds_shape - lef_shape).is_empty():
            faults.append("pin %s on %s: abstract %s, GDS %s" % (name, layer, lef_shape.bbox(), gds_shape.bbox()))
        extra = lef_shape - gds_shape
        if not extra.is_empty() and not (extra - drawn_metal(layer)).is_empty():
            faults.append("pin %s on %s: abstract beyond the layout's metal at %s"
                          % (name, layer, (extra - drawn_metal(layer)).bbox()))
    if name in supply_pins:
        continue
    for layer, shape in lef_pins[name].items():
        covered = shape & obstruction.get(layer, db.Region())
        if not covered.is_empty():
            faults.append("pin %s on %s lies under an obstruction at %s" % (name, layer, covered.bbox()))

# FREE STRIPES
stripes = 0
if arguments.free:
    for line in open(arguments.free):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail("cannot read the stripe line '%s'" % line.strip())
        layer = fields[0]
        stripe = db.Region(box(fields[1:]))
        stripes += 1
        blocked = stripe & obstruction.get(layer, db.Region())
        if not blocked.is_empty():
            faults.append("the abstract obstructs the reserved %s stripe at %s" % (layer, blocked.bbox()))
    if not stripes:
        fail("no stripe in " + arguments.free)

# VERDICT
figure = "%d pins with %d shapes in %s" % (len(gds_pins), shapes, macro)
if stripes:
    figure += ", %d reserved stripes free" % stripes
for fault in faults[:20]:
    print(fault)
if faults:
    print("CHECK lef_pins FAIL: %d faults; %s" % (len(faults), figure))
    sys.exit(1)
print("CHECK lef_pins PASS: " + figure)
