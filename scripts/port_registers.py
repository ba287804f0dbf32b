#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")
STATE_GROUP = re.compile(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
CLOCK_PIN = re.compile(r"\bclock\s*:\s*\"?true\"?")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    """Pin directions of every cell, whether it holds state, and its clock pins."""
    cells = {}
    for path in paths:
        if not Path(path).exists():
            sys.exit(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            pins = {}
            clocks = set()
            for pin in PIN.finditer(body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1)]
                direction = DIRECTION.search(pin_body)
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if CLOCK_PIN.search(pin_body):
                    clocks.add(pin.group(1))
            cells[match.group(1)] = {
                "pins": pins,
                "state": bool(STATE_GROUP.search(body)),
                "clocks": clocks,
            }
    if not cells:
        sys.exit("no cells read from the Liberty files")
    return cells


def expand(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path, top, cells):
    if not Path(path).exists():
        sys.exit(f"missing netlist {path}")
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    body = module.group(1)

    ports = {"input": [], "output": []}
    for direction, _, high, low, names in DECLARATION.findall(body):
        for name in names.split(","):
            ports[direction].extend(expand(name.strip(), high or None, low or None))
    if not ports["input"] or not ports["output"]:
        sys.exit(f"{path}: no ports of {top} found")

    loads = defaultdict(list)       # net: (instance, pin, cell)
    driver = {}                     # net: (instance, cell)
    inputs_of = {}                  # instance: nets on its input pins
    outputs_of = {}                 # instance: nets on its output pins
    for cell, instance, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in cells:
            sys.exit(f"{path}: cell {cell} of {instance} is in no Liberty file")
        pins = cells[cell]["pins"]
        inputs_of[instance] = []
        outputs_of[instance] = []
        for pin, net in CONNECTION.findall(connections):
            if not net or pin not in pins:
                if net:
                    sys.exit(f"{path}: pin {pin} of {instance} ({cell}) has no direction")
                continue
            net = net_name(net)
            if pins[pin] == "input":
                loads[net].append((instance, pin, cell))
                inputs_of[instance].append(net)
            else:
                driver[net] = (instance, cell)
                outputs_of[instance].append(net)
    if not inputs_of:
        sys.exit(f"{path}: no instances found in {top}")

    # A plain assign joins two nets without a cell.
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(body):
        left, right = net_name(left), net_name(right)
        aliases[right].append(left)
        if right not in driver:
            driver.setdefault(left, None)
    return ports, loads, driver, inputs_of, outputs_of, aliases


def main():
    parser = argparse.ArgumentParser(
        description="Cells between each port of a flat netlist and its registers.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--exempt", nargs="*", default=[], help="port name patterns left out")
    parser.add_argument("--input-cells", type=int, default=2,
                        help="most cells from an input to a register's data pin")
    parser.add_argument("--output-cells", type=int, default=1,
                        help="most cells from a register to an output")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, loads, driver, inputs_of, outputs_of, aliases = read_netlist(args.netlist, args.top, cells)
    output_ports = set(ports["output"])

    # INPUTS
    # Longest chain of cells from a net to the data pins of registers, and the
    # registers it reaches. A net that reaches an output port without a register
    # counts as unbounded.
    depth_memo = {}
    registers_memo = {}

    def forward(net):
        if net in depth_memo:
            return depth_memo[net], registers_memo[net]
        depth_memo[net] = 0
        registers_memo[net] = frozenset()
        depth = 0
        registers = set()
        if net in output_ports:
            depth = float("inf")
        for alias in aliases.get(net, []):
            alias_depth, alias_registers = forward(alias)
            depth = max(depth, alias_depth)
            registers |= alias_registers
        for instance, pin, cell in loads.get(net, []):
            if cells[cell]["state"]:
                if pin not in cells[cell]["clocks"]:
                    registers.add(instance)
                continue
            for out in outputs_of[instance]:
                out_depth, out_registers = forward(out)
                depth = max(depth, out_depth + 1)
                registers |= out_registers
        depth_memo[net] = depth
        if len(registers) > 10000:
            registers = set(list(registers)[:10000])
        registers_memo[net] = frozenset(registers)
        return depth, registers_memo[net]

    # OUTPUTS
    # Longest chain of cells from registers or input ports to a net.
    back_memo = {}

    def backward(net):
        if net in back_memo:
            return back_memo[net]
        back_memo[net] = 0
        source = driver.get(net)
        if source is None or cells[source[1]]["state"]:
            depth = 0
        else:
            depth = 1 + max((backward(n) for n in inputs_of[source[0]]), default=0)
            if any(n in ports["input"] for n in inputs_of[source[0]]):
                depth = max(depth, 1)
        back_memo[net] = depth
        return depth

    def exempt(bit):
        name = bit.split("[")[0]
        return any(fnmatch.fnmatch(name, pattern) for pattern in args.exempt)

    failed = 0
    report = defaultdict(lambda: [0, 0, "", 0])   # port: worst cells, bits, worst bit, most registers
    for bit in ports["input"]:
        if exempt(bit):
            continue
        depth, registers = forward(bit)
        if not registers and depth != float("inf"):
            depth = float("inf")
        entry = report[("in", bit.split("[")[0])]
        entry[1] += 1
        if depth >= entry[0]:
            entry[0] = depth
            entry[2] = bit
        entry[3] = max(entry[3], len(registers))
    for bit in ports["output"]:
        if exempt(bit):
            continue
        depth = backward(bit)
        entry = report[("out", bit.split("[")[0])]
        entry[1] += 1
        if depth >= entry[0]:
            entry[0] = depth
            entry[2] = bit
    print(f"{'port':<16} {'dir':<4} {'bits':>5} {'cells':>6} {'registers':>10}  worst bit")
    for (direction, name), (depth, bits, worst, registers) in sorted(report.items(), key=lambda item: item[0][1]):
        limit = args.input_cells if direction == "in" else args.output_cells
        state = "ok" if depth <= limit else "FAIL"
        failed += state == "FAIL"
        shown = "none" if depth == float("inf") else str(depth)
        count = str(registers) if direction == "in" else "-"
        print(f"{name:<16} {direction:<4} {bits:>5} {shown:>6} {count:>10}  {worst} {state}")
    print(f"{'PASS' if not failed else 'FAIL'}: {failed} ports over {args.input_cells} cells from an input "
          f"or {args.output_cells} to an output")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
