#!/usr/bin/env python3
"""Slice utilization from a DEF and its LEFs: (standard cell area + macro area) / core area."""
import argparse
import re
import sys

TARGET_PCT = 54.0
TOLERANCE_PCT = 2.0

# LEF statements that open a block closed by END and a name, and blocks closed by END and a keyword
LEF_NAMED_BLOCKS = ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE')
LEF_KEYWORD_BLOCKS = ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING')
LEF_STATEMENTS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID',
                  'CLEARANCEMEASURE', 'USEMINSPACING', 'NOWIREEXTENSIONATPIN', 'FIXEDMASK', 'MAXVIASTACK')

DEF_STATEMENTS = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'UNITS', 'HISTORY',
                  'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'COMPONENTMASKSHIFT')
DEF_SECTIONS = ('PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS',
                'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS',
                'BEGINEXT')
COMPONENT_OPTIONS = ('EEQMASTER', 'GENERATE', 'SOURCE', 'FOREIGN', 'PLACED', 'FIXED', 'COVER', 'UNPLACED',
                     'MASKSHIFT', 'HALO', 'ROUTEHALO', 'WEIGHT', 'REGION', 'PROPERTY')
ROTATED = ('E', 'W', 'FE', 'FW')


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')


def read_lefs(paths):
    """Class and size of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        with open_text(path) as lef:
            lines = enumerate(lef, 1)
            for number, line in lines:
                words = line.split('#', 1)[0].split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == 'END' and words[1:] == ['LIBRARY']:
                    break
                if keyword in LEF_STATEMENTS:
                    continue
                if keyword in LEF_KEYWORD_BLOCKS:
                    skip_to(lines, path, ['END', keyword])
                elif keyword == 'BEGINEXT':
                    skip_to(lines, path, ['ENDEXT'])
                elif keyword in ('MACRO', 'SITE') and len(words) == 2:
                    block = read_block(lines, path, words[1])
                    if 'SIZE' not in block:
                        raise InputError(f'{path}:{number}: {keyword} {words[1]} has no SIZE')
                    if keyword == 'SITE':
                        sites[words[1]] = block['SIZE']
                    elif 'CLASS' not in block:
                        raise InputError(f'{path}:{number}: MACRO {words[1]} has no CLASS')
                    else:
                        masters[words[1]] = {'class': block['CLASS'], 'size': block['SIZE']}
                elif keyword in LEF_NAMED_BLOCKS and len(words) >= 2:
                    skip_to(lines, path, ['END', words[1]])
                else:
                    raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
    return masters, sites


def skip_to(lines, path, end):
    for _, line in lines:
        if line.split('#', 1)[0].split() == end:
            return
    raise InputError(f'{path}: no {" ".join(end)}')


def read_block(lines, path, name):
    """SIZE and CLASS of a MACRO or SITE, with its pins and obstructions passed over."""
    block = {}
    for number, line in lines:
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words == ['END', name]:
            return block
        if words[0] == 'PIN' and len(words) == 2:
            skip_to(lines, path, ['END', words[1]])
        elif words[0] == 'OBS':
            skip_to(lines, path, ['END'])
        elif words[0] == 'SIZE':
            if len(words) != 5 or words[2] != 'BY' or words[4] != ';':
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
            block['SIZE'] = (float(words[1]), float(words[3]))
        elif words[0] == 'CLASS':
            block['CLASS'] = ' '.join(words[1:]).rstrip(' ;')
        elif words[-1] != ';':
            raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
    raise InputError(f'{path}: no END {name}')


def statement(first, lines, path):
    """Words of one DEF statement up to its semicolon, which may span lines."""
    words = list(first)
    while words[-1] != ';':
        number, line = next(lines, (None, None))
        if line is None:
            raise InputError(f'{path}: the file ends inside a statement')
        words += line.split()
    return words


def read_def(path):
    design = {'units': None, 'die': None, 'rows': [], 'components': {}}
    with open_text(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if words == ['END', 'DESIGN']:
                break
            if keyword in DEF_SECTIONS:
                if keyword == 'COMPONENTS':
                    read_components(lines, path, number, words, design)
                else:
                    skip_to(lines, path, ['ENDEXT'] if keyword == 'BEGINEXT' else ['END', keyword])
                continue
            if keyword not in DEF_STATEMENTS:
                raise InputError(f'{path}:{number}: unparsed line: {line.strip()}')
            words = statement(words, lines, path)
            try:
                if keyword == 'UNITS':
                    design['units'] = float(words[3])
                elif keyword == 'DIEAREA':
                    values = [float(word) for word in words[1:-1] if word not in ('(', ')')]
                    design['die'] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif keyword == 'ROW':
                    design['rows'].append(read_row(words))
            except (IndexError, ValueError):
                raise InputError(f'{path}:{number}: unparsed statement: {" ".join(words[:12])}')
        else:
            raise InputError(f'{path}: no END DESIGN')
    if design['units'] is None or design['die'] is None:
        raise InputError(f'{path}: no UNITS or DIEAREA')
    unit = design['units']
    design['die'] = tuple(value / unit for value in design['die'])
    design['rows'] = [(site, x / unit, y / unit, across, up, step_x / unit, step_y / unit)
                      for site, x, y, across, up, step_x, step_y in design['rows']]
    for name, component in design['components'].items():
        if component['at'] is not None:
            component['at'] = (component['at'][0] / unit, component['at'][1] / unit)
    return design


def read_row(words):
    # ROW name site x y orient [DO across BY up [STEP x y]] [+ PROPERTY ...] ;
    site, x, y = words[2], float(words[3]), float(words[4])
    across, up, step_x, step_y = 1, 1, 0.0, 0.0
    if len(words) > 7 and words[6] == 'DO':
        across, up = int(words[7]), int(words[9])
        if words[8] != 'BY':
            raise ValueError
        if len(words) > 10 and words[10] == 'STEP':
            step_x, step_y = float(words[11]), float(words[12])
    return site, x, y, across, up, step_x, step_y


def read_components(lines, path, number, header, design):
    if len(header) != 3 or header[2] != ';':
        raise InputError(f'{path}:{number}: unparsed line: {" ".join(header)}')
    expected = int(header[1])
    words = []
    for number, line in lines:
        if line.split() == ['END', 'COMPONENTS']:
            break
        words += line.split()
        if words and words[-1] == ';':
            read_component(path, number, words, design)
            words = []
    else:
        raise InputError(f'{path}: no END COMPONENTS')
    if words:
        raise InputError(f'{path}:{number}: unfinished component: {" ".join(words[:6])}')
    if len(design['components']) != expected:
        raise InputError(f'{path}: {len(design["components"])} components, the header says {expected}')


def read_component(path, number, words, design):
    if len(words) < 4 or words[0] != '-':
        raise InputError(f'{path}:{number}: unparsed component: {" ".join(words[:6])}')
    name, master = words[1], words[2]
    component = {'master': master, 'status': 'UNPLACED', 'at': None, 'orient': None}
    index = 3
    while words[index] != ';':
        if words[index] != '+' or words[index + 1] not in COMPONENT_OPTIONS:
            raise InputError(f'{path}:{number}: unparsed component option in {name}: {" ".join(words[index:index + 3])}')
        option = words[index + 1]
        index += 2
        if option in ('PLACED', 'FIXED', 'COVER'):
            if words[index] != '(' or words[index + 3] != ')':
                raise InputError(f'{path}:{number}: unparsed location of {name}')
            component['status'] = option
            component['at'] = (float(words[index + 1]), float(words[index + 2]))
            component['orient'] = words[index + 4]
            index += 5
        while words[index] not in ('+', ';'):
            index += 1
    if name in design['components']:
        raise InputError(f'{path}:{number}: component {name} appears twice')
    design['components'][name] = component


def placed_box(component, size):
    width, height = size
    if component['orient'] in ROTATED:
        width, height = height, width
    x, y = component['at']
    return (x, y, x + width, y + height)


def core_box(design, sites, path):
    """Core area as the bounding box of the placement rows."""
    boxes = []
    for site, x, y, across, up, step_x, step_y in design['rows']:
        if site not in sites:
            raise InputError(f'{path}: no LEF gives site {site}')
        width, height = sites[site]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    if not boxes:
        raise InputError(f'{path}: no rows')
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of arn_slice')
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of every cell and macro in the DEF')
    parser.add_argument('--target', type=float, default=TARGET_PCT, help='planned utilization in percent')
    parser.add_argument('--tolerance', type=float, default=TOLERANCE_PCT, help='accepted deviation in points')
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    core = core_box(design, sites, args.def_file)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # fill and decap cells (CORE SPACER) are left out, as the placer's own utilization does; tap cells count
    area = {'cells': 0.0, 'taps': 0.0, 'macros': 0.0, 'fill': 0.0}
    count = {'cells': 0, 'taps': 0, 'macros': 0, 'fill': 0}
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            raise InputError(f'no LEF gives {component["master"]}, the master of {name}')
        if component['at'] is None:
            raise InputError(f'{name} is not placed')
        kind = master['class'].split()
        if kind[0] == 'BLOCK':
            group = 'macros'
        elif kind[0] != 'CORE':
            raise InputError(f'{name} is a {master["class"]} cell, which the utilization does not define')
        elif kind[1:] == ['SPACER']:
            group = 'fill'
        elif kind[1:] == ['WELLTAP']:
            group = 'taps'
        else:
            group = 'cells'
        area[group] += master['size'][0] * master['size'][1]
        count[group] += 1

    used = area['cells'] + area['taps'] + area['macros']
    utilization = 100.0 * used / core_area
    passed = abs(utilization - args.target) <= args.tolerance
    print(f'core          {core[2] - core[0]:8.2f} x {core[3] - core[1]:.2f} um = {core_area:9.1f} um2 '
          f'(bounding box of the rows)')
    print(f'logic cells   {count["cells"]:8} {area["cells"]:12.1f} um2')
    print(f'tap cells     {count["taps"]:8} {area["taps"]:12.1f} um2 (counted)')
    print(f'macros        {count["macros"]:8} {area["macros"]:12.1f} um2')
    print(f'fill, decap   {count["fill"]:8} {area["fill"]:12.1f} um2 (not counted)')
    print(f'utilization   {utilization:8.2f}% (target {args.target:g}% +/- {args.tolerance:g} points)  '
          f'{"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'utilization: ERROR {error}')
        sys.exit(2)
    # malformed numbers or short statements that the parser let through
    except (OSError, ValueError, IndexError) as error:
        print(f'utilization: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
