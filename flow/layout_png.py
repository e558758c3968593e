#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: cell density in grey, macros in colour, ports in red."""
import argparse
import re
import struct
import zlib

MACRO_COLOURS = [(70, 110, 200), (60, 160, 90), (200, 140, 40), (150, 80, 170)]


def read_sizes(paths):
    sizes = {}
    classes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ['CLASS'] and name not in classes:
                classes[name] = words[1]
    return sizes, classes


def write_png(path, width, height, pixels):
    rows = b''.join(b'\0' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    text = open(args.def_file).read()
    unit = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = (float(value) / unit for value in
                      re.search(r'DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups())
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    density = [0.0] * (width * height)
    pixels = [255] * (width * height * 3)

    def paint(box, colour):
        left, bottom, right, top = (int(value) for value in box)
        for y in range(max(bottom, 0), min(top, height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(right, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = colour

    macros = []
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)', components):
        name, master, x, y, orient = match.groups()
        base = re.sub(r'_ASAP7_75t_(L|R|SL)$', '_ASAP7_75t_L', master)
        if base not in sizes:
            continue
        cell_width, cell_height = sizes[base]
        if orient in ('W', 'E', 'FW', 'FE'):
            cell_width, cell_height = cell_height, cell_width
        left = (float(x) / unit - x0) * scale
        bottom = (float(y) / unit - y0) * scale
        if classes.get(base) == 'BLOCK':
            macros.append((master, (left, bottom, left + cell_width * scale, bottom + cell_height * scale)))
            continue
        column = min(int(left), width - 1)
        row = min(int(bottom), height - 1)
        density[row * width + column] += cell_width * cell_height * scale * scale

    # density smoothed over a few pixels, so that rows of small cells read as a surface
    radius = max(1, int(round(2.0 * scale)))
    summed = [0.0] * ((width + 1) * (height + 1))
    for y in range(height):
        running = 0.0
        for x in range(width):
            running += density[y * width + x]
            summed[(y + 1) * (width + 1) + x + 1] = summed[y * (width + 1) + x + 1] + running
    for y in range(height):
        low_y, high_y = max(0, y - radius), min(height, y + radius + 1)
        for x in range(width):
            low_x, high_x = max(0, x - radius), min(width, x + radius + 1)
            total = (summed[high_y * (width + 1) + high_x] - summed[low_y * (width + 1) + high_x]
                     - summed[high_y * (width + 1) + low_x] + summed[low_y * (width + 1) + low_x])
            level = min(1.0, total / (2 * radius + 1) ** 2)
            grey = int(255 - 200 * level)
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = (grey, grey, grey)

    masters = sorted({master for master, _ in macros})
    for master, box in macros:
        colour = MACRO_COLOURS[masters.index(master) % len(MACRO_COLOURS)]
        paint(box, colour)
        edge = tuple(max(0, value - 60) for value in colour)
        left, bottom, right, top = box
        paint((left, bottom, right, bottom + 1), edge)
        paint((left, top - 1, right, top), edge)
        paint((left, bottom, left + 1, top), edge)
        paint((right - 1, bottom, right, top), edge)

    pins = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in pins.split(';'):
        match = re.search(r'\+ (?:PLACED|FIXED) \(\s*(\S+)\s+(\S+)\s*\)', entry)
        if not match or re.search(r'USE (POWER|GROUND)', entry):
            continue
        x = (float(match.group(1)) / unit - x0) * scale
        y = (float(match.group(2)) / unit - y0) * scale
        paint((x - 1, y - 1, x + 2, y + 2), (210, 30, 30))

    paint((0, 0, width, 1), (0, 0, 0))
    paint((0, height - 1, width, height), (0, 0, 0))
    paint((0, 0, 1, height), (0, 0, 0))
    paint((width - 1, 0, width, height), (0, 0, 0))
    write_png(args.out, width, height, pixels)


if __name__ == '__main__':
    main()
