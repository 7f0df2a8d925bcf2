#!/usr/bin/env python3
"""Mutants of release 3.1's walker, issue unit and control unit, judged by the bench's twelve runs."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PERIOD = '+period_ns=0.9375'

# Set by main from --sources and --out
SOURCES = ROOT / 'build' / 'c4lp' / 'src'
DESIGN = SOURCES.parent / 'design.json'
OUT = ROOT / 'build' / 'c4lp' / 'mutants'
PROOF_PREFIX = OUT / 'proof' / 'c4lp_mutants'

# The code that release 3.1 changes in each unit: its clock gates, the
# always_ff blocks on the gated clocks, the blocks that write the given part
# of a split register, and the assigns of the named enable terms.
UNITS = [
    {'unit': 'walker', 'module': 'lahore_walker', 'clocks': ['walk_clock'], 'gates': 1, 'blocks': 4},
    {'unit': 'issue', 'module': 'lahore_issue', 'clocks': ['list_clock'], 'gates': 1, 'blocks': 2},
    {'unit': 'control', 'module': 'lahore_control', 'clocks': ['hits_clock', 'cycles_clock'], 'gates': 2, 'blocks': 3,
     'writes': ['cycles[3:0]'], 'terms': ['hits_step', 'cycles_carry']},
]

MODES = {
    'inv': 'inverted',
    'const0': 'stuck at 0',
    'const1': 'stuck at 1',
    'cnot0': 'inverted where bit {ctrl} is 0',
    'cnot1': 'inverted where bit {ctrl} is 1',
}


def fail(message):
    raise SystemExit(f'draw.py: {message}')


def run(command, cwd, log=None, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f'{command[0]} took over {timeout} s')
    if log:
        Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = '\n'.join(result.stdout.splitlines()[-20:])
        fail(f'{" ".join(command[:3])} ... failed (exit {result.returncode})\n{tail}')
    return result.stdout


# Changed code

def changed_lines(text, unit):
    """Line ranges of the clock gates, of the changed always_ff blocks and of the enable terms."""
    lines = text.splitlines()
    clocks = '|'.join(unit['clocks'])
    gates = []
    blocks = []
    terms = []
    for number, line in enumerate(lines, 1):
        indent = line[:len(line) - len(line.lstrip())]
        if re.match(r'\s*lahore_clock_gate\s+\w+\s*\(', line):
            close = next(n for n in range(number, len(lines) + 1) if lines[n - 1] == indent + ');')
            gates.append((number, close))
        elif re.match(r'\s*always_ff\s*@', line):
            gated = re.match(rf'\s*always_ff\s*@\(posedge\s+({clocks})\)', line)
            if gated or unit.get('writes'):
                close = next(n for n in range(number + 1, len(lines) + 1) if lines[n - 1] == indent + 'end')
                body = '\n'.join(lines[number:close])
                if gated or any(f'{part} <=' in body for part in unit['writes']):
                    blocks.append((number, close))
        elif any(re.match(rf'\s*assign\s+{term}\s*=', line) for term in unit.get('terms', [])):
            terms.append((number, number))
    if len(terms) != len(unit.get('terms', [])):
        fail(f'{unit["module"]}.sv: {len(terms)} of the enable terms {", ".join(unit["terms"])} assigned')
    return gates, blocks, terms


def snippet(texts, src, limit=60):
    """Source text of a Yosys src tag, shortened."""
    match = re.fullmatch(r'(\S+?):(\d+)\.(\d+)(?:-(\d+)\.(\d+))?', src)
    if not match:
        return ''
    name, line, column, end_line, end_column = match.groups()
    lines = texts.get(name, '').splitlines()
    line = int(line)
    if line > len(lines):
        return ''
    text = lines[line - 1]
    if end_line and int(end_line) == line:
        text = text[int(column) - 1:int(end_column) - 1]
    else:
        text = text[int(column) - 1:].rstrip() + ' ...'
    text = ' '.join(text.split())
    return text if len(text) <= limit else text[:limit - 3] + '...'


# Netlist

class Netlist:
    def __init__(self, path, module):
        self.cells = json.loads(Path(path).read_text())['modules'][module]['cells']
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                if cell.get('port_directions', {}).get(port) == 'output':
                    for bit in bits:
                        self.drivers[bit] = name

    def driver(self, bit):
        name = self.drivers.get(bit)
        while name and self.cells[name]['type'] == '$buf':
            name = self.drivers.get(self.cells[name]['connections']['A'][0])
        return name

    def src(self, name):
        return self.cells[name]['attributes'].get('src', '').split('|')[-1]


def enable_chains(netlist):
    """For each clock gate cell, its name and the chain of $or cells of its enable, first to last."""
    chains = []
    for name, cell in sorted(netlist.cells.items()):
        if not cell['type'].startswith('ICG'):
            continue
        last = netlist.driver(cell['connections']['ENA'][0])
        if not last or netlist.cells[last]['type'] != '$or':
            fail(f'the enable of {name} is not an OR')
        start = netlist.src(last).split('-')[0]
        chain = [last]
        while True:
            before = netlist.driver(netlist.cells[chain[-1]]['connections']['A'][0])
            if not before or netlist.cells[before]['type'] != '$or' or netlist.src(before).split('-')[0] != start:
                break
            chain.append(before)
        chains.append((name, chain[::-1]))
    return chains


def enable_terms(text):
    """Top-level terms of an OR expression."""
    terms = []
    depth = 0
    term = ''
    for character in text:
        if character == '(':
            depth += 1
        elif character == ')':
            depth -= 1
        if character == '|' and depth == 0:
            terms.append(term.strip())
            term = ''
        else:
            term += character
    terms.append(term.strip())
    return terms


def hand_mutants(unit, netlist, texts):
    """Each OR term of each gate enable dropped, and each enable stuck at 0 and at 1."""
    mutants = []
    module = unit['module']
    chains = enable_chains(netlist)
    if len(chains) == 0:
        fail(f'{module} has no clock gate')
    for instance, chain in chains:
        gate = instance.removesuffix('.u_icg')
        terms = enable_terms(snippet(texts, netlist.src(chain[-1]), 1000))
        if len(terms) != len(chain) + 1:
            fail(f'{instance}: {len(terms)} terms against {len(chain)} OR cells')
        for index, term in enumerate(terms):
            cell, port = (chain[0], 'A') if index == 0 else (chain[index - 1], 'B')
            command = f'mutate -mode const0 -module {module} -cell {cell} -port {port} -portbit 0'
            mutants.append({'command': command, 'change': f'{gate} enable, term {term} dropped'})
        for mode in ('const0', 'const1'):
            command = f'mutate -mode {mode} -module {module} -cell {chain[-1]} -port Y -portbit 0'
            mutants.append({'command': command, 'change': f'{gate} enable {MODES[mode]}'})
    return mutants


def key(command):
    words = shlex.split(command)
    return tuple(words[words.index(option) + 1] if option in words else None
                 for option in ('-mode', '-module', '-cell', '-port', '-portbit', '-ctrlbit'))


def no_change(command, netlist):
    """A constant put on a pin that has that constant already."""
    words = shlex.split(command)
    option = {words[i]: words[i + 1] for i in range(1, len(words) - 1) if words[i].startswith('-')}
    cell = netlist.cells.get(option['-cell'])
    if not cell or option['-mode'] not in ('const0', 'const1'):
        return False
    bits = cell['connections'].get(option['-port'], [])
    bit = int(option['-portbit'])
    return bit < len(bits) and str(bits[bit]) == option['-mode'][-1]


def describe(command, netlist, texts):
    words = shlex.split(command)
    option = {words[i]: words[i + 1] for i in range(1, len(words) - 1) if words[i].startswith('-')}
    cell = option['-cell']
    kind = netlist.cells[cell]['type'] if cell in netlist.cells else '?'
    src = netlist.src(cell) if cell in netlist.cells else ''
    line = src.split(':')[1].split('.')[0] if ':' in src else '?'
    change = MODES[option['-mode']].format(ctrl=option.get('-ctrlbit'))
    wire = f' ({option["-wire"]}[{option["-wirebit"]}])' if '-wire' in option else ''
    text = '' if kind == '$dff' else snippet(texts, src)
    return f'line {line} {kind} {option["-port"]}[{option["-portbit"]}]{wire} {change}' + (f': {text}' if text else '')


# Draw

def yosys_read(unit):
    module = unit['module']
    return ['read_verilog clock_gate.v',
            f'read_slang --ignore-assertions --top {module} {module}.sv lahore_clock_gate.sv',
            'proc']


def draw(args):
    source = OUT / 'src'
    source.mkdir(parents=True, exist_ok=True)
    for name in [unit['module'] + '.sv' for unit in UNITS] + ['lahore_clock_gate.sv']:
        if not (SOURCES / 'rtl' / name).exists():
            fail(f'{SOURCES / "rtl" / name} is missing, run make c4lp-sources')
        shutil.copy(SOURCES / 'rtl' / name, source / name)
    shutil.copy(ROOT / 'tests' / 'scan' / 'clock_gate.v', source / 'clock_gate.v')
    texts = {path.name: path.read_text() for path in source.glob('*.sv')}

    mutants = []
    for unit in UNITS:
        module = unit['module']
        gates, blocks, terms = changed_lines(texts[f'{module}.sv'], unit)
        if len(gates) != unit['gates'] or len(blocks) != unit['blocks']:
            fail(f'{module}.sv: {len(gates)} gates and {len(blocks)} changed blocks, '
                 f'expected {unit["gates"]} and {unit["blocks"]}')
        ranges = gates + blocks + terms

        script = yosys_read(unit) + [f'write_json {module}.json', f'mutate -list 1 -module {module} -s {module}_src.txt']
        run(['yosys', '-q', '-l', f'{module}_read.log', '-p', '; '.join(script)], source)
        netlist = Netlist(source / f'{module}.json', module)
        hand = hand_mutants(unit, netlist, texts)
        taken = {key(mutant['command']) for mutant in hand}

        tags = []
        for tag in (source / f'{module}_src.txt').read_text().split():
            match = re.fullmatch(rf'{module}\.sv:(\d+)\..*', tag)
            if match and any(first <= int(match[1]) <= last for first, last in ranges):
                tags.append(tag)
        if not tags:
            fail(f'no src tag of {module} lies in the changed code')

        # The changed code's draw comes first and the whole unit's second. A
        # mutant listed already is skipped.
        drawn = []
        lists = [('changed', args.changed, ' '.join(f'-src {tag}' for tag in tags)), ('unit', args.whole, '')]
        for name, count, filters in lists:
            script = yosys_read(unit) + [f'mutate -list {3 * count} -seed {args.seed} -module {module} {filters} '
                                         f'-o {module}_{name}.ys']
            run(['yosys', '-q', '-p', '; '.join(script)], source)
            picked = 0
            for command in (source / f'{module}_{name}.ys').read_text().splitlines():
                if picked == count:
                    break
                if key(command) in taken or no_change(command, netlist):
                    continue
                taken.add(key(command))
                drawn.append({'command': command, 'change': describe(command, netlist, texts), 'draw': name})
                picked += 1
            if picked < count:
                fail(f'{module}: only {picked} mutants of the {name} draw, {count} asked')
        for mutant in hand:
            mutant['draw'] = 'enable'
        for mutant in drawn + hand:
            mutant['unit'] = unit['unit']
            mutant['module'] = module
            mutant['seed'] = args.seed
            mutants.append(mutant)

    for number, mutant in enumerate(mutants, 1):
        mutant['number'] = number
    (OUT / 'mutants.json').write_text(json.dumps(mutants, indent=1) + '\n')
    return mutants


# Mutated sources

def write_units(mutants, units):
    """One Yosys run per unit writes the unit as read, then each of its mutants."""
    source = OUT / 'src'
    for unit in units:
        module = unit['module']
        script = yosys_read(unit) + ['design -save read', 'memory_collect', f'select {module}',
                                     f'write_verilog -noattr -selected {module}_read.v', 'select -clear']
        for mutant in mutants:
            if mutant['module'] != module:
                continue
            folder = OUT / f'{mutant["number"]:03d}'
            folder.mkdir(parents=True, exist_ok=True)
            script += ['design -load read', mutant['command'], 'memory_collect', f'select {module}',
                       f'write_verilog -noattr -selected {folder / (module + ".v")}', 'select -clear']
        (source / f'{module}_write.ys').write_text('\n'.join(script) + '\n')
        run(['yosys', '-q', '-l', f'{module}_write.log', '-s', f'{module}_write.ys'], source)

        # A mutant that leaves the netlist as read was not applied.
        plain = (source / f'{module}_read.v').read_text()
        for mutant in mutants:
            if mutant['module'] == module:
                written = OUT / f'{mutant["number"]:03d}' / f'{module}.v'
                if written.read_text() == plain:
                    fail(f'mutant {mutant["number"]} ({mutant["command"]}) leaves {module} unchanged')


# Bench

def bench_runs():
    """The design's RTL files, taken from the sources in use, and the bench runs."""
    design = json.loads(DESIGN.read_text())
    runs = design['bench']['plusargs']
    if len(runs) != 12:
        fail(f'{DESIGN} lists {len(runs)} bench runs, expected 12')
    files = [SOURCES / 'rtl' / Path(name).name for name in design['files']]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        fail(f'{", ".join(missing)} missing')
    return files, runs


