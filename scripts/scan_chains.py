#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp67)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_[A-Z]+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}          # bus name: (msb, lsb)
        self.ports = []
        self.instances = []       # (cell, name, {pin: [bits]})
        self.aliases = []         # (bit, bit) from assign statements


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(expression, module):
    """The bits of a port expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        return [bit for part in parts for bit in bits_of(part, module)]
    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ_]+", expression):
        return ["const"]
    match = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)\]", expression)
    if match:
        return [f"{clean(match.group(1))}[{match.group(2)}]"]
    name = clean(expression)
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def statements(text):
    """Statements of the file, with comments gone and escaped names kept whole."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1


def read_netlist(path, modules):
    module = None
    for statement in statements(open(path).read()):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(rf"module ({IDENTIFIER})", statement)
        if head:
            module = Module(clean(head.group(1)))
            modules[module.name] = module
            continue
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            module = None
            head = re.match(rf"module ({IDENTIFIER})", rest)
            if head:
                module = Module(clean(head.group(1)))
                modules[module.name] = module
            continue
        if module is None:
            continue
        declaration = re.match(rf"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = clean(name.strip())
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports.append(name)
            continue
        assign = re.match(r"assign (.*?) = (.*)", statement)
        if assign:
            for left, right in zip(bits_of(assign.group(1), module), bits_of(assign.group(2), module)):
                module.aliases.append((left, right))
            continue
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement)
        if instance:
            cell, name, body = instance.groups()
            pins = {}
            for pin in re.finditer(rf"\.({IDENTIFIER})\s*\(", body):
                depth, start = 1, pin.end()
                end = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                pins[clean(pin.group(1))] = bits_of(body[start:end - 1], module)
            module.instances.append((clean(cell), clean(name), pins))


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.drives = {}
        for module in modules.values():
            self.index(module)
        self.flop_names = []

    def index(self, module):
        groups = {}

        def find(bit):
            while groups.get(bit, bit) != bit:
                bit = groups[bit]
            return bit

        for left, right in module.aliases:
            groups[find(left)] = find(right)
        loads = defaultdict(list)
        drives = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    loads[find(bit)].append((cell, name, pin_name))
                    drives[(name, pin_name)] = find(bit)
        for port in module.ports:
            high_low = module.widths.get(port)
            names = [port] if high_low is None else bits_of(port, module)
            for bit in names:
                loads[find(bit)].append(("port", bit, bit))
        self.loads[module.name] = loads
        self.drives[module.name] = (drives, find)

    def next_stage(self, module, net):
        """The chain elements that a net reaches through buffers and inverters."""
        drives, find = self.drives[module]
        found, seen = [], set()
        pending = [(net, False)]
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, name, pin in self.loads[module].get(net, []):
                if cell == "port":
                    if pin.startswith("scan_out["):
                        found.append(("end", pin, inverted))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", name, inverted))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (cell, name, pin), inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((drives.get((name, "Y")), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((drives.get((name, "Y")), not inverted))
        return found

    def follow(self, module, net, scope):
        """Walks one chain from a net to a scan_out port of the module."""
        drives, find = self.drives[module]
        length, inverted = 0, False
        net = find(net)
        while True:
            found = self.next_stage(module, net)
            if len(found) != 1:
                raise ValueError(f"{scope or module + ' '}: the chain branches or stops after {length} flops "
                                 f"({len(found)} ways on from net {net})")
            kind, what, through_inverted = found[0]
            inverted ^= through_inverted
            if kind == "end":
                return what, length, inverted
            if kind == "flop":
                if length > 1000000:
                    raise ValueError(f"{scope}: the chain does not end")
                length += 1
                inverted = not inverted
                self.flop_names.append(scope + what)
                net = drives.get((what, "QN"))
            elif kind == "lockup":
                net = drives.get((what, "Q"))
            else:
                cell, name, pin = what
                inner_end, inner_length, inner_inverted = self.follow(cell, pin, f"{scope}{name}/")
                length += inner_length
                inverted ^= inner_inverted
                net = drives.get((name, inner_end))
            if net is None:
                raise ValueError(f"{scope}: the chain has an open output after {length} flops")

    def scan_flops(self, module, scope=""):
        found = []
        for cell, name, pins in self.modules[module].instances:
            if SCAN_FLOP.match(cell):
                found.append(scope + name)
            elif cell in self.modules:
                found += self.scan_flops(cell, f"{scope}{name}/")
        return found


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a netlist and writes its length and polarity.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", nargs="*", default=[],
                        help="patterns of flops that must lie on a chain, such as the dividers")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    tracer = Tracer(modules, args.top)
    top = modules[args.top]
    count = len(bits_of("scan_in", top)) if "scan_in" in top.widths else 0
    if not count:
        sys.exit(f"{args.top} has no scan_in bus")

    lines = []
    for chain in range(count):
        try:
            end, length, inverted = tracer.follow(args.top, f"scan_in[{chain}]", "")
        except ValueError as error:
            sys.exit(f"chain {chain}: {error}")
        if end != f"scan_out[{chain}]":
            sys.exit(f"chain {chain}: ends at {end}")
        lines.append(f"{chain} {length} {int(inverted)}")

    stitched = set(tracer.flop_names)
    every = tracer.scan_flops(args.top)
    loose = sorted(set(every) - stitched)
    twice = len(tracer.flop_names) - len(stitched)
    if loose or twice:
        sys.exit(f"{len(loose)} scan flops are on no chain ({loose[:3]}), {twice} on two")
    for pattern in args.require:
        if not any(re.search(pattern, name) for name in stitched):
            sys.exit(f"no flop on a chain matches {pattern}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    lengths = [int(line.split()[1]) for line in lines]
    print(f"{args.top}: {count} chains of {min(lengths)} to {max(lengths)} flops, {len(stitched)} flops in all")


if __name__ == "__main__":
    main()
