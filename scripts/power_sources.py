#!/usr/bin/env python3
import argparse
import re
import sys


def read_feeds(path):
    feeds = {"VDD": [], "VSS": []}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"(VDD|VSS) \S+ \S+\s+(M9 .*)", line)
            if not match:
                sys.exit(f"power_sources: unparsed line in {path}: {line.strip()}")
            net, points = match.groups()
            for point in points.split(","):
                layer, x, y = point.split()
                feeds[net].append((layer, float(x), float(y)))
    for net, points in feeds.items():
        if not points:
            sys.exit(f"power_sources: no feed point for {net} in {path}")
    return feeds


def sources_block(feeds):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in sorted(feeds[net], key=lambda p: (p[1] // 50, p[2], p[1]))]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    block = sources_block(read_feeds(args.bumps))
    with open(args.config) as config:
        text = config.read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\]\nsources\.VSS = \[\n.*?\]\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"power_sources: {args.config} has no single VDD and VSS source list")
    with open(args.config, "w") as config:
        config.write(pattern.sub(lambda _: block, text))


if __name__ == "__main__":
    main()
