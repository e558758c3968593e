#!/usr/bin/env python3
"""Read-back of an assembled GDS: instance counts and cells without geometry."""
import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print('assembly: ERROR no klayout module in this Python; run it with $PYTHON_EXE')
    sys.exit(2)


class InputError(Exception):
    pass


def parse_count(text):
    match = re.fullmatch(r'(?:([\w$.-]+)/)?([\w$.+-]+)=(\d+)', text)
    if not match:
        raise InputError(f'count {text!r} is not [PARENT/]CELL[+CELL...]=N')
    parent, cells, expected = match.groups()
    return parent, cells.split('+'), int(expected)


def has_geometry(cell, layers):
    # text labels alone are no layout
    flags = db.Shapes.SAll & ~db.Shapes.STexts
    for layer in layers:
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        for _ in shapes.each(flags):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', help='assembled GDS')
    parser.add_argument('--top', default='leoben_arn', help='top cell')
    parser.add_argument('--count', nargs='+', default=[], metavar='[PARENT/]CELL[+CELL...]=N',
                        help='placements of CELL directly in PARENT, or in the whole hierarchy under the top')
    parser.add_argument('--empty', nargs='*', default=[], help='cells that may have no geometry')
    parser.add_argument('--report', help='file for the report, also printed')
    args = parser.parse_args()
    counts = [parse_count(text) for text in args.count]

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise InputError(f'cannot read {args.gds}: {error}')
    layers = list(layout.layer_indexes())
    lines = [f'assembled GDS {args.gds}: {layout.cells()} cells, database unit {layout.dbu:g} um']
    passed = True

    def result(ok, item, text):
        nonlocal passed
        passed &= ok
        lines.append(f'{"PASS" if ok else "FAIL"}  {item:<44} {text}')

    tops = sorted(cell.name for cell in layout.top_cells())
    result(tops == [args.top], 'top cells', ', '.join(tops) or 'none')
    top = layout.cell(args.top)
    if top is None:
        raise InputError(f'no cell {args.top} in {args.gds}')

    # Placements are counted upwards through the parent instances, since the top holds every via of
    # its routing as an instance and a walk down would visit millions of them.
    known = {top.cell_index(): 1}

    def placements(index):
        if index not in known:
            known[index] = sum(placements(parent.parent_cell_index()) * parent.child_inst().cell_inst.size()
                               for parent in layout.cell(index).each_parent_inst())
        return known[index]

    for parent, cells, expected in counts:
        found = 0
        for name in cells:
            cell = layout.cell(name)
            if cell is None:
                continue
            if parent is None:
                found += placements(cell.cell_index())
            else:
                found += sum(instance.child_inst().cell_inst.size() for instance in cell.each_parent_inst()
                             if layout.cell(instance.parent_cell_index()).name == parent)
        item = f'count {parent}/{"+".join(cells)}' if parent else f'count {"+".join(cells)}'
        result(found == expected, item, f'{found:>6}  expected {expected}')

    # empty below as well as in itself, children first
    empty = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        empty[index] = not has_geometry(cell, layers) and all(empty[child] for child in cell.each_child_cell())
    allowed = []
    for index in sorted(empty, key=lambda index: layout.cell(index).name):
        if not empty[index]:
            continue
        name = layout.cell(index).name
        if name in args.empty:
            allowed.append(f'{name} ({placements(index)} placed)')
        else:
            result(False, f'empty {name}', f'no geometry in the cell or below it, {placements(index)} placed')
    lines.append(f'INFO  {"empty cells allowed":<44} {", ".join(allowed) or "none"}')
    lines.append(f'ASSEMBLY {"PASS" if passed else "FAIL"}')

    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'assembly: ERROR {error}')
        sys.exit(2)
    except OSError as error:
        print(f'assembly: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