def build(folder, replaced):
    files, _ = bench_runs()
    rtl = [str(replaced.get(path.stem, path)) for path in files]
    tb = SOURCES / 'tb'
    command = ['verilator', '--binary', '--timing', '-O1', '-j', '1', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '--x-initial', 'unique',
               '--x-assign', 'unique', '--top-module', 'lahore_sce_tb', '-Mdir', str(folder / 'obj'), f'-I{tb}',
               str(tb / 'lahore_sce_tb_pkg.sv'), 'tests/reset/kit_cells.v', 'tests/scan/clock_gate.v', *rtl,
               *sorted(str(path) for path in (tb / 'macros').glob('*.v')), str(tb / 'lahore_sce_tb.sv')]
    (folder / 'build.cmd').write_text(shlex.join(command) + '\n')
    run(command, ROOT, log=folder / 'build.log')
    shutil.move(folder / 'obj' / 'Vlahore_sce_tb', folder / 'Vlahore_sce_tb')
    shutil.rmtree(folder / 'obj')


def judge(output, code):
    """Outcome of one run: pass, fail, crash or hang."""
    if code == 124:
        return 'hang'
    lines = [line for line in output.splitlines() if not line.startswith('- ')]
    if any(word in output for word in ('BENCH FAIL', '%Error', 'Assertion failed', '%Fatal')):
        return 'fail'
    if code != 0:
        return 'crash'
    return 'pass' if lines and lines[-1].strip() == 'BENCH PASS' else 'fail'


