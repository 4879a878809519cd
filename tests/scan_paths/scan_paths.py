#!/usr/bin/env python3
"""Structural proof that the scan ports reach only the chains, on a flat gate-level netlist"""
import argparse
import re
import sys
from collections import defaultdict

TILE = 'iou_tile'
BUFFER = re.compile(r'BUFx\w+$')
INVERTER = re.compile(r'(INVx|CKINVDCx)\w+$')
DELAY = re.compile(r'HB\dxp67\w+$')
SCAN_FLOP = re.compile(r'SDF[HL]x\d+\w+$')

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')


class CannotRun(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f'{path}:{line}: cannot parse at {text[position:position + 40]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind in ('space', 'comment'):
            line += value.count('\n')
        else:
            tokens.append((kind, value, line, match.start(), match.end()))
        position = match.end()
    tokens.append(('end', '', line, position, position))
    return tokens


def net_key(token):
    # An escaped identifier that is also a legal simple one names the same net.
    kind, value = token[0], token[1]
    if kind == 'escaped' and SIMPLE_NAME.match(value[1:]):
        return value[1:]
    return value


def constant_bits(value):
    size, digits = value.split("'")
    base = digits.lstrip('sS')[0].lower()
    digits = digits.lstrip('sS')[1:].replace('_', '').lower()
    per_digit = 1 if base == 'b' else 4
    bits = []
    for digit in digits:
        if digit in 'xz':
            bits += [digit] * per_digit
        else:
            bits += list(format(int(digit, 16 if base == 'h' else 2), f'0{per_digit}b'))
    width = int(size) if size else len(bits)
    bits = (['0'] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise CannotRun(f'cannot read {path}: {error.strerror}')
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse()

    # token stream
    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None, kinds=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected or kinds is not None and token[0] not in kinds:
            want = expected if expected is not None else ' or '.join(kinds)
            raise CannotRun(f'{self.path}:{token[2]}: expected {want}, found {token[1]!r}')
        self.index += 1
        return token

    def identifier(self):
        return self.take(kinds=('name', 'escaped'))

    def number(self):
        return int(self.take(kinds=('number',))[1])

    # statements
    def parse(self):
        while self.peek()[0] != 'end':
            token = self.peek()
            if token[1] != 'module':
                raise CannotRun(f'{self.path}:{token[2]}: expected module, found {token[1]!r}')
            if self.module is not None:
                raise CannotRun(f'{self.path}:{token[2]}: a second module; a flat netlist holds one')
            self.parse_module()
        if self.module is None:
            raise CannotRun(f'{self.path}: no module')

    def parse_module(self):
        self.take('module')
        self.module = net_key(self.identifier())
        self.take('(')
        if self.peek()[1] != ')':
            self.identifier()
            while self.peek()[1] == ',':
                self.take(',')
                self.identifier()
        self.take(')')
        self.take(';')
        while True:
            token = self.peek()
            word = token[1]
            if word == 'endmodule':
                self.take()
                return
            if token[0] == 'end':
                raise CannotRun(f'{self.path}:{token[2]}: missing endmodule')
            if word in ('input', 'output', 'inout', 'wire'):
                self.parse_declaration()
            elif word == 'assign':
                self.parse_assign()
            elif token[0] in ('name', 'escaped'):
                self.parse_instance()
            else:
                raise CannotRun(f'{self.path}:{token[2]}: cannot parse statement at {word!r}')

    def parse_declaration(self):
        kind = self.take()[1]
        if self.peek()[1] == 'wire':
            self.take()
        bounds = None
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.number()
            self.take(':')
            lsb = self.number()
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = net_key(self.identifier())
            if bounds:
                self.ranges[name] = bounds
            if kind != 'wire':
                self.ports[name] = kind
            if self.peek()[1] != ',':
                break
            self.take(',')
        self.take(';')

    def parse_assign(self):
        line = self.take('assign')[2]
        left = self.expression()
        self.take('=')
        right = self.expression()
        self.take(';')
        self.assigns.append((left, right, line))

    def parse_instance(self):
        master = net_key(self.identifier())
        name_token = self.identifier()
        name = net_key(name_token)
        self.take('(')
        pins = {}
        while self.peek()[1] == '.':
            self.take('.')
            pin = net_key(self.identifier())
            self.take('(')
            start = self.peek()[3]
            expression = None if self.peek()[1] == ')' else self.expression()
            end = self.tokens[self.index - 1][4] if expression is not None else start
            self.take(')')
            if pin in pins:
                raise CannotRun(f'{self.path}:{name_token[2]}: pin {pin} of {name} connected twice')
            if expression is not None:
                pins[pin] = (expression, start, end)
            if self.peek()[1] != ',':
                break
            self.take(',')
        self.take(')')
        self.take(';')
        self.instances.append({'master': master, 'name': name, 'line': name_token[2], 'pins': pins})

    def expression(self):
        """Bit list, most significant first; whole vectors are expanded later"""
        token = self.peek()
        if token[1] == '{':
            self.take('{')
            terms = self.expression()
            while self.peek()[1] == ',':
                self.take(',')
                terms += self.expression()
            self.take('}')
            return terms
        if token[0] == 'constant':
            self.take()
            return [('bits', constant_bits(token[1]))]
        name = net_key(self.identifier())
        if self.peek()[1] != '[':
            return [('whole', name, token[2])]
        self.take('[')
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ':':
            self.take(':')
            lsb = self.number()
        self.take(']')
        step = -1 if msb >= lsb else 1
        return [('bits', [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)])]

    def bits(self, terms):
        result = []
        for term in terms:
            if term[0] == 'bits':
                result += term[1]
                continue
            name = term[1]
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                result += [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
            else:
                result.append(name)
        return result

    def port_bits(self, name):
        if name not in self.ports:
            raise CannotRun(f'{self.path}: module {self.module} has no port {name}')
        return self.bits([('whole', name, 0)])

    def verilog_name(self, net):
        return net + ' ' if net.startswith('\\') else net


def read_lef(paths):
    """Pin directions of every macro"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CannotRun(f'cannot read {path}: {error.strerror}')
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == 'PIN' and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION' and len(words) > 1:
                macros[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


class Graph:
    """Drivers and loads of every net; a driver or load is (instance index, pin), or (None, port bit)"""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_nets = []
        self.alias = {}

        # assigns join nets
        for left, right, line in netlist.assigns:
            left_bits = netlist.bits(left)
            right_bits = netlist.bits(right)
            if len(left_bits) != len(right_bits):
                raise CannotRun(f'{netlist.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}')
            for target, source in zip(left_bits, right_bits):
                self.alias[self.find(target)] = self.find(source)

        # ports
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                net = self.find(bit)
                if direction in ('input', 'inout'):
                    self.drivers[net].append((None, bit))
                if direction in ('output', 'inout'):
                    self.loads[net].append((None, bit))

        # instance pins
        for index, instance in enumerate(netlist.instances):
            nets = {}
            self.pin_nets.append(nets)
            if not instance['pins']:
                continue
            master = instance['master']
            if master not in macros:
                raise CannotRun(f'{netlist.path}:{instance["line"]}: no LEF view of {master}')
            directions = macros[master]
            for pin, (terms, start, end) in instance['pins'].items():
                bits = netlist.bits(terms)
                for pin_bit, net in zip(self.pin_bit_names(pin, len(bits), directions, instance), bits):
                    direction = directions[pin_bit]
                    net = self.find(net)
                    nets[pin_bit] = net
                    if direction in ('OUTPUT', 'INOUT'):
                        self.drivers[net].append((index, pin_bit))
                    if direction in ('INPUT', 'INOUT'):
                        self.loads[net].append((index, pin_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_bit_names(self, pin, width, directions, instance):
        if width == 1 and pin in directions:
            return [pin]
        indices = sorted(int(name[len(pin) + 1:-1]) for name in directions
                         if name.startswith(pin + '[') and name[len(pin) + 1:-1].isdigit())
        if not indices or indices != list(range(indices[0], indices[0] + width)):
            raise CannotRun(f'{self.netlist.path}:{instance["line"]}: {width} bits on pin {pin} of '
                            f'{instance["master"]} {instance["name"]}, which its LEF view does not match')
        return [f'{pin}[{bit}]' for bit in reversed(indices)]

    def describe(self, end):
        index, pin = end
        if index is None:
            return f'port {pin}'
        instance = self.netlist.instances[index]
        return f'{instance["master"]} {instance["name"]} pin {pin} (line {instance["line"]})'

    def master(self, index):
        return self.netlist.instances[index]['master']

    def single_driver(self, net, violations, context):
        drivers = self.drivers.get(net, [])
        if net.startswith("1'b"):
            violations.append(f'{context}: tied to {net}')
            return None
        if len(drivers) != 1:
            listed = ', '.join(self.describe(end) for end in drivers) or 'nothing'
            violations.append(f'{context}: net {net} has {len(drivers)} drivers ({listed})')
            return None
        return drivers[0]


def through_pins(graph, index):
    """Input and output pin of a buffer, inverter or delay cell"""
    directions = graph.macros[graph.master(index)]
    inputs = [pin for pin, direction in directions.items() if direction == 'INPUT']
    outputs = [pin for pin, direction in directions.items() if direction == 'OUTPUT']
    if len(inputs) != 1 or len(outputs) != 1:
        raise CannotRun(f'{graph.master(index)} is not a one-input, one-output cell in its LEF view')
    return inputs[0], outputs[0]


def check_scan_in(graph, violations):
    """Forward from every scan_in bit through buffers, inverters and delay cells"""
    flop_inputs = 0
    tile_inputs = 0
    other_loads = 0
    passed = set()
    first_flop = None
    for port in graph.netlist.port_bits('scan_in'):
        start = graph.find(port)
        sinks = 0
        pending = [start]
        seen = {start}
        while pending:
            net = pending.pop()
            if len(graph.drivers.get(net, [])) != 1:
                violations.append(f'{port}: net {net} has {len(graph.drivers.get(net, []))} drivers')
            for load in graph.loads.get(net, []):
                index, pin = load
                master = None if index is None else graph.master(index)
                if master and (BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)):
                    input_pin, output_pin = through_pins(graph, index)
                    if pin != input_pin:
                        other_loads += 1
                        violations.append(f'{port}: reaches {graph.describe(load)}')
                        continue
                    passed.add(index)
                    following = graph.pin_nets[index].get(output_pin)
                    if following is None:
                        violations.append(f'{port}: {graph.describe(load)} has its output open')
                    elif following not in seen:
                        seen.add(following)
                        pending.append(following)
                elif master and SCAN_FLOP.match(master) and pin == 'SI':
                    flop_inputs += 1
                    sinks += 1
                    if first_flop is None:
                        first_flop = (index, net)
                elif master == TILE and pin.startswith('scan_in['):
                    tile_inputs += 1
                    sinks += 1
                else:
                    other_loads += 1
                    violations.append(f'{port}: reaches {graph.describe(load)}')
        if sinks == 0:
            violations.append(f'{port}: reaches no SI pin and no tile scan_in pin')
    plural = '' if other_loads == 1 else 's'
    line = (f'scan_in: {len(graph.netlist.port_bits("scan_in"))} ports reach {flop_inputs} flop SI pins, '
            f'{tile_inputs} tile scan_in pins and {other_loads} other pin{plural} through {len(passed)} '
            f'buffers, inverters and delay cells')
    return line, first_flop


def check_scan_enable(graph, violations):
    """Back from every SE pin of a scan flop, and every tile scan_en pin, to the scan_en port"""
    port = graph.netlist.port_bits('scan_en')
    if len(port) != 1:
        raise CannotRun(f'scan_en is {len(port)} bits wide')
    port = port[0]
    flops = 0
    tiles = 0
    tree = set()
    inverted = {}

    def inversion(net, context):
        """Number of inversions mod 2 from scan_en to this net, or None"""
        path = []
        parity = None
        while True:
            if net in inverted:
                parity = inverted[net]
                if parity is None:
                    violations.append(f'{context}: on net {net}, which fails as above')
                break
            driver = graph.single_driver(net, violations, context)
            if driver is None:
                break
            index, pin = driver
            if index is None:
                if pin == port:
                    parity = 0
                else:
                    violations.append(f'{context}: driven from {graph.describe(driver)}')
                break
            # Hold repair in shift mode puts delay cells into the top's enable tree.
            # They are buffers by function (Y = A), so they keep the polarity.
            master = graph.master(index)
            if not (BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)):
                violations.append(f'{context}: driven from {graph.describe(driver)}')
                break
            input_pin, output_pin = through_pins(graph, index)
            if pin != output_pin or input_pin not in graph.pin_nets[index]:
                violations.append(f'{context}: {graph.describe(driver)} is not connected as a buffer')
                break
            if net in (entry[0] for entry in path):
                violations.append(f'{context}: loop through {graph.describe(driver)}')
                break
            path.append((net, index, 1 if INVERTER.match(master) else 0))
            net = graph.pin_nets[index][input_pin]
        for net_on_path, index, flip in reversed(path):
            if parity is not None:
                parity ^= flip
                tree.add(index)
            inverted[net_on_path] = parity
        return parity

    for index, instance in enumerate(graph.netlist.instances):
        master = instance['master']
        if SCAN_FLOP.match(master):
            pin = 'SE'
            flops += 1
        elif master == TILE:
            pin = 'scan_en'
            tiles += 1
        else:
            continue
        context = f'{pin} of {master} {instance["name"]}'
        net = graph.pin_nets[index].get(pin)
        if net is None:
            violations.append(f'{context}: unconnected')
            continue
        parity = inversion(net, context)
        if parity == 1:
            violations.append(f'{context}: scan_en = 0 gives 1 (odd number of inverters)')

    inverters = sum(1 for index in tree if INVERTER.match(graph.master(index)))
    delays = sum(1 for index in tree if DELAY.match(graph.master(index)))
    return (f'scan_en: {flops} flop SE pins and {tiles} tile scan_en pins are driven from scan_en through '
            f'{len(tree) - inverters - delays} buffers, {delays} delay cells and {inverters} inverters, '
            f'with scan_en = 0 giving SE = 0')


def check_scan_out(graph, violations):
    """Back from every scan_out bit to a flop QN or a tile scan_out pin, then along its chain to scan_in"""
    flops = 0
    tiles = 0
    passed = set()
    chain_flops = set()
    chain_tiles = 0
    ports = graph.netlist.port_bits('scan_out')
    for port in ports:
        net = graph.find(port)
        entry = 'scan_in' + port[len('scan_out'):]
        source = None
        seen = set()
        while True:
            if net in seen:
                violations.append(f'{port}: loop at net {net}')
                break
            seen.add(net)
            driver = graph.single_driver(net, violations, port)
            if driver is None:
                break
            index, pin = driver
            master = None if index is None else graph.master(index)
            if master and (BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)):
                input_pin, output_pin = through_pins(graph, index)
                if pin != output_pin or input_pin not in graph.pin_nets[index]:
                    violations.append(f'{port}: {graph.describe(driver)} is not connected as a buffer')
                    break
                if source is None:
                    passed.add(index)
                net = graph.pin_nets[index][input_pin]
                continue

            # chain stages, last first
            if master and SCAN_FLOP.match(master) and pin == 'QN':
                stage_input = 'SI'
                flops += source is None
                if index in chain_flops:
                    violations.append(f'{port}: chain passes {graph.describe(driver)} a second time')
                    break
                chain_flops.add(index)
            # The tile's own run walks its chain j from scan_in[j] to scan_out[j].
            elif master == TILE and pin.startswith('scan_out['):
                stage_input = 'scan_in' + pin[len('scan_out'):]
                tiles += source is None
                chain_tiles += 1
            elif index is None and pin == entry and source is not None:
                break
            else:
                where = 'driven from' if source is None else 'chain reaches'
                violations.append(f'{port}: {where} {graph.describe(driver)}')
                break
            source = source or driver
            net = graph.pin_nets[index].get(stage_input)
            if net is None:
                violations.append(f'{port}: {graph.describe((index, stage_input))} is open')
                break

    # full scan
    unchained = [index for index, instance in enumerate(graph.netlist.instances)
                 if SCAN_FLOP.match(instance['master']) and index not in chain_flops]
    if unchained:
        first = graph.netlist.instances[unchained[0]]['name']
        violations.append(f'{len(unchained)} scan flops on no chain, the first {first}')
    return (f'scan_out: {len(ports)} ports are driven from {flops} flop QN pins and {tiles} tile scan_out pins '
            f'through {len(passed)} buffers, inverters and delay cells, and their chains run back through '
            f'{len(chain_flops)} scan flops and {chain_tiles} tile chains to the scan_in port of the same index')


def write_bad_copy(netlist, graph, first_flop, path):
    """Move one NAND input onto the net of the first SI that a scan_in port reaches"""
    if first_flop is None:
        raise CannotRun('no scan_in port reaches a flop SI pin, so there is nothing to break')
    flop, si_net = first_flop
    for instance in netlist.instances:
        if not instance['master'].startswith('NAND2') or 'A' not in instance['pins']:
            continue
        terms, start, end = instance['pins']['A']
        if netlist.bits(terms) == [si_net]:
            continue
        text = netlist.text[:start] + netlist.verilog_name(si_net) + netlist.text[end:]
        with open(path, 'w') as out:
            out.write(text)
        print(f'bad input: pin A of {instance["master"]} {instance["name"]} (line {instance["line"]}) moved to '
              f'net {si_net}, the SI of {netlist.instances[flop]["name"]}')
        return
    raise CannotRun('no NAND2 gate to connect')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--bad-copy', help='write a copy with one SI net also feeding a NAND gate, and stop')
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, read_lef(args.lef))
        flops = sum(1 for instance in netlist.instances if SCAN_FLOP.match(instance['master']))
        tiles = sum(1 for instance in netlist.instances if instance['master'] == TILE)
        print(f'{args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, '
              f'{flops} scan flops, {tiles} tile instances')
        if flops == 0:
            raise CannotRun('no scan flops')

        results = []
        violations = []
        line, first_flop = check_scan_in(graph, violations)
        results.append((line, violations))
        if args.bad_copy:
            write_bad_copy(netlist, graph, first_flop, args.bad_copy)
            return 0
        violations = []
        results.append((check_scan_enable(graph, violations), violations))
        violations = []
        results.append((check_scan_out(graph, violations), violations))
    except CannotRun as error:
        print(f'FAIL: {error}')
        return 2

    failed = 0
    for line, violations in results:
        for violation in violations[:20]:
            print(f'  {violation}')
        if len(violations) > 20:
            print(f'  ... {len(violations) - 20} more')
        count = len(violations)
        print(f'{line}: ' + (f'FAIL, {count} violation{"s" if count > 1 else ""}' if count else 'PASS'))
        failed += len(violations) > 0
    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
