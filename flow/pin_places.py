"""Writes the pin places of a block's LEF abstract as place_pin commands, for a layout that must keep them."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="what the abstract is, for the file's first line")
    args = parser.parse_args()

    pins = []
    name = None
    layer = None
    shapes = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name, layer, shapes = words[1], None, []
            elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                shapes.append((layer, [float(value) for value in words[1:5]]))
            elif name and words[:2] == ["END", name]:
                if len(shapes) != 1:
                    sys.exit(f"{args.lef}: pin {name} has {len(shapes)} shapes, not one")
                pins.append((name, *shapes[0]))
                name = None
    if not pins:
        sys.exit(f"{args.lef}: no signal pins")

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/pin_places.py from {args.source}\n")
        for name, layer, (x0, y0, x1, y1) in sorted(pins):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}}} "
                      f"-pin_size {{{x1 - x0:.3f} {y1 - y0:.3f}}}\n")
    print(f"{len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
