#!/usr/bin/env python3
"""Picture of a block's clock tree over its placement: buffers by size, gates, and each net from driver to loads."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import paint_box, read_sizes, write_png  # noqa: E402

BUFFER_COLOURS = {
    'BUFx4': (120, 200, 255), 'BUFx8': (40, 150, 240), 'BUFx12f': (20, 80, 200),
    'BUFx16f': (120, 40, 190), 'BUFx24': (200, 0, 160),
}
GATE_COLOUR = (230, 40, 20)
NEVER_GATED_WIRE = (250, 150, 0)
GATED_WIRE = (150, 210, 150)
CELL_COLOUR = (215, 215, 215)
MACRO_COLOUR = (70, 70, 70)


def read_layout(path):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / dbu for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section, re.M):
        name, master, x, y = match.groups()
        if master.startswith(('TAP', 'FILL', 'DECAP')):
            continue
        cells[name] = (master, int(x) / dbu, int(y) / dbu)
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for match in re.finditer(r'^\s*- (\S+)((?:\s+\( \S+ \S+ \))+)', section, re.M):
        nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', match.group(2))
    return die, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', action='append', default=[], help="LEF with the macros' outlines")
    parser.add_argument('--scale', type=float, default=4.0, help='pixels per micron')
    args = parser.parse_args()

    die, cells, nets = read_layout(args.def_file)
    sizes = read_sizes(args.lef)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def dot(x, y, colour, radius):
        column, row = int(x * args.scale), int(y * args.scale)
        for r in range(row - radius, row + radius + 1):
            for c in range(column - radius, column + radius + 1):
                if 0 <= r < height and 0 <= c < width:
                    pixels[height - 1 - r][c] = colour

    def box(x0, y0, x1, y1, colour):
        paint_box(pixels, args.scale, x0, y0, x1, y1, colour)

    def line(x0, y0, x1, y1, colour):
        # Drawn as the router would start it: across, then up or down.
        for x, y, to_x, to_y in ((x0, y0, x1, y0), (x1, y0, x1, y1)):
            steps = int(max(abs(to_x - x), abs(to_y - y)) * args.scale) + 1
            for step in range(steps + 1):
                dot(x + (to_x - x) * step / steps, y + (to_y - y) * step / steps, colour, 0)

    for name, (master, x, y) in cells.items():
        if master.startswith('fake'):
            if master not in sizes:
                raise SystemExit(f'no outline for macro {master}: pass its LEF with --lef')
            box(x, y, x + sizes[master][0], y + sizes[master][1], MACRO_COLOUR)
        else:
            box(x, y, x + 0.3, y + 0.27, CELL_COLOUR)

    # Clock nets, driven by a tree buffer, a clock gate or the clock port
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = cells.get(instance, ('',))[0]
            if (instance == 'PIN' and pin == 'core_clk') or \
                    (pin == 'Y' and master.startswith('BUF') and instance.startswith(('clkbuf_', 'sram_clock'))) or \
                    (pin == 'GCLK' and master.startswith('ICG')):
                drivers[net] = (instance, pin)
    gated = set()
    queue = [net for net, (instance, pin) in drivers.items() if pin == 'GCLK']
    while queue:
        net = queue.pop()
        gated.add(net)
        for instance, pin in nets[net]:
            if pin == 'A' and instance in cells and cells[instance][0].startswith('BUF'):
                queue.extend(n for n, (driver, _) in drivers.items() if driver == instance and n not in gated)
    wire_count = 0
    for net, (driver, pin) in drivers.items():
        if driver == 'PIN':
            continue
        _, x0, y0 = cells[driver]
        colour = GATED_WIRE if net in gated else NEVER_GATED_WIRE
        for instance, load_pin in nets[net]:
            if instance in (driver, 'PIN') or instance not in cells:
                continue
            _, x1, y1 = cells[instance]
            line(x0, y0, x1, y1, colour)
            wire_count += 1

    counts = {}
    for name, (master, x, y) in cells.items():
        base = master.split('_ASAP7')[0]
        if master.startswith('ICG'):
            dot(x, y, GATE_COLOUR, 2)
            counts['gates'] = counts.get('gates', 0) + 1
        elif base in BUFFER_COLOURS and name.startswith(('clkbuf_', 'sram_clock')):
            dot(x, y, BUFFER_COLOURS[base], 2 if base in ('BUFx16f', 'BUFx24') else 1)
            counts[base] = counts.get(base, 0) + 1
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {', '.join(f'{key} {value}' for key, value in sorted(counts.items()))}, "
          f"{wire_count} driver-to-load lines")


if __name__ == '__main__':
    main()
