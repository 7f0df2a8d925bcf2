#!/usr/bin/env python3
"""Renames the macro in one hand-off view, so that a chip library can hold it beside the release."""

import argparse
import os
import re
import sys


class RenameError(Exception):
    pass


def word(name):
    """The name as a whole identifier, not as part of a longer one."""
    return rf'(?<![\w$\\]){re.escape(name)}(?![\w$])'


# Places that name the macro, as (pattern, replacement) with the old and new
# names filled in. Each must match exactly once.
def text_rules(kind, old, new):
    if kind == 'lef':
        return [(rf'^MACRO {re.escape(old)}$', f'MACRO {new}'),
                (rf'^(\s*FOREIGN ){re.escape(old)}( .*)$', rf'\g<1>{new}\g<2>'),
                (rf'^END {re.escape(old)}$', f'END {new}')]
    if kind == 'liberty':
        return [(rf'^library \({re.escape(old)}_(\w+)\) \{{$', rf'library ({new}_\g<1>) {{'),
                (rf'^(\s*cell \("){re.escape(old)}("\) \{{)$', rf'\g<1>{new}\g<2>')]
    if kind == 'spef':
        return [(rf'^\*DESIGN "{re.escape(old)}"$', f'*DESIGN "{new}"')]
    if kind == 'chains':
        return [(rf'^# {re.escape(old)} scan chains ', f'# {new} scan chains ')]
    return []


def rename_netlist(text, old, new):
    # Every module that the netlist defines gets the new name, the top as it
    # stands and any other with the new name as a prefix. Kit cells and SRAM
    # macros are only instantiated, so they keep theirs.
    defined = re.findall(r'^module (\S+)', text, re.M)
    if defined.count(old) != 1:
        raise RenameError(f'the netlist defines module {old} {defined.count(old)} times')
    unusual = [name for name in defined if not re.fullmatch(r'[A-Za-z_]\w*', name)]
    if unusual:
        raise RenameError(f'the netlist defines modules with escaped names: {" ".join(unusual[:5])}')
    names = {name: new if name == old else f'{new}_{name}' for name in defined}
    for name, renamed in names.items():
        text, count = re.subn(rf'^module {re.escape(name)}( ?\()', rf'module {renamed}\g<1>', text, flags=re.M)
        if count != 1:
            raise RenameError(f'module {name} is defined {count} times')
        if name != old:
            text = re.sub(rf'^(\s+){re.escape(name)}(\s+\S+\s*\()', rf'\g<1>{renamed}\g<2>', text, flags=re.M)
    return text, len(names)


def rename_text(kind, source, target, old, new):
    with open(source) as channel:
        text = channel.read()
    if kind == 'netlist':
        text, modules = rename_netlist(text, old, new)
        done = f'modules renamed: {modules}'
    else:
        rules = text_rules(kind, old, new)
        for pattern, replacement in rules:
            text, count = re.subn(pattern, replacement, text, flags=re.M)
            if count != 1:
                raise RenameError(f'{source}: {count} lines match {pattern}, expected one')
        done = f'lines renamed: {len(rules)}'
    left = re.search(word(old), text)
    if left:
        line = text.count('\n', 0, left.start()) + 1
        raise RenameError(f'{source}:{line}: {old} is still named here after the rename')
    write_atomically(target, text)
    return done


def write_atomically(target, text):
    partial = f'{target}.partial'
    with open(partial, 'w') as channel:
        channel.write(text)
    os.replace(partial, target)


# Layout
# The top takes the new name and every cell that is neither a kit cell nor an
# SRAM macro takes it as a prefix. The via cells that the DEF reader makes are
# named after the via definitions, so every macro streamed in this kit carries
# cells of the same names, which a chip library would merge or refuse.
def rename_gds(source, target, old, new, kit_files, macros):
    import klayout.db as db

    kit = set()
    for path in kit_files:
        library = db.Layout()
        library.read(path)
        kit.update(cell.name for cell in library.each_cell())
    if not kit:
        raise RenameError('no kit cells read')

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f'{source}: top cells {tops}, expected only {old}')
    kept = []
    renamed = []
    for cell in list(layout.each_cell()):
        if cell.name == old:
            cell.name = new
        elif cell.name in kit or cell.name in macros:
            kept.append(cell.name)
        else:
            renamed.append(cell.name)
            cell.name = f'{new}_{cell.name}'
    names = [cell.name for cell in layout.each_cell()]
    if len(set(names)) != len(names):
        raise RenameError(f'{source}: the new cell names are not unique')

    options = db.SaveLayoutOptions()
    options.format = 'GDS2'
    partial = f'{target}.partial'
    layout.write(partial, options)
    os.replace(partial, target)
    return f'cells renamed: {len(renamed)}, kit and SRAM cells kept: {len(kept)}'


def kind_of(path):
    name = os.path.basename(path)
    for pattern, kind in [(r'.*\.lef', 'lef'), (r'.*\.lib', 'liberty'), (r'.*\.v', 'netlist'), (r'.*\.spef', 'spef'),
                          (r'.*_chains\.txt', 'chains'), (r'.*\.sdc', 'sdc'), (r'.*\.gds', 'gds')]:
        if re.fullmatch(pattern, name):
            return kind
    raise RenameError(f'{path}: no view of a known kind')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--kit-gds', nargs='*', default=[], help='the standard-cell layouts, whose cells keep their names')
    parser.add_argument('--macros', nargs='*', default=[], help='the SRAM macros, which keep their names')
    options = parser.parse_args()

    try:
        kind = kind_of(options.source)
        if kind == 'gds':
            done = rename_gds(options.source, options.target, options.old, options.new, options.kit_gds, options.macros)
        else:
            done = rename_text(kind, options.source, options.target, options.old, options.new)
    except (RenameError, OSError) as error:
        print(f'views_rename: {error}', file=sys.stderr)
        return 1
    print(f'{options.target}: {options.old} renamed {options.new}; {done}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
