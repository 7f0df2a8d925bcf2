#!/usr/bin/env python3
"""Model arc table of the integration guide, from the SS and FF Liberty models."""

import math
import os
import re
import sys
import textwrap

# Table rows, in the order of the guide
GROUPS = [
    (['clk'], 'clock tree'),
    (['load_valid', 'load_last', 'load_dest'], 'setup / hold'),
    (['load_data'], 'setup / hold'),
    (['load_ready'], 'clock to output'),
    (['out_ready'], 'setup / hold'),
    (['out_valid', 'out_last', 'out_data'], 'clock to output'),
    (['reg_phase'], 'setup / hold'),
    (['rst_n'], 'setup'),
    (['axi_awvalid', 'axi_awaddr', 'axi_wvalid', 'axi_wstrb', 'axi_wdata'], 'setup / hold'),
    (['axi_arvalid', 'axi_araddr'], 'setup / hold'),
    (['axi_bready', 'axi_rready'], 'setup / hold'),
    (['axi_awready', 'axi_wready', 'axi_bvalid', 'axi_bresp', 'axi_arready', 'axi_rvalid', 'axi_rdata',
      'axi_rresp'], 'clock to output'),
    (['irq'], 'clock to output'),
    (['reg_rst_n'], 'setup'),
]

# Port bits that the models leave without arcs. The address bits below the
# word drive no cell and the low response bits are tied to 0. A bit here that
# gains an arc is reported on stderr and counted in its row.
WITHOUT_ARCS = {'axi_awaddr[1]', 'axi_awaddr[0]', 'axi_araddr[1]', 'axi_araddr[0]', 'axi_bresp[0]', 'axi_rresp[0]'}

# Ports that the table leaves out, with the supply pins the writer adds
NOT_TABULATED = {'test_mode', 'scan_en', 'scan_in', 'scan_out', 'VDD', 'VSS'}

CLOCK = 'clk'
LOAD = 5.0

# Liberty timing types of each kind of row
TIMING_TYPES = {
    'clock tree': ['min_clock_tree_path', 'max_clock_tree_path'],
    'setup / hold': ['setup_rising', 'hold_rising'],
    'setup': ['setup_rising'],
    'clock to output': ['rising_edge'],
}
TIMING_NAMES = {
    'min_clock_tree_path': 'minimum clock-tree',
    'max_clock_tree_path': 'maximum clock-tree',
    'setup_rising': 'setup',
    'hold_rising': 'hold',
    'rising_edge': 'clock-to-output',
}
ARC_LABELS = {
    'clock tree': 'clock tree, min and max rise',
    'setup / hold': 'setup / hold',
    'setup': 'setup',
    'clock to output': 'clock to output',
}


class ModelError(Exception):
    pass


# Liberty reader
TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens_of(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f'{path}:{line}: cannot read {text[position:position + 40]!r}')
        if match['string']:
            tokens.append(('word', match['string'][1:-1], line))
        elif match['mark']:
            tokens.append(('mark', match['mark'], line))
        elif match['word']:
            tokens.append(('word', match['word'], line))
        line += match.group().count('\n')
        position = match.end()
    return tokens


def parse_liberty(path):
    with open(path) as file:
        tokens = tokens_of(path, file.read())
    root = Group('root', [], 0)
    stack = [root]
    index = 0

    def take(kind=None, text=None):
        nonlocal index
        if index >= len(tokens):
            raise ModelError(f'{path}: ends inside a statement')
        token = tokens[index]
        if (kind and token[0] != kind) or (text and token[1] != text):
            raise ModelError(f'{path}:{token[2]}: unexpected {token[1]!r}')
        index += 1
        return token

    def next_is(text):
        return index < len(tokens) and tokens[index][0] == 'mark' and tokens[index][1] == text

    while index < len(tokens):
        if next_is('}'):
            take()
            if len(stack) == 1:
                raise ModelError(f'{path}:{tokens[index - 1][2]}: unbalanced braces')
            stack.pop()
            continue
        _, name, line = take('word')

        # The writer leaves the semicolon off some simple attributes (area),
        # so a simple attribute ends at its one value token.
        if next_is(':'):
            take()
            _, value, _ = take('word')
            if next_is(';'):
                take()
            stack[-1].attributes[name] = value
            continue

        take('mark', '(')
        arguments = []
        while not next_is(')'):
            arguments.append(take('word')[1])
            if next_is(','):
                take()
        take()
        if next_is('{'):
            take()
            group = Group(name, arguments, line)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            if next_is(';'):
                take()
            stack[-1].attributes.setdefault(name, []).append(arguments)
    if len(stack) != 1:
        raise ModelError(f'{path}: unbalanced braces')
    if len(root.children) != 1 or root.children[0].kind != 'library':
        raise ModelError(f'{path}: expected exactly one library group')
    return root.children[0]


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ModelError(f'{path}:{line}: cannot read the number {text!r}')
    return value


