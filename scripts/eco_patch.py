#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py             Metal-only functional patch onto spare cells
# ==============================================================================
#
# Method
#   The base netlist (N0) and the new synthesized netlist (N1) are cut at
#   registers, latches, clock gates, black boxes and ports. Register names
#   match, so each cut output gets the same random word in both netlists, and
#   every cut input (a register's D, a clock gate's ENA and SE, a black box
#   input, an output port) gets a signature from a bit-parallel simulation.
#   Scan flops of N0 are compared on D alone, since scan enable is held low.
#   The vectors come in groups of different bias (ones at 1/2, 1/4, 1/16,
#   1/64 and the complements), so that wide decodes such as one register
#   address are met often enough to be told apart from a constant.
#
#   Endpoints whose signatures differ are the changed ones, and registers of
#   N1 that N0 lacks are new. Rectification points are N0 nets n for which
#   n AND s, n OR s (s a new register, either polarity) has the signature of
#   some N1 net. They are taken greedily by how much they lower the summed
#   Hamming distance of the changed endpoints, and kept only if no endpoint
#   that matched stops matching. A changed endpoint that is still left is
#   repaired at its pin, as OR, AND or XOR of its old net with an N1 net, or
#   replaced by that N1 net, whichever copies fewer N1 cells. New registers'
#   D logic is copied from N1 as well. Copying stops at every N1 net whose
#   signature (or complement) an N0 net already carries, constants aside.
#
#   The copied logic is rebuilt from the cells' Liberty functions and covered
#   by the spare types (NAND2, NOR2, INV, AO22, OA22, XOR2, AND2, OR2) by a
#   small polarity-aware tree cover. Each patch cell takes the nearest free
#   spare of its type to the centroid of its loads, loads first. The patched
#   netlist is then simulated against N1 over every endpoint with fresh
#   vectors, and any difference fails the run.

import argparse
import os
import csv
import fnmatch
import gzip
import json
import random
import re
import sys
import time
from collections import defaultdict, deque

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
CELL_RE = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP_RE = re.compile(r'\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{')


def block_end(text, open_brace):
    depth = 0
    for match in re.finditer(r'[{}]', text[open_brace:]):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return open_brace + match.end()
    raise ValueError('unbalanced braces in Liberty')


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def tokens_of_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    tokens = tokens_of_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = expr_or()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def expr_xor():
        items = [primary()]
        while peek() == '^':
            take()
            items.append(primary())
        node = items[0]
        for item in items[1:]:
            node = ('xor', node, item)
        return node

    def expr_and():
        items = [expr_xor()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            items.append(expr_xor())
        return items[0] if len(items) == 1 else ('and',) + tuple(items)

    def expr_or():
        items = [expr_and()]
        while peek() in ('+', '|'):
            take()
            items.append(expr_and())
        return items[0] if len(items) == 1 else ('or',) + tuple(items)

    return expr_or()


def function_vars(node, found):
    if node[0] == 'var':
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != 'const':
        for child in node[1:]:
            function_vars(child, found)
    return found


def python_code(node, names):
    kind = node[0]
    if kind == 'var':
        return names[node[1]]
    if kind == 'const':
        return 'M' if node[1] else '0'
    if kind == 'not':
        return '(M ^ %s)' % python_code(node[1], names)
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(python_code(child, names) for child in node[1:]) + ')'


def compile_function(node, inputs):
    names = {pin: 'v%d' % index for index, pin in enumerate(inputs)}
    arguments = ', '.join(['M'] + [names[pin] for pin in inputs])
    return eval('lambda %s: %s' % (arguments, python_code(node, names)))


class LibCell:
    def __init__(self, name):
        self.name = name
        self.kind = 'comb'
        self.direction = {}
        self.clock_pins = set()
        self.functions = {}
        self.state = None
        self.polarity = 0
        self.data_pins = []


def parse_cell(name, body):
    cell = LibCell(name)
    for match in PIN_RE.finditer(body):
        end = block_end(body, match.end() - 1)
        pin_body = body[match.end():end]
        pin = match.group(2)
        direction = attribute(pin_body, 'direction')
        base = pin.split('[')[0]
        if direction and base not in cell.direction:
            cell.direction[base] = direction
        if re.search(r'\bclock\s*:\s*true', pin_body):
            cell.clock_pins.add(base)
        function = attribute(pin_body.split('{')[0] if match.group(1) == 'bus' else pin_body, 'function')
        if function and direction == 'output':
            cell.functions[pin] = parse_function(function)
    group = GROUP_RE.search(body)
    if group:
        end = block_end(body, group.end() - 1)
        group_body = body[group.end():end]
        names = [item.strip().strip('"') for item in group.group(2).split(',')]
        if group.group(1) == 'statetable':
            cell.kind = 'icg'
        else:
            cell.kind = group.group(1)
            cell.state = names[:2]
            data = attribute(group_body, 'next_state' if cell.kind == 'ff' else 'data_in')
            clock = attribute(group_body, 'clocked_on' if cell.kind == 'ff' else 'enable')
            for pin in function_vars(parse_function(clock), []):
                cell.clock_pins.add(pin)
            node = parse_function(data)
            pins = function_vars(node, [])
            evaluate = compile_function(node, pins)
            values = {pin: 0 for pin in pins}
            values['D'] = 1
            high = evaluate(1, *[values[pin] for pin in pins])
            values['D'] = 0
            low = evaluate(1, *[values[pin] for pin in pins])
            cell.polarity = 1 if (high, low) == (0, 1) else 0
    elif any(cell.direction.get(pin) == 'output' and pin.split('[')[0] not in
             {p.split('[')[0] for p in cell.functions} for pin in cell.direction):
        cell.kind = 'box'
    if cell.kind in ('ff', 'latch', 'icg'):
        cell.data_pins = [pin for pin, direction in cell.direction.items()
                          if direction == 'input' and pin not in cell.clock_pins and pin not in ('SE', 'SI')]
        if cell.kind == 'icg':
            cell.data_pins = [pin for pin, direction in cell.direction.items()
                              if direction == 'input' and pin not in cell.clock_pins]
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', errors='replace') as handle:
            text = handle.read()
        for match in CELL_RE.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.end() - 1)
                cells[name] = parse_cell(name, text[match.end():end])
    return cells


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
TOKEN_RE = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


