#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain tracing and Vt twins of a netlist
# ==============================================================================
"""Usage:
  scan_chains.py trace TOP NETLIST...
  scan_chains.py twins OUT MODEL... -- NETLIST...
"""

import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        statement.append(token)
        if token == ";" or (token == "endmodule" and len(statement) == 1):
            yield statement
            statement = []


def parse_range(tokens, position):
    if position + 4 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == ":":
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        return (msb, lsb), position + 5
    return None, position


def read_netlists(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for tokens in statements(text):
            head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits, position = parse_range(tokens, 1)
                for name in tokens[position:-1]:
                    if name == ",":
                        continue
                    module.ranges[name] = bits
                    if head in ("input", "output", "inout"):
                        module.ports[name] = head
            elif head == "assign":
                split = tokens.index("=")
                module.assigns.append((tokens[1:split], tokens[split + 1:-1]))
            else:
                module.instances[tokens[1]] = (head, parse_pins(tokens[3:-2]))
    return modules


def parse_pins(tokens):
    pins = {}
    depth = 0
    pin = None
    expression = []
    for token in tokens:
        if depth == 0 and token in (".", ","):
            continue
        if depth == 0 and pin is None:
            pin = token
            continue
        if token == "(":
            depth += 1
            if depth == 1:
                continue
        elif token == ")":
            depth -= 1
            if depth == 0:
                pins[pin] = expression
                pin, expression = None, []
                continue
        if depth > 0:
            expression.append(token)
    return pins


def constant_bits(token):
    width, value = token.split("'")
    width = int(width)
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif re.search(r"[xz]", digits):
        bits = "x" * width
    else:
        bits = bin(int(digits, {"h": 16, "o": 8, "d": 10}[base]))[2:]
    return bits.rjust(width, "0")[-width:]


def bits_of(module, tokens):
    """Expand an expression into bit names, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            bits.extend(f"const:{digit}" for digit in constant_bits(token))
            position += 1
        else:
            selected, after = parse_range(tokens, position + 1)
            if selected is None and after < len(tokens) and tokens[after] == "[":
                bits.append(f"{token}[{tokens[after + 1]}]")
                position = after + 3
                continue
            declared = module.ranges.get(token)
            span = selected or declared
            if span is None:
                bits.append(token)
            else:
                step = -1 if span[0] >= span[1] else 1
                bits.extend(f"{token}[{index}]" for index in range(span[0], span[1] + step, step))
            position = after
    return bits


# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------
def connect(modules):
    for module in modules.values():
        drivers = defaultdict(list)
        pins = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in bits_of(module, [name]):
                    drivers[bit].append(("port", bit))
        for target, source in module.assigns:
            for left, right in zip(bits_of(module, target), bits_of(module, source)):
                drivers[left].append(("assign", right))
        for instance, (master, connections) in module.instances.items():
            child = modules.get(master)
            bit_pins = {}
            for pin, expression in connections.items():
                if child is not None:
                    port_bits = bits_of(child, [pin])
                    for port_bit, net in zip(port_bits, bits_of(module, expression)):
                        bit_pins[port_bit] = net
                        if child.ports.get(pin) == "output":
                            drivers[net].append(("child", instance, port_bit))
                else:
                    nets = bits_of(module, expression)
                    bit_pins[pin] = nets[-1] if nets else None
                    if pin in CELL_OUTPUTS:
                        for net in nets:
                            drivers[net].append(("cell", instance, pin))
            pins[instance] = bit_pins
        module.drivers = drivers
        module.pins = pins


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
# A chain is followed from its scan output back through buffers, inverters and
# scan flops (SI to QN) and across partition ports, until it reaches a port.
def trace(modules, top, output_bit):
    module = modules[top]
    net = output_bit
    stack = []
    flops = inversions = 0
    seen = set()
    while True:
        key = (tuple(instance for _, instance in stack), module.name, net)
        if key in seen:
            return flops, inversions, "loop"
        seen.add(key)
        if net.startswith("const:"):
            return flops, inversions, f"tied to {net[6:]}"
        drivers = module.drivers.get(net, [])
        if not drivers:
            return flops, inversions, f"undriven net {net}"
        if len(drivers) > 1:
            return flops, inversions, f"{len(drivers)} drivers on {net}"
        driver = drivers[0]
        if driver[0] == "port":
            if not stack:
                return flops, inversions, f"from {net}"
            parent, instance = stack.pop()
            net = parent.pins[instance].get(net)
            module = parent
            if net is None:
                return flops, inversions, f"open port of {instance}"
        elif driver[0] == "assign":
            net = driver[1]
        elif driver[0] == "child":
            stack.append((module, driver[1]))
            module = modules[module.instances[driver[1]][0]]
            net = driver[2]
        else:
            instance = driver[1]
            master = module.instances[instance][0]
            pins = module.pins[instance]
            if master.startswith("SDFH"):
                flops += 1
                inversions += 1
                net = pins.get("SI")
            elif re.match(r"(BUF|HB)", master):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = pins.get("A")
            elif master.startswith("TIE"):
                return flops, inversions, f"tied by {master}"
            else:
                return flops, inversions, f"driven by {master} {instance}"
            if net is None:
                return flops, inversions, f"open input of {instance}"


def trace_command(top, paths):
    modules = read_netlists(paths)
    if top not in modules:
        sys.exit(f"scan_chains: no module {top} in {' '.join(paths)}")
    connect(modules)
    outputs = bits_of(modules[top], ["scan_out"]) if "scan_out" in modules[top].ports else []
    if not outputs:
        sys.exit(f"scan_chains: module {top} has no scan_out port")
    for bit in sorted(outputs, key=lambda name: int(name[9:-1])):
        flops, inversions, end = trace(modules, top, bit)
        print(f"NETLIST {bit[9:-1]} {flops} {inversions % 2} {end}")


# ------------------------------------------------------------------------------
# Vt twins
# ------------------------------------------------------------------------------
# The kit models its RVT cells only. Each LVT or SLVT master of the netlists
# becomes a shell around the RVT model of the same name, which has the same
# function.
def twins_command(out, models, paths):
    ports = {}
    for path in models:
        with open(path) as model:
            text = model.read()
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\([^)]*\);(.*?)^endmodule", text, re.S | re.M):
            declared = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                declared.extend((direction, port.strip()) for port in names.split(","))
            ports[name] = declared

    masters = set()
    for path in paths:
        with open(path) as netlist:
            masters.update(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", netlist.read(), re.M))

    with open(out, "w") as twins:
        for name, flavour in sorted(masters):
            if name not in ports:
                sys.exit(f"scan_chains: no RVT model for {name}_ASAP7_75t_{flavour}")
            names = [port for _, port in ports[name]]
            twins.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(names)});\n")
            for direction, port in ports[name]:
                twins.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            twins.write(f"  {name}_ASAP7_75t_R rvt ({connections});\nendmodule\n\n")
    print(f"twins: {len(masters)} LVT and SLVT masters")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) >= 2 and arguments[0] == "trace":
        trace_command(arguments[1], arguments[2:])
    elif len(arguments) >= 4 and arguments[0] == "twins" and "--" in arguments:
        split = arguments.index("--")
        twins_command(arguments[1], arguments[2:split], arguments[split + 1:])
    else:
        sys.exit(__doc__.strip())
