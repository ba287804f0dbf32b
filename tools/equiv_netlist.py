#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into plain wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.ports:
        header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"{args.netlist}: no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^]]+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{args.netlist}: no output declaration of {port}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
