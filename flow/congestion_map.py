#!/usr/bin/env python3
"""Picture of a placed block with the global router's congested gcells over it."""
import argparse
import re
import struct
import zlib

UNIT_COLOURS = {
    'lanes': (70, 130, 200), 'u_queue': (90, 170, 90), 'u_config': (210, 160, 60),
    'u_writer': (160, 100, 190), 'u_fetch': (60, 180, 180), 'u_link_out': (200, 120, 150),
    'u_select': (140, 140, 60), 'u_ports': (120, 120, 120), 'other': (185, 185, 185),
}


def unit_of(name):
    name = name.replace('\\', '')
    if name.startswith('g_lane['):
        return 'lanes'
    head = name.split('.')[0]
    return head if head in UNIT_COLOURS else 'other'


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r'^MACRO (\S+)\s*\n(.*?)^END \1', open(lef).read(), re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / dbu for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells, macros = [], []
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master, x, y, _ = match.groups()
        if master.startswith(('TAP', 'FILL', 'DECAP')):
            continue
        point = (int(x) / dbu, int(y) / dbu)
        (macros if master.startswith('fake') else cells).append((name, master, point))
    return die, cells, macros


def read_congestion(path):
    boxes = []
    for match in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', open(path).read()):
        boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def paint_box(pixels, scale, x0, y0, x1, y1, colour):
    """Fills a box given in microns, with y up, on rows of pixels listed from the top."""
    height, width = len(pixels), len(pixels[0])
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('congestion_report')
    parser.add_argument('png')
    parser.add_argument('--lef', action='append', default=[], help='LEF with the macros\' outlines')
    parser.add_argument('--scale', type=float, default=4.0, help='pixels per micron')
    args = parser.parse_args()

    die, cells, macros = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    boxes = read_congestion(args.congestion_report)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        paint_box(pixels, args.scale, x0, y0, x1, y1, colour)

    for name, master, (x, y) in macros:
        if master not in sizes:
            raise SystemExit(f'no outline for macro {master}: pass its LEF with --lef')
        macro_width, macro_height = sizes[master]
        paint(x, y, x + macro_width, y + macro_height, (60, 60, 60))
    for name, master, (x, y) in cells:
        paint(x, y, x + 0.3, y + 0.27, UNIT_COLOURS[unit_of(name)])
    for x0, y0, x1, y1 in boxes:
        paint(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6, (230, 20, 20))
    write_png(args.png, width, height, pixels)
    print(f'{args.png}: {len(cells)} cells, {len(boxes)} congested gcells')


if __name__ == '__main__':
    main()