def numbers(path, line, lists):
    values = []
    for arguments in lists:
        for argument in arguments:
            values.extend(number(path, line, item) for item in argument.replace(',', ' ').split())
    return values


# Units
def unit_scale(path, text, units, what):
    match = re.fullmatch(r'\s*(1|10|100)\s*(\w+)\s*', text)
    if not match or match[2].lower() not in units:
        raise ModelError(f'{path}: cannot read the {what} unit {text!r}')
    return int(match[1]) * units[match[2].lower()]


def time_scale(path, library):
    if 'time_unit' not in library.attributes:
        raise ModelError(f'{path}: no time_unit')
    return unit_scale(path, library.attributes['time_unit'], {'fs': 0.001, 'ps': 1, 'ns': 1000}, 'time')


def load_scale(path, library):
    entries = library.attributes.get('capacitive_load_unit')
    if not entries or len(entries[0]) != 2:
        raise ModelError(f'{path}: no capacitive_load_unit')
    value, unit = entries[0]
    scales = {'ff': 1, 'pf': 1000}
    if unit.lower() not in scales:
        raise ModelError(f'{path}: cannot read the capacitive load unit {unit!r}')
    return number(path, 0, value) * scales[unit.lower()]


# Tables
def scalar(path, table):
    values = numbers(path, table.line, table.attributes.get('values', []))
    if len(values) != 1:
        raise ModelError(f'{path}:{table.line}: {table.kind} has {len(values)} values where one is expected')
    return values[0]


def at_load(path, table, templates, scale):
    if table.arguments == ['scalar']:
        return scalar(path, table)
    template = templates.get(table.arguments[0] if table.arguments else '')
    if template is None:
        raise ModelError(f'{path}:{table.line}: {table.kind} uses an unknown template')
    variables = [template.attributes.get(f'variable_{axis}') for axis in (1, 2, 3)]
    if variables != ['total_output_net_capacitance', None, None]:
        raise ModelError(f'{path}:{table.line}: {table.kind} is indexed by {", ".join(filter(None, variables))}, '
                         'not by the load alone')
    index = table.attributes.get('index_1') or template.attributes.get('index_1')
    loads = [load * scale for load in numbers(path, table.line, index or [])]
    values = numbers(path, table.line, table.attributes.get('values', []))
    if len(loads) < 2 or len(values) != len(loads) or loads != sorted(loads):
        raise ModelError(f'{path}:{table.line}: {table.kind} has {len(loads)} loads and {len(values)} values')
    if not loads[0] <= LOAD <= loads[-1]:
        raise ModelError(f'{path}:{table.line}: {LOAD} fF lies outside the loads of {table.kind} '
                         f'({loads[0]} to {loads[-1]} fF)')
    for step in range(len(loads) - 1):
        low, high = loads[step], loads[step + 1]
        if low <= LOAD <= high:
            fraction = (LOAD - low) / (high - low)
            return values[step] + fraction * (values[step + 1] - values[step])


# Pins and their arcs
def bit_port(name):
    return re.sub(r'\[\d+\]$', '', name)


def read_model(path):
    library = parse_liberty(path)
    scale = time_scale(path, library)
    capacitance = load_scale(path, library)
    templates = {group.arguments[0]: group for group in library.find('lu_table_template') if group.arguments}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ModelError(f'{path}: expected exactly one cell, found {len(cells)}')
    cell = cells[0]

    pin_groups = cell.find('pin')
    for bus in cell.find('bus'):
        if bus.find('timing'):
            raise ModelError(f'{path}:{bus.line}: bus {bus.arguments} carries its own timing groups')
        pin_groups += bus.find('pin')

    pins = {}
    for group in pin_groups:
        arcs = {}
        for timing in group.find('timing'):
            related = timing.attributes.get('related_pin', '')
            kind = timing.attributes.get('timing_type', 'combinational')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                tables = ['cell_rise']
            elif kind in ('setup_rising', 'hold_rising'):
                tables = ['rise_constraint', 'fall_constraint']
            elif kind == 'rising_edge':
                tables = ['cell_rise', 'cell_fall']
            else:
                tables = []
            values = []
            for table in timing.children:
                if table.kind not in tables:
                    continue
                if kind == 'rising_edge':
                    values.append(at_load(path, table, templates, capacitance) * scale)
                else:
                    values.append(scalar(path, table) * scale)
            if tables and not values:
                raise ModelError(f'{path}:{timing.line}: {kind} arc without a {" or ".join(tables)} table')
            arcs.setdefault((related, kind), []).extend(values)
        for name in group.arguments:
            if name in pins:
                raise ModelError(f'{path}:{group.line}: pin {name} is described twice')
            pins[name] = {'direction': group.attributes.get('direction'), 'arcs': arcs}
    return pins


