#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch between two gate netlists
# =============================================================================
"""Compares the gate netlist of the frozen RTL with that of the patched RTL
and writes the patch that turns the first into the second in the layout.

Every net of both netlists gets a signature from a random simulation of its
logic, with the registers' outputs, the clock gates' outputs, the macros'
outputs and the input ports as the free variables, each named by its register
or port, so that a register keeps its variable even where synthesis has
rebuilt the logic around it. A register, clock gate, macro or output port
whose input has another signature in the new netlist is a changed sink. Its
input cone is copied from the new netlist down to the first nets whose
signature some net of the old netlist already has; those are reused.

The patch is a Tcl file of lists, which the layout stage reads, and a JSON
summary with the counts.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 2048


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path, cells):
    """Pin directions and functions of each cell; state-holding cells flagged."""
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth and index < len(text):
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        body = text[match.end():index]
        pins = {}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            depth, end = 1, pin.end()
            while depth and end < len(body):
                if body[end] == '{':
                    depth += 1
                elif body[end] == '}':
                    depth -= 1
                end += 1
            pin_body = body[pin.end():end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if pin.group(2) not in pins:
                pins[pin.group(2)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
        state = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
            or 'clock_gating_integrated_cell' in body
        cells[name] = {'pins': pins, 'state': state or name.startswith('RM_')}


def compile_function(expression, inputs):
    """A Liberty function as a Python function of masked integers."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()*+^&|']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_atom():
        token = take()
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise ValueError(expression)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        if token not in inputs:
            raise ValueError(f'{expression}: unknown input {token}')
        return ('var', token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(expression)

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == 'var':
            return values[node[1]]
        if kind == 'const':
            return mask if node[1] else 0
        if kind == 'not':
            return mask ^ evaluate(node[1], values, mask)
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (master, {pin bit: net})
        self.aliases = {}        # net -> net it equals
        self.widths = {}
        self.parse(tokenize(open(path).read()), cells)

    def bits(self, tokens, index):
        """One connection expression as a list of bit nets, MSB first."""
        if tokens[index] == '{':
            nets = []
            index += 1
            while tokens[index] != '}':
                part, index = self.bits(tokens, index)
                nets += part
                if tokens[index] == ',':
                    index += 1
            return nets, index + 1
        token = tokens[index]
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
            digits = value[1:].replace('_', '')
            number = int(digits, base) if not re.search('[xXzZ]', digits) else 0
            return [f'CONST{(number >> bit) & 1}' for bit in reversed(range(int(width)))], index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            if tokens[index + 2] == ':':
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)], index + 5
            bit = tokens[index + 1]
            return [f'{name}[{bit}]'], index + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)], index
        return [name], index

    def parse(self, tokens, cells):
        index = tokens.index(';') + 1
        while index < len(tokens):
            token = tokens[index]
            if token in ('input', 'output', 'inout', 'wire'):
                index += 1
                width = None
                if tokens[index] == '[':
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ';':
                    if tokens[index] != ',':
                        names.append(name_of(tokens[index]))
                    index += 1
                index += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != 'wire':
                        high, low = width if width else (None, None)
                        bits = [name] if width is None else [f'{name}[{bit}]' for bit in
                                                              range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
            elif token == 'assign':
                left, index = self.bits(tokens, index + 1)
                right, index = self.bits(tokens, index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            elif token == 'endmodule':
                break
            else:
                master = token
                name = name_of(tokens[index + 1])
                index += 2
                if tokens[index] == '#':
                    raise ValueError(f'parameterized instance {name}')
                index += 1
                pins = {}
                while tokens[index] != ')':
                    if tokens[index] == '.':
                        pin = tokens[index + 1]
                        index += 3
                        if tokens[index] == ')':
                            nets = []
                        else:
                            nets, index = self.bits(tokens, index)
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for offset, net in enumerate(reversed(nets)):
                                pins[f'{pin}[{offset}]'] = net
                        index += 1
                    elif tokens[index] == ',':
                        index += 1
                    else:
                        raise ValueError(f'unexpected {tokens[index]} in {name}')
                index += 2
                if master not in cells:
                    raise ValueError(f'{name}: no Liberty cell {master}')
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f'assign loop at {net}')
        return net


def pin_direction(cells, master, pin):
    base = pin.split('[')[0]
    return cells[master]['pins'].get(base, ('input', None))[0]


def register_base(name):
    """A register's name without the suffix that synthesis gives its type."""
    match = re.match(r'^(.*?)\$_[A-Z0-9_]+_$', name)
    return match.group(1) if match else name


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

def variable(key):
    return random.Random(key).getrandbits(PATTERN_BITS)


def signatures(netlist, cells):
    """Signature of every net; drivers and loads by net."""
    mask = (1 << PATTERN_BITS) - 1
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if pin_direction(cells, master, pin) == 'output':
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    value = {'CONST0': 0, 'CONST1': mask}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            value[port] = variable('port:' + port)
    functions = {}
    pending = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        outputs = [pin for pin in pins if pin_direction(cells, master, pin) == 'output']
        if cell['state']:
            key = register_base(name) if not master.startswith('RM_') else name
            for pin in outputs:
                value[netlist.resolve(pins[pin])] = variable(f'state:{key}:{pin}')
        else:
            pending.append(name)
            if master not in functions:
                inputs = [pin for pin, (direction, _) in cell['pins'].items() if direction == 'input']
                functions[master] = {pin: compile_function(function, inputs)
                                     for pin, (direction, function) in cell['pins'].items()
                                     if direction == 'output' and function}
    # Combinational cells in order of their inputs.
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for name in pending:
        master, pins = netlist.instances[name]
        inputs = [netlist.resolve(net) for pin, net in pins.items()
                  if pin_direction(cells, master, pin) != 'output']
        unknown = [net for net in inputs if net not in value and net in driver]
        missing[name] = len(unknown)
        for net in unknown:
            waiting[net].append(name)
        if not unknown:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        values = {}
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != 'output':
                net = netlist.resolve(net)
                values[pin] = value.get(net, variable('undriven:' + net))
        for pin, function in functions[master].items():
            if pin in pins:
                net = netlist.resolve(pins[pin])
                value[net] = function(values, mask)
                for next_name in waiting.pop(net, []):
                    missing[next_name] -= 1
                    if missing[next_name] == 0:
                        ready.append(next_name)
    unsolved = [name for name, count in missing.items() if count > 0]
    if unsolved:
        raise ValueError(f'combinational loop or unevaluated cells: {unsolved[:5]}')
    return value, driver, loads


def sinks(netlist, cells, value):
    """Signature at each input of a register, clock gate, macro or output port."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if not cells[master]['state']:
            continue
        key = register_base(name) if not master.startswith('RM_') else name
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != 'output':
                net = netlist.resolve(net)
                result[(key, pin)] = (name, net, value.get(net, variable('undriven:' + net)))
    for port, direction in netlist.ports.items():
        if direction == 'output':
            net = netlist.resolve(port)
            result[('port:' + port, '')] = (port, net, value.get(net, variable('undriven:' + net)))
    return result


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def tcl(item):
    if isinstance(item, (list, tuple)):
        return '{' + ' '.join(tcl(part) for part in item) + '}'
    text = str(item)
    if text == '' or re.search(r'[\s{}\[\]$\\";]', text):
        return '{' + text + '}' if '{' not in text and '}' not in text else '"' + text + '"'
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old', required=True, help='netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_value, old_driver, old_loads = signatures(old, cells)
    new_value, new_driver, new_loads = signatures(new, cells)
    old_sinks = sinks(old, cells, old_value)
    new_sinks = sinks(new, cells, new_value)
    mask = (1 << PATTERN_BITS) - 1

    # Old nets by signature; names that layout keeps come first.
    by_value = defaultdict(list)
    for net, signature in old_value.items():
        if signature in (0, mask):
            continue
        source = old_driver.get(net)
        if source is None:
            rank = 0 if net in old.ports else 3
        else:
            master = old.instances[source[0]][0]
            rank = 1 if cells[master]['state'] else 2
            if master.startswith('sg13g2_buf') or master.startswith('sg13g2_tie'):
                rank = 4
        by_value[signature].append((rank, net))
    for signature in by_value:
        by_value[signature].sort()

    changed = sorted(key for key, (_, _, signature) in new_sinks.items()
                     if key not in old_sinks or old_sinks[key][2] != signature)
    added_elements = sorted({new_sinks[key][0] for key in new_sinks if key not in old_sinks
                             and not key[0].startswith('port:')})
    new_elements = {register_base(name) if not new.instances[name][0].startswith('RM_') else name
                    for name, (master, _) in new.instances.items() if cells[master]['state']}
    removed_elements = sorted({old_sinks[key][0] for key in old_sinks
                               if key[0] not in new_elements and not key[0].startswith('port:')})

    copied = {}       # new instance name -> eco name
    net_ref = {}      # new net -> reference
    order = []

    def old_reference(net):
        source = old_driver.get(net)
        driver = ['port', net] if source is None else ['pin', source[0], source[1]]
        load_list = [[inst, pin] for inst, pin in old_loads.get(net, [])[:12]]
        return ['old', net, driver, load_list]

    def reference(net):
        net = new.resolve(net)
        if net in net_ref:
            return net_ref[net]
        signature = new_value.get(net)
        source = new_driver.get(net)
        if net in ('CONST0', 'CONST1') or signature in (0, mask) and (
                source is None or new.instances[source[0]][0].startswith('sg13g2_tie')):
            result = ['const', 1 if signature == mask or net == 'CONST1' else 0]
        elif signature is not None and signature in by_value:
            result = old_reference(by_value[signature][0][1])
        elif source is None:
            if net in new.ports:
                result = old_reference(net)
            else:
                raise ValueError(f'undriven net {net} in the new netlist')
        else:
            name, pin = source
            master, pins = new.instances[name]
            if cells[master]['state']:
                result = ['newflop', name, pin]
            else:
                eco_name = 'eco_' + re.sub(r'[^\w.]', '_', name)
                result = ['new', f'{eco_name}_{pin}']
                net_ref[net] = result
                connections = []
                for cell_pin, cell_net in sorted(pins.items()):
                    if pin_direction(cells, master, cell_pin) == 'output':
                        connections.append([cell_pin, ['new', f'{eco_name}_{cell_pin}']])
                    else:
                        connections.append([cell_pin, reference(cell_net)])
                copied[name] = eco_name
                order.append([eco_name, master, connections])
        net_ref[net] = result
        return result

    sink_edits = []
    flops = []
    for key in changed:
        element, pin = key
        name, net, _ = new_sinks[key]
        if element.startswith('port:'):
            sink_edits.append(['port', element[5:], '', reference(net)])
        elif key in old_sinks or any(k[0] == element for k in old_sinks):
            old_name = next(old_sinks[k][0] for k in old_sinks if k[0] == element)
            sink_edits.append(['pin', old_name, pin, reference(net)])
    for name in added_elements:
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin_direction(cells, master, pin) == 'output':
                connections.append([pin, ['newflop', name, pin]])
            else:
                connections.append([pin, reference(net)])
        flops.append([name, master, connections])

    with open(args.tcl, 'w') as out:
        out.write('# Functional patch written by scripts/eco_patch.py; do not edit.\n')
        out.write(f'# old netlist: {args.old}\n# new netlist: {args.new}\n')
        out.write('set eco_cells {\n')
        for item in order:
            out.write('    ' + tcl(item) + '\n')
        out.write('}\nset eco_flops {\n')
        for item in flops:
            out.write('    ' + tcl(item) + '\n')
        out.write('}\nset eco_sinks {\n')
        for item in sink_edits:
            out.write('    ' + tcl(item) + '\n')
        out.write('}\nset eco_removed_elements {\n')
        for item in removed_elements:
            out.write('    ' + tcl(item) + '\n')
        out.write('}\n')

    summary = {
        'changed_sinks': [list(key) for key in changed],
        'added_registers': added_elements,
        'removed_registers': removed_elements,
        'copied_cells': len(order),
        'copied_masters': dict(sorted(defaultdict(int, {m: sum(1 for o in order if o[1] == m)
                                                        for m in {o[1] for o in order}}).items())),
        'pattern_bits': PATTERN_BITS,
    }
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print(f'ECO patch: {len(changed)} changed sinks, {len(added_elements)} new registers, '
          f'{len(removed_elements)} removed registers, {len(order)} copied cells')
    for key in changed:
        print(f'  changed sink {key[0]} {key[1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
