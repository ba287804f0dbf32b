#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

CHANNEL_LIMIT = 12.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
RAM_ROLES = {
    "tunnel_a": r"^u_tunnel_table_a\.u_sram_(low|high)\.",
    "tunnel_b": r"^u_tunnel_table_b\.u_sram_(low|high)\.",
    "flood_a": r"^u_flood_table_a\.",
    "flood_b": r"^u_flood_table_b\.",
    "flow": r"^u_flow_bank\d\.",
}


class Checks:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)
        return condition


# INPUTS
def read_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(
        f"puts [list {name} [expr {{[info exists {name}] ? ${name} : {{}}}}]]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                xs = [float(v) for rect in re.findall(r"RECT ([-\d. ]+);", pin.group(2))
                      for v in rect.split()[0::2]]
                if xs:
                    pins[pin.group(1)] = (min(xs), max(xs))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"scale": scale, "die": die, "components": [], "pins": [], "blockages": [], "tracks": {}}

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = [(int(start) + i * int(step)) / scale for i in range(int(count))]

    for entry in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if head and place:
            design["components"].append({
                "name": head.group(1).replace("\\", ""), "master": head.group(2),
                "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale, "orient": place.group(3)})

    for entry in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if head:
            design["pins"].append({
                "name": head.group(1).replace("\\", ""), "special": "+ SPECIAL" in entry,
                "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
                "x": int(place.group(1)) / scale if place else None,
                "y": int(place.group(2)) / scale if place else None})

    for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        layer, *box = match.groups()
        design["blockages"].append((layer, [int(v) / scale for v in box]))

    design["special_wires"] = []
    design["special_vias"] = []
    for net in section(text, "SPECIALNETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", net)
        use = use.group(1) if use else ""
        for layer, width, coords in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \S+ \S+)* ((?:\( [-\d*]+ [-\d*]+(?: \S+)? \) ?)+)", net):
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: \S+)? \)", coords)
            via = re.search(r"\) (\S+)\s*$", coords.strip())
            design["special_wires"].append((name.group(1), use, layer, int(width) / scale, points))
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) ((?:via|VIA)\w+)", net):
            design["special_vias"].append((name.group(1), use, via, int(x) / scale, int(y) / scale))

    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)\b", section(text, "NETS")))
    design["signal_m7"] = []
    for match in re.finditer(r"(?:ROUTED|NEW) M7 \( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) ", section(text, "NETS")):
        design["signal_m7"].append(int(match.group(1)) / scale)
    return design