# Worst value of each row
def row_values(corner, pins, names, kind, errors):
    members = []
    for name in names:
        bits = [pin for pin in pins if pin == name or bit_port(pin) == name]
        if not bits:
            errors.append(f'{corner} model: port {name} is missing')
        members.extend(bits)

    found = {timing: [] for timing in TIMING_TYPES[kind]}
    related = '' if kind == 'clock tree' else CLOCK
    for pin in sorted(members):
        arcs = pins[pin]['arcs']
        for key in sorted(arcs):
            if key[1] not in found or key[0] != related:
                errors.append(f'{corner} model: {pin} has an unexpected {key[1]} arc related to {key[0] or "no pin"}')
        for timing in found:
            values = arcs.get((related, timing), [])
            if pin in WITHOUT_ARCS:
                if values:
                    print(f'model_arcs: {corner} model: {pin} has a {TIMING_NAMES[timing]} arc, '
                          'although it is listed as a bit without arcs', file=sys.stderr)
            elif not values:
                errors.append(f'{corner} model: {pin} has no {TIMING_NAMES[timing]} arc')
            found[timing].extend(values)

    for timing, values in found.items():
        if members and not values:
            errors.append(f'{corner} model: no {TIMING_NAMES[timing]} arc in the group {", ".join(names)}')
    if any(not values for values in found.values()):
        return None
    if kind == 'clock tree':
        return [min(found['min_clock_tree_path']), max(found['max_clock_tree_path'])]
    return [max(values) for values in found.values()]


def check_pin_sets(models, errors):
    (first, pins_first), (second, pins_second) = models.items()
    for name in sorted(set(pins_first) ^ set(pins_second)):
        where = first if name in pins_first else second
        errors.append(f'pin {name} is in the {where} model only')
    for name in sorted(set(pins_first) & set(pins_second)):
        if pins_first[name]['direction'] != pins_second[name]['direction']:
            errors.append(f'pin {name} is {pins_first[name]["direction"]} in the {first} model '
                          f'and {pins_second[name]["direction"]} in the {second} model')

    grouped = {name for names, _ in GROUPS for name in names}
    for name in sorted(set(pins_first) | set(pins_second)):
        if bit_port(name) not in grouped and bit_port(name) not in NOT_TABULATED:
            errors.append(f'pin {name} belongs to no row of the table')


# RST fragment
def figure(value):
    text = f'{value:.1f}'
    return '0.0' if text == '-0.0' else text


def cell_text(kind, values):
    separator = ', ' if kind == 'clock tree' else ' / '
    return separator.join(figure(value) for value in values)


def port_cell(names):
    lines = ['']
    for position, name in enumerate(names):
        item = f'``{name}``' + (',' if position < len(names) - 1 else '')
        if lines[-1] and len(lines[-1]) + 1 + len(item) > 70:
            lines.append(item)
        else:
            lines[-1] = f'{lines[-1]} {item}'.strip()
    return '\n       '.join(lines)


def fragment(run, files, rows):
    note = (f'Generated by flow/model_arcs.py from the Liberty models of {run} ({" and ".join(files)}). '
            f'Clock to output is read at {LOAD:g} fF, interpolated linearly between the entries on either '
            'side of it in the load index, which is the only axis of those tables.')
    text = [
        textwrap.fill(note, 79, initial_indent='.. ', subsequent_indent='   '),
        '',
        f".. list-table:: Model arcs on ``{CLOCK}``, worst over each group's pins ({run})",
        '   :header-rows: 1',
        '',
        '   * - Ports',
        '     - Arc',
        '     - SS (ps)',
        '     - FF (ps)',
    ]
    for names, kind, slow, fast in rows:
        text += [
            f'   * - {port_cell(names)}',
            f'     - {ARC_LABELS[kind]}',
            f'     - {cell_text(kind, slow)}',
            f'     - {cell_text(kind, fast)}',
        ]
    return '\n'.join(text) + '\n'


def main(arguments):
    if len(arguments) != 4:
        print('usage: model_arcs.py SS.lib FF.lib RUN OUT.rst', file=sys.stderr)
        return 2
    slow_path, fast_path, run, output = arguments
    if not run.strip():
        print('model_arcs: the run label is empty', file=sys.stderr)
        return 2

    errors = []
    models = {}
    for corner, path in (('ss', slow_path), ('ff', fast_path)):
        try:
            models[corner] = read_model(path)
        except (ModelError, OSError) as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f'model_arcs: {error}', file=sys.stderr)
        return 1

    check_pin_sets(models, errors)
    rows = []
    for names, kind in GROUPS:
        slow = row_values('ss', models['ss'], names, kind, errors)
        fast = row_values('ff', models['ff'], names, kind, errors)
        rows.append((names, kind, slow, fast))
    if errors:
        for error in errors:
            print(f'model_arcs: {error}', file=sys.stderr)
        count = f'{len(errors)} problem' + ('s' if len(errors) > 1 else '')
        print(f'model_arcs: {count}, {output} not written', file=sys.stderr)
        return 1

    # Written in one step, so that a failed run leaves no partial table.
    temporary = f'{output}.partial'
    with open(temporary, 'w') as file:
        file.write(fragment(run.strip(), [os.path.basename(slow_path), os.path.basename(fast_path)], rows))
    os.replace(temporary, output)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
