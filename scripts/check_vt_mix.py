#!/usr/bin/env python3
"""Vt mix of gate netlists: SLVT at most 25% of the standard cells, per level and for the whole design."""
import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 25
FLAVOURS = (('L', 'LVT'), ('R', 'RVT'), ('SL', 'SLVT'))
MACROS = ('fakeram_256x128', 'fakeregfile_128x64')
SLICE = 'arn_slice'

# tap, fill and decap cells are physical only and carry no logic
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
''', re.X | re.S)


class InputError(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'other':
            raise InputError(f'{path}:{line}: unparsed text {text[match.start():match.start() + 20]!r}')
        if kind in ('space', 'comment'):
            line += match.group().count('\n')
        else:
            yield match.group(), line


def statements(path):
    current = []
    start = 0
    for token, line in tokens(path):
        if not current:
            start = line
        current.append(token)
        if token in (';', 'endmodule'):
            yield current, start
            current = []
    if current:
        raise InputError(f'{path}: text after the last statement: {" ".join(current[:6])}')


def read_netlist(path):
    """Instance count of each cell type in the single module of a flat gate netlist."""
    module = None
    ended = False
    cells = collections.Counter()
    for words, line in statements(path):
        where = f'{path}:{line}'
        if ended:
            raise InputError(f'{where}: a second module, a flat netlist of one level is expected')
        if words[0] == 'module':
            if module is not None or len(words) < 3:
                raise InputError(f'{where}: unexpected module header')
            module = words[1]
        elif module is None:
            raise InputError(f'{where}: statement outside a module: {" ".join(words[:6])}')
        elif words == ['endmodule']:
            ended = True
        elif words[0] in ('input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1'):
            continue
        elif len(words) >= 5 and words[2] == '(' and words[-2] == ')' and words[-1] == ';':
            depth = 0
            for word in words[2:-1]:
                depth += {'(': 1, ')': -1}.get(word, 0)
                if depth < 0:
                    break
            if depth != 0:
                raise InputError(f'{where}: unbalanced connections of {words[1]}')
            cells[words[0]] += 1
        else:
            raise InputError(f'{where}: unparsed statement: {" ".join(words[:8])}')
    if module is None or not ended:
        raise InputError(f'{path}: no complete module')
    return module, cells


def classify(path, cells):
    counts = collections.Counter()
    macros = collections.Counter()
    physical = 0
    slices = 0
    for cell, number in cells.items():
        match = re.fullmatch(r'(\w+)_ASAP7_75t_(L|R|SL)', cell)
        if match and match.group(1).startswith(PHYSICAL):
            physical += number
        elif match:
            counts[match.group(2)] += number
        elif cell in MACROS:
            macros[cell] += number
        elif cell == SLICE:
            slices += number
        else:
            raise InputError(f'{path}: unknown cell type {cell}')
    return counts, macros, physical, slices


def share(count, total):
    return 100.0 * count / total if total else 0.0


def report(name, counts, note):
    total = sum(counts.values())
    shares = '  '.join(f'{label} {share(counts[flavour], total):5.1f}%' for flavour, label in FLAVOURS)
    passed = total > 0 and 100 * counts['SL'] <= SLVT_LIMIT_PCT * total
    print(f'{name:12} {total:8} cells  {shares}  (SLVT at most {SLVT_LIMIT_PCT}%)  {"PASS" if passed else "FAIL"}{note}')
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='gate netlist of the level (the top or the slice)')
    parser.add_argument('--slice', help='gate netlist of arn_slice, needed when the netlist instantiates it')
    args = parser.parse_args()

    module, cells = read_netlist(args.netlist)
    counts, macros, physical, slices = classify(args.netlist, cells)
    if slices and not args.slice:
        raise InputError(f'{args.netlist} holds {slices} {SLICE} instances, give their netlist with --slice')
    if args.slice and not slices:
        raise InputError(f'{args.netlist} holds no {SLICE} instance, yet --slice was given')

    levels = [(module, counts, physical, macros)]
    if args.slice:
        slice_module, slice_cells = read_netlist(args.slice)
        slice_counts, slice_macros, slice_physical, inner = classify(args.slice, slice_cells)
        if slice_module != SLICE or inner:
            raise InputError(f'{args.slice} is {slice_module}, expected a flat {SLICE}')
        levels.append((SLICE, slice_counts, slice_physical, slice_macros))

    print('standard cells by threshold voltage, without tap, fill and decap cells and macros')
    passed = True
    for name, level_counts, level_physical, level_macros in levels:
        macro_note = ', '.join(f'{number} {cell}' for cell, number in sorted(level_macros.items())) or 'no macros'
        passed &= report(name, level_counts, f'  [{level_physical} physical cells, {macro_note}]')
    if args.slice:
        whole = counts + collections.Counter({flavour: slices * number for flavour, number in levels[1][1].items()})
        passed &= report('whole', whole, f'  [{module} plus {slices} x {SLICE}]')
    print(f'vt_mix: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'vt_mix: ERROR {error}')
        sys.exit(2)
    # malformed numbers or short statements that the parser let through
    except (OSError, ValueError, IndexError) as error:
        print(f'vt_mix: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