def blank_comments(text):
    def spaces(match):
        return re.sub(r'[^\n]', ' ', match.group())
    return re.sub(r'//[^\n]*|/\*.*?\*/', spaces, text, flags=re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.end_position = 0
        self.first_instance = None


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in 'sS' else value[1].lower()
    digits = value[1:] if value[0] not in 'sS' else value[2:]
    number = int(digits.replace('_', '').replace('x', '0').replace('z', '0'), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    width = int(width) if width else 32
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as handle:
        source = handle.read()
    text = blank_comments(source)
    tokens = []
    for match in TOKEN_RE.finditer(text):
        token = match.group()
        if token.startswith('\\'):
            token = '\\' + token[1:]
        tokens.append((token, match.start(), match.end()))
    modules = {}
    index = 0

    def value(position):
        token = tokens[position][0]
        return token[1:] if token.startswith('\\') else token

    while index < len(tokens):
        if tokens[index][0] != 'module':
            index += 1
            continue
        module = Module(value(index + 1))
        index += 2
        if tokens[index][0] == '(':
            index += 1
            while tokens[index][0] != ')':
                if tokens[index][0] not in (',',):
                    module.ports.append(value(index))
                index += 1
            index += 1
        index += 1
        while True:
            token = tokens[index][0]
            if token == 'endmodule':
                module.end_position = tokens[index][1]
                index += 1
                break
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1', 'logic'):
                index += 1
                bounds = None
                while tokens[index][0] in ('wire', 'reg', 'signed', 'logic'):
                    index += 1
                if tokens[index][0] == '[':
                    msb = int(tokens[index + 1][0])
                    lsb = int(tokens[index + 3][0])
                    bounds = (msb, lsb)
                    index += 5
                while tokens[index][0] != ';':
                    if tokens[index][0] != ',':
                        name = value(index)
                        if bounds:
                            module.ranges[name] = bounds
                        if token in ('input', 'output', 'inout'):
                            module.direction[name] = token
                    index += 1
                index += 1
                continue
            if token == 'assign':
                start = index + 1
                while tokens[index][0] != ';':
                    index += 1
                equal = next(position for position in range(start, index) if tokens[position][0] == '=')
                module.assigns.append((tokens[start:equal], tokens[equal + 1:index]))
                index += 1
                continue
            if token in ('parameter', 'localparam', 'defparam'):
                while tokens[index][0] != ';':
                    index += 1
                index += 1
                continue
            start_position = tokens[index][1]
            master = value(index)
            index += 1
            if tokens[index][0] == '#':
                depth = 0
                while True:
                    depth += tokens[index][0] == '('
                    depth -= tokens[index][0] == ')'
                    index += 1
                    if depth == 0 and tokens[index - 1][0] == ')':
                        break
            name = value(index)
            index += 1
            if tokens[index][0] != '(':
                raise ValueError('%s: unsupported statement at %s %s' % (path, master, name))
            index += 1
            pins = []
            while tokens[index][0] != ')':
                if tokens[index][0] == ',':
                    index += 1
                    continue
                if tokens[index][0] != '.':
                    raise ValueError('%s: positional connections on %s are not supported' % (path, name))
                pin = value(index + 1)
                index += 3
                depth = 1
                start = index
                while depth:
                    depth += tokens[index][0] == '('
                    depth -= tokens[index][0] == ')'
                    index += 1
                pins.append((pin, [(tok[0][1:] if tok[0].startswith('\\') else tok[0], tok[0].startswith('\\'))
                                   for tok in tokens[start:index - 1]]))
            index += 1
            while tokens[index][0] != ';':
                index += 1
            end_position = tokens[index][2]
            index += 1
            instance = Instance(master, name, pins, (start_position, end_position))
            if module.first_instance is None:
                module.first_instance = start_position
            module.instances.append(instance)
        modules[module.name] = module
    return modules, source


def expression_bits(items, ranges, scope):
    bits = []
    position = 0

    def bits_of_name(name):
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [scope(name, bit) for bit in range(msb, lsb + step, step)]
        return [scope(name, None)]

    def parse(position):
        token, escaped = items[position]
        if token == '{' and not escaped:
            position += 1
            result = []
            while items[position][0] != '}':
                if items[position][0] == ',':
                    position += 1
                    continue
                part, position = parse(position)
                result.extend(part)
            return result, position + 1
        if "'" in token and not escaped:
            return constant_bits(token), position + 1
        if token.isdigit() and not escaped:
            return constant_bits("32'd" + token), position + 1
        name = token
        position += 1
        if position < len(items) and items[position][0] == '[' and not items[position][1]:
            msb = int(items[position + 1][0])
            if items[position + 2][0] == ':':
                lsb = int(items[position + 3][0])
                position += 5
                step = -1 if msb >= lsb else 1
                return [scope(name, bit) for bit in range(msb, lsb + step, step)], position
            position += 3
            return [scope(name, msb)], position
        return bits_of_name(name), position

    while position < len(items):
        if items[position][0] == ',':
            position += 1
            continue
        part, position = parse(position)
        bits.extend(part)
    return bits


class Netlist:
    def __init__(self):
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.vectors = set()
        self.aliases = []


class FlatCell:
    def __init__(self, name, master, pins, instance=None):
        self.name = name
        self.master = master
        self.pins = pins
        self.instance = instance


def net_name(name, bit):
    return name if bit is None else '%s[%d]' % (name, bit)


def flatten(modules, top, library_pins):
    netlist = Netlist()
    module = modules[top]
    for port in module.ports:
        bits = [net_name(port, bit) for bit in bit_range(module.ranges.get(port))]
        (netlist.inputs if module.direction[port] == 'input' else netlist.outputs).extend(bits)
    netlist.vectors = set(module.ranges)

    def expand(module, prefix, binding):
        def scope(name, bit):
            if prefix and name in module.direction:
                return binding[net_name(name, bit)]
            full = net_name(name, bit)
            return prefix + full if prefix else full

        for left, right in module.assigns:
            targets = expression_bits([(t[0].lstrip('\\'), t[0].startswith('\\')) for t in left], module.ranges, scope)
            sources = expression_bits([(t[0].lstrip('\\'), t[0].startswith('\\')) for t in right], module.ranges, scope)
            for target, source in zip(targets, sources):
                netlist.aliases.append((target, source))
        for instance in module.instances:
            name = prefix + instance.name
            if instance.master in modules:
                child = modules[instance.master]
                child_binding = {}
                for pin, items in instance.pins:
                    bits = expression_bits(items, module.ranges, scope)
                    pin_bits = [net_name(pin, bit) for bit in bit_range(child.ranges.get(pin))]
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_binding[pin_bit] = bit
                for port in child.ports:
                    for bit in bit_range(child.ranges.get(port)):
                        key = net_name(port, bit)
                        child_binding.setdefault(key, name + '/' + key + '$open')
                expand(child, name + '/', child_binding)
                continue
            pins = {}
            for pin, items in instance.pins:
                bits = expression_bits(items, module.ranges, scope)
                if not bits:
                    continue
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - offset)] = bit
            netlist.cells.append(FlatCell(name, instance.master, pins, instance if not prefix else None))

    expand(module, '', {})
    return netlist


def bit_range(bounds):
    if bounds is None:
        return [None]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path, liberty_paths, extra_masters=()):
    modules, source = read_verilog(path)
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ValueError('%s: expected one top module, found %s' % (path, tops))
    masters = {instance.master for module in modules.values() for instance in module.instances
               if instance.master not in modules} | set(extra_masters)
    library = read_liberty(liberty_paths, masters)
    missing = sorted(masters - set(library))
    if missing:
        raise ValueError('%s: no Liberty for %s' % (path, ', '.join(missing[:10])))
    bus_pins = {name: {pin for pin in cell.direction} for name, cell in library.items() if cell.kind == 'box'}
    netlist = flatten(modules, tops[0], bus_pins)
    netlist.top = tops[0]
    netlist.source = source
    netlist.module = modules[tops[0]]
    return netlist, library


# ------------------------------------------------------------------------------
# Simulation model
# ------------------------------------------------------------------------------
BIASES = [(1, 'and'), (1, 'and'), (2, 'and'), (4, 'and'), (6, 'and'), (2, 'or'), (4, 'or'), (6, 'or')]


def random_word(key, seed, vectors):
    generator = random.Random('%d:%s' % (seed, key))
    width = vectors // len(BIASES)
    word = 0
    for offset, (count, operator) in enumerate(BIASES):
        part = generator.getrandbits(width)
        for _ in range(count - 1):
            extra = generator.getrandbits(width)
            part = part & extra if operator == 'and' else part | extra
        word |= part << (offset * width)
    return word


