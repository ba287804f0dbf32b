#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION_TOLERANCE = 4.0   # points around CORE_UTILIZATION
ASPECT_TOLERANCE = 0.1        # on width over height
TOP_LAYER = "M6"
SCAN_CELLS = ("SDFH", "SDFL")
LOCKUP_CELLS = ("DLL",)
PASS_THROUGH_CELLS = ("BUF", "INV", "HB")
FILL_CELLS = ("FILLER", "DECAP")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    sizes = {}
    layers = []
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = float(words[1]) * float(words[3])
            elif words[0] == "LAYER" and master is None and len(words) == 2:
                if words[1] not in layers:
                    layers.append(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, layers


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, count_y, step_x, step_y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|UNPLACED|COVER)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", item, re.S)
        if match:
            name, master, status, x, y = match.groups()
            design["components"][name] = (master, status, int(x or 0), int(y or 0))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
        design["pins"][match.group(1)] = (layer.group(1) if layer else None,
                                          tuple(int(value) for value in place.groups()) if place else None,
                                          special)

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", match.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            design["nets"][match.group(1)] = terminals
    return design


def layer_index(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 0


class Checks:
    # A listed check is a known miss, named in signoff/pending. It still runs and prints
    # its figure, and it no longer stops the target.
    def __init__(self, listed=()):
        self.failures = 0
        self.misses = 0
        self.listed = set(listed)

    def report(self, name, passed, detail):
        if not passed and name in self.listed:
            print(f"MISS  {name:<22} {detail} (listed in signoff/pending)")
            self.misses += 1
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def check_outline(checks, design, settings, sizes):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / dbu
    height = (y2 - y1) / dbu
    target = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    aspect = width / height
    checks.report("aspect ratio", abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"{width:.2f} x {height:.2f} um, {aspect:.2f} against {target:.2f}")

    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[4] for row in rows), heights[-1] + pitch)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    # Fill and decap cells only take up the space left, so a routed layout reads the same
    # utilization as its placement would.
    cells = [master for master, *_ in design["components"].values() if not master.startswith(FILL_CELLS)]
    missing = sorted({master for master in cells if master not in sizes})
    cell_area = sum(sizes.get(master, 0.0) for master in cells)
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    checks.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE and not missing,
                  f"{utilization:.1f}% of {core_area:.0f} um2 against {target:.0f}%"
                  + (f", no size for {missing[:3]}" if missing else ""))

    outside = [name for name, (master, status, x, y) in design["components"].items()
               if not (core[0] <= x < core[2] and core[1] <= y < core[3])]
    unplaced = [name for name, (master, status, x, y) in design["components"].items()
                if status not in ("PLACED", "FIXED")]
    margin = float(settings["CORE_MARGIN"])
    core_margin = min(core[0] - x1, core[1] - y1, x2 - core[2], y2 - core[3]) / dbu
    checks.report("keep-out", not outside and not unplaced and core_margin >= margin - 1e-6,
                  f"core margin {core_margin:.3f} um, {len(outside)} cells in it, {len(unplaced)} unplaced")
    return core


def check_pins(checks, design, settings, west_patterns):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    allowed = settings["IO_PLACER_H"].split()
    wrong_side = []
    wrong_layer = []
    for name, (layer, place, special) in design["pins"].items():
        if special:
            continue
        if place is None:
            wrong_side.append(name)
            continue
        west = any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in west_patterns)
        edge_x = x1 if west else x2
        if abs(place[0] - edge_x) > 0.5 * dbu:
            wrong_side.append(name)
        if layer not in allowed:
            wrong_layer.append(name)
    signals = sum(1 for layer, place, special in design["pins"].values() if not special)
    checks.report("pin sides", not wrong_side,
                  f"{signals} pins, {len(wrong_side)} off their edge" + (f" {wrong_side[:4]}" if wrong_side else ""))
    checks.report("pin layers", not wrong_layer,
                  f"{' '.join(allowed)}, {len(wrong_layer)} elsewhere" + (f" {wrong_layer[:4]}" if wrong_layer else ""))

    clocks = [design["pins"].get(name) for name in ("clk_core", "clk_tbl")]
    adjacent = False
    if (all(clock and clock[1] for clock in clocks) and clocks[0][0] == clocks[1][0]
            and all(abs(clock[1][0] - x2) <= 0.5 * dbu for clock in clocks)):
        low, high = sorted(clock[1][1] for clock in clocks)
        between = [name for name, (layer, place, special) in design["pins"].items()
                   if not special and place and layer == clocks[0][0]
                   and abs(place[0] - x2) <= 0.5 * dbu and low < place[1] < high]
        adjacent = not between
    checks.report("clock pins", adjacent, "clk_core and clk_tbl side by side" if adjacent else "apart or missing")