def bench(folder, plusargs, name, timeout):
    command = ['timeout', str(timeout), str(folder / 'Vlahore_sce_tb'), *shlex.split(plusargs), PERIOD]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / f'{name}.log').write_text(shlex.join(command) + '\n' + result.stdout)
    return judge(result.stdout, result.returncode)


def bench_key(replaced):
    """Hash of everything a build and its runs read, so that a result is reused only for the same inputs."""
    files, runs = bench_runs()
    tb = SOURCES / 'tb'
    paths = files + sorted(tb.glob('*.sv')) + sorted((tb / 'macros').glob('*.v'))
    paths += [ROOT / 'tests' / 'reset' / 'kit_cells.v', ROOT / 'tests' / 'scan' / 'clock_gate.v'] + list(replaced.values())
    digest = hashlib.sha256('\n'.join(runs).encode())
    for path in paths:
        digest.update(path.read_bytes())
    return digest.hexdigest()


def campaign(mutant, units, timeout, rebuild):
    folder = OUT / (f'{mutant["number"]:03d}' if mutant else 'none')
    if mutant:
        replaced = {mutant['module']: folder / f'{mutant["module"]}.v'}
    else:
        replaced = {unit['module']: OUT / 'src' / f'{unit["module"]}_read.v' for unit in units}
    key = bench_key(replaced)
    result_path = folder / 'result.json'
    if result_path.exists() and not rebuild:
        result = json.loads(result_path.read_text())
        if result.get('key') == key:
            return result
    folder.mkdir(parents=True, exist_ok=True)
    build(folder, replaced)
    _, runs = bench_runs()
    outcomes = [bench(folder, plusargs, f'run{index:02d}', timeout) for index, plusargs in enumerate(runs, 1)]
    result = {'key': key, 'runs': runs, 'outcomes': outcomes}
    result_path.write_text(json.dumps(result, indent=1) + '\n')
    return result


