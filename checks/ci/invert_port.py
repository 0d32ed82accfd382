#!/usr/bin/env python3
"""Copy of a gate-level netlist in which the buffer or inverter driving one output port bit is swapped for its opposite."""

import argparse
import re
import sys

OPPOSITE = {"INV": "BUF", "BUF": "INV"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("changed")
    parser.add_argument("--port", default="lnk_data[4]")
    args = parser.parse_args()

    text = open(args.netlist).read()
    output = re.escape(f".Y({args.port})")
    # One instance: master, name and its pin list up to the closing parenthesis
    instance = re.compile(r"^(\s*)(INV|BUF)(x\w+)(\s+\S+\s*\((?:(?!\);).)*?" + output + r".*?\);)",
                          re.MULTILINE | re.DOTALL)
    drivers = list(instance.finditer(text))
    if len(drivers) != 1:
        sys.exit(f"{args.netlist}: {len(drivers)} buffers or inverters drive {args.port}, not one")

    match = drivers[0]
    master = match.group(2) + match.group(3)
    # Drive x2 exists for both, where x1 is an inverter only
    swapped = OPPOSITE[match.group(2)] + "x2" + re.sub(r"^x[0-9p]+", "", match.group(3))
    changed = text[:match.start()] + match.group(1) + swapped + match.group(4) + text[match.end():]
    open(args.changed, "w").write(changed)
    name = match.group(4).split()[0]
    print(f"{name} driving {args.port}: {master} swapped for {swapped}")


if __name__ == "__main__":
    main()