class Model:
    def __init__(self, netlist, library, rename=None):
        self.netlist = netlist
        self.library = library
        self.rename = rename or {}
        self.net_index = {}
        self.net_names = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = []
        self.endpoints = {}
        self.comb = []
        identity = lambda M, value: value
        for target, source in netlist.aliases:
            self.driver[self.net(target)] = ('alias', source)
            self.comb.append((self.net(target), identity, [self.net(source)], None))
        for name in netlist.inputs:
            net = self.net(name)
            self.sources.append((net, 'port:' + name, None))
            self.driver[net] = ('port', name)
        for name in netlist.outputs:
            self.endpoints['port:' + name] = self.net(name)
        for constant in ("1'b0", "1'b1"):
            net = self.net(constant)
            self.driver[net] = ('const', constant)
        registers = {}
        for index, cell in enumerate(netlist.cells):
            lib = library[cell.master]
            for pin, name in cell.pins.items():
                net = self.net(name)
                base = pin.split('[')[0]
                direction = lib.direction.get(base)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has several drivers (%s and %s)' % (name, self.driver[net], cell.name))
                    self.driver[net] = ('cell', index, pin)
                elif direction == 'input':
                    self.loads[net].append((index, pin))
            register = self.rename.get(cell.name, cell.name)
            if lib.kind == 'comb':
                for pin, function in lib.functions.items():
                    if pin not in cell.pins:
                        continue
                    inputs = function_vars(function, [])
                    evaluate = compile_function(function, inputs)
                    in_nets = [self.net(cell.pins[p]) if p in cell.pins else self.net("1'b0") for p in inputs]
                    self.comb.append((self.net(cell.pins[pin]), evaluate, in_nets, index))
            elif lib.kind in ('ff', 'latch'):
                registers[cell.name] = register
                for pin, function in lib.functions.items():
                    if pin in cell.pins:
                        self.sources.append((self.net(cell.pins[pin]), 'reg:' + register, (lib, function)))
                for pin in lib.data_pins:
                    if pin in cell.pins:
                        self.endpoints['reg:%s/%s' % (register, pin)] = self.net(cell.pins[pin])
            elif lib.kind == 'icg':
                for pin in cell.pins:
                    if lib.direction.get(pin) == 'output':
                        self.sources.append((self.net(cell.pins[pin]), 'icg:' + cell.name, None))
                for pin in lib.data_pins:
                    if pin in cell.pins:
                        self.endpoints['icg:%s/%s' % (cell.name, pin)] = self.net(cell.pins[pin])
            else:
                for pin, name in cell.pins.items():
                    if lib.direction.get(pin.split('[')[0]) == 'output':
                        self.sources.append((self.net(name), 'box:%s/%s' % (cell.name, pin), None))
                    else:
                        self.endpoints['box:%s/%s' % (cell.name, pin)] = self.net(name)
        self.registers = registers
        self.driver_of_cell = {cell.name: index for index, cell in enumerate(netlist.cells)}
        self.order_comb()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def order_comb(self):
        producer = {entry[0]: position for position, entry in enumerate(self.comb)}
        waiting = [0] * len(self.comb)
        users = defaultdict(list)
        for position, (_, _, in_nets, _) in enumerate(self.comb):
            for net in set(in_nets):
                if net in producer:
                    waiting[position] += 1
                    users[producer[net]].append(position)
        ready = deque(position for position, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            position = ready.popleft()
            order.append(position)
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            stuck = [self.net_names[self.comb[p][0]] for p, c in enumerate(waiting) if c][:5]
            raise ValueError('combinational loop through %s' % ', '.join(stuck))
        self.comb = [self.comb[position] for position in order]
        self.producer = {entry[0]: position for position, entry in enumerate(self.comb)}
        self.readers = defaultdict(list)
        for position, (_, _, in_nets, _) in enumerate(self.comb):
            for net in set(in_nets):
                self.readers[net].append(position)

    def simulate(self, seed, vectors, state=None):
        mask = (1 << vectors) - 1
        values = [0] * len(self.net_names)
        values[self.net_index["1'b1"]] = mask
        words = {}
        for net, key, output in self.sources:
            if key not in words:
                words[key] = state[key] if state and key in state else random_word(key, seed, vectors)
            word = words[key]
            if output is not None:
                lib, function = output
                first = word ^ mask if lib.polarity else word
                names = function_vars(function, [])
                evaluate = compile_function(function, names)
                arguments = [first if n == lib.state[0] else (mask ^ first) if n == lib.state[1] else 0 for n in names]
                word = evaluate(mask, *arguments)
            values[net] = word
        for out, evaluate, in_nets, _ in self.comb:
            values[out] = evaluate(mask, *[values[net] for net in in_nets])
        self.mask = mask
        self.words = words
        return values

    def resimulate(self, values, overrides):
        # overrides: net -> function(old value) -> new value, applied where the net is settled
        affected = set()
        frontier = list(overrides)
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for position in self.readers.get(net, ()):
                if position not in affected:
                    affected.add(position)
                    out = self.comb[position][0]
                    if out not in seen:
                        seen.add(out)
                        frontier.append(out)
        result = dict()
        for net, change in overrides.items():
            if self.producer.get(net) not in affected:
                result[net] = change(values[net])
        mask = self.mask
        for position in sorted(affected):
            out, evaluate, in_nets, _ = self.comb[position]
            word = evaluate(mask, *[result.get(net, values[net]) for net in in_nets])
            if out in overrides:
                word = overrides[out](word)
            result[out] = word
        return result


def popcount(word):
    return bin(word).count('1')


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
def read_def_locations(path):
    locations = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    die = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                    die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                           max(numbers[0::2]) / units, max(numbers[1::2]) / units)
                elif line.startswith('COMPONENTS'):
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = pattern.match(line)
            if match:
                name = match.group(1).replace('\\', '')
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return locations, die


