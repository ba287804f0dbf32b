#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = re.compile(r"^###\s+([A-Z][A-Z0-9/ ]*?)\s*$")
RULER = re.compile(r"^#{20,}\s*$")


# The deck's hierarchical mode took about an hour for each enclosure rule of V1 and V2
# on the lane, where flat tiles took six minutes. Without "deep" the deck runs in the
# tiles that it names ("flat" would turn tiling off as well).
TILED = {"tiles(1000.um)": "tiles(20.um)", "deep": None, "threads(8)": "threads(4)"}


def tiled(prologue):
    found = [line.strip() for line in prologue if line.strip() in TILED]
    if sorted(found) != sorted(TILED):
        sys.exit(f"the deck's mode lines are not as expected: found {found}")
    return [TILED.get(line.strip(), line) for line in prologue if TILED.get(line.strip(), "") is not None]


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of a KLayout deck, each with some of its rule sections")
    parser.add_argument("deck")
    parser.add_argument("out_dir")
    parser.add_argument("groups", nargs="+", help="section names joined by ':', one part each")
    parser.add_argument("--tiled", action="append", default=[], metavar="GROUP",
                        help="a group to run flat in 20 um tiles on 4 threads, in place of the deck's deep mode")
    args = parser.parse_args()

    lines = open(args.deck).read().split("\n")
    starts = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if not starts:
        sys.exit("no rule sections in the deck")
    end = next((index for index in range(starts[-1] + 1, len(lines)) if RULER.match(lines[index])), None)
    if end is None:
        sys.exit("no end of the last rule section")
    prologue, epilogue = lines[:starts[0]], lines[end:]
    sections = {}
    for number, start in enumerate(starts):
        stop = starts[number + 1] if number + 1 < len(starts) else end
        name = HEADER.match(lines[start]).group(1).split()[0]
        sections[name] = lines[start:stop]

    os.makedirs(args.out_dir, exist_ok=True)
    for group in args.groups:
        names = group.split(":")
        missing = [name for name in names if name not in sections]
        if missing:
            sys.exit(f"no section {missing} in the deck")
        body = [line for name in names for line in sections[name]]
        head = tiled(prologue) if group in args.tiled else prologue
        part = os.path.join(args.out_dir, "-".join(name.lower() for name in names) + ".lydrc")
        with open(part, "w") as file:
            file.write("\n".join(head + body + epilogue))
        print(part)


if __name__ == "__main__":
    main()
