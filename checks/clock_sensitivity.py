#!/usr/bin/env python3
"""Arrival shift of each leaf of the clock tree for a 15% heavier load and for one more spare flip-flop."""

import argparse
import bisect
import csv
import gzip
import re
import sys
from pathlib import Path

LOAD_ERROR = 0.15
# A spare flip-flop's clock pin and its share of leaf wire, in fF
SPARE_LOAD_FF = 2.5
INPUT_SLEW_PS = 30.0


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"cell {cell} is not in the library")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table(block, kind):
    match = re.search(kind + r' \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);',
                      block, re.S)
    if not match:
        raise SystemExit(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def lookup(tables, slew, load):
    slews, loads, rows = tables

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    def line(low, high, at_low, at_high, value):
        return low + (high - low) * (value - at_low) / (at_high - at_low)

    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    near = line(rows[s0][l0], rows[s0][l1], loads[l0], loads[l1], load)
    far = line(rows[s1][l0], rows[s1][l1], loads[l0], loads[l1], load)
    return line(near, far, slews[s0], slews[s1], slew)


def delay(block_tables, load):
    rise, fall = block_tables
    return (lookup(rise, INPUT_SLEW_PS, load) + lookup(fall, INPUT_SLEW_PS, load)) / 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="cell table of checks/clock_power.tcl")
    parser.add_argument("--library", type=Path, action="append", required=True,
                        help="buffer library of a corner, as CORNER=PATH")
    parser.add_argument("--limit", type=float, default=1.0, help="shift for a 15%% load error, ps")
    args = parser.parse_args()

    libraries = {}
    for entry in args.library:
        corner, path = str(entry).split("=", 1)
        libraries[corner] = read_text(Path(path))

    with open(args.table, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")
                if row["kind"] in ("buffer", "gate") and int(row["registers"]) > 0]
    if not rows:
        raise SystemExit(f"{args.table}: no leaf nets")

    cache = {}
    status = 0
    for corner, text in libraries.items():
        shifts = []
        spare_shifts = []
        over = []
        for row in rows:
            cell = row["cell"]
            if (corner, cell) not in cache:
                block = cell_block(text, cell)
                pin = "GCLK" if cell.startswith("ICG") else "Y"
                block = block[block.find(f"pin ({pin})"):]
                cache[corner, cell] = (table(block, "cell_rise"), table(block, "cell_fall"))
            load = 1000.0 * (float(row["wire_pf"]) + float(row["pins_pf"]))
            base = delay(cache[corner, cell], load)
            shift = delay(cache[corner, cell], load * (1 + LOAD_ERROR)) - base
            spare = delay(cache[corner, cell], load + SPARE_LOAD_FF) - base
            shifts.append(shift)
            spare_shifts.append(spare)
            if shift > args.limit:
                over.append((shift, row["instance"], cell, load))
        shifts.sort()
        spare_shifts.sort()
        count = len(shifts)
        print(f"{corner}: {count} leaves, shift for {LOAD_ERROR:.0%} more load median {shifts[count // 2]:.2f} ps, "
              f"90th {shifts[int(count * 0.9)]:.2f} ps, largest {shifts[-1]:.2f} ps; "
              f"{len(over)} over {args.limit:.1f} ps; one more spare flip-flop ({SPARE_LOAD_FF} fF) "
              f"median {spare_shifts[count // 2]:.2f} ps, largest {spare_shifts[-1]:.2f} ps")
        for shift, name, cell, load in sorted(over, reverse=True)[:5]:
            print(f"  {name} {cell} {load:.1f} fF: {shift:.2f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
