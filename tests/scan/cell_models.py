#!/usr/bin/env python3
"""Writes Verilog models of the library cells that a netlist instantiates."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>\w+)[ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>\w+\s*\((?:"(?:[^"\\]|\\.)*"|[^)])*\)\s*;?)
''', re.S | re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as channel:
        text = channel.read()
    root = Group('root', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f'{path}: cannot parse near {text[position:position + 60]!r}')
        position = match.end()
        if match['open']:
            group = Group(match['group'], match['args'].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match['close']:
            stack.pop()
        elif match['simple']:
            stack[-1].attributes[match['key']] = match['value'].strip().strip('"')
    return root.children[0]


def expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([01])\b', r"1'b\1", text)
    if "'" in text.replace("1'b", ''):
        raise ValueError(f'unsupported function {function}')
    return text


def edge(condition):
    match = re.fullmatch(r'\s*(!?)\s*(\w+)\s*', condition)
    if not match:
        raise ValueError(f'unsupported asynchronous condition {condition}')
    return ('negedge ' if match[1] else 'posedge ') + match[2]


def cell_model(cell, types):
    ports = []
    declarations = []
    body = []

    # Pins and buses
    for pin in cell.find('pin') + cell.find('bus'):
        direction = pin.attributes.get('direction')
        if direction not in ('input', 'output'):
            continue
        width = ''
        if pin.kind == 'bus':
            bus_type = types[pin.attributes['bus_type']]
            width = f'[{bus_type["bit_from"]}:{bus_type["bit_to"]}] '
        ports.append(pin.name)
        declarations.append(f'  {direction} {width}{pin.name};')
        if direction == 'output':
            function = pin.attributes.get('function')
            if function is None and cell.find('statetable') == []:
                body.append(f"  assign {pin.name} = '0;")
            elif function is not None:
                body.append(f'  assign {pin.name} = {expression(function)};')

    if cell.find('statetable') or cell.find('latch') or cell.find('latch_bank') or cell.find('ff_bank'):
        raise ValueError(f'{cell.name} needs a model written by hand')

    # Flops
    for flop in cell.find('ff'):
        state, inverse = [name.strip() for name in flop.name.split(',')]
        declarations.append(f'  reg {state};')
        declarations.append(f'  wire {inverse} = ~{state};')
        events = ['posedge ' + flop.attributes['clocked_on'].strip()]
        if not re.fullmatch(r'\w+', flop.attributes['clocked_on'].strip()):
            raise ValueError(f'{cell.name}: unsupported clock {flop.attributes["clocked_on"]}')
        branches = []
        if 'clear' in flop.attributes:
            events.append(edge(flop.attributes['clear']))
            branches.append((expression(flop.attributes['clear']), "1'b0"))
        if 'preset' in flop.attributes:
            events.append(edge(flop.attributes['preset']))
            branches.append((expression(flop.attributes['preset']), "1'b1"))
        body.append(f'  always @({" or ".join(events)})')
        for condition, value in branches:
            body.append(f'    if ({condition}) {state} <= {value}; else')
        body.append(f'    {state} <= {expression(flop.attributes["next_state"])};')

    return '\n'.join([f'module {cell.name} ({", ".join(ports)});', *declarations, *body, 'endmodule', ''])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('libraries', nargs='+')
    parser.add_argument('--skip', nargs='*', default=[], help='cells modelled elsewhere')
    options = parser.parse_args()

    with open(options.netlist) as channel:
        text = channel.read()
    used = set(re.findall(r'^\s*(\w+)\s+\\?\S+\s*\(', text, re.M))
    used -= {'module', 'input', 'output', 'wire', 'assign'}
    used -= set(options.skip)

    # Tap and filler cells have no Liberty view and no pins.
    connected = set(re.findall(r'^\s*(\w+)\s+\\?\S+\s*\(\s*\.', text, re.M))
    physical = used - connected
    used -= physical

    models = {}
    for path in options.libraries:
        library = parse(path)
        types = {group.name: group.attributes for group in library.find('type')}
        for cell in library.find('cell'):
            if cell.name in used and cell.name not in models:
                models[cell.name] = cell_model(cell, types)

    missing = sorted(used - set(models))
    if missing:
        sys.exit(f'no Liberty view for {len(missing)} cells: {" ".join(missing[:10])}')
    with open(options.output, 'w') as channel:
        channel.write('// Generated from the Liberty views\n')
        for name in sorted(physical):
            channel.write(f'module {name} ();\nendmodule\n')
        for name in sorted(models):
            channel.write(models[name])
    print(f'{options.output}: {len(models)} cells')


if __name__ == '__main__':
    main()
