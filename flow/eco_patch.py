#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py
# Functional patch from a resynthesized netlist
# ------------------------------------------------------------------

"""Compute the logic to add to a routed netlist so that it implements a
resynthesized one.

Both netlists are simulated with the same random values on ports, register
outputs (matched by name) and macro outputs. A net of the patched netlist
whose values equal those of a routed net is taken from the routed netlist.
The routed nets whose function must change are found as those that agree
with a patched net when every new register holds its reset value 0, and
are driven again by a copy of that patched net's logic, earliest first,
while each one lowers the count of wrong register inputs. Whatever is
still wrong gets its patched logic copied. The result is simulated once
more against the patched netlist, and the script fails unless every
register input, output port and macro input agrees.
"""

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096

# outputs that scan stitching added after synthesis
SKIPPED_PORTS = ['scan_out*']
MASK = (1 << WIDTH) - 1

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) \
            or 'clock_gating_integrated_cell' in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                if body[position] == '{':
                    depth += 1
                elif body[position] == '}':
                    depth -= 1
                position += 1
            pin_body = body[pin_start:position]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def compile_function(expression, inputs):
    """Liberty function to a Python lambda over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M ^ %s)' % primary()
        if token == '(':
            inner = parse_or()
            assert take() == ')'
            result = '(%s)' % inner
        elif token in ('0', '1'):
            result = 'M' if token == '1' else '0'
        else:
            assert token in inputs, (expression, token)
            result = 'v[%d]' % inputs.index(token)
        while peek() == "'":
            take()
            result = '(M ^ %s)' % result
        return result

    def parse_and():
        result = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in (')', '+', '|', '^')):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, primary())
        return result

    def parse_xor():
        result = parse_and()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, parse_and())
        return result

    def parse_or():
        result = parse_xor()
        while peek() in ('+', '|'):
            take()
            result = '(%s | %s)' % (result, parse_xor())
        return result

    body = parse_or()
    assert position == len(tokens), expression
    return eval('lambda v, M=MASK: ' + body)


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip().replace('\\[', '[').replace('\\]', ']')


def expand(connection):
    """Bits of a connection, most significant first."""
    connection = connection.strip()
    if connection.startswith('{'):
        bits = []
        for part in split_top(connection[1:-1]):
            bits.extend(expand(part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", connection)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    if connection == '':
        return []
    return [clean(connection)]


def split_top(text):
    parts, depth, current = [], 0, ''
    for character in text:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, liberty, macro_outputs):
        text = open(path).read()
        module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
        body = module.group(3)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
            for name in names.split(','):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.assigns = {}
        for left, right in re.findall(r'\bassign\s+(.+?)\s*=\s*(.+?)\s*;', body):
            lefts, rights = expand(left), expand(right)
            for target, source in zip(lefts, rights):
                self.assigns[target] = source
        self.cells = {}
        statement = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;', re.S | re.M)
        for match in statement.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in ('input', 'output', 'wire', 'assign', 'module', 'inout'):
                continue
            connections = {}
            for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', pins):
                bits = expand(connection)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections['%s[%d]' % (pin, index)] = bit
            self.cells[name] = (master, connections)
        self.liberty = liberty
        self.macro_outputs = macro_outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.driver[target] = ('assign', source)
            self.loads[source].append(('assign', target))

    def is_output(self, master, pin):
        cell = self.liberty.get(master)
        if cell is None:
            return re.sub(r'\[\d+\]$', '', pin) in self.macro_outputs
        return cell['pins'].get(pin, ('input', None))[0] == 'output'

    def sequential(self, name):
        master = self.cells[name][0]
        cell = self.liberty.get(master)
        return cell is None or cell['sequential']


def register_key(name):
    return re.sub(r'\$_\w+_$', '', name)


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------


def source_value(key):
    generator = random.Random(key)
    chunks = WIDTH // 256
    value = 0
    for chunk in range(chunks):
        kind = chunk % 8
        bits = [generator.getrandbits(256) for _ in range(4)]
        if kind < 3:
            word = bits[0]
        elif kind == 3:
            word = bits[0] | bits[1]
        elif kind == 4:
            word = bits[0] & bits[1]
        elif kind == 5:
            word = bits[0] | bits[1] | bits[2] | bits[3]
        elif kind == 6:
            word = bits[0] & bits[1] & bits[2] & bits[3]
        else:
            word = 0 if generator.random() < 0.5 else (1 << 256) - 1
            word ^= bits[0] & bits[1] & bits[2]
        value |= word << (256 * chunk)
    return value


class Simulator:
    def __init__(self, netlist, functions, fixed=None):
        self.netlist = netlist
        self.functions = functions
        self.fixed = fixed or {}
        self.values = {}
        self.order = self.topological()

    def source(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if name == 'assign':
                return None
            if netlist.sequential(name):
                master = netlist.cells[name][0]
                key = 'cell:%s/%s' % (register_key(name), pin) if master in netlist.liberty \
                    else 'macro:%s/%s' % (name, pin)
                return self.fixed.get(key, source_value(key))
            return None
        if net in netlist.inputs:
            return source_value('port:' + net)
        return 0

    def topological(self):
        netlist = self.netlist
        order, state = [], {}
        for name in netlist.cells:
            if netlist.sequential(name):
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                master, connections = netlist.cells[current]
                for pin, net in connections.items():
                    if netlist.is_output(master, pin):
                        continue
                    for driver in self.drivers_through(net):
                        if not state.get(driver) and not netlist.sequential(driver):
                            stack.append((driver, False))
        return order

    def drivers_through(self, net):
        seen = 0
        while net in self.netlist.driver and self.netlist.driver[net][0] == 'assign' and seen < 100:
            net = self.netlist.driver[net][1]
            seen += 1
        if net in self.netlist.driver:
            return [self.netlist.driver[net][0]]
        return []

    def value(self, net):
        seen = 0
        while net in self.netlist.driver and self.netlist.driver[net][0] == 'assign' and seen < 100:
            net = self.netlist.driver[net][1]
            seen += 1
        if net in self.values:
            return self.values[net]
        value = self.source(net)
        if value is None:
            value = 0
        self.values[net] = value
        return value

    def evaluate(self, name, override=None):
        master, connections = self.netlist.cells[name]
        outputs = {}
        for pin, (function, inputs) in self.functions[master].items():
            values = [self.lookup(connections.get(input_pin), override) for input_pin in inputs]
            outputs[pin] = function(values)
        return outputs

    def lookup(self, net, override):
        if net is None:
            return 0
        if override is not None:
            seen = 0
            while net in self.netlist.driver and self.netlist.driver[net][0] == 'assign' and seen < 100:
                net = self.netlist.driver[net][1]
                seen += 1
            if net in override:
                return override[net]
        return self.value(net)

    def run(self):
        for name in self.order:
            master, connections = self.netlist.cells[name]
            for pin, value in self.evaluate(name).items():
                if pin in connections:
                    self.values[connections[pin]] = value


def cell_functions(liberty, masters):
    functions = {}
    for master in masters:
        cell = liberty.get(master)
        if cell is None or cell['sequential']:
            continue
        inputs = [pin for pin, (direction, _) in cell['pins'].items() if direction == 'input']
        functions[master] = {pin: (compile_function(function, inputs), inputs)
                             for pin, (direction, function) in cell['pins'].items()
                             if direction == 'output' and function}
    return functions


# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.sequential(name):
            continue
        cell = netlist.liberty.get(master)
        key = register_key(name) if cell else name
        for pin, net in connections.items():
            if netlist.is_output(master, pin) or pin in ('CLK', 'SCD', 'SCE'):
                continue
            if cell and master.startswith('sg13g2_') and 'gcp' in master and pin != 'GATE':
                continue
            points['%s/%s' % (key, pin)] = net
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in SKIPPED_PORTS):
            points['port:' + port] = port
    return points


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-outputs', default='A_DOUT,B_DOUT')
    parser.add_argument('--prefix', default='eco_limit')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    macro_outputs = set(arguments.macro_outputs.split(','))
    routed = Netlist(arguments.routed, liberty, macro_outputs)
    patched = Netlist(arguments.patched, liberty, macro_outputs)
    functions = cell_functions(liberty, {m for m, _ in routed.cells.values()} | {m for m, _ in patched.cells.values()})
    print('routed: %d cells, patched: %d cells' % (len(routed.cells), len(patched.cells)))

    # registers only the patched netlist has, and their reset value
    routed_registers = {register_key(name) for name in routed.cells if routed.sequential(name)}
    new_registers = sorted(name for name in patched.cells
                           if patched.sequential(name) and register_key(name) not in routed_registers)
    print('new registers: %s' % ' '.join(register_key(name) for name in new_registers))
    zero = {'cell:%s/%s' % (register_key(name), pin): 0
            for name in new_registers for pin in patched.cells[name][1] if patched.is_output(patched.cells[name][0], pin)}

    old = Simulator(routed, functions)
    old.run()
    full = Simulator(patched, functions)
    full.run()
    restricted = Simulator(patched, functions, zero)
    restricted.run()

    routed_points = endpoints(routed)
    patched_points = endpoints(patched)
    shared = sorted(set(routed_points) & set(patched_points))
    only_patched = sorted(set(patched_points) - set(routed_points))
    only_routed = sorted(set(routed_points) - set(patched_points))
    print('endpoints: %d shared, %d only patched, %d only routed' % (len(shared), len(only_patched), len(only_routed)))

    # every endpoint that the new registers held at 0 must leave as it was
    for point in shared:
        if restricted.value(patched_points[point]) != old.value(routed_points[point]):
            print('FAIL %s differs with the new registers at 0' % point)
            sys.exit(1)

    wrong = [p for p in shared if full.value(patched_points[p]) != old.value(routed_points[p])]
    print('register inputs and outputs to change: %d' % len(wrong))

    # routed nets by value
    by_value = {}
    for net, value in old.values.items():
        if value not in (0, MASK):
            by_value.setdefault(value, net)
    patched_by_restricted = defaultdict(list)
    for net, value in restricted.values.items():
        if value not in (0, MASK) and full.value(net) != value:
            patched_by_restricted[value].append(net)

    # routed fanout, for cones and loop checks
    def fanout_cells(net):
        result = []
        for name, pin in routed.loads.get(net, []):
            if name == 'assign':
                result.extend(fanout_cells(pin))
            elif not routed.sequential(name):
                result.append(name)
        return result

    position = {name: index for index, name in enumerate(old.order)}

    def forward(net_values):
        """Values of every routed net downstream of the overridden ones."""
        override = dict(net_values)
        pending = set()
        for net in net_values:
            pending.update(fanout_cells(net))
        queue = sorted(pending, key=position.get)
        import heapq
        heap = [(position[name], name) for name in queue]
        heapq.heapify(heap)
        seen = set(queue)
        while heap:
            _, name = heapq.heappop(heap)
            master, connections = routed.cells[name]
            for pin, value in old.evaluate(name, override).items():
                net = connections.get(pin)
                if net is None or net in net_values:
                    continue
                if override.get(net, old.value(net)) == value and net not in override:
                    continue
                override[net] = value
                for load in fanout_cells(net):
                    if load not in seen:
                        seen.add(load)
                        heapq.heappush(heap, (position[load], load))
        return override

    def count_wrong(override):
        count = 0
        for point in shared:
            net = routed_points[point]
            value = override.get(net, old.value(net)) if override else old.value(net)
            if value != full.value(patched_points[point]):
                count += 1
        return count

    # rectification points, earliest first
    candidates = []
    for net, value in old.values.items():
        if value in patched_by_restricted and net in routed.driver and routed.driver[net][0] != 'assign' \
                and not routed.sequential(routed.driver[net][0]):
            candidates.append((position[routed.driver[net][0]], net, patched_by_restricted[value]))
    candidates.sort()
    print('candidate nets: %d' % len(candidates))

    chosen = {}
    current = {}
    current_wrong = len(wrong)
    for _, net, choices in candidates:
        if current_wrong == 0:
            break
        if current.get(net, old.value(net)) != old.value(net):
            continue
        best = None
        for choice in choices:
            trial = dict(chosen)
            trial[net] = full.value(choice)
            override = forward(trial)
            count = count_wrong(override)
            if count < current_wrong and (best is None or count < best[0]):
                best = (count, choice, override)
        if best:
            chosen[net] = full.value(best[1])
            chosen_choice = best[1]
            current = best[2]
            print('rectify %s as patched %s: %d -> %d wrong' % (net, chosen_choice, current_wrong, best[0]))
            current_wrong = best[0]
            chosen[net] = full.value(chosen_choice)
            chosen.setdefault('__choices__', {})
    rectified = {net: value for net, value in chosen.items() if net != '__choices__'}

    # ------------------------------------------------------------------
    # Copy of patched logic
    # ------------------------------------------------------------------

    final_values = forward(rectified) if rectified else {}
    tainted = set()
    for net in final_values:
        tainted.add(net)
    usable = {}
    for net, value in old.values.items():
        if net in tainted or value in (0, MASK):
            continue
        if net in routed.driver and routed.driver[net][0] == 'assign':
            continue
        usable.setdefault(value, net)
    for net in rectified:
        usable[rectified[net]] = net

    new_cells, new_nets = [], []
    built = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        name = '%s_net_%d' % (arguments.prefix, counter[0])
        new_nets.append(name)
        return name

    def build(net, stack=()):
        """A routed or new net with the patched net's full function."""
        value = full.value(net)
        if net in built:
            return built[net]
        if value in usable and usable[value] not in stack:
            built[net] = usable[value]
            return built[net]
        name, pin = patched.driver.get(net, (None, None))
        if name == 'assign':
            built[net] = build(pin, stack)
            return built[net]
        if name is None:
            if value == 0:
                return tie('sg13g2_tielo', 'L_LO', net)
            if value == MASK:
                return tie('sg13g2_tiehi', 'L_HI', net)
            raise SystemExit('FAIL no driver for %s' % net)
        master, connections = patched.cells[name]
        if patched.sequential(name):
            built[net] = 'register:%s/%s' % (register_key(name), pin)
            return built[net]
        if value == 0:
            return tie('sg13g2_tielo', 'L_LO', net)
        if value == MASK:
            return tie('sg13g2_tiehi', 'L_HI', net)

        # Buffers are left to the timing repair
        function_pins = functions[master]
        if len(function_pins) == 1:
            function, inputs = list(function_pins.values())[0]
            if len(inputs) == 1 and function([1]) == 1 and function([0]) == 0:
                built[net] = build(connections[inputs[0]], stack)
                return built[net]
        output = new_net()
        built[net] = output
        pins = {}
        for cell_pin, cell_net in connections.items():
            if patched.is_output(master, cell_pin):
                if cell_net == net:
                    pins[cell_pin] = output
                continue
            pins[cell_pin] = build(cell_net, stack + (output,))
        new_cells.append({'name': '%s_%d' % (arguments.prefix, len(new_cells) + 1), 'master': master,
                          'pins': pins, 'from': name})
        return output

    ties = {}

    def tie(master, pin, net):
        if master in ties:
            return ties[master]
        output = new_net()
        ties[master] = output
        new_cells.append({'name': '%s_%d' % (arguments.prefix, len(new_cells) + 1), 'master': master,
                          'pins': {pin: output}, 'from': 'constant'})
        return output

    # rectified nets get their driver from the copy
    redrive = []
    for net, value in rectified.items():
        choice = [c for c in patched_by_restricted[old.value(net)] if full.value(c) == value][0]
        saved = usable.pop(value)
        source = build(choice, (net,))
        usable[value] = saved
        redrive.append({'net': net, 'from': source})

    # endpoints still wrong take the copy of their patched logic
    rewire = []
    for point in shared:
        net = routed_points[point]
        target = full.value(patched_points[point])
        if final_values.get(net, old.value(net)) == target:
            continue
        key, pin = point.rsplit('/', 1) if not point.startswith('port:') else (None, None)
        source = build(patched_points[point])
        if key is None:
            rewire.append({'port': point[5:], 'net': source})
        else:
            instance = [n for n in routed.cells if (register_key(n) if routed.cells[n][0] in liberty else n) == key][0]
            rewire.append({'instance': instance, 'pin': pin, 'net': source})

    # new registers
    registers = []
    for name in new_registers:
        master, connections = patched.cells[name]
        pins = {}
        clock_net = None
        for pin, net in connections.items():
            if patched.is_output(master, pin):
                pins[pin] = 'register:%s/%s' % (register_key(name), pin)
            elif pin == 'CLK':
                clock_net = net
            else:
                pins[pin] = build(net)
        sibling_keys = {register_key(other) for other, (other_master, other_connections) in patched.cells.items()
                        if other_connections.get('CLK') == clock_net and other_master in liberty}
        siblings = sorted(other for other in routed.cells
                          if routed.cells[other][0] in liberty and routed.sequential(other)
                          and register_key(other) in sibling_keys)
        registers.append({'name': register_key(name), 'instance': name, 'master': master, 'pins': pins,
                          'clock_siblings': siblings})

    # ------------------------------------------------------------------
    # Check of the patched routed netlist
    # ------------------------------------------------------------------

    # Values of the new nets, then of the routed nets downstream of
    # every redriven net and rewired pin
    new_values = {}
    for name in new_registers:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if patched.is_output(master, pin):
                new_values['register:%s/%s' % (register_key(name), pin)] = full.value(net)

    def value_of(net):
        if net in new_values:
            return new_values[net]
        return check_values.get(net, old.value(net))

    check_values = {}
    # new cells in build order: inputs come first, except around a
    # redriven net, which is settled by iteration
    for _ in range(3):
        for cell in new_cells:
            master = cell['master']
            function_pins = functions[master]
            for pin, (function, inputs) in function_pins.items():
                if pin in cell['pins']:
                    new_values[cell['pins'][pin]] = function([value_of(cell['pins'].get(p)) if cell['pins'].get(p) else 0
                                                              for p in inputs])
        check_values = forward({item['net']: value_of(item['from']) for item in redrive}) if redrive else {}

    failures = 0
    rewired = {(item.get('instance'), item.get('pin'), item.get('port')): item['net'] for item in rewire}
    for point in shared:
        net = routed_points[point]
        if point.startswith('port:'):
            net = rewired.get((None, None, point[5:]), net)
        else:
            key, pin = point.rsplit('/', 1)
            for (instance, rewired_pin, _), source in rewired.items():
                if instance is not None and rewired_pin == pin and \
                        (register_key(instance) if routed.cells[instance][0] in liberty else instance) == key:
                    net = source
        if value_of(net) != full.value(patched_points[point]):
            failures += 1
            if failures <= 20:
                print('FAIL %s disagrees after the patch' % point)
    for register, name in zip(registers, new_registers):
        connections = patched.cells[name][1]
        for pin, net in register['pins'].items():
            if net.startswith('register:'):
                continue
            if value_of(net) != full.value(connections[pin]):
                failures += 1
                print('FAIL new register %s/%s disagrees after the patch' % (register['name'], pin))
    print('patch: %d registers, %d gates (%d ties), %d nets redriven, %d pins rewired'
          % (len(registers), len(new_cells), sum(1 for c in new_cells if c['from'] == 'constant'),
             len(redrive), len(rewire)))
    if failures:
        print('FAIL %d endpoints disagree after the patch' % failures)
        sys.exit(1)

    # Routed nets of the same values as a referenced one, buffered
    # copies of it mostly, so that each new pin can take the nearest
    by_values = defaultdict(list)
    for net, value in old.values.items():
        if net in routed.driver and routed.driver[net][0] != 'assign' and value not in (0, MASK) \
                and net not in tainted:
            by_values[value].append(net)
    referenced = set()
    for cell in new_cells + registers:
        referenced.update(net for net in cell['pins'].values() if net in old.values)
    equivalents = {}
    for net in sorted(referenced):
        others = [other for other in by_values.get(old.value(net), []) if other != net]
        if others and net not in rectified:
            equivalents[net] = sorted(others)

    json.dump({'registers': registers, 'cells': new_cells, 'nets': new_nets, 'redrive': redrive,
               'rewire': rewire, 'equivalents': equivalents}, open(arguments.out, 'w'), indent=1)
    print('PASS every register input, output port and macro input agrees')


if __name__ == '__main__':
    main()
