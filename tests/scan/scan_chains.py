#!/usr/bin/env python3
# Scan chains of a netlist
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
SELECT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in re.split(r"(;)", text):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            # A statement may carry endmodule ahead of the next module
            while statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            header = re.match(r"^module\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if header:
                module = Module(header.group(1))
                module.ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
                modules[module.name] = module
                continue
            if module is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                    if kind != "wire":
                        module.directions[name] = kind
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, body = instance.groups()
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                module.instances.append((cell, name.strip(), pins))
    return modules


class Design:
    """Flat connectivity: nets joined through module ports and assigns"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.elaborate(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, module, expression, prefix):
        # Expand a connection into bit nets, most significant first
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result += self.bits(module, part, prefix)
            return result
        constant = re.match(r"^(\d+)'[bB]([01xz_]+)$", expression)
        if constant:
            return [f"const:{bit}" for bit in constant.group(2).replace("_", "")[-int(constant.group(1)):]]
        if not expression:
            return []
        select = SELECT.match(expression)
        if not select:
            raise SystemExit(f"scan chains: cannot read connection {expression!r} in {module.name}")
        name, high, low = select.groups()
        if high is not None and low is None:
            return [f"{prefix}{name}[{high}]"]
        if high is None and name in module.ranges:
            high, low = module.ranges[name]
        if high is None:
            return [f"{prefix}{name}"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]

    def elaborate(self, module, prefix, port_nets):
        # Join each port bit with the net that the parent connects to it
        for port, nets in port_nets.items():
            for own, outer in zip(self.bits(module, port, prefix), nets):
                self.join(own, outer)
        for left, right in module.assigns:
            for own, outer in zip(self.bits(module, left, prefix), self.bits(module, right, prefix)):
                self.join(own, outer)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                self.elaborate(child, f"{prefix}{name}/",
                               {port: self.bits(module, net, prefix) for port, net in pins.items()})
            else:
                self.cells.append((cell, prefix + name, {pin: self.bits(module, net, prefix)[0]
                                                         for pin, net in pins.items() if net}))


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--expected", action="append", default=[],
                        help="a scan_chains.txt of the flow, for lengths")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {' '.join(args.netlists)}")
    design = Design(modules, args.top)
    top = design.top

    # Drivers of every net
    driver = {}
    flops = []
    for cell, name, pins in design.cells:
        if SCAN_FLOP.match(cell):
            flops.append(name)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver.setdefault(design.find(net), []).append((cell, name, pin, pins))
    inputs = {}
    for index, net in enumerate(reversed(design.bits(top, args.scan_in, ""))):
        inputs[design.find(net)] = index
    outputs = list(reversed(design.bits(top, args.scan_out, "")))
    if not outputs:
        sys.exit(f"scan chains: no port {args.scan_out}")
    print(f"scan chains: {len(design.cells)} cells, {len(flops)} scan flops, {len(outputs)} chains")

    # Follow a net back through buffers, inverters and clamps to a flop or a scan input
    def step(net, depth=0):
        net = design.find(net)
        if net in inputs:
            return ("input", inputs[net], 0, None)
        drivers = driver.get(net, [])
        if len(drivers) != 1:
            return ("open", f"{len(drivers)} drivers on {net}", 0, None)
        cell, name, pin, pins = drivers[0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return ("flop", name, 1, pins.get("SI"))
        if BUFFER.match(cell):
            kind, what, parity, next_net = step(pins["A"], depth + 1)
            return (kind, what, parity, next_net)
        if INVERTER.match(cell):
            kind, what, parity, next_net = step(pins["A"], depth + 1)
            return (kind, what, parity ^ 1, next_net)
        if cell.startswith("AND2") and depth < 4:
            # A clamp passes the chain on one input while its enable is 1 in test mode
            found = [step(pins[input_pin], depth + 1) for input_pin in ("A", "B")]
            found = [item for item in found if item[0] in ("flop", "input")]
            if len(found) == 1:
                return found[0]
        return ("open", f"{cell} {name}", 0, None)

    chains = []
    on_chain = {}
    failures = []
    for index, port_net in enumerate(outputs):
        length = 0
        parity = 0
        net = port_net
        source = None
        while True:
            kind, what, inversion, next_net = step(net)
            parity ^= inversion
            if kind == "input":
                source = what
                break
            if kind == "open":
                failures.append(f"chain {index}: broken at {what} after {length} flops")
                break
            if what in on_chain:
                failures.append(f"chain {index}: flop {what} already on chain {on_chain[what]}")
                break
            on_chain[what] = index
            length += 1
            if next_net is None:
                failures.append(f"chain {index}: flop {what} has no SI")
                break
            net = next_net
        if source is not None and source != index:
            failures.append(f"chain {index}: scan_out[{index}] comes from scan_in[{source}]")
        chains.append((index, length, parity))
        print(f"scan chains: chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}"
              f", from scan_in[{source}]" if source is not None else f"scan chains: chain {index}: open")

    # Every scan flop on exactly one chain
    missing = [name for name in flops if name not in on_chain]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:5])}")
    plain = [name for cell, name, _ in design.cells if re.match(r"^DFF", cell)]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {', '.join(plain[:5])}")

    # Lengths against the flow's reports
    if args.expected:
        reported = {}
        for path in args.expected:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if fields:
                        reported[int(fields[0])] = int(fields[2])
        for index, length, _ in chains:
            if reported.get(index) != length:
                failures.append(f"chain {index}: {length} flops, the flow reports {reported.get(index)}")
        print(f"scan chains: lengths compared with {', '.join(args.expected)}")

    # Expected lengths and inversions for the bench
    with open(args.include, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {max(length for _, length, _ in chains)};\n")
        out.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for index, length, _ in chains:
            out.write(f"    {index}: return {length};\n")
        out.write("    default: return -1;\n  endcase\nendfunction\n")
        out.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for index, _, parity in chains:
            out.write(f"    {index}: return 1'b{parity};\n")
        out.write("    default: return 1'b0;\n  endcase\nendfunction\n")

    for failure in failures:
        print(f"scan chains: ERROR {failure}")
    if failures:
        sys.exit(1)
    print(f"scan chains: every one of {len(flops)} scan flops is on one chain")


if __name__ == "__main__":
    main()
