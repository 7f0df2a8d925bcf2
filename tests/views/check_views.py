#!/usr/bin/env python3
"""Holds the hand-off views of the block to each other and to the scan simulation's chain list."""

import argparse
import pathlib
import re
import sys

# Kit corners (V, C), modes, and the layers that signals and supplies use
CORNERS = {'ss': (0.63, 100.0), 'ff': (0.77, 0.0)}
MODES = ('func', 'shift')
ROUTING_LAYERS = [f'M{index}' for index in range(1, 10)]
SUPPLY_LAYER = 'M9'
TOLERANCE = 0.0005


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def many(self, what, names):
        names = set(names)
        if names:
            self.add(f'{what} ({len(names)}): {compact(names)}')


def compact(names):
    """Names with bus bits folded into ranges, as in load_data[127:0]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        buses.setdefault(base, []).append(index)
    words = []
    for base, indices in sorted(buses.items()):
        if None in indices:
            words.append(base)
            indices = [index for index in indices if index is not None]
        runs = []
        for index in sorted(indices):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            words.append(f'{base}[{high}:{low}]' if high > low else f'{base}[{low}]')
    return ' '.join(words)


class Unparsed(Exception):
    pass


def lines_of(path):
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            yield number, line.rstrip('\n')


def unparsed(path, number, line):
    raise Unparsed(f'{path}:{number}: cannot parse {line.strip()[:80]!r}')


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f'{name}[{index}]' for index in range(low, high + step, step)]


def plain(name):
    """An instance name as the netlist writes it, without escapes."""
    return name.replace('\\', '')


# Netlist
VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bodh][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
''', re.S | re.X)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.items = []
        position = 0
        while position < len(self.text):
            match = VERILOG_TOKEN.match(self.text, position)
            if not match:
                self.fail(position)
            if not match['space']:
                self.items.append((match.group(match.lastgroup), position))
            position = match.end()
        self.index = 0

    def fail(self, position=None):
        if position is None:
            position = self.items[min(self.index, len(self.items) - 1)][1]
        line = self.text.count('\n', 0, position) + 1
        end = self.text.find('\n', position)
        raise Unparsed(f'{self.path}:{line}: cannot parse {self.text[position:end][:80]!r}')

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        return self.items[self.index][0] if not self.done() else None

    def take(self, expected=None):
        if self.done() or (expected is not None and self.items[self.index][0] != expected):
            self.fail()
        self.index += 1
        return self.items[self.index - 1][0]

    def width(self):
        if self.peek() != '[':
            return None
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def names(self):
        found = [self.take()]
        while self.peek() == ',':
            self.take(',')
            found.append(self.take())
        self.take(';')
        return found

    def expression(self):
        depth = 0
        words = []
        while depth or self.peek() not in (')', ',', ';'):
            word = self.take()
            words.append(word)
            depth += (word in '{(') - (word in '})')
            if depth < 0:
                self.fail()
        return words


def net_name(words):
    return ''.join(words).lstrip('\\')


def read_netlist(path, top):
    tokens = Tokens(path)
    ports = {}
    instances = {}
    connections = {}
    assigned = {}
    modules = []
    while not tokens.done():
        tokens.take('module')
        modules.append(tokens.take())
        tokens.take('(')
        while tokens.peek() != ')':
            tokens.take()
            if tokens.peek() == ',':
                tokens.take(',')
        tokens.take(')')
        tokens.take(';')
        while tokens.peek() != 'endmodule':
            word = tokens.take()
            if word in ('input', 'output', 'inout'):
                width = tokens.width()
                for name in tokens.names():
                    for bit in bits(name.lstrip('\\'), width):
                        ports[bit] = word
            elif word == 'wire':
                tokens.width()
                tokens.names()
            elif word == 'assign':
                words = tokens.expression()
                if '=' in words:
                    middle = words.index('=')
                    left, right = net_name(words[:middle]), net_name(words[middle + 1:])
                    assigned.setdefault(left, set()).add(right)
                    assigned.setdefault(right, set()).add(left)
                tokens.take(';')
            elif re.fullmatch(r'[A-Za-z_]\w*', word):
                instance = tokens.take().lstrip('\\')
                instances[instance] = word
                connections[instance] = {}
                tokens.take('(')
                while tokens.peek() == '.':
                    tokens.take('.')
                    pin = tokens.take()
                    tokens.take('(')
                    words = tokens.expression()
                    if words:
                        connections[instance][pin] = net_name(words)
                    tokens.take(')')
                    if tokens.peek() == ',':
                        tokens.take(',')
                tokens.take(')')
                tokens.take(';')
            else:
                tokens.index -= 1
                tokens.fail()
        tokens.take('endmodule')
    if modules != [top]:
        raise Unparsed(f'{path}: modules {modules}, expected only {top}')
    return ports, instances, connections, assigned


# Ports that no timing arc can reach
# An input that drives no cell has no path, and neither has an output that a
# tie cell drives through buffers alone. Every other port must carry arcs.
def untimed_ports(ports, instances, connections, assigned):
    nets = {}
    for instance, pins in connections.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((instance, pin))

    def tied(net, seen):
        for instance, pin in nets.get(net, []):
            cell = instances[instance]
            if (cell.startswith('TIEHI') and pin == 'H') or (cell.startswith('TIELO') and pin == 'L'):
                return True
            if re.match(r'(BUF|HB)', cell) and pin == 'Y' and instance not in seen:
                return tied(connections[instance].get('A'), seen | {instance})
        return False

    unloaded = {name for name, direction in ports.items()
                if direction == 'input' and name not in nets and name not in assigned}
    # An output assigned to another port of a tie cell is as constant as
    # that port, since the writer merges the two nets.
    constant = {name for name, direction in ports.items()
                if direction == 'output'
                and any(tied(net, set()) for net in {name} | assigned.get(name, set()))}
    return unloaded, constant


# LEF
LEF_STATEMENTS = [
    (r'VERSION \S+ ;', None), (r'BUSBITCHARS "\S+" ;', None), (r'DIVIDERCHAR "\S+" ;', None),
    (r'UNITS', None), (r'DATABASE MICRONS \d+ ;', None), (r'END UNITS', None),
    (r'MACRO (\S+)', 'macro'), (r'FOREIGN \S+ \S+ \S+ ;', None), (r'CLASS (\w+) ;', 'class'),
    (r'ORIGIN \S+ \S+ ;', None), (r'SYMMETRY [\w ]+ ;', None), (r'SITE \S+ ;', None),
    (r'SIZE (\S+) BY (\S+) ;', 'size'), (r'PIN (\S+)', 'pin'), (r'DIRECTION (\w+) ;', 'direction'),
    (r'USE (\w+) ;', 'use'), (r'SHAPE \w+ ;', None), (r'PORT', 'port'), (r'OBS', 'obs'),
    (r'LAYER (\S+) ;', 'layer'), (r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', 'rect'),
    (r'END LIBRARY', 'end_library'), (r'END (\S+)', 'end_name'), (r'END', 'end'),
]
LEF_PATTERNS = [(re.compile(pattern + r'$'), kind) for pattern, kind in LEF_STATEMENTS]


def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    ended = False
    for number, line in lines_of(path):
        text = line.strip()
        if not text:
            continue
        for pattern, kind in LEF_PATTERNS:
            match = pattern.match(text)
            if match:
                break
        else:
            unparsed(path, number, line)
        if kind == 'macro':
            macro = match[1]
        elif kind == 'size':
            size = (float(match[1]), float(match[2]))
        elif kind == 'pin':
            pin = pins.setdefault(match[1], {'direction': None, 'use': None, 'rects': []})
            section = 'pin'
        elif kind == 'direction' and section == 'pin':
            pin['direction'] = match[1].lower()
        elif kind == 'use' and section == 'pin':
            pin['use'] = match[1].lower()
        elif kind == 'obs':
            section = 'obs'
            layer = None
        elif kind == 'layer':
            layer = match[1]
        elif kind == 'rect':
            rect = tuple(float(value) for value in match.groups())
            if section == 'pin' and layer:
                pin['rects'].append((layer, *rect))
            elif section == 'obs' and layer:
                obstructions.setdefault(layer, []).append(rect)
            else:
                unparsed(path, number, line)
        elif kind == 'end_name' and pin is not None and section == 'pin' and match[1] in pins:
            section = None
            pin = None
        elif kind == 'end' and section == 'obs':
            section = None
        elif kind == 'end_library':
            ended = True
    if macro != top or size is None:
        raise Unparsed(f'{path}: no MACRO {top} with a SIZE')
    if not ended:
        raise Unparsed(f'{path}: no END LIBRARY, the file is cut short')
    return size, pins, obstructions


def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    sides = []
    if abs(x0) < TOLERANCE:
        sides.append('west')
    if abs(x1 - width) < TOLERANCE:
        sides.append('east')
    if abs(y0) < TOLERANCE:
        sides.append('south')
    if abs(y1 - height) < TOLERANCE:
        sides.append('north')
    return sides


# Liberty
LIBERTY_TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>\w+)[ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>(?P<function>\w+)\s*\((?P<arguments>(?:"(?:[^"\\]|\\.)*"|[^)])*)\)\s*;?)
''', re.S | re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = pathlib.Path(path).read_text()
    root = Group('root', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise Unparsed(f'{path}:{line}: cannot parse {text[position:position + 60]!r}')
        position = match.end()
        if match['open']:
            group = Group(match['group'], match['name'].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match['close']:
            if len(stack) == 1:
                raise Unparsed(f'{path}: unbalanced braces')
            stack.pop()
        elif match['simple']:
            stack[-1].attributes[match['key']] = match['value'].strip().strip('"')
        elif match['complex']:
            stack[-1].attributes[match['function']] = match['arguments'].strip()
    if len(stack) != 1 or len(root.children) != 1:
        raise Unparsed(f'{path}: unbalanced braces or more than one library')
    return root.children[0]


def first_value(timing):
    for table in timing.children:
        if table.kind in ('cell_rise', 'rise_constraint'):
            numbers = re.findall(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?', table.attributes.get('values', ''))
            if numbers:
                return float(numbers[0])
    return None


def read_liberty(path, top):
    library = parse_liberty(path)
    cells = library.find('cell')
    if [cell.name for cell in cells] != [top]:
        raise Unparsed(f'{path}: cells {[cell.name for cell in cells]}, expected only {top}')
    conditions = (float(library.attributes.get('nom_voltage', 'nan')),
                  float(library.attributes.get('nom_temperature', 'nan')))
    pins = {}
    cell = cells[0]
    for group in cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]:
        arcs = {}
        for timing in group.find('timing'):
            key = (timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'))
            arcs[key] = first_value(timing)
        pins[group.name] = {
            'direction': group.attributes.get('direction'),
            'clock': group.attributes.get('clock') == 'true',
            'arcs': arcs,
        }
    return conditions, pins


# SPEF ports
def read_spef_ports(path, top):
    ports = {}
    design = None
    section = None
    for number, line in lines_of(path):
        text = line.strip()
        if text.startswith('*D_NET') or text.startswith('*R_NET'):
            break
        if not text or text.startswith('//'):
            continue
        match = re.match(r'\*DESIGN "(\S+)"$', text)
        if match:
            design = match[1]
            continue
        if text in ('*NAME_MAP', '*PORTS', '*POWER_NETS', '*GROUND_NETS'):
            section = text
            continue
        if re.match(r'\*[A-Z_]+(\s.*)?$', text) and section is None:
            continue
        if section == '*NAME_MAP' and re.match(r'\*\d+ \S+$', text):
            continue
        match = re.match(r'(\S+) ([IOB])(\s.*)?$', text)
        if section == '*PORTS' and match:
            ports[match[1].replace('\\', '')] = {'I': 'input', 'O': 'output', 'B': 'inout'}[match[2]]
            continue
        if section in ('*POWER_NETS', '*GROUND_NETS') and re.match(r'\S+$', text):
            continue
        unparsed(path, number, line)
    if design != top:
        raise Unparsed(f'{path}: design {design}, expected {top}')
    return ports


# Chain definitions of the views
def read_chains(path):
    shift = {}
    chains = {}
    for number, line in lines_of(path):
        text = line.strip()
        if not text:
            continue
        match = re.match(r'# shift: (.*)$', text)
        if match:
            for name, value in re.findall(r'(\w+) (\d+)', match[1]):
                shift[name] = int(value)
            continue
        if text.startswith('#'):
            continue
        match = re.match(r'chain (\d+) (\S+) (\S+) (\d+) (\d+)$', text)
        if match:
            chains[int(match[1])] = {'in': match[2], 'out': match[3], 'length': int(match[4]),
                                     'inversions': int(match[5]), 'members': [], 'lockups': []}
            continue
        match = re.match(r'(\d+) (\d+) (\S+) (\S+) (\d+)$', text)
        if match and int(match[1]) in chains:
            chains[int(match[1])]['members'].append((int(match[2]), match[3], match[4], int(match[5])))
            continue
        match = re.match(r'lockup (\d+) (\d+) (\S+) (\S+)$', text)
        if match and int(match[1]) in chains:
            chains[int(match[1])]['lockups'].append((int(match[2]), match[3], match[4]))
            continue
        unparsed(path, number, line)
    return shift, chains


# Chain list that make scan-sim reads
def read_scan_list(path):
    chains = {}
    for number, line in lines_of(path):
        text = line.strip()
        match = re.match(r'# (\d+) lockup (\S+) \S+$', text)
        if match:
            chains.setdefault(int(match[1]), {'members': [], 'lockups': [], 'length': None, 'inversions': None})
            chains[int(match[1])]['lockups'].append(match[2])
            continue
        if not text or text.startswith('#'):
            continue
        match = re.match(r'(\d+) (\d+) (\S+) (\d+)$', text)
        if not match:
            unparsed(path, number, line)
        chain = chains.setdefault(int(match[1]), {'members': [], 'lockups': [], 'length': None, 'inversions': None})
        if match[3].startswith('scan_out'):
            chain['length'] = int(match[2])
            chain['inversions'] = int(match[4])
        else:
            chain['members'].append((int(match[2]), match[3]))
    return chains


# SDC statements that decide which ports carry arcs
def read_sdc_rules(path):
    clocks = set()
    constants = {}
    no_hold = set()
    for number, line in lines_of(path):
        text = line.strip()
        if text.startswith('create_clock'):
            match = re.search(r'\[get_ports (\w+)\]\s*$', text)
            if not match:
                unparsed(path, number, line)
            clocks.add(match[1])
        elif text.startswith('set_case_analysis'):
            match = re.fullmatch(r'set_case_analysis ([01]) \[get_ports (\w+)\]', text)
            if not match:
                unparsed(path, number, line)
            constants[match[2]] = int(match[1])
        elif text.startswith('set_false_path'):
            match = re.fullmatch(r'set_false_path -hold -from \[get_ports (\w+)\]', text)
            if match:
                no_hold.add(match[1])
                continue
            # removal at the clear pins alone: the ports keep their other hold checks
            match = re.fullmatch(r'set_false_path -hold -from \[get_ports \{(\w+(?: \w+)*)\}\] '
                                 r'-to \[all_registers -async_pins\]', text)
            if not match:
                unparsed(path, number, line)
    return clocks, constants, no_hold


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    labels = []
    for cell in tops[:1]:
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                position = shape.text_dpos
                labels.append((shape.text_string, position.x, position.y))
    box = tops[0].dbbox() if tops else None
    return [cell.name for cell in tops], box, labels, [cell.name for cell in layout.each_cell()]


# Constraints as delivered
# Each mode comes as one file a corner, with every port delay on a clock alone
# and no line that needs the sign-off tools.
SDC_REFUSED = [
    (re.compile(r'^\s*source\b'), 'source line'),
    (re.compile(r'/opt\b'), 'reference to /opt'),
    (re.compile(r'\b(at_mean_arrival|mean_clock_arrival)\b'), 'sign-off helper procedure'),
    (re.compile(r'-reference_pin\b'), 'delay on a reference pin'),
]
SDC_DELAY = re.compile(r'set_(input|output)_delay (?:-clock (\w+)|\{\*\}\$(\w+)) -(max|min) (-?\d+(?:\.\d*)?) (\S.*)')
SDC_PORTS = re.compile(r'\[get_ports (\{[^{}]*\}|[^\s\[\]{}]+)\]|\[all_inputs( -no_clocks)?\]|\[all_outputs\]|\$(\w+)')


def sdc_statements(path):
    """Statements of an SDC file with their first line numbers, continued lines joined."""
    pending, first = '', None
    for number, line in lines_of(path):
        first = first or number
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        text = (pending + line).strip()
        pending, start, first = '', first, None
        if text and not text.startswith('#'):
            yield start, text


def glob_match(pattern, names):
    expression = re.compile(''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char)
                                    for char in pattern))
    return {name for name in names if expression.fullmatch(name)}


def read_port_delays(path, ports):
    """Delays by port as {port: {(direction, side, clock)}}, clock ports, names
    that match no port, and the statements that are not port delays."""
    inputs = {name for name, direction in ports.items() if direction == 'input'}
    outputs = {name for name, direction in ports.items() if direction == 'output'}
    variables, references, clocks = {}, {}, set()
    delays = {name: set() for name in ports}
    unknown, others = set(), []

    def expand(number, text):
        match = SDC_PORTS.fullmatch(text)
        if not match:
            raise Unparsed(f'{path}:{number}: cannot read the ports of {text[:80]!r}')
        if match[3]:
            if match[3] not in variables:
                raise Unparsed(f'{path}:{number}: ${match[3]} is no set of ports')
            return variables[match[3]]
        if text.startswith('[all_inputs'):
            return inputs - clocks if match[2] else set(inputs)
        if text == '[all_outputs]':
            return set(outputs)
        found = set()
        for pattern in match[1].strip('{}').split():
            matched = glob_match(pattern, ports)
            if not matched:
                unknown.add(pattern)
            found |= matched
        return found

    for number, text in sdc_statements(path):
        match = re.fullmatch(r'set (\w+) \[at_mean_arrival (\w+)\]', text)
        if match:
            references[match[1]] = match[2]
            continue
        match = re.fullmatch(r'set (\w+) (\[(?:get_ports|all_inputs|all_outputs)\b.*\])', text)
        if match:
            variables[match[1]] = expand(number, match[2])
            others.append(text)
            continue
        if text.startswith(('set_input_delay', 'set_output_delay')):
            match = SDC_DELAY.fullmatch(text)
            if not match:
                unparsed(path, number, text)
            clock = match[2] or references.get(match[3])
            if clock is None:
                raise Unparsed(f'{path}:{number}: ${match[3]} names no clock')
            for name in expand(number, match[6]):
                delays[name].add((match[1], match[4], clock))
            continue
        if text.startswith('create_clock'):
            match = re.search(r'\[get_ports (\w+)\]$', text)
            if not match:
                unparsed(path, number, text)
            if match[1] in ports:
                clocks.add(match[1])
            else:
                unknown.add(match[1])
        for names in re.findall(r'\[get_ports (\{[^{}]*\}|[^\s\[\]{}$]+)\]', text):
            unknown.update(pattern for pattern in names.strip('{}').split() if not glob_match(pattern, ports))
        if not re.fullmatch(r'source\s.*|set_propagated_clock \[all_clocks\]', text):
            others.append(text)
    return delays, clocks, unknown, others


def check_constraints(options, files, ports, problems, report):
    for mode in MODES:
        original = pathlib.Path(options.constraints) / f'{mode}.sdc'
        if not original.is_file():
            problems.add(f'missing: {original}')
            continue
        expected, expected_clocks, _, expected_others = read_port_delays(original, ports)
        for corner in CORNERS:
            path = files[f'sdc_{mode}_{corner}']
            for number, line in lines_of(path):
                for pattern, what in SDC_REFUSED:
                    if pattern.search(line):
                        problems.add(f'{path}:{number}: {what}: {line.strip()[:80]!r}')
            delays, clocks, unknown, others = read_port_delays(path, ports)
            problems.many(f'{path.name} names ports that the netlist does not have', unknown)
            problems.many(f'{path.name}: ports without delays that {original.name} sets',
                          [name for name in ports if expected[name] - delays[name]])
            problems.many(f'{path.name}: ports with delays that {original.name} does not set',
                          [name for name in ports if delays[name] - expected[name]])
            if clocks != expected_clocks:
                problems.add(f'{path.name} has clocks on {" ".join(sorted(clocks)) or "no port"}, '
                             f'{original.name} on {" ".join(sorted(expected_clocks)) or "no port"}')
            if others != expected_others:
                first = next((index for index, (a, b) in enumerate(zip(others, expected_others)) if a != b),
                             min(len(others), len(expected_others)))
                ours = others[first] if first < len(others) else 'nothing'
                theirs = expected_others[first] if first < len(expected_others) else 'nothing'
                problems.add(f'{path.name}: statements other than port delays differ from {original.name}, '
                             f'first {ours[:60]!r} against {theirs[:60]!r}')
            free = [name for name in ports if not delays[name] and name not in clocks]
            counts = {kind: sum(1 for name in ports for entry in delays[name] if entry[:2] == kind)
                      for kind in [('input', 'max'), ('input', 'min'), ('output', 'max'), ('output', 'min')]}
            report.append(f'{path.name}: input delays {counts[("input", "max")]} max, {counts[("input", "min")]} min, '
                          f'output delays {counts[("output", "max")]} max, {counts[("output", "min")]} min; '
                          f'clock ports {" ".join(sorted(clocks))}; no delay: {compact(free) or "none"}')


# LEF against the netlist
def check_lef(top, files, ports, problems, report):
    size, pins, obstructions = read_lef(files['lef'], top)
    report.append(f'LEF: {size[0]} x {size[1]} um, {len(pins)} pins')
    problems.many('netlist ports missing from the LEF', set(ports) - set(pins))
    problems.many('LEF pins with another direction than the netlist',
                  [name for name in ports if name in pins and pins[name]['direction'] != ports[name]])
    extra = [name for name in set(pins) - set(ports) if pins[name]['use'] not in ('power', 'ground')]
    problems.many('LEF signal pins that the netlist does not have', extra)
    problems.many('LEF pins without a shape', [name for name, pin in pins.items() if not pin['rects']])
    off_edge = [name for name in ports if name in pins and pins[name]['rects']
                and not any(edge_of(rect, size) for rect in pins[name]['rects'])]
    problems.many('signal pins off the block edge', off_edge)
    for use in ('power', 'ground'):
        supplies = [name for name, pin in pins.items() if pin['use'] == use]
        if not supplies:
            problems.add(f'the LEF has no {use} pin')
        for name in supplies:
            layers = sorted({rect[0] for rect in pins[name]['rects']})
            report.append(f'LEF supply {name}: {use}, layers {" ".join(layers)}, {len(pins[name]["rects"])} shapes')
            if SUPPLY_LAYER not in layers:
                problems.add(f'supply pin {name} has no {SUPPLY_LAYER} shape')
    for layer in ROUTING_LAYERS:
        covered = any(abs(x0) < TOLERANCE and abs(y0) < TOLERANCE and abs(x1 - size[0]) < TOLERANCE
                      and abs(y1 - size[1]) < TOLERANCE for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not covered:
            problems.add(f'the LEF obstruction does not cover the block on {layer}')

    groups = {}
    for name in ports:
        if name not in pins:
            continue
        group = re.sub(r'\[\d+\]$', '', name)
        for rect in pins[name]['rects']:
            for side in edge_of(rect, size) or ['inside']:
                along = (rect[2] + rect[4]) / 2 if side in ('west', 'east') else (rect[1] + rect[3]) / 2
                entry = groups.setdefault((side, group), {'layers': set(), 'bits': set(), 'span': []})
                entry['layers'].add(rect[0])
                entry['bits'].add(name)
                entry['span'].append(along)
    report.append('pins by edge and layer:')
    for (side, group), entry in sorted(groups.items()):
        report.append(f'  {side:6} {group:12} {len(entry["bits"]):4}  {"/".join(sorted(entry["layers"])):6}'
                      f'  {min(entry["span"]):8.3f} to {max(entry["span"]):8.3f} um')
    return size, pins


# LEF against the released grade
# Every grade must be a drop-in for the released one, so the outline and the
# signal pins must agree within the tolerance. Supply straps may move, so they
# are reported and only the supply names and layers must agree.
def same_shapes(ours, theirs):
    return len(ours) == len(theirs) and all(
        a[0] == b[0] and all(abs(x - y) < TOLERANCE for x, y in zip(a[1:], b[1:]))
        for a, b in zip(sorted(ours), sorted(theirs)))


def check_reference(top, path, size, pins, problems, report):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        problems.add(f'missing or empty: reference LEF {path}')
        return
    try:
        reference_size, reference_pins, _ = read_lef(path, top)
    except Unparsed as error:
        problems.add(f'the reference LEF cannot be read: {error}')
        return

    if any(abs(ours - theirs) >= TOLERANCE for ours, theirs in zip(size, reference_size)):
        problems.add(f'the LEF size differs from the reference: {size[0]} x {size[1]} um against '
                     f'{reference_size[0]} x {reference_size[1]} um in the reference')

    def supply(pin):
        return pin['use'] in ('power', 'ground')

    common = sorted(set(pins) & set(reference_pins))
    problems.many('LEF pins missing against the reference', set(reference_pins) - set(pins))
    problems.many('LEF pins not in the reference', set(pins) - set(reference_pins))
    problems.many('LEF pins whose use differs from the reference',
                  [name for name in common if pins[name]['use'] != reference_pins[name]['use']])
    problems.many('LEF pins whose direction differs from the reference',
                  [name for name in common if pins[name]['direction'] != reference_pins[name]['direction']])
    signals = [name for name in common if not supply(pins[name]) and not supply(reference_pins[name])]
    moved = {name for name in signals if not same_shapes(pins[name]['rects'], reference_pins[name]['rects'])}
    problems.many('LEF pins whose shapes differ from the reference', moved)

    supplies = [name for name in common if supply(pins[name]) and supply(reference_pins[name])]
    layers = {name: (sorted({rect[0] for rect in pins[name]['rects']}),
                     sorted({rect[0] for rect in reference_pins[name]['rects']})) for name in supplies}
    problems.many('supply pins whose layers differ from the reference',
                  [name for name in supplies if layers[name][0] != layers[name][1]])

    matched = [name for name in signals if name not in moved and pins[name]['use'] == reference_pins[name]['use']
               and pins[name]['direction'] == reference_pins[name]['direction']]
    reference_signals = [name for name, pin in reference_pins.items() if not supply(pin)]
    report.append(f'reference LEF {path}: {reference_size[0]} x {reference_size[1]} um; '
                  f'{len(matched)} of {len(reference_signals)} signal pins match in name, use, direction and shapes; '
                  f'supply pins {" ".join(supplies) or "none"} compared by name and layers')
    for name in supplies:
        ours, theirs = pins[name]['rects'], reference_pins[name]['rects']
        report.append(f'reference LEF supply {name}: layers {" ".join(layers[name][0])} against '
                      f'{" ".join(layers[name][1])}, {len(ours)} shapes against {len(theirs)}, '
                      f'straps {"the same" if same_shapes(ours, theirs) else "differ"}')


# SPEF against the netlist
def check_spef(top, files, ports, problems):
    for corner in CORNERS:
        spef_ports = read_spef_ports(files[f'spef_{corner}'], top)
        problems.many(f'netlist ports missing from the {corner} SPEF', set(ports) - set(spef_ports))
        problems.many(f'{corner} SPEF ports with another direction than the netlist',
                      [name for name in ports if name in spef_ports and spef_ports[name] != ports[name]])
        problems.many(f'{corner} SPEF ports that the netlist does not have', set(spef_ports) - set(ports))


# Liberty against the netlist and the functional constraints
def check_liberty(top, files, ports, untimed, problems, report):
    clocks, constants, no_hold = read_sdc_rules(files['sdc_func_ss'])
    if not clocks:
        problems.add(f'{files["sdc_func_ss"]} creates no clock on a port')
    models = {}
    for corner, expected in CORNERS.items():
        conditions, lib_pins = read_liberty(files[f'lib_{corner}'], top)
        models[corner] = lib_pins
        if conditions != expected:
            problems.add(f'{corner} Liberty is at {conditions[0]} V, {conditions[1]} C, not {expected[0]} V, {expected[1]} C')
        problems.many(f'netlist ports missing from the {corner} Liberty', set(ports) - set(lib_pins))
        problems.many(f'{corner} Liberty pins with another direction than the netlist',
                      [name for name in ports if name in lib_pins and lib_pins[name]['direction'] != ports[name]])
        others = sorted(set(lib_pins) - set(ports))
        if others:
            report.append(f'{corner} Liberty pins that are not netlist ports: {" ".join(others)} '
                          f'({", ".join(sorted({lib_pins[name]["direction"] for name in others}))}, no arcs)')
            problems.many(f'{corner} Liberty pins beyond the netlist with arcs',
                          [name for name in others if lib_pins[name]['arcs']])

        for clock in sorted(clocks):
            pin = lib_pins.get(clock)
            if pin is None:
                continue
            if not pin['clock']:
                problems.add(f'{corner} Liberty: {clock} is not a clock pin')
            for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                if ('', kind) not in pin['arcs']:
                    problems.add(f'{corner} Liberty: {clock} has no {kind} arc')

        missing_setup, missing_hold, missing_output = [], [], []
        counts = {'setup': 0, 'hold': 0, 'output': 0}
        for name in sorted(set(ports) & set(lib_pins)):
            group = re.sub(r'\[\d+\]$', '', name)
            if name in clocks or group in constants or name in untimed:
                continue
            arcs = {kind for (related, kind) in lib_pins[name]['arcs'] if related in clocks}
            if ports[name] == 'input':
                if 'setup_rising' in arcs:
                    counts['setup'] += 1
                else:
                    missing_setup.append(name)
                if 'hold_rising' in arcs:
                    counts['hold'] += 1
                elif group not in no_hold:
                    missing_hold.append(name)
            elif ports[name] == 'output':
                if 'rising_edge' in arcs:
                    counts['output'] += 1
                else:
                    missing_output.append(name)
        report.append(f'{corner} Liberty at {conditions[0]} V, {conditions[1]} C: {counts["setup"]} setup, '
                      f'{counts["hold"]} hold, {counts["output"]} clock-to-output arcs; '
                      f'held by case analysis: {" ".join(sorted(constants))}; no hold check: {" ".join(sorted(no_hold))}')
        problems.many(f'{corner} Liberty inputs without a setup arc', missing_setup)
        problems.many(f'{corner} Liberty inputs without a hold arc', missing_hold)
        problems.many(f'{corner} Liberty outputs without a clock-to-output arc', missing_output)

    # The fast model must be faster, or the two corners were mixed in one session.
    if all(corner in models for corner in ('ss', 'ff')):
        slow, fast = models['ss'], models['ff']
        not_faster = []
        for name in sorted(set(slow) & set(fast)):
            for key, value in slow[name]['arcs'].items():
                if key[1] in ('rising_edge', 'max_clock_tree_path') and value is not None:
                    other = fast[name]['arcs'].get(key)
                    if other is not None and other >= value:
                        not_faster.append(name)
        problems.many('ff arcs no faster than ss', set(not_faster))
        different = [name for name in set(slow) & set(fast) if set(slow[name]['arcs']) != set(fast[name]['arcs'])]
        problems.many('pins whose arcs differ between ss and ff', different)


# Chains against the netlist and the scan simulation's list
def check_chains(files, ports, instances, scan_list, problems, report):
    shift, chains = read_chains(files['chains'])
    _, shift_constants, _ = read_sdc_rules(files['sdc_shift_ss'])
    for name, value in shift.items():
        if name in shift_constants and shift_constants[name] != value:
            problems.add(f'chains shift with {name} {value}, shift.sdc holds it at {shift_constants[name]}')
    if shift.get('test_mode') != 1 or shift.get('scan_en') != 1:
        problems.add(f'chain definitions give shift as {shift}, expected test_mode 1 and scan_en 1')
    scan_inputs = sorted(name for name, direction in ports.items() if direction == 'input' and name.startswith('scan_in['))
    if len(chains) != len(scan_inputs) or sorted(chains) != list(range(len(chains))):
        problems.add(f'{len(chains)} chains defined for {len(scan_inputs)} scan_in ports')
    seen = {}
    for number, chain in sorted(chains.items()):
        if ports.get(chain['in']) != 'input':
            problems.add(f'chain {number} starts at {chain["in"]}, which is no netlist input')
        if ports.get(chain['out']) != 'output':
            problems.add(f'chain {number} ends at {chain["out"]}, which is no netlist output')
        members = chain['members']
        if [member[0] for member in members] != list(range(len(members))) or len(members) != chain['length']:
            problems.add(f'chain {number}: {len(members)} flops listed in positions that do not count 0 to {chain["length"] - 1}')
        previous = -1
        for position, name, cell, inversions in members:
            if plain(name) not in instances:
                problems.add(f'chain {number} position {position}: {name} is not in the netlist')
            elif instances[plain(name)] != cell:
                problems.add(f'chain {number} position {position}: {name} is {instances[plain(name)]} in the netlist, not {cell}')
            if name in seen:
                problems.add(f'{name} is on chain {seen[name]} and on chain {number}')
            seen[name] = number
            if inversions <= previous:
                problems.add(f'chain {number} position {position}: inversions do not grow')
            previous = inversions
        for position, name, cell in chain['lockups']:
            if instances.get(plain(name)) != cell:
                problems.add(f'chain {number}: lockup latch {name} ({cell}) is not in the netlist as such')
            if not 0 < position < len(members):
                problems.add(f'chain {number}: lockup latch {name} at position {position} lies between no two flops')
    scan_flops = {name for name, cell in instances.items() if cell.startswith('SDF')}
    problems.many('scan flops of the netlist on no chain', scan_flops - {plain(name) for name in seen})

    simulated = read_scan_list(scan_list)
    report.append('chains:  chain  in           out           length  inversions  lockups  scan-sim length  inversions')
    for number in sorted(set(chains) | set(simulated)):
        ours = chains.get(number)
        theirs = simulated.get(number)
        if ours is None or theirs is None:
            problems.add(f'chain {number} is only in {"the scan list" if ours is None else "the chain definitions"}')
            continue
        if theirs['length'] is None:
            problems.add(f'chain {number} has no scan_out row in the scan list')
            continue
        report.append(f'         {number:5}  {ours["in"]:12} {ours["out"]:13} {ours["length"]:6}  {ours["inversions"]:10}'
                      f'  {len(ours["lockups"]):7}  {theirs["length"]:15}  {theirs["inversions"]:10}')
        if (ours['length'], ours['inversions']) != (theirs['length'], theirs['inversions']):
            problems.add(f'chain {number}: length {ours["length"]} and {ours["inversions"]} inversions, '
                         f'scan-sim reads {theirs["length"]} and {theirs["inversions"]}')
        order = [plain(member[1]) for member in ours['members']]
        listed = [plain(name) for _, name in sorted(theirs['members'])]
        lockups = sorted(plain(lockup[1]) for lockup in ours['lockups'])
        if lockups != sorted(plain(name) for name in theirs['lockups']):
            problems.add(f'chain {number}: lockup latches {" ".join(lockups) or "none"}, '
                         f'the scan list has {" ".join(theirs["lockups"]) or "none"}')
        if order != listed:
            first = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b), min(len(order), len(listed)))
            problems.add(f'chain {number}: flop order differs from the scan list from position {first}')


# GDS against the LEF
def check_gds(top, files, size, pins, problems, report):
    tops, box, labels, cells = read_gds(files['gds'])
    if tops != [top]:
        problems.add(f'GDS top cells {tops}, expected only {top}')
        return cells
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or abs(box.right - size[0]) > TOLERANCE \
            or abs(box.top - size[1]) > TOLERANCE:
        problems.add(f'GDS extent {box} differs from the LEF size {size[0]} x {size[1]}')
    labelled = set()
    misplaced = []
    for name, x, y in labels:
        labelled.add(name)
        rects = pins.get(name, {'rects': []})['rects']
        if not any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
                   for _, x0, y0, x1, y1 in rects):
            misplaced.append(name)
    problems.many('GDS labels outside every LEF shape of their pin', misplaced)
    problems.many('pins without a GDS label', set(pins) - labelled)
    report.append(f'GDS: top cell {" ".join(tops)}, {box.width():.3f} x {box.height():.3f} um, {len(labels)} labels')
    return cells


# Names in a chip library
# A derivative shares the chip library with the release, so every view must
# name it and nothing in it may take a name of the release's views: no module
# of the netlists, and no GDS cell other than the kit's and the SRAMs'. The
# netlist instantiates every kit and SRAM cell that the layout holds, so its
# masters tell those cells apart from the via cells and the top. Its models
# must carry the release's arcs.
NAME_STATEMENTS = {
    'lef': re.compile(r'(?P<statement>MACRO|\s+FOREIGN|END) (?P<name>\S+)(?: .*)?$'),
    'liberty': re.compile(r'\s*(?P<statement>library|cell)\s*\(\s*"?(?P<name>[^"\s)]+)"?\s*\)\s*\{'),
    'netlist': re.compile(r'\s*(?P<statement>module)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)'),
    'spef': re.compile(r'\*(?P<statement>DESIGN) "(?P<name>\S+)"$'),
    'chains': re.compile(r'# (?P<name>\S+) (?P<statement>scan chains) '),
}


def named(kind, path):
    """The names that a view gives the macro, as [(statement, name)]."""
    found = []
    for _, line in lines_of(path):
        if kind == 'spef' and line.startswith('*D_NET'):
            break
        match = NAME_STATEMENTS[kind].match(line)
        if match and not (kind == 'lef' and match['statement'] == 'END' and match['name'] in ('UNITS', 'LIBRARY')):
            found.append((match['statement'].strip(), match['name']))
    return found


def module_names(path):
    return [name for _, name in named('netlist', path)]


def check_names(options, files, problems, report):
    name = options.name
    views = [('lef', files['lef'], {'MACRO': name, 'FOREIGN': name, 'END': name}),
             *[('liberty', files[f'lib_{corner}'], {'library': f'{name}_{corner}', 'cell': name}) for corner in CORNERS],
             *[('spef', files[f'spef_{corner}'], {'DESIGN': name}) for corner in CORNERS],
             ('chains', files['chains'], {'scan chains': name})]
    given = []
    for kind, path, expected in views:
        found = named(kind, path)
        missing = set(expected) - {statement for statement, _ in found}
        if missing:
            problems.add(f'{path.name} has no {" or ".join(sorted(missing))} that names the macro')
        wrong = [f'{statement} {text}' for statement, text in found if text != expected[statement]]
        if wrong:
            problems.add(f'{path.name} names the macro otherwise than {name}: {", ".join(wrong[:5])}')
        given.append(f'{path.name} {" ".join(sorted({text for _, text in found}))}')

    modules = module_names(files['netlist'])
    if modules.count(name) != 1:
        problems.add(f'{files["netlist"].name} defines module {name} {modules.count(name)} times')
    problems.many(f'{files["netlist"].name} modules without the prefix {name}_',
                  [module for module in modules if module != name and not module.startswith(f'{name}_')])
    given.append(f'{files["netlist"].name} {" ".join(modules)}')
    report.append(f'macro names: {"; ".join(given)}')

    if options.library_views:
        path = pathlib.Path(options.library_views) / f'{options.top}.v'
        if not path.is_file() or path.stat().st_size == 0:
            problems.add(f'missing or empty: {path}')
            return
        theirs = module_names(path)
        twice = set(modules) & set(theirs)
        problems.many(f'modules defined twice in a chip netlist with {path}', twice)
        report.append(f'chip library: {path} defines {" ".join(theirs)}, {len(twice)} of them also here')


def check_library_arcs(options, files, problems, report):
    for corner in CORNERS:
        path = pathlib.Path(options.library_views) / f'{options.top}_{corner}.lib'
        if not path.is_file() or path.stat().st_size == 0:
            problems.add(f'missing or empty: {path}')
            continue
        _, theirs = read_liberty(path, options.top)
        _, ours = read_liberty(files[f'lib_{corner}'], options.name)
        problems.many(f'{corner} Liberty pins that {path.name} does not have', set(ours) - set(theirs))
        problems.many(f'{corner} Liberty pins of {path.name} missing here', set(theirs) - set(ours))
        different = [pin for pin in set(ours) & set(theirs) if set(ours[pin]['arcs']) != set(theirs[pin]['arcs'])]
        problems.many(f'{corner} Liberty pins whose arcs differ from {path.name}', different)
        arcs = sum(len(pin['arcs']) for pin in ours.values())
        report.append(f'{corner} Liberty against {path}: {len(set(ours) & set(theirs)) - len(different)} of '
                      f'{len(theirs)} pins with the same arcs, {arcs} arcs here')


def check_gds_cells(options, cells, instances, problems, report):
    name = options.name
    masters = set(instances.values())
    ours = set(cells)
    others = {cell for cell in ours if cell != name and cell not in masters}
    prefixed = {cell for cell in others if cell.startswith(f'{name}_')}
    problems.many(f'GDS cells neither kit nor SRAM cells of the netlist nor named {name}_*', others - prefixed)
    report.append(f'GDS cells: {len(ours & masters)} kit and SRAM cells of the netlist, {len(prefixed)} named {name}_*, '
                  f'{len(others - prefixed)} others')
    if options.library_views:
        path = pathlib.Path(options.library_views) / f'{options.top}.gds'
        if not path.is_file() or path.stat().st_size == 0:
            problems.add(f'missing or empty: {path}')
            return
        theirs = set(read_gds(path)[3])
        problems.many(f'GDS cells that {path} has as well, other than kit and SRAM cells', (ours & theirs) - masters)
        report.append(f'GDS cells in common with {path}: {len(ours & theirs)}, '
                      f'{len((ours & theirs) - masters)} of them neither kit nor SRAM cells')


def check(options, problems, report):
    views = pathlib.Path(options.views)
    top = options.name or options.top
    files = {
        'gds': views / f'{top}.gds',
        'lef': views / f'{top}.lef',
        'netlist': views / f'{top}.v',
        'chains': views / f'{top}_chains.txt',
        **{f'lib_{corner}': views / f'{top}_{corner}.lib' for corner in CORNERS},
        **{f'spef_{corner}': views / f'{top}_{corner}.spef' for corner in CORNERS},
        **{f'sdc_{mode}_{corner}': views / f'{top}_{mode}_{corner}.sdc' for mode in MODES for corner in CORNERS},
    }
    scan_list = pathlib.Path(options.scan_list)
    missing = [str(path) for path in [*files.values(), scan_list] if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            problems.add(f'missing or empty: {path}')
        return

    if options.name:
        check_names(options, files, problems, report)
    ports, instances, connections, assigned = read_netlist(files['netlist'], top)
    inputs = {name for name, direction in ports.items() if direction == 'input'}
    outputs = {name for name, direction in ports.items() if direction == 'output'}
    report.append(f'netlist: {len(ports)} port bits ({len(inputs)} in, {len(outputs)} out), {len(instances)} instances')
    unloaded, constant = untimed_ports(ports, instances, connections, assigned)
    report.append(f'netlist inputs that drive no cell, without arcs: {compact(unloaded) or "none"}')
    report.append(f'netlist outputs tied to a constant, without arcs: {compact(constant) or "none"}')

    check_constraints(options, files, ports, problems, report)
    size, pins = check_lef(top, files, ports, problems, report)
    if options.reference_lef:
        check_reference(top, options.reference_lef, size, pins, problems, report)
    check_spef(top, files, ports, problems)
    check_liberty(top, files, ports, unloaded | constant, problems, report)
    if options.library_views:
        check_library_arcs(options, files, problems, report)
    check_chains(files, ports, instances, scan_list, problems, report)
    cells = check_gds(top, files, size, pins, problems, report)
    if options.name:
        check_gds_cells(options, cells, instances, problems, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--scan-list', required=True, help='the chain list that make scan-sim reads')
    parser.add_argument('--constraints', required=True)
    parser.add_argument('--report')
    parser.add_argument('--reference-lef', help='the LEF of the released grade, which this one must match')
    parser.add_argument('--name', help="the macro's name in the views and their file names, where a chip library "
                        'holds it beside the macro of --top')
    parser.add_argument('--library-views', help='the folder of the views of --top, which the chip library holds too')
    options = parser.parse_args()
    if options.library_views and not options.name:
        parser.error('--library-views needs --name')

    problems = Problems()
    report = [f'views in {options.views}, chain list {options.scan_list}']
    try:
        check(options, problems, report)
    except Unparsed as error:
        problems.add(f'check stopped: {error}')
    except Exception as error:
        problems.add(f'check stopped: {type(error).__name__}: {error}')
    report += [f'FAIL: {item}' for item in problems.items]
    report.append(f'views check: {"FAIL, " + str(len(problems.items)) + " problems" if problems.items else "PASS"}')
    text = '\n'.join(report) + '\n'
    sys.stdout.write(text)
    if options.report:
        with open(options.report, 'w') as channel:
            channel.write(text)
    sys.exit(1 if problems.items else 0)


if __name__ == '__main__':
    main()
