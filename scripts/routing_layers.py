#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def via_metals(text, lef_paths):
    """The metal layers that each via definition touches, from the DEF's VIAS and the LEFs."""
    layers = {}
    sources = [text] + [open(path).read() for path in lef_paths]
    for source in sources:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(source, "VIAS"), re.M | re.S):
            found = {metal(layer) for layer in re.findall(r"\bM\d+\b", match.group(2))}
            found |= {metal(layer) for layer in re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
                      for layer in layer if metal(layer)}
            layers[match.group(1)] = found - {None}
        for match in re.finditer(r"^VIA (\S+).*?^END \1", source, re.M | re.S):
            layers[match.group(1)] = {metal(layer) for layer in re.findall(r"LAYER (M\d+)", match.group(0))}
    return layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description="Metal layers of a routed DEF against a level's layer rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--signal", type=int, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="metals of signal and clock wires and of pins")
    parser.add_argument("--supply", type=int, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="metals of supply wires")
    args = parser.parse_args()

    if not Path(args.def_file).exists():
        sys.exit(f"missing DEF {args.def_file}")
    text = open(args.def_file).read()
    vias = via_metals(text, args.lef)
    nets = section(text, "NETS")
    if not nets:
        sys.exit(f"{args.def_file}: no NETS section")

    found = {"signal": {}, "supply": {}}
    wired = set()
    unknown = set()
    for kind, body in (("signal", nets), ("supply", section(text, "SPECIALNETS"))):
        for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", body, re.M | re.S):
            name, routing = net.groups()
            for words in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=\bNEW\b|$)", routing, re.S):
                layers = {metal(words[0])} - {None}
                if kind == "signal":
                    wired |= layers
                for via in re.findall(r"\)\s+(\w+)(?=\s|$)", words[1]):
                    if via in ("DO", "BY", "STEP", "MASK", "RECT", "VIRTUAL"):
                        continue
                    if via not in vias:
                        unknown.add(via)
                    layers |= vias.get(via, set())
                for layer in layers:
                    found[kind].setdefault(layer, name)
    for pin in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.M | re.S):
        special = "+ SPECIAL" in pin.group(2) or re.search(r"USE (POWER|GROUND)", pin.group(2))
        for layer in re.findall(r"LAYER (M\d+)", pin.group(2)):
            found["supply" if special else "signal"].setdefault(metal(layer), pin.group(1))

    if unknown:
        sys.exit(f"{args.def_file}: no definition of the vias {sorted(unknown)[:5]}")
    if not wired:
        sys.exit(f"{args.def_file}: no routed signal wire, so the layout is not routed")

    failures = []
    for kind, (low, high) in (("signal", args.signal), ("supply", args.supply)):
        used = sorted(found[kind])
        print(f"{kind:<7} M{low} to M{high} allowed, used: {' '.join(f'M{layer}' for layer in used)}")
        for layer in used:
            if not low <= layer <= high:
                failures.append(f"{kind} on M{layer} ({found[kind][layer]})")
    if failures:
        print(f"CHECK routing_layers FAIL {args.def_file}: {', '.join(failures)}")
        return 1
    print(f"CHECK routing_layers PASS {args.def_file}: signals on M{min(found['signal'])} to "
          f"M{max(found['signal'])}, supplies on M{min(found['supply'], default=0)} to M{max(found['supply'], default=0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
