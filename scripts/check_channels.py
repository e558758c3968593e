#!/usr/bin/env python3
"""Channels between the arn_slice instances of the top DEF: every east-west gap at most 12 um."""
import argparse
import sys

from check_utilization import InputError, placed_box, read_def, read_lefs

CHANNEL_LIMIT_UM = 12.0
DEF_ORIENTATIONS = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MXR90', 'FE': 'MYR90'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of leoben_arn')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF abstract of the slice')
    parser.add_argument('--cell', default='arn_slice', help='master of the slice instances')
    parser.add_argument('--instances', type=int, default=4, help='number of slice instances planned')
    parser.add_argument('--limit', type=float, default=CHANNEL_LIMIT_UM, help='widest channel in um')
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    if args.cell not in masters:
        raise InputError(f'no LEF gives {args.cell}')
    design = read_def(args.def_file)
    slices = {name: component for name, component in design['components'].items() if component['master'] == args.cell}
    if len(slices) != args.instances:
        raise InputError(f'{len(slices)} {args.cell} instances in {args.def_file}, planned {args.instances}')
    for name, component in slices.items():
        if component['at'] is None:
            raise InputError(f'{name} is not placed')
    boxes = {name: placed_box(component, masters[args.cell]['size']) for name, component in slices.items()}

    # rows of slices whose vertical extents overlap, from south to north
    rows = []
    for name in sorted(boxes, key=lambda name: boxes[name][1]):
        if rows and boxes[name][1] < max(boxes[other][3] for other in rows[-1]):
            rows[-1].append(name)
        else:
            rows.append([name])

    passed = True
    channels = 0
    for number, row in enumerate(rows, 1):
        row.sort(key=lambda name: boxes[name][0])
        placed = ', '.join(f'{name} {DEF_ORIENTATIONS.get(slices[name]["orient"], slices[name]["orient"])}' for name in row)
        print(f'row {number}, y {min(boxes[name][1] for name in row):.2f} to {max(boxes[name][3] for name in row):.2f} um: '
              f'{placed}')
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            fits = 0.0 <= gap <= args.limit + 1e-6
            passed &= fits
            channels += 1
            print(f'channel {west} to {east}  {gap:6.2f} um (at most {args.limit:g} um)  {"PASS" if fits else "FAIL"}')
    for number, (south, north) in enumerate(zip(rows, rows[1:]), 1):
        spine = min(boxes[name][1] for name in north) - max(boxes[name][3] for name in south)
        print(f'spine between rows {number} and {number + 1}  {spine:6.2f} um (not capped)')
    if channels == 0:
        raise InputError('no two slices side by side, so no channel to measure')
    print(f'channels: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'channels: ERROR {error}')
        sys.exit(2)
    # malformed numbers or short statements that the parser let through
    except (OSError, ValueError, IndexError) as error:
        print(f'channels: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