# Extra runs on the survivors, for a new case

def extra(mutants, plusargs, timeout):
    name = 'extra_' + re.sub(r'\W+', '_', plusargs).strip('_')
    if bench(OUT / 'none', plusargs, name, timeout) != 'pass':
        fail(f'{plusargs} fails with no mutant, see {OUT / "none" / name}.log')
    for mutant in mutants:
        folder = OUT / f'{mutant["number"]:03d}'
        result = json.loads((folder / 'result.json').read_text())
        if any(outcome != 'pass' for outcome in result['outcomes']):
            continue
        outcomes = result.setdefault('extra', {})
        outcomes[plusargs] = bench(folder, plusargs, name, timeout)
        (folder / 'result.json').write_text(json.dumps(result, indent=1) + '\n')
        print(f'mutant {mutant["number"]}: {plusargs}: {outcomes[plusargs]}')


# Table

def proof_status(task):
    status = Path(f'{PROOF_PREFIX}_{task}') / 'status'
    return status.read_text().split()[0] if status.exists() else None


def proof_tasks():
    """Equivalence tasks of the proof file, by mutant number, with their tags and the mutant each places."""
    sby = ROOT / 'tests' / 'c4lp_mutants' / 'c4lp_mutants.sby'
    tasks = {}
    placed = {}
    in_tasks = False
    for line in sby.read_text().splitlines():
        if line.startswith('['):
            in_tasks = line.strip() == '[tasks]'
        elif in_tasks and line.strip():
            words = line.split()
            match = re.fullmatch(r'mutant(\d+)', words[0])
            if match:
                tasks[int(match[1])] = (words[0], words[1:])
        elif re.match(r'mutant\d+: mutate ', line):
            task, command = line.split(': ', 1)
            placed[task] = command
    return {number: (task, tags, placed.get(task)) for number, (task, tags) in tasks.items()}