def via_layers(name):
    match = re.match(r"via(\d)_(\d)", name) or re.match(r"VIA(\d)(\d)", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else (None, None)


def via_half_width(name):
    match = re.match(r"via\d_\d_(\d+)_", name)
    return int(match.group(1)) / 2000 if match else 0.0


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def inside(value, intervals, margin=0.0):
    return any(low - margin < value < high + margin for low, high in intervals)


# CHECKS
def check_settings(settings, checks):
    checks.expect(settings["MAX_ROUTING_LAYER"] == "M7",
                  f"settings: MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")
    checks.expect(settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS and settings["MIN_CLK_ROUTING_LAYER"] in SIGNAL_LAYERS,
                  "settings: a signal or clock routing layer is outside M1 to M7")
    for name in ("EDGE_CHANNEL", "LANE_CHANNEL", "TABLE_CHANNEL"):
        checks.expect(float(settings[name]) <= CHANNEL_LIMIT, f"settings: {name} {settings[name]} um is over {CHANNEL_LIMIT} um")
    share = float(settings["DMA_TRACKS"]) / float(settings["DMA_PERIOD"])
    checks.expect(share >= 1 / 3 - 1e-9, f"settings: the DMA stripes take {share:.3f} of the M7 tracks, under a third")


def check_stack(design, macros, lane_master, checks):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    lanes = [c for c in design["components"] if c["master"] == lane_master]
    if not checks.expect(len(lanes) == 8, f"lanes: {len(lanes)} instances of {lane_master}, not 8"):
        return None
    width, height = macros[lane_master]["width"], macros[lane_master]["height"]
    lanes.sort(key=lambda c: int(re.search(r"(\d+)$", c["name"]).group(1)))
    for lane in lanes:
        checks.expect(lane["orient"] == "N", f"lanes: {lane['name']} stands in {lane['orient']}, not N")
        checks.expect(abs(lane["x"] - lanes[0]["x"]) < 1e-3, f"lanes: {lane['name']} is not in line with {lanes[0]['name']}")
    for upper, lower in zip(lanes, lanes[1:]):
        gap = upper["y"] - (lower["y"] + height)
        checks.expect(0 <= gap <= CHANNEL_LIMIT,
                      f"lanes: the channel between {upper['name']} and {lower['name']} is {gap:.3f} um")
    pins = macros[lane_master]["pins"]
    west = [name for name, (low, high) in pins.items() if name.startswith("rx_") and high > width / 2]
    checks.expect(not west, f"lanes: ingress pins {west[:3]} are not on the lane's west edge")
    checks.expect(lanes[0]["x"] - die_x0 <= CHANNEL_LIMIT, f"lanes: the west edge channel is {lanes[0]['x'] - die_x0:.3f} um")
    checks.expect(die_y1 - (lanes[0]["y"] + height) <= CHANNEL_LIMIT, "lanes: the north edge channel is over the limit")
    checks.expect(lanes[-1]["y"] - die_y0 <= CHANNEL_LIMIT, "lanes: the south edge channel is over the limit")
    return {"lanes": lanes, "right": lanes[0]["x"] + width, "height": height}


def check_columns(design, macros, stack, checks):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rams = [c for c in design["components"] if c["master"].startswith("fakeram")]
    if not checks.expect(len(rams) == 14, f"SRAMs: {len(rams)} instances, not 14"):
        return
    for ram in rams:
        checks.expect(ram["orient"] == "N", f"SRAMs: {ram['name']} stands in {ram['orient']}, not unrotated (N)")
        master = macros[ram["master"]]
        signal = [low for name, (low, high) in master["pins"].items() if name not in ("VDD", "VSS")]
        checks.expect(max(signal) < 0.1, f"SRAMs: {ram['master']} has signal pins away from its left edge")
    columns = sorted({round(ram["x"], 3) for ram in rams})
    if not checks.expect(len(columns) == 2, f"SRAMs: they stand in {len(columns)} columns, not 2"):
        return
    width = macros[rams[0]["master"]]["width"]
    for x in columns:
        members = [ram for ram in rams if round(ram["x"], 3) == x]
        checks.expect(len(members) == 7, f"SRAMs: the column at x {x} holds {len(members)}, not 7")
        top = max(ram["y"] + macros[ram["master"]]["height"] for ram in members)
        bottom = min(ram["y"] for ram in members)
        checks.expect(die_y1 - top <= CHANNEL_LIMIT and bottom - die_y0 <= CHANNEL_LIMIT,
                      f"SRAMs: the column at x {x} leaves an edge channel over {CHANNEL_LIMIT} um")
    channels = {"stack to west column": columns[0] - stack["right"],
                "west to east column": columns[1] - (columns[0] + width),
                "east column to die edge": die_x1 - (columns[1] + width)}
    for name, gap in channels.items():
        checks.expect(0 <= gap <= CHANNEL_LIMIT, f"SRAMs: the channel {name} is {gap:.3f} um")

    lanes, height = stack["lanes"], stack["height"]
    halves = {"a": (lanes[3]["y"], lanes[0]["y"] + height), "b": (lanes[7]["y"], lanes[4]["y"] + height)}
    counts = {role: 0 for role in RAM_ROLES}
    for ram in rams:
        roles = [role for role, pattern in RAM_ROLES.items() if re.search(pattern, ram["name"])]
        if not checks.expect(len(roles) == 1, f"SRAMs: {ram['name']} has no single role"):
            continue
        counts[roles[0]] += 1
        if roles[0] != "flow":
            low, high = halves[roles[0][-1]]
            centre = ram["y"] + macros[ram["master"]]["height"] / 2
            checks.expect(low <= centre <= high, f"SRAMs: {ram['name']} is not in the rows of its lanes")
    expected = {"tunnel_a": 2, "tunnel_b": 2, "flood_a": 1, "flood_b": 1, "flow": 8}
    checks.expect(counts == expected, f"SRAMs: roles found {counts}, expected {expected}")
    flow = sorted(ram["y"] for ram in rams if re.search(RAM_ROLES["flow"], ram["name"]))
    checks.expect(flow and flow[-1] - flow[0] >= (die_y1 - die_y0) / 3,
                  "SRAMs: the flow banks are not spread along the height")
    return columns


def check_clock_gen(design, stack, columns_x, checks):
    lanes, height = stack["lanes"], stack["height"]
    low, high = lanes[4]["y"] + height, lanes[3]["y"]
    cells = [c for c in design["components"] if c["name"].startswith("u_clock_gen.")]
    checks.expect(cells, "clock generator: no cells of u_clock_gen found")
    for cell in cells:
        checks.expect(stack["right"] <= cell["x"] <= columns_x[0] and low <= cell["y"] <= high,
                      f"clock generator: {cell['name']} is not in the stack's east channel between lanes 3 and 4")


def check_pins(design, checks):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    sides = {"west": [], "east": [], "south": []}
    for pin in design["pins"]:
        if pin["special"]:
            checks.expect(pin["layers"] <= set(POWER_LAYERS), f"pins: supply pin {pin['name']} on {sorted(pin['layers'])}")
            continue
        if not checks.expect(pin["x"] is not None, f"pins: {pin['name']} is not placed"):
            continue
        checks.expect(pin["layers"] <= set(SIGNAL_LAYERS), f"pins: {pin['name']} on {sorted(pin['layers'])}")
        if re.match(r"rx\d+_", pin["name"]):
            side = "west"
        elif re.match(r"tx\d+_", pin["name"]):
            side = "east"
        else:
            side = "south"
        at = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"], "south": pin["y"] - die_y0}[side]
        if not checks.expect(at < 0.5, f"pins: {pin['name']} is not on the {side} edge"):
            continue
        sides[side].append(pin["name"])
    for side, names in sides.items():
        checks.expect(names, f"pins: none on the {side} edge")


def check_layers(design, checks):
    for net, use, layer, width, points in design["special_wires"]:
        if layer in POWER_LAYERS:
            checks.expect(use in ("POWER", "GROUND"), f"layers: {net} ({use or 'no use'}) has wire on {layer}")
    above = design["signal_layers"] - set(SIGNAL_LAYERS)
    checks.expect(not above, f"layers: signal wiring on {sorted(above)}")


def check_reservation(design, checks):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    stripes = [box for layer, box in design["blockages"] if layer == "M7"]
    full = [box for box in stripes if box[1] <= die_y0 + 1e-3 and box[3] >= die_y1 - 1e-3]
    checks.expect(len(full) == len(stripes) and stripes, "M7: the DMA stripes are missing or do not run over the whole die")
    reserved = merge([(box[0], box[2]) for box in full])
    tracks = design["tracks"].get(("M7", "X"), [])
    if not checks.expect(tracks, "M7: the layout has no M7 tracks"):
        return
    taken = sum(1 for x in tracks if inside(x, reserved))
    checks.expect(3 * taken >= len(tracks), f"M7: {taken} of {len(tracks)} tracks reserved, under a third")
    inner = [(low, high) for low, high in reserved if low > die_x0 + 1e-3 and high < die_x1 - 1e-3]
    widths = {round(high - low, 3) for low, high in inner}
    periods = {round(b[0] - a[0], 3) for a, b in zip(inner, inner[1:])}
    checks.expect(len(widths) <= 1 and len(periods) <= 1, f"M7: the stripes are irregular (widths {widths}, periods {periods})")
    for net, use, layer, width, points in design["special_wires"]:
        if layer != "M7":
            continue
        xs = {float(x) / design["scale"] for x, y in points if x != "*"}
        for x in xs:
            checks.expect(not inside(x, reserved, width / 2), f"M7: a {net} strap at x {x:.3f} lies in a DMA stripe")
    for net, use, via, x, y in design["special_vias"]:
        if "M7" in via_layers(via):
            checks.expect(not inside(x, reserved, via_half_width(via)), f"M7: a {net} via at ({x:.3f}, {y:.3f}) lies in a DMA stripe")
    for x in design["signal_m7"]:
        checks.expect(not inside(x, reserved), f"M7: a signal wire at x {x:.3f} lies in a DMA stripe")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed hpe_top to its floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER",
                                             "EDGE_CHANNEL", "LANE_CHANNEL", "TABLE_CHANNEL", "DMA_TRACKS",
                                             "DMA_PERIOD", "LANE_MASTER"])
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    checks = Checks()

    check_settings(settings, checks)
    stack = check_stack(design, macros, settings["LANE_MASTER"], checks)
    if stack:
        columns = check_columns(design, macros, stack, checks)
        if columns:
            check_clock_gen(design, stack, columns, checks)
    check_pins(design, checks)
    check_layers(design, checks)
    check_reservation(design, checks)

    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"{checks.count - len(checks.failures)} of {checks.count} floorplan checks passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
