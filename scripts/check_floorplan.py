#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import re
import sys

TOP_SIDES = (
    (('lnk_*', 'st_*'), 'W'),
    (('fab_*',), 'E'),
    (('axi_*', 'clk', 'axi_clk', 'rst_n', 'scan_*', 'test_mode'), 'N'),
)
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']
VERTICAL = {'M1', 'M3', 'M5', 'M7', 'M9'}

TARGETS = {
    'arn_slice': {
        'die': (208.656, 117.18),
        'utilization_pct': 54.0,
        'growth_to_route': 0.07,
        'top_layer': 'M5',
        'supply_layers': ('M1', 'M5'),
        'supply_pin_layer': 'M5',
        'macros': {'fakeram_256x128': 4, 'fakeregfile_128x64': 1},
        'halo_um': 2.0,
        'pin_room_um': 8.0,
    },
    'leoben_arn': {
        'die': (549.342, 299.7),
        'utilization_pct': None,
        'growth_to_route': None,
        'top_layer': 'M7',
        'supply_layers': ('M1', 'M9'),
        'supply_pin_layer': None,
        'macros': {'arn_slice': 4, 'fakeram_256x128': 4},
        'halo_um': 2.0,
        'pin_room_um': 8.0,
        'spine_um': (50.0, 58.0),
        'channel_um': 12.0,
    },
}

# orientation applied to a pin edge of the master: R0 side -> placed side
TURN = {
    'N': {'W': 'W', 'E': 'E', 'S': 'S', 'N': 'N'},
    'FN': {'W': 'E', 'E': 'W', 'S': 'S', 'N': 'N'},
    'FS': {'W': 'W', 'E': 'E', 'S': 'N', 'N': 'S'},
    'S': {'W': 'E', 'E': 'W', 'S': 'N', 'N': 'S'},
}
DEF_NAMES = {'N': 'R0', 'FN': 'MY', 'FS': 'MX', 'S': 'R180', 'W': 'R90', 'E': 'R270', 'FW': 'MXR90', 'FE': 'MYR90'}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'class': '', 'pins': []}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                use = 'SIGNAL'
            elif words[0] == 'USE' and pin is not None:
                use = words[1]
            elif words[0] == 'RECT' and pin is not None and use == 'SIGNAL':
                masters[name]['pins'].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return masters


def pin_edge(master):
    width, height = master['size']
    sides = set()
    for x0, y0, x1, y1 in master['pins']:
        distances = {'W': x0, 'E': width - x1, 'S': y0, 'N': height - y1}
        sides.add(min(distances, key=distances.get))
    return sides


def read_def(path):
    text = open(path).read()
    design = {'rows': [], 'components': {}, 'pins': {}, 'special': [], 'nets': {}}
    design['units'] = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    unit = design['units']
    die = [float(value) / unit for value in re.search(r'DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
    design['die'] = die
    for match in re.finditer(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M):
        x, y, count, rows, step_x, step_y = (float(value) for value in match.groups())
        design['rows'].append((x / unit, y / unit, count * step_x / unit))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    for entry in section.group(1).split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)', entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design['components'][name] = (master, status, float(x) / unit, float(y) / unit, orient)
        elif entry.strip():
            match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
            design['components'][match.group(1)] = (match.group(2), 'UNPLACED', 0.0, 0.0, 'N')
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    for entry in section.group(1).split(';'):
        name = re.search(r'-\s+(\S+)', entry)
        if not name:
            continue
        use = re.search(r'\+ USE (\S+)', entry)
        layer = re.search(r'\+ LAYER (\S+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \(\s*(\S+)\s+(\S+)\s*\)', entry)
        design['pins'][name.group(1)] = {
            'use': use.group(1) if use else 'SIGNAL',
            'layer': layer.group(1) if layer else None,
            'at': (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None,
        }
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if section:
        design['special'] = sorted(set(re.findall(r'(?:ROUTED|NEW)\s+(M\d|Pad)\b', section.group(1))))
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    for entry in section.group(1).split(';\n'):
        name = re.search(r'-\s+(\S+)', entry)
        if name:
            design['nets'][name.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0])
    return design


def placed_box(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]['size']
    if orient in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def strip_beyond(box, side, margin, depth):
    x0, y0, x1, y1 = box
    return {
        'W': (x0 - margin - depth, y0, x0 - margin, y1),
        'E': (x1 + margin, y0, x1 + margin + depth, y1),
        'S': (x0, y0 - margin - depth, x1, y0 - margin),
        'N': (x0, y1 + margin, x1, y1 + margin + depth),
    }[side]


def base_name(master):
    return re.sub(r'_ASAP7_75t_(L|R|SL)$', '_ASAP7_75t_L', master)


def pin_side(at, die):
    x, y = at
    distances = {'W': x - die[0], 'E': die[2] - x, 'S': y - die[1], 'N': die[3] - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace('*', '.*'), re.sub(r'\[\d+\]$', '', name)) for pattern in patterns)