def check_layers(checks, design, settings, layers):
    top = settings["MAX_ROUTING_LAYER"]
    bottom = settings["MIN_ROUTING_LAYER"]
    used = {layer for layer, place, special in design["pins"].values() if layer}
    used |= {layer for layer in design["special_layers"] if layer.startswith("M")}
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(TOP_LAYER))
    supply = sorted({layer for layer, place, special in design["pins"].values() if special and layer})
    passed = (top == TOP_LAYER and 1 <= layer_index(bottom) <= layer_index(top)
              and not above and supply in ([], [TOP_LAYER]))
    checks.report("routing layers", passed,
                  f"signals {bottom}-{top}, shapes up to {max(used, key=layer_index) if used else '-'},"
                  f" supply pins {' '.join(supply) or '-'}")


def check_scan(checks, design, settings):
    components = design["components"]
    sinks = defaultdict(list)
    drivers = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                continue
            master = components.get(owner, ("",))[0]
            if pin in ("QN", "Q", "Y"):
                drivers[(owner, pin)] = net
            sinks[net].append((owner, pin, master))
    port_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                port_net[pin] = net

    def next_stage(net, seen):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin, master in sinks.get(current, []):
                if master.startswith(SCAN_CELLS) and pin == "SI":
                    found.append(("flop", owner))
                elif master.startswith(LOCKUP_CELLS) and pin == "D":
                    found.append(("lockup", owner))
                elif master.startswith(PASS_THROUGH_CELLS) and pin == "A":
                    output = drivers.get((owner, "Y"))
                    if output:
                        pending.append(output)
            if any(owner == "PIN" and pin.startswith("scan_out") for owner, pin in design["nets"].get(current, [])):
                found.append(("port", [pin for owner, pin in design["nets"][current]
                                       if owner == "PIN" and pin.startswith("scan_out")][0]))
        return found

    count = sum(1 for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    flops = {name for name, (master, *_) in components.items() if master.startswith(SCAN_CELLS)}
    stitched = set()
    lengths = []
    problems = []
    for chain in range(count):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] has no net")
            continue
        seen = set()
        found = next_stage(start, seen)
        length = 0
        while True:
            if len(found) != 1:
                problems.append(f"chain {chain} branches or stops after {length} flops")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if kind == "flop":
                if name in stitched:
                    problems.append(f"chain {chain} meets {name} twice")
                    break
                stitched.add(name)
                length += 1
                found = next_stage(drivers.get((name, "QN")), seen)
            else:
                found = next_stage(drivers.get((name, "Q")), seen)
        lengths.append(length)
    loose = len(flops - stitched)
    passed = count > 0 and not problems and len(lengths) == count and max(lengths, default=0) <= limit and not loose
    checks.report("scan chains", passed,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  f" (limit {limit}), {loose} flops outside"
                  + (f"; {problems[0]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed partition")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--west", nargs="+", default=["rx_*"])
    parser.add_argument("--listed", nargs="+", default=[], help="checks whose miss is listed as pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, layers = read_lef(args.lef)
    design = read_def(args.def_file)

    checks = Checks(args.listed)
    check_outline(checks, design, settings, sizes)
    check_pins(checks, design, settings, args.west)
    check_layers(checks, design, settings, layers)
    check_scan(checks, design, settings)
    verdict = "FAILED" if checks.failures else "PASSED WITH LISTED MISSES" if checks.misses else "PASSED"
    print("FLOORPLAN CHECK", verdict)
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