def write_fake_spares(def_path, output, pitch):
    locations, die = read_def_locations(def_path)
    logic = [(x, y) for x, y, master in locations.values()
             if '_ASAP7_75t_' in master and not master.startswith(('FILLER', 'TAPCELL', 'DECAP'))]
    buckets = defaultdict(list)
    for x, y in logic:
        buckets[(int(x // 5), int(y // 5))].append((x, y))
    rows = []
    cluster = 0
    y = die[1] + pitch / 2
    while y < die[3]:
        x = die[0] + pitch / 2
        while x < die[2]:
            column, row = int(x // 5), int(y // 5)
            near = [point for dx in range(-3, 4) for dy in range(-3, 4)
                    for point in buckets.get((column + dx, row + dy), ())]
            if near:
                spot = min(near, key=lambda p: abs(p[0] - x) + abs(p[1] - y))
                for kind, master in SPARE_MASTERS.items():
                    for copy in range(2 if kind != 'SDFH' else 1):
                        rows.append(('spare_%d_%s_%d' % (cluster, kind.lower(), copy), master,
                                     '%.3f' % (spot[0] + 0.216 * len(rows) % 4), '%.3f' % spot[1]))
                cluster += 1
            x += pitch
        y += pitch
    with open(output, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['name', 'master', 'x_um', 'y_um'])
        writer.writerows(rows)
    print('fake spares: %d clusters, %d cells in %s' % (cluster, len(rows), output))


# ------------------------------------------------------------------------------
# Spare types
# ------------------------------------------------------------------------------
SPARE_MASTERS = {
    'NAND2': 'NAND2x1_ASAP7_75t_R', 'NOR2': 'NOR2x1_ASAP7_75t_R', 'INV': 'INVx2_ASAP7_75t_R',
    'AO22': 'AO22x1_ASAP7_75t_R', 'OA22': 'OA22x2_ASAP7_75t_R', 'XOR2': 'XOR2x1_ASAP7_75t_R',
    'AND2': 'AND2x2_ASAP7_75t_R', 'OR2': 'OR2x2_ASAP7_75t_R', 'SDFH': 'SDFHx1_ASAP7_75t_R',
}
SPARE_PINS = {
    'NAND2': ['A', 'B'], 'NOR2': ['A', 'B'], 'INV': ['A'], 'AO22': ['A1', 'A2', 'B1', 'B2'],
    'OA22': ['A1', 'A2', 'B1', 'B2'], 'XOR2': ['A', 'B'], 'AND2': ['A', 'B'], 'OR2': ['A', 'B'],
}
SPARE_LOGIC = {
    'NAND2': lambda M, a, b: M ^ (a & b), 'NOR2': lambda M, a, b: M ^ (a | b), 'INV': lambda M, a: M ^ a,
    'AO22': lambda M, a, b, c, d: (a & b) | (c & d), 'OA22': lambda M, a, b, c, d: (a | b) & (c | d),
    'XOR2': lambda M, a, b: a ^ b, 'AND2': lambda M, a, b: a & b, 'OR2': lambda M, a, b: a | b,
}


def check_spare_library(library):
    for kind, pins in SPARE_PINS.items():
        cell = library[SPARE_MASTERS[kind]]
        function = cell.functions['Y']
        evaluate = compile_function(function, pins)
        words = [0xAAAA, 0xCCCC, 0xF0F0, 0xFF00][:len(pins)]
        if evaluate(0xFFFF, *words) != SPARE_LOGIC[kind](0xFFFF, *words):
            raise ValueError('%s does not have the function expected of a %s spare' % (cell.name, kind))


# ------------------------------------------------------------------------------
# Tree cover onto spare types
# ------------------------------------------------------------------------------
def normalize(node):
    kind = node[0]
    if kind in ('var', 'const', 'net'):
        return node
    if kind == 'not':
        child = normalize(node[1])
        if child[0] == 'not':
            return child[1]
        if child[0] == 'const':
            return ('const', 1 - child[1])
        return ('not', child)
    children = [normalize(child) for child in node[1:]]
    if kind == 'xor':
        if children[0][0] == 'const' or children[1][0] == 'const':
            constant, other = (children[0], children[1]) if children[0][0] == 'const' else (children[1], children[0])
            return normalize(('not', other)) if constant[1] else other
        return ('xor', children[0], children[1])
    flat = []
    for child in children:
        if child[0] == kind:
            flat.extend(child[1:])
        else:
            flat.append(child)
    absorbing = 0 if kind == 'and' else 1
    kept = []
    for child in flat:
        if child[0] == 'const':
            if child[1] == absorbing:
                return ('const', absorbing)
            continue
        if child not in kept:
            kept.append(child)
    if not kept:
        return ('const', 1 - absorbing)
    if len(kept) == 1:
        return kept[0]
    return binary(kind, kept)


def binary(kind, items):
    if len(items) == 1:
        return items[0]
    middle = len(items) // 2
    return (kind, binary(kind, items[:middle]), binary(kind, items[middle:]))


class Cover:
    def __init__(self, new_net):
        self.new_net = new_net
        self.cells = []
        self.cost_memo = {}
        self.choice = {}
        self.built = {}

    def options(self, node, negate):
        kind = node[0]
        if kind in ('and', 'or'):
            left, right = node[1], node[2]
            if kind == 'and':
                direct = [('AND2', 0), ('NOR2', 1)] if not negate else [('NAND2', 0), ('OR2', 1)]
            else:
                direct = [('OR2', 0), ('NAND2', 1)] if not negate else [('NOR2', 0), ('AND2', 1)]
            result = [(gate, [(left, flip), (right, flip)]) for gate, flip in direct]
            inner = 'or' if kind == 'and' else 'and'
            if left[0] == inner and right[0] == inner:
                grand = [left[1], left[2], right[1], right[2]]
                if kind == 'and':
                    gate, flip = ('OA22', 0) if not negate else ('AO22', 1)
                else:
                    gate, flip = ('AO22', 0) if not negate else ('OA22', 1)
                result.append((gate, [(child, flip) for child in grand]))
            return result
        if kind == 'xor':
            left, right = node[1], node[2]
            return [('XOR2', [(left, 0), (right, negate)]), ('XOR2', [(left, 1), (right, 1 - negate)])]
        return []

    def costs(self, node):
        if node in self.cost_memo:
            return self.cost_memo[node]
        kind = node[0]
        if kind == 'net':
            result = (0, 1)
        elif kind == 'const':
            result = (0, 0)
        elif kind == 'not':
            inner = self.costs(node[1])
            result = (inner[1], inner[0])
        else:
            direct = []
            for negate in (0, 1):
                best = (10 ** 6, None)
                for gate, children in self.options(node, negate):
                    total = 1 + sum(self.costs(child)[flip] for child, flip in children)
                    if total < best[0]:
                        best = (total, (gate, children))
                direct.append(best)
            result = []
            for negate in (0, 1):
                if direct[1 - negate][0] + 1 < direct[negate][0]:
                    self.choice[(node, negate)] = 'invert'
                    result.append(direct[1 - negate][0] + 1)
                else:
                    self.choice[(node, negate)] = direct[negate][1]
                    result.append(direct[negate][0])
            result = tuple(result)
        self.cost_memo[node] = result
        return result

    def build(self, node, negate=0):
        key = (node, negate)
        if key in self.built:
            return self.built[key]
        kind = node[0]
        if kind == 'net':
            if not negate:
                return node[1]
            net = self.emit('INV', [node[1]])
        elif kind == 'const':
            net = ("1'b%d" % (node[1] ^ negate))
        elif kind == 'not':
            net = self.build(node[1], 1 - negate)
        else:
            self.costs(node)
            choice = self.choice[(node, negate)]
            if choice == 'invert':
                net = self.emit('INV', [self.build(node, 1 - negate)])
            else:
                gate, children = choice
                net = self.emit(gate, [self.build(child, flip) for child, flip in children])
        self.built[key] = net
        return net

    def emit(self, gate, inputs):
        net = self.new_net()
        self.cells.append({'type': gate, 'inputs': inputs, 'output': net})
        return net


# ------------------------------------------------------------------------------
# Patch derivation
# ------------------------------------------------------------------------------
def canonical(word, mask):
    return (word ^ mask, 1) if word & 1 else (word, 0)


def fanin_nets(model, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        position = model.producer.get(net)
        if position is not None:
            stack.extend(model.comb[position][2])
    return seen


def derive(args, log):
    started = time.time()
    liberty = args.liberty
    spare_rows = read_spares(args.spares) if args.spares else spares_in_def(args.def_file)
    extra = set(SPARE_MASTERS.values()) | {row['master'] for row in spare_rows} | {'TIELOx1_ASAP7_75t_R'}
    base, base_library = read_netlist(args.base, liberty, extra)
    new, new_library = read_netlist(args.new, liberty)
    check_spare_library(base_library)
    log('read: N0 %d cells, N1 %d cells (%.1f s)' % (len(base.cells), len(new.cells), time.time() - started))

    spare_names = {row['name'] for row in spare_rows}
    base_cells = {cell.name: cell for cell in base.cells}
    present = spare_names & set(base_cells)
    log('spares: %d listed, %d found in N0' % (len(spare_rows), len(present)))

    model0 = Model(base, base_library)
    model1 = Model(new, new_library)
    vectors = args.vectors
    values1b = model1.simulate(args.seed + 104729, vectors)
    words_b = model1.words
    values0b = model0.simulate(args.seed + 104729, vectors, state=words_b)
    values1 = model1.simulate(args.seed, vectors)
    values0 = model0.simulate(args.seed, vectors, state=model1.words)
    mask = model1.mask

    ignored = lambda key: any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore)
    spare_keys = {'reg:%s/%s' % (name, pin) for name in present for pin in ('D', 'SE', 'SI')}
    new_registers = sorted(set(model1.registers) - set(model0.registers))
    changed = []
    for key, net1 in model1.endpoints.items():
        if ignored(key):
            continue
        if key not in model0.endpoints:
            register = key[4:].rsplit('/', 1)[0] if key.startswith('reg:') else None
            if register not in new_registers:
                raise ValueError('endpoint %s of N1 is missing from N0' % key)
            continue
        if values0[model0.endpoints[key]] != values1[net1]:
            changed.append(key)
    only0 = [key for key in model0.endpoints if key not in model1.endpoints and key not in spare_keys and not ignored(key)]
    log('endpoints: %d compared, %d changed, %d new registers, %d only in N0' %
        (len(model1.endpoints), len(changed), len(new_registers), len(only0)))
    if only0:
        log('  only in N0: ' + ', '.join(sorted(only0)[:8]))

    new_register_word = {register: model1.words['reg:' + register] for register in new_registers}

    # N1 nets by signature
    index1 = {}
    for net, word in enumerate(values1):
        if net in model1.driver or net in model1.producer:
            key, polarity = canonical(word, mask)
            index1.setdefault(key, (net, polarity))

    # Rectification candidates
    changed_nets = [model0.endpoints[key] for key in changed]
    cone = fanin_nets(model0, changed_nets)
    scan_pins = set(args.scan_pins)
    operations = {
        'and': lambda n, s: n & s, 'and_not': lambda n, s: n & (mask ^ s),
        'or': lambda n, s: n | s, 'or_not': lambda n, s: n | (mask ^ s),
    }
    candidates = []
    for net in cone:
        word = values0[net]
        if word in (0, mask):
            continue
        if not any(pin not in scan_pins for _, pin in model0.loads.get(net, ())):
            continue
        for register, register_word in new_register_word.items():
            for operation, function in operations.items():
                result = function(word, register_word)
                if result == word or result in (0, mask):
                    continue
                if canonical(result, mask)[0] in index1:
                    candidates.append((net, register, operation))
    # Side inputs of the logic that each new register feeds in N1, where N0
    # carries the same signal: the new register most likely joins there.
    index0 = {}
    for net in sorted(cone, key=lambda n: (model0.producer.get(n, -1), model0.net_names[n])):
        word = values0[net]
        if word not in (0, mask) and (net in model0.driver or net in model0.producer):
            index0.setdefault(canonical(word, mask)[0], net)
    for register in new_registers:
        outputs = [model1.net_index[name] for pin, name in new.cells[model1.driver_of_cell[register]].pins.items()
                   if new_library[new.cells[model1.driver_of_cell[register]].master].direction.get(pin) == 'output']
        reached = set(outputs)
        frontier = list(outputs)
        for _ in range(args.side_depth):
            following = []
            for net in frontier:
                for position in model1.readers.get(net, ()):
                    out, _, in_nets, _ = model1.comb[position]
                    for side in in_nets:
                        if side not in reached:
                            net0 = index0.get(canonical(values1[side], mask)[0])
                            if net0 is not None:
                                for operation in operations:
                                    candidates.append((net0, register, operation))
                    if out not in reached:
                        reached.add(out)
                        following.append(out)
            frontier = following
    candidates = sorted(set(candidates), key=lambda item: (model0.net_names[item[0]], item[1], item[2]))
    log('rectification candidates: %d' % len(candidates))

    unchanged_nets = {}
    for key, net in model0.endpoints.items():
        if key in model1.endpoints and key not in changed and not ignored(key):
            unchanged_nets.setdefault(net, []).append(model1.endpoints[key])

    # Summed Hamming distance to N1 over every endpoint that the points reach.
    # Single points may disturb endpoints that match again once all are in, so
    # only the final set has to leave the unchanged endpoints alone.
    def changed_distance(result):
        total = 0
        for key in changed:
            net = model0.endpoints[key]
            total += popcount(result.get(net, values0[net]) ^ values1[model1.endpoints[key]])
        return total

    def distance(result):
        total = changed_distance(result)
        for net, word in result.items():
            for net1 in unchanged_nets.get(net, ()):
                total += popcount(word ^ values1[net1])
        return total

    def breaks(result):
        for net, word in result.items():
            for net1 in unchanged_nets.get(net, ()):
                if word != values1[net1]:
                    return True
        return False

    def override(choice, words=None):
        overrides = {}
        for net, register, operation in choice:
            register_word = (words or new_register_word)[register]
            function = operations[operation]
            previous = overrides.get(net)
            if previous:
                overrides[net] = lambda old, p=previous, f=function, s=register_word: f(p(old), s)
            else:
                overrides[net] = lambda old, f=function, s=register_word: f(old, s)
        return overrides

    base_distance = distance({})
    gains = []
    for candidate in candidates:
        result = model0.resimulate(values0, override([candidate]))
        gain = base_distance - changed_distance(result)
        if gain > 0:
            gains.append((-gain, model0.producer.get(candidate[0], -1), candidate))
    # Nets nearest the cut first, so that a register output is taken ahead of
    # the downstream nets that carry it. Each net gets the best of its own
    # candidates against the points already taken.
    by_net = defaultdict(list)
    for gain, depth, candidate in gains:
        by_net[candidate[0]].append(candidate)
    best_gain = defaultdict(int)
    for gain, _, candidate in gains:
        best_gain[candidate[0]] = max(best_gain[candidate[0]], -gain)
    order = sorted(by_net, key=lambda net: (model0.producer.get(net, -1), -best_gain[net], model0.net_names[net]))
    def forward(chosen, current, banned=None):
        for net in order:
            if current == 0:
                break
            if net == banned or any(net == taken for taken, _, _ in chosen):
                continue
            best = None
            for candidate in by_net[net]:
                score = distance(model0.resimulate(values0, override(chosen + [candidate])))
                if score < current and (best is None or score < best[0]):
                    best = (score, candidate)
            if best:
                chosen = chosen + [best[1]]
                current = best[0]
        return chosen, current

    def score_of(choice):
        return distance(model0.resimulate(values0, override(choice))) if choice else base_distance

    # Forward selection, then moves that drop one point and select again, as
    # long as the distance falls.
    chosen, current = forward([], base_distance)
    improved = True
    while improved and current:
        improved = False
        for candidate in reversed(chosen):
            trial = [item for item in chosen if item != candidate]
            trial, score = forward(trial, score_of(trial), candidate[0])
            if score < current:
                chosen, current = trial, score
                improved = True
                break
    for candidate in list(chosen):
        trial = [item for item in chosen if item != candidate]
        if score_of(trial) <= current:
            chosen = trial
    log('rectification search: %d candidates with gain on %d nets' % (len(gains), len(by_net)))
    for net, register, operation in chosen:
        log('  point %s %s %s' % (model0.net_names[net], operation, register))
    if chosen and breaks(model0.resimulate(values0, override(chosen))):
        raise ValueError('the rectification points change endpoints that N1 leaves as they were')
    result = model0.resimulate(values0, override(chosen)) if chosen else {}
    patched0 = list(values0)
    for net, word in result.items():
        patched0[net] = word
    patched0b = list(values0b)
    word_b = {register: words_b['reg:' + register] for register in new_registers}
    if chosen:
        for net, word in model0.resimulate(values0b, override(chosen, word_b)).items():
            patched0b[net] = word
    remaining = [key for key in changed
                 if patched0[model0.endpoints[key]] != values1[model1.endpoints[key]]]
    log('rectification points: %d chosen, distance %d -> %d, %d endpoints left' %
        (len(chosen), base_distance, current, len(remaining)))

    # Signals already available in N0
    placeholder = {register: '{%s}' % register for register in new_registers}
    available = {}
    spare_outputs = set()
    for name in present:
        for pin, net_name_ in base_cells[name].pins.items():
            if base_library[base_cells[name].master].direction.get(pin) == 'output':
                spare_outputs.add(model0.net_index[net_name_])
    order = sorted(range(len(values0)), key=lambda n: (model0.producer.get(n, -1), model0.net_names[n]))
    for net in order:
        if net in spare_outputs or (net not in model0.driver):
            continue
        word = patched0[net]
        if word in (0, mask):
            continue
        key, polarity = canonical(word, mask)
        if key not in available or (available[key][1] and not polarity):
            available[key] = (('net', model0.net_names[net]), polarity)
    rectified = {}
    for net, register, operation in chosen:
        rectified.setdefault(net, []).append((register, operation))

    def leaf_for(net1):
        word = values1[net1]
        driver = model1.driver.get(net1)
        if driver and driver[0] == 'cell':
            cell = new.cells[driver[1]]
            lib = new_library[cell.master]
            if lib.kind in ('ff', 'latch') and cell.name in new_registers:
                qn = ('net', placeholder[cell.name])
                return qn if word == mask ^ new_register_word[cell.name] else ('not', qn)
            if lib.kind == 'comb' and not lib.direction.keys() - set(lib.functions) and word in (0, mask):
                return ('const', 1 if word else 0)
        if word in (0, mask):
            return None
        # Only register, macro and port outputs are taken from N0. A gate's net
        # can match an N0 net on every vector and still differ where a rare
        # event, such as a register write, is 1, so gates are always copied.
        if driver and driver[0] == 'cell' and new_library[new.cells[driver[1]].master].kind == 'comb':
            return None
        key, polarity = canonical(word, mask)
        if key in available:
            node, own = available[key]
            net0 = model0.net_index[node[1]]
            if patched0b[net0] ^ (mask if own != polarity else 0) != values1b[net1]:
                return None
            return node if own == polarity else ('not', node)
        return None

    def copy_cone(net1, cells):
        leaf = leaf_for(net1)
        if leaf is not None:
            return
        position = model1.producer.get(net1)
        if position is None:
            raise ValueError('N1 net %s has no N0 counterpart and no combinational driver' % model1.net_names[net1])
        if position in cells:
            return
        cells.add(position)
        for net in model1.comb[position][2]:
            copy_cone(net, cells)

    def expression(net1, users, memo):
        leaf = leaf_for(net1)
        if leaf is not None:
            return leaf
        if net1 in memo:
            return memo[net1]
        out, _, in_nets, index = model1.comb[model1.producer[net1]]
        cell = new.cells[index]
        lib = new_library[cell.master]
        pin = next(p for p, n in cell.pins.items() if model1.net_index[n] == net1 and p in lib.functions)
        function = lib.functions[pin]

        def substitute(node):
            if node[0] == 'var':
                return expression(model1.net_index[cell.pins[node[1]]], users, memo)
            if node[0] == 'const':
                return node
            return (node[0],) + tuple(substitute(child) for child in node[1:])
        node = normalize(substitute(function))
        if users.get(net1, 0) > 1:
            node = ('net', ('shared', net1, node))
        memo[net1] = node
        return node

    # Targets: new registers' D, then endpoints left after rectification
    targets = []
    for register in new_registers:
        key = 'reg:%s/D' % register
        targets.append((key, ('replace', model1.endpoints[key])))
    for key in remaining:
        net0 = model0.endpoints[key]
        net1 = model1.endpoints[key]
        old = patched0[net0]
        goal = values1[net1]
        options = []
        cells = set()
        copy_cone(net1, cells)
        options.append((len(cells), ('replace', net1)))
        old_b = patched0b[net0]
        goal_b = values1b[model1.endpoints[key]]
        variants = [(None, None)] + [(register, operation) for register in new_registers
                                     for operation in ('and', 'and_not', 'or', 'or_not')]
        for candidate in fanin_nets(model1, [net1]):
            for register, combine in variants:
                word = values1[candidate]
                word_check = values1b[candidate]
                if register:
                    word = operations[combine](word, new_register_word[register])
                    word_check = operations[combine](word_check, word_b[register])
                for complement in (0, 1):
                    value = word ^ mask if complement else word
                    value_b = word_check ^ mask if complement else word_check
                    for operation, function in (('or', lambda a, b: a | b), ('and', lambda a, b: a & b),
                                                ('xor', lambda a, b: a ^ b)):
                        if function(old, value) == goal and function(old_b, value_b) == goal_b:
                            cells = set()
                            try:
                                copy_cone(candidate, cells)
                            except ValueError:
                                continue
                            options.append((len(cells) + 1 + (register is not None),
                                            (operation, candidate, complement, register, combine)))
        options.sort(key=lambda item: (item[0], str(item[1])))
        targets.append((key, options[0][1]))

    users = defaultdict(int)
    all_cells = set()
    for key, plan in targets:
        copy_cone(plan[1], all_cells)
    for position in all_cells:
        for net in set(model1.comb[position][2]):
            users[net] += 1
    for key, plan in targets:
        users[plan[1]] += 1

    counter = [0]

    def new_net():
        counter[0] += 1
        return '%s%d' % (args.net_prefix, counter[0])

    cover = Cover(new_net)
    memo = {}
    shared_nets = {}

    def resolve(node):
        if node[0] == 'net' and isinstance(node[1], tuple):
            _, net1, inner = node[1]
            if net1 not in shared_nets:
                shared_nets[net1] = cover.build(resolve(inner), 0)
            return ('net', shared_nets[net1])
        if node[0] in ('net', 'const', 'var'):
            return node
        return normalize((node[0],) + tuple(resolve(child) for child in node[1:]))

    reconnects = []
    register_d = {}
    rectification_nets = {}
    for net, items in sorted(rectified.items(), key=lambda item: model0.net_names[item[0]]):
        node = ('net', model0.net_names[net])
        for register, operation in items:
            qn = ('net', placeholder[register])
            value = ('not', qn)
            if operation.endswith('_not'):
                value = qn
            node = normalize((operation.split('_')[0], node, value))
        output = cover.build(node, 0)
        rectification_nets[model0.net_names[net]] = output
        for index, pin in model0.loads.get(net, ()):
            if pin in scan_pins:
                continue
            cell = base.cells[index]
            if cell.name in present:
                continue
            reconnects.append({'inst': cell.name, 'pin': pin, 'old_net': model0.net_names[net], 'new_net': output})
    endpoint_report = []
    for key, plan in targets:
        node = resolve(expression(plan[1], users, memo))
        if plan[0] != 'replace':
            operation, _, complement, register, combine = plan
            if register:
                qn = ('net', placeholder[register])
                node = normalize((combine.split('_')[0], node, qn if combine.endswith('_not') else ('not', qn)))
            if complement:
                node = ('not', node)
            old_net = model0.net_names[model0.endpoints[key]]
            old_net = rectification_nets.get(old_net, old_net)
            node = normalize((operation, ('net', old_net), node))
        output = cover.build(node, 0)
        if key.startswith('reg:') and key[4:].rsplit('/', 1)[0] in new_registers:
            register_d[key[4:].rsplit('/', 1)[0]] = output
            endpoint_report.append((key, 'new register D'))
            continue
        kind, name = key.split(':', 1)
        instance, pin = name.rsplit('/', 1)
        if kind == 'port':
            raise ValueError('output port %s changed: a port cannot be reconnected by this script' % name)
        old = model0.net_names[model0.endpoints[key]]
        if output == old:
            continue
        if any(item['inst'] == instance and item['pin'] == pin for item in reconnects):
            for item in reconnects:
                if item['inst'] == instance and item['pin'] == pin:
                    item['new_net'] = output
        else:
            reconnects.append({'inst': instance, 'pin': pin, 'old_net': old, 'new_net': output})
        endpoint_report.append((key, plan[0] if plan[0] == 'replace' else '%s with %sN1 net %s%s' %
                                (plan[0], '~' if plan[2] else '', model1.net_names[plan[1]],
                                 ' %s %s' % (plan[4], plan[3]) if plan[3] else '')))
    log('patch logic: %d cells, %d pin reconnections' % (len(cover.cells), len(reconnects)))

    patch = assign_spares(args, cover, register_d, reconnects, spare_rows, present, base, base_cells,
                          model0, log)
    patch['rectification'] = [{'net': model0.net_names[net], 'register': register, 'operation': operation}
                              for net, register, operation in chosen]
    patch['endpoints'] = [{'endpoint': key, 'repair': how} for key, how in endpoint_report]
    summary = {'changed_endpoints': len(changed), 'new_registers': new_registers,
               'rectification_points': len(chosen), 'derive_seconds': round(time.time() - started, 1)}
    return patch, summary, (base, base_library, new, new_library, model1)


def spares_in_def(def_path):
    locations, _ = read_def_locations(def_path)
    rows = [{'name': name, 'master': master, 'x_um': x, 'y_um': y}
            for name, (x, y, master) in sorted(locations.items())
            if name.startswith('spare_') and not master.startswith('TIE')]
    for row in rows:
        row['x'] = float(row['x_um'])
        row['y'] = float(row['y_um'])
        row['kind'] = next((kind for kind, master in SPARE_MASTERS.items()
                            if row['master'].split('_ASAP7')[0] == master.split('_ASAP7')[0]), None)
    return rows


def read_spares(path):
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row['x'] = float(row['x_um'])
        row['y'] = float(row['y_um'])
        row['kind'] = next((kind for kind, master in SPARE_MASTERS.items()
                            if row['master'].split('_ASAP7')[0] == master.split('_ASAP7')[0]), None)
    return rows


# ------------------------------------------------------------------------------
# Spare assignment
# ------------------------------------------------------------------------------
def assign_spares(args, cover, register_d, reconnects, spare_rows, present, base, base_cells, model0, log):
    locations, _ = read_def_locations(args.def_file)
    free = defaultdict(list)
    for row in spare_rows:
        if row['kind']:
            free[row['kind']].append(row)

    def where(instance):
        if instance in locations:
            return locations[instance][:2]
        return None

    cells = cover.cells
    flops = [{'type': 'SDFH', 'register': register, 'inputs': [net], 'output': '{%s}' % register}
             for register, net in sorted(register_d.items())]
    everything = cells + flops
    loads = defaultdict(list)
    for position, cell in enumerate(everything):
        for net in cell['inputs']:
            loads[net].append(('patch', position))
    for item in reconnects:
        loads[item['new_net']].append(('pin', item['inst']))
    placed = {}
    pending = set(range(len(everything)))

    def load_points(position):
        points = []
        ready = True
        for kind, target in loads.get(everything[position]['output'], ()):
            if kind == 'pin':
                point = where(target)
                if point:
                    points.append(point)
            elif target in placed:
                points.append(placed[target])
            else:
                ready = False
        return points, ready

    def driver_points(position):
        points = []
        for net in everything[position]['inputs']:
            index = model0.net_index.get(net)
            driver = model0.driver.get(index) if index is not None else None
            if driver and driver[0] == 'cell':
                point = where(base.cells[driver[1]].name)
                if point:
                    points.append(point)
        return points

    assignment = {}
    while pending:
        choice = None
        for position in sorted(pending):
            points, ready = load_points(position)
            if ready:
                choice = (position, points)
                break
        if choice is None:
            best = max(pending, key=lambda p: (everything[p]['type'] == 'SDFH', len(load_points(p)[0]), -p))
            choice = (best, load_points(best)[0])
        position, points = choice
        if not points:
            points = driver_points(position)
        if not points:
            points = [(0.0, 0.0)]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        kind = everything[position]['type']
        if not free[kind]:
            raise ValueError('no free spare of type %s left' % kind)
        spare = min(free[kind], key=lambda row: (abs(row['x'] - target[0]) + abs(row['y'] - target[1]), row['name']))
        free[kind].remove(spare)
        placed[position] = (spare['x'], spare['y'])
        far = max((abs(spare['x'] - p[0]) + abs(spare['y'] - p[1]) for p in points), default=0.0)
        assignment[position] = (spare, abs(spare['x'] - target[0]) + abs(spare['y'] - target[1]), far)
        pending.discard(position)

    tie_nets = {}
    for name in present:
        cell = base_cells[name]
        for pin, net in cell.pins.items():
            if model0.library[cell.master].direction.get(pin) == 'input':
                driver = model0.driver.get(model0.net_index[net])
                if driver and driver[0] == 'cell' and base.cells[driver[1]].master.startswith('TIELO'):
                    tie_nets[name] = net
    qn_nets = {}
    for position, cell in enumerate(everything):
        if cell['type'] != 'SDFH':
            continue
        spare = assignment[position][0]
        if spare['name'] in present:
            qn_nets[cell['output']] = base_cells[spare['name']].pins.get('QN') or '%sq_%s' % (args.net_prefix, spare['name'])
        else:
            qn_nets[cell['output']] = '%sq_%s' % (args.net_prefix, spare['name'])

    def final(net, spare=None):
        if net == "1'b0":
            return tie_nets.get(spare, args.dev_tie)
        if net == "1'b1":
            raise ValueError('the patch needs a constant 1, which the spare clusters do not provide')
        return qn_nets.get(net, net)

    spares = []
    new_nets = set()
    touched = set()
    for position, cell in enumerate(everything):
        spare, offset, far = assignment[position]
        existing = base_cells.get(spare['name'])
        if cell['type'] == 'SDFH':
            pins = dict(existing.pins) if existing else {'CLK': args.dev_clock, 'SE': args.dev_scan_enable,
                                                         'SI': args.dev_tie}
            pins['D'] = final(cell['inputs'][0])
            pins['QN'] = final(cell['output'])
        else:
            pins = dict(zip(SPARE_PINS[cell['type']], [final(net, spare['name']) for net in cell['inputs']]))
            pins['Y'] = cell['output']
        if existing:
            for pin, net in existing.pins.items():
                if pins.get(pin) != net:
                    touched.add(net)
        entry = {'inst': spare['name'], 'master': spare['master'], 'pins': pins,
                 'x_um': spare['x'], 'y_um': spare['y'], 'distance_um': round(offset, 2),
                 'farthest_load_um': round(far, 2)}
        if cell['type'] == 'SDFH':
            entry['register'] = cell['register']
        spares.append(entry)
        for pin, net in pins.items():
            if net.startswith(args.net_prefix) and net not in model0.net_index:
                new_nets.add(net)
            if pin not in ('CLK', 'SE', 'SI') or not existing:
                touched.add(net)
    for item in reconnects:
        item['new_net'] = final(item['new_net'])
        touched.add(item['old_net'])
        touched.add(item['new_net'])
    touched.discard(args.dev_clock)
    touched.discard(args.dev_scan_enable)
    return {'spares': spares, 'reconnect': reconnects, 'new_nets': sorted(new_nets),
            'touched_nets': sorted(touched)}


# ------------------------------------------------------------------------------
# Applying a patch
# ------------------------------------------------------------------------------
def apply_patch(base, base_library, patch, dev_tie):
    cells = {cell.name: cell for cell in base.cells}
    added = []
    for entry in patch['spares']:
        cell = cells.get(entry['inst'])
        if cell is None:
            cell = FlatCell(entry['inst'], entry['master'], {})
            base.cells.append(cell)
            cells[cell.name] = cell
            added.append(cell)
        elif cell.master != entry['master']:
            raise ValueError('spare %s is a %s in N0, not a %s' % (cell.name, cell.master, entry['master']))
        cell.pins = dict(entry['pins'])
    for item in patch['reconnect']:
        cell = cells.get(item['inst'])
        if cell is None:
            raise ValueError('reconnect: no instance %s in N0' % item['inst'])
        if cell.pins.get(item['pin']) != item['old_net']:
            raise ValueError('reconnect: %s/%s is on %s, not %s' % (item['inst'], item['pin'],
                                                                   cell.pins.get(item['pin']), item['old_net']))
        cell.pins[item['pin']] = item['new_net']
    if any(dev_tie in cell.pins.values() for cell in added):
        base.cells.append(FlatCell('spare_tie_development', 'TIELOx1_ASAP7_75t_R', {'L': dev_tie}))
        added.append(base.cells[-1])
    return added


def compare(args, base, base_library, new, new_library, patch, log):
    rename = {entry['inst']: entry['register'] for entry in patch['spares'] if 'register' in entry}
    model0 = Model(base, base_library, rename=rename)
    model1 = Model(new, new_library)
    seed = args.seed + 7919
    values1 = model1.simulate(seed, args.check_vectors)
    values0 = model0.simulate(seed, args.check_vectors, state=model1.words)
    ignored = lambda key: any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore)
    compared = 0
    differences = []
    for key, net1 in sorted(model1.endpoints.items()):
        if ignored(key):
            continue
        compared += 1
        net0 = model0.endpoints.get(key)
        if net0 is None:
            differences.append((key, 'missing from the patched netlist'))
        elif values0[net0] != values1[net1]:
            differences.append((key, '%d of %d vectors differ' % (popcount(values0[net0] ^ values1[net1]),
                                                                   args.check_vectors)))
    return compared, differences


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def verilog_name(name, vectors):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    if match and match.group(1) in vectors:
        return verilog_name(match.group(1), ()) + '[%s]' % match.group(2)
    if name.startswith("1'b"):
        return name
    return name if SIMPLE_NAME.match(name) else '\\' + name + ' '


def write_patched_verilog(path, base, patch, added):
    source = base.source
    vectors = base.vectors
    edited = {entry['inst'] for entry in patch['spares']} | {item['inst'] for item in patch['reconnect']}
    edits = []
    for cell in base.cells:
        if cell.name in edited and cell.instance is not None:
            edits.append((cell.instance.span, instance_text(cell, vectors)))
    declared = set()
    for match in re.finditer(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\S+)\s*;', source[:base.module.first_instance], re.M):
        declared.add(match.group(1).lstrip('\\'))
    natural = lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]
    wires = sorted({net for cell in added for net in cell.pins.values()} | set(patch['new_nets']), key=natural)
    wires = [net for net in wires if net not in declared and not net.startswith("1'b")
             and not re.match(r'^(.*)\[\d+\]$', net) and net not in base.inputs and net not in base.outputs]
    header = ''.join(' wire %s;\n' % verilog_name(net, ()) for net in wires)
    tail = ''.join(' ' + instance_text(cell, vectors) + '\n' for cell in added)
    line_start = source.rfind('\n', 0, base.module.first_instance) + 1
    edits.append(((line_start, line_start), header))
    edits.append(((base.module.end_position, base.module.end_position), tail))
    edits.sort(key=lambda item: item[0])
    pieces = []
    position = 0
    for (start, end), text in edits:
        pieces.append(source[position:start])
        pieces.append(text)
        position = end
    pieces.append(source[position:])
    with open(path, 'w') as handle:
        handle.write(''.join(pieces))


def instance_text(cell, vectors):
    pins = ',\n    '.join('.%s(%s)' % (pin, verilog_name(net, vectors)) for pin, net in cell.pins.items())
    return '%s %s (%s);' % (cell.master, verilog_name(cell.name, ()), pins)


def write_report(path, summary, patch, check, run_seconds):
    by_type = defaultdict(int)
    for entry in patch['spares']:
        by_type[entry['master']] += 1
    lines = ['ECO patch report', '']
    lines.append('%-28s %s' % ('changed endpoints', summary['changed_endpoints']))
    lines.append('%-28s %s' % ('new registers', len(summary['new_registers'])))
    lines.append('%-28s %s' % ('rectification points', summary['rectification_points']))
    lines.append('%-28s %s' % ('spares used', len(patch['spares'])))
    lines.append('%-28s %s' % ('pins reconnected', len(patch['reconnect'])))
    lines.append('%-28s %s' % ('new nets', len(patch['new_nets'])))
    lines.append('%-28s %s' % ('touched nets', len(patch['touched_nets'])))
    lines.append('%-28s %.1f s' % ('run time', run_seconds))
    lines.append('')
    lines.append('Patch cells by type')
    for master, count in sorted(by_type.items()):
        lines.append('  %-26s %d' % (master, count))
    lines.append('')
    lines.append('Rectification points')
    for item in patch['rectification']:
        lines.append('  %-40s %-8s %s' % (item['net'], item['operation'], item['register']))
    lines.append('')
    lines.append('Endpoints repaired at the pin')
    for item in patch['endpoints']:
        lines.append('  %-52s %s' % (item['endpoint'], item['repair']))
    lines.append('')
    lines.append('Spares (distance from the loads\' centroid, farthest load, um)')
    for entry in patch['spares']:
        lines.append('  %-26s %-22s %8.2f %8.2f' % (entry['inst'], entry['master'], entry['distance_um'],
                                                 entry['farthest_load_um']))
    distances = [entry['distance_um'] for entry in patch['spares']]
    if distances:
        lines.append('  %-49s %8.2f %8.2f' % ('mean / max', sum(distances) / len(distances), max(distances)))
    lines.append('')
    compared, differences = check
    lines.append('Self-check: %d endpoints compared, %d differ' % (compared, len(differences)))
    for key, text in differences[:50]:
        lines.append('  %s: %s' % (key, text))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Derive a metal-only ECO patch onto spare cells.')
    parser.add_argument('--base', help='base netlist N0 (flat structural Verilog of the routed top)')
    parser.add_argument('--new', help='synthesized netlist N1 of the changed RTL')
    parser.add_argument('--liberty', nargs='+', default=[], help='Liberty files (cells and black boxes)')
    parser.add_argument('--spares', help='spare cells as CSV: name,master,x_um,y_um (default: the spare_* cells of --def)')
    parser.add_argument('--def', dest='def_file', help='base DEF for instance locations')
    parser.add_argument('--out', help='output folder')
    parser.add_argument('--patch', help='check this patch.json instead of deriving one')
    parser.add_argument('--edit', help='JSON edits applied to the patch before the check (test cases)')
    parser.add_argument('--fake-spares', help='write a development spare list from --def and stop')
    parser.add_argument('--cluster-pitch', type=float, default=40.0)
    parser.add_argument('--vectors', type=int, default=2048)
    parser.add_argument('--check-vectors', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ignore', nargs='*', default=['port:scan_out*'],
                        help='endpoint patterns left out of every comparison')
    parser.add_argument('--scan-pins', nargs='*', default=['SI'])
    parser.add_argument('--side-depth', type=int, default=3,
                        help='levels of N1 logic after a new register searched for its side inputs')
    parser.add_argument('--net-prefix', default='eco_')
    parser.add_argument('--dev-clock', default='clk')
    parser.add_argument('--dev-scan-enable', default='scan_en')
    parser.add_argument('--dev-tie', default='eco_spare_tie')
    args = parser.parse_args()
    started = time.time()

    if args.fake_spares:
        write_fake_spares(args.def_file, args.fake_spares, args.cluster_pitch)
        return 0
    for option in ('base', 'new', 'liberty', 'out'):
        if not getattr(args, option):
            parser.error('--%s is needed' % option)
    os.makedirs(args.out, exist_ok=True)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    if args.patch:
        with open(args.patch) as handle:
            patch = json.load(handle)
        extra = set(SPARE_MASTERS.values()) | {'TIELOx1_ASAP7_75t_R'}
        base, base_library = read_netlist(args.base, args.liberty, extra)
        new, new_library = read_netlist(args.new, args.liberty)
        summary = {'changed_endpoints': 'not derived', 'new_registers': [e['register'] for e in patch['spares']
                                                                         if 'register' in e],
                   'rectification_points': len(patch.get('rectification', []))}
    else:
        patch, summary, (base, base_library, new, new_library, _) = derive(args, log)

    if args.edit:
        with open(args.edit) as handle:
            edits = json.load(handle)
        before = json.dumps(patch, sort_keys=True)
        for swap in edits.get('swap_new_nets', []):
            first, second = (patch['reconnect'][index] for index in swap)
            first['new_net'], second['new_net'] = second['new_net'], first['new_net']
        if json.dumps(patch, sort_keys=True) == before:
            log('FAIL the edit in %s changed nothing' % args.edit)
            return 2
        log('edit: %s applied' % args.edit)

    with open(os.path.join(args.out, 'patch.json'), 'w') as handle:
        json.dump(patch, handle, indent=1)
    added = apply_patch(base, base_library, patch, args.dev_tie)
    if added:
        log('development: %d spare cells absent from N0 were added to the patched netlist' % len(added))
    patched_path = os.path.join(args.out, base.top + '_patched.v')
    write_patched_verilog(patched_path, base, patch, added)

    # The check reads the written netlist back, so that it covers the file.
    patched, patched_library = read_netlist(patched_path, args.liberty)
    check = compare(args, patched, patched_library, new, new_library, patch, log)
    run_seconds = time.time() - started
    write_report(os.path.join(args.out, 'eco_patch.rpt'), summary, patch, check, run_seconds)
    compared, differences = check
    if differences:
        for key, text in differences[:10]:
            log('  %s: %s' % (key, text))
        log('FAIL self-check: %d of %d endpoints differ from N1 (%d vectors)' %
            (len(differences), compared, args.check_vectors))
        return 1
    log('PASS self-check: %d endpoints match N1 (%d vectors), %.1f s' % (compared, args.check_vectors, run_seconds))
    return 0


if __name__ == '__main__':
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print('FAIL %s' % error, file=sys.stderr)
        sys.exit(2)
