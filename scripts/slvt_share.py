#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Cells of each threshold flavour in a DEF, and the instances of hpe_lane."""
    if not Path(path).exists():
        sys.exit(f"missing DEF {path}")
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    counts = {"SL": 0, "L": 0, "R": 0}
    lanes = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master == "hpe_lane":
            lanes += 1
            continue
        flavor = FLAVOR.search(master)
        if flavor and not NO_LOGIC.match(master):
            counts[flavor.group(1)] += 1
    if not sum(counts.values()):
        sys.exit(f"{path}: no standard cells found")
    return counts, lanes


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the final layouts.")
    parser.add_argument("--lane", required=True, help="final DEF of hpe_lane")
    parser.add_argument("--top", required=True, help="final DEF of hpe_top")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    lane, _ = count_cells(args.lane)
    top, copies = count_cells(args.top)
    if not copies:
        sys.exit(f"{args.top}: no instance of hpe_lane")
    whole = {flavor: copies * lane[flavor] + top[flavor] for flavor in lane}

    failures = []
    print(f"{'level':<14} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}")
    for name, counts in (("hpe_lane", lane), ("hpe_top own", top), (f"block ({copies} lanes)", whole)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        print(f"{name:<14} {total:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>7.1f}")
        if share > args.limit:
            failures.append(f"{name} {share:.1f}%")

    total = sum(whole.values())
    figure = f"{100.0 * whole['SL'] / total:.1f}% of {total} cells in the block against {args.limit:g}%"
    if failures:
        print(f"CHECK slvt_share FAIL: {', '.join(failures)} over {args.limit:g}%; {figure}")
        return 1
    print(f"CHECK slvt_share PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