def check(args):
    target = TARGETS[args.level]
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    failures = []
    notes = []

    # outline and settings
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - target['die'][0]) > 0.05 * target['die'][0] or abs(height - target['die'][1]) > 0.05 * target['die'][1]:
        failures.append(f'outline {width:.1f} x {height:.1f} um, planned about {target["die"][0]} x {target["die"][1]}')
    if max(width, height) > 2.0 * min(width, height) + 1e-6:
        failures.append(f'outline {width:.1f} x {height:.1f} um is wider than 2:1')
    if args.top_layer != target['top_layer']:
        failures.append(f'flow routes up to {args.top_layer}, planned {target["top_layer"]}')

    # utilization over the core, as the bounding box of the rows
    core = (min(row[0] for row in design['rows']), min(row[1] for row in design['rows']),
            max(row[0] + row[2] for row in design['rows']), max(row[1] for row in design['rows']) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, component in design['components'].items():
        master = component[0]
        if master in masters and masters[master]['class'].startswith('BLOCK'):
            macros[name] = component
            size = masters[master]['size']
            macro_area += size[0] * size[1]
            continue
        lef = masters.get(base_name(master))
        if lef is None:
            failures.append(f'no LEF for {master}')
            continue
        if component[1] == 'UNPLACED':
            failures.append(f'{name} is not placed')
        cell_area += lef['size'][0] * lef['size'][1]
        cells.append((name, component, lef))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    notes.append(f'utilization {utilization:.1f}% ({cell_area + macro_area:.0f} of {core_area:.0f} um2)')
    if target['utilization_pct'] is not None and utilization > target['utilization_pct']:
        failures.append(f'utilization {utilization:.1f}% above {target["utilization_pct"]}%')
    # the routed target itself is checked on the routed level; here only the expected growth is shown
    if target['growth_to_route'] is not None:
        routed = 100.0 * (cell_area * (1 + target['growth_to_route']) + macro_area) / core_area
        notes.append(f'utilization about {routed:.1f}% once routed, with {100 * target["growth_to_route"]:.0f}% more cells')

    # macros: count, orientation, pin edges facing placement area, keep-outs
    counts = {}
    boxes = {name: placed_box(component, masters) for name, component in macros.items()}
    for name, component in macros.items():
        counts[component[0]] = counts.get(component[0], 0) + 1
        master, status, _, _, orient = component
        if status not in ('FIXED', 'COVER'):
            failures.append(f'macro {name} is not fixed')
        if orient not in TURN:
            failures.append(f'macro {name} is turned to {DEF_NAMES.get(orient, orient)}')
            continue
        box = boxes[name]
        if not (core[0] - 0.1 <= box[0] and core[1] - 0.1 <= box[1] and box[2] <= core[2] + 0.1 and box[3] <= core[3] + 0.1):
            failures.append(f'macro {name} lies outside the core')
        for side in sorted(TURN[orient][edge] for edge in pin_edge(masters[master])):
            room = strip_beyond(box, side, target['halo_um'], target['pin_room_um'])
            inside = core[0] <= room[0] and core[1] <= room[1] and room[2] <= core[2] and room[3] <= core[3]
            blocked = [other for other, other_box in boxes.items() if other != name and overlaps(room, other_box)]
            if not inside or blocked:
                failures.append(f'macro {name} ({DEF_NAMES[orient]}) has its pin edge {side} against '
                                f'{"the core edge" if not inside else blocked[0]}')
        # centres, so that a globally placed cell at the fence's edge passes
        keep_out = grow(box, target['halo_um'] - 0.01)
        for cell, component_cell, lef in cells:
            centre_x = component_cell[2] + lef['size'][0] / 2
            centre_y = component_cell[3] + lef['size'][1] / 2
            if keep_out[0] < centre_x < keep_out[2] and keep_out[1] < centre_y < keep_out[3]:
                failures.append(f'{cell} lies in the keep-out of {name}')
                break
    for master, count in target['macros'].items():
        if counts.get(master, 0) != count:
            failures.append(f'{counts.get(master, 0)} {master}, planned {count}')

    # level-specific arrangement
    if args.level == 'arn_slice':
        rams = sorted((name for name, component in macros.items() if component[0] == 'fakeram_256x128'),
                      key=lambda name: boxes[name][0])
        for name in rams:
            if boxes[name][1] - core[1] > 1.0:
                failures.append(f'row-buffer memory {name} is not on the south edge')
        mirrored = [DEF_NAMES.get(macros[name][4]) for name in rams]
        if mirrored != ['MY', 'MY', 'R0', 'R0']:
            failures.append(f'row-buffer memories are {mirrored} from west to east, planned two at each end facing the middle')
    else:
        slices = {name: boxes[name] for name, component in macros.items() if component[0] == 'arn_slice'}
        if len(slices) == 4:
            middle = (die[1] + die[3]) / 2
            south = sorted((name for name in slices if slices[name][3] <= middle), key=lambda name: slices[name][0])
            north = sorted((name for name in slices if slices[name][1] >= middle), key=lambda name: slices[name][0])
            planned = {'south': ['R0', 'MY'], 'north': ['MX', 'R180']}
            for row, names in (('south', south), ('north', north)):
                found = [DEF_NAMES.get(macros[name][4]) for name in names]
                if found != planned[row]:
                    failures.append(f'{row} slices are {found} from west to east, planned {planned[row]}')
            if len(south) == 2 and len(north) == 2:
                spine = min(slices[name][1] for name in north) - max(slices[name][3] for name in south)
                low, high = target['spine_um']
                if not low <= spine <= high:
                    failures.append(f'spine {spine:.1f} um, planned {low} to {high}')
                for names in (south, north):
                    channel = slices[names[1]][0] - slices[names[0]][2]
                    if channel > target['channel_um'] + 1e-6:
                        failures.append(f'channel between {names[0]} and {names[1]} is {channel:.1f} um, at most {target["channel_um"]}')
                    notes.append(f'channel {channel:.1f} um')
                notes.append(f'spine {spine:.1f} um')
        else:
            failures.append(f'{len(slices)} slices, planned 4')

    # ports: sides, layers and the clock
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['at'] is None or pin['layer'] is None:
            failures.append(f'port {name} is not placed')
            continue
        side = pin_side(pin['at'], die)
        if args.level == 'arn_slice':
            planned = 'N'
        else:
            planned = next((edge for patterns, edge in TOP_SIDES if matches(name, patterns)), None)
        if side != planned:
            failures.append(f'port {name} on the {side} edge, planned {planned}')
        if LAYERS.index(pin['layer']) > LAYERS.index(target['top_layer']):
            failures.append(f'port {name} on {pin["layer"]}, above {target["top_layer"]}')
        if (side in 'NS') != (pin['layer'] in VERTICAL):
            failures.append(f'port {name} on {pin["layer"]} across the routing direction of its edge')
    if 'clk' in design['pins'] and design['pins']['clk']['at'] is not None:
        clock_x = design['pins']['clk']['at'][0]
        if args.level == 'arn_slice':
            centre = (die[0] + die[2]) / 2
        else:
            slices = [boxes[name] for name, component in macros.items() if component[0] == 'arn_slice']
            centre = (min(box[0] for box in slices) + max(box[2] for box in slices)) / 2 if slices else clock_x
        if abs(clock_x - centre) > 2.0:
            failures.append(f'clk pin at x = {clock_x:.2f} um, {clock_x - centre:+.2f} um from the centre it should mark')

    # supply layers
    low, high = target['supply_layers']
    for layer in design['special']:
        if not LAYERS.index(low) <= LAYERS.index(layer) <= LAYERS.index(high):
            failures.append(f'supply wires on {layer}, outside {low} to {high}')
    supply_pins = [pin for pin in design['pins'].values() if pin['use'] in ('POWER', 'GROUND')]
    if target['supply_pin_layer'] is not None:
        if not supply_pins:
            failures.append('no supply pins')
        for pin in supply_pins:
            if pin['layer'] is not None and pin['layer'] != target['supply_pin_layer']:
                failures.append(f'supply pin on {pin["layer"]}, planned {target["supply_pin_layer"]}')

    # scan: every flop has its scan twin; chains once stitched
    flops = [name for name, component in design['components'].items() if component[0].startswith('SDFH')]
    plain = [name for name, component in design['components'].items() if component[0].startswith('DFF')]
    if plain:
        failures.append(f'{len(plain)} flops without scan, such as {plain[0]}')
    scan_inputs = sorted(name for name in design['pins'] if re.fullmatch(r'scan_in(\[\d+\])?', name))
    drivers = {}
    sinks = {}
    # buffers that repair put on a scan path: output net -> input net
    through = {}
    buffer_inputs = {}
    for net, connections in design['nets'].items():
        for instance, pin in connections:
            master = design['components'].get(instance, ('',))[0]
            if instance == 'PIN':
                if pin in scan_inputs:
                    drivers[net] = ('PIN', pin)
            elif pin == 'QN' and master.startswith('SDFH'):
                drivers[net] = (instance, pin)
            elif pin == 'SI':
                sinks[instance] = net
            elif pin == 'D':
                sinks.setdefault(instance + '/D', net)
            elif re.match(r'(BUF|HB)', master):
                if pin == 'A':
                    buffer_inputs[instance] = net
                elif pin == 'Y':
                    through[net] = instance
    for net, instance in through.items():
        source = net
        for _ in range(64):
            if source in drivers or source not in through or through[source] not in buffer_inputs:
                break
            source = buffer_inputs[through[source]]
        if source in drivers:
            drivers[net] = drivers[source]
    # a flop that shifts into itself, or from its own D net, is not on a chain yet
    stitched = [flop for flop in flops if flop in sinks and sinks[flop] in drivers
                and drivers[sinks[flop]][0] != flop and sinks[flop] != sinks.get(flop + '/D')]
    if stitched:
        heads = [flop for flop in stitched if drivers[sinks[flop]][0] == 'PIN']
        notes.append(f'{len(stitched)} of {len(flops)} scan flops on {len(heads)} chains')
        if len(heads) != len(scan_inputs):
            failures.append(f'{len(heads)} chains start at the scan inputs, planned {len(scan_inputs)}')
        if len(stitched) != len(flops):
            failures.append(f'{len(flops) - len(stitched)} scan flops are on no chain')
    else:
        notes.append(f'{len(flops)} scan flops, chains not stitched yet')

    for note in notes:
        print(f'note: {note}')
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'check_floorplan {args.level}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', choices=sorted(TARGETS), required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--top-layer', required=True)
    sys.exit(check(parser.parse_args()))


if __name__ == '__main__':
    main()