def same_mutant(command, placed):
    """Whether the proof file's mutate command is the drawn one, placed on the copy of the unit."""
    drawn = key(command)
    return placed is not None and key(placed) == drawn[:1] + (drawn[1] + '_mutant',) + drawn[2:]


def verdict(mutant, result, tasks):
    failed = [index for index, outcome in enumerate(result['outcomes'], 1) if outcome != 'pass']
    if failed:
        first = failed[0]
        how = result['outcomes'][first - 1]
        more = f' (and {len(failed) - 1} more)' if len(failed) > 1 else ''
        return f'killed by run {first} ({how}){more}'
    killers = [plusargs for plusargs, outcome in result.get('extra', {}).items() if outcome != 'pass']
    task, tags, placed = tasks.get(mutant['number'], (None, [], None))
    proved = task is not None and proof_status(task) == 'PASS'
    if proved and not same_mutant(mutant['command'], placed):
        fail(f'sby task {task} places {placed}, not mutant {mutant["number"]}: {mutant["command"]}')
    if proved and killers:
        fail(f'mutant {mutant["number"]} is proved equivalent and yet killed by {killers[0]}')
    if killers:
        return f'killed by new case: {killers[0]}'
    # A proof under the bench's bound on CYCLES shows only that no bench run
    # can kill the mutant.
    if proved and 'cycles_bound' in tags:
        return f'survivor, equivalent while CYCLES < 2^18 (sby task {task})'
    if proved:
        rules = {'rules': ' under the reset and hit rules', 'hits_bound': ' for tiles of 512 voxels at most',
                 'busy_unread': ' at the ports that lahore_sce reads'}
        rule = ''.join(text for tag, text in rules.items() if tag in tags)
        return f'proved equivalent{rule} (sby task {task})'
    return 'survivor'


def spans(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ', '.join(f'{first}-{last}' if first != last else str(first) for first, last in groups)


def table(mutants):
    _, runs = bench_runs()
    tasks = proof_tasks()
    rows = []
    for mutant in mutants:
        result = json.loads((OUT / f'{mutant["number"]:03d}' / 'result.json').read_text())
        rows.append((str(mutant['number']), mutant['unit'], mutant['change'], verdict(mutant, result, tasks)))
    widths = [max(len(row[column]) for row in rows + [('Mutant', 'Unit', 'Change', 'Verdict')]) for column in range(3)]
    units = ', '.join(dict.fromkeys(mutant['module'] for mutant in mutants))
    lines = [f'Mutants of release 3.1 in {units}, seed {mutants[0]["seed"]}, written by tests/c4lp_mutants/draw.py',
             f'Sources in {SOURCES.relative_to(ROOT) if SOURCES.is_relative_to(ROOT) else SOURCES}', '']
    for draw, text in (('changed', 'drawn in the changed code'), ('unit', 'drawn over the whole unit'),
                       ('enable', 'written for the gate enables')):
        numbers = [mutant['number'] for mutant in mutants if mutant['draw'] == draw]
        if numbers:
            lines.append(f'Mutants {spans(numbers)}: {text}')
    lines.append('')
    lines += [f'Run {index}: {plusargs} {PERIOD}' for index, plusargs in enumerate(runs, 1)]
    lines.append('')
    header = ('Mutant', 'Unit', 'Change', 'Verdict')
    for row in [header, tuple('-' * width for width in widths) + ('-' * 7,)] + rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row[:3], widths)) + '  ' + row[3])
    survivors = sum(row[3].startswith('survivor') for row in rows)
    killed = sum(row[3].startswith('killed by run') for row in rows)
    proved = sum(row[3].startswith('proved') for row in rows)
    caught = sum(row[3].startswith('killed by new') for row in rows)
    lines += ['', f'{len(rows)} mutants: {killed} killed by the 12 runs, {caught} killed by a new case, {proved} proved '
                  f'equivalent, {survivors} survivors']
    text = '\n'.join(line.rstrip() for line in lines) + '\n'
    (OUT / 'mutants.txt').write_text(text)
    print(text, end='')
    return survivors


def main():
    global SOURCES, DESIGN, OUT, PROOF_PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=31)
    parser.add_argument('--changed', type=int, default=24, help='mutants drawn in the changed code of each unit')
    parser.add_argument('--whole', type=int, default=8, help='mutants drawn over the whole of each unit')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=60, help='seconds for one bench run')
    parser.add_argument('--rebuild', action='store_true', help='build and run mutants that have a result already')
    parser.add_argument('--only', help='mutant numbers, as 3,7,12')
    parser.add_argument('--extra', action='append', default=[],
                        help='plusargs of a further run for the survivors, as "+test=corners +cases=NAME"')
    parser.add_argument('--table', action='store_true', help='only the extra runs and the table, on the results there')
    parser.add_argument('--sources', type=Path, default=SOURCES,
                        help='patched sources of release 3.1, with rtl/, tb/ and design.json beside them')
    parser.add_argument('--out', type=Path, default=OUT, help='folder of the mutants, their runs and the table')
    parser.add_argument('--units', default=','.join(unit['unit'] for unit in UNITS),
                        help='units whose mutants are run and listed, as control or walker,issue')
    args = parser.parse_args()

    SOURCES = ROOT / args.sources
    DESIGN = SOURCES.parent / 'design.json'
    OUT = ROOT / args.out
    PROOF_PREFIX = OUT / 'proof' / 'c4lp_mutants'
    names = args.units.split(',')
    units = [unit for unit in UNITS if unit['unit'] in names]
    if len(units) != len(set(names)):
        fail(f'--units {args.units}: the units are {", ".join(unit["unit"] for unit in UNITS)}')

    for tool in ('yosys', 'verilator', 'timeout'):
        if not shutil.which(tool):
            fail(f'{tool} is not on the path')
    if not DESIGN.exists():
        fail(f'{DESIGN} is missing, run make c4lp-sources')

    # Every unit is drawn, so that a mutant keeps its number whichever units
    # are run.
    if args.table:
        mutants = json.loads((OUT / 'mutants.json').read_text())
        mutants = [mutant for mutant in mutants if mutant['unit'] in names]
    else:
        mutants = [mutant for mutant in draw(args) if mutant['unit'] in names]
        write_units(mutants, units)

        # The units as Yosys writes them, with no mutant, must pass every run.
        result = campaign(None, units, args.timeout, args.rebuild)
        if any(outcome != 'pass' for outcome in result['outcomes']):
            fail(f'the bench fails with no mutant: {result["outcomes"]}')

        chosen = mutants
        if args.only:
            numbers = {int(number) for number in args.only.split(',')}
            chosen = [mutant for mutant in mutants if mutant['number'] in numbers]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(campaign, mutant, units, args.timeout, args.rebuild): mutant for mutant in chosen}
            for future in concurrent.futures.as_completed(futures):
                mutant = futures[future]
                outcomes = future.result()['outcomes']
                print(f'mutant {mutant["number"]}: {" ".join(outcomes)}', flush=True)

    # A further run that the design lists already has been run on every mutant.
    _, runs = bench_runs()
    for plusargs in args.extra:
        if plusargs not in runs:
            extra(mutants, plusargs, args.timeout)
    table(mutants)
    return 0


if __name__ == '__main__':
    sys.exit(main())
