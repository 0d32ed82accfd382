"""Copy of a LEF abstract in which one pin's shapes are moved along its edge."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("moved")
    parser.add_argument("--pin", default="lnk_data[0]")
    parser.add_argument("--dy", type=float, default=1.0, help="microns")
    args = parser.parse_args()

    lines = []
    moved = 0
    in_pin = False
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                in_pin = True
            elif words[:2] == ["END", args.pin]:
                in_pin = False
            elif in_pin and words and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT {x0:.3f} {y0 + args.dy:.3f} {x1:.3f} {y1 + args.dy:.3f} ;\n"
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit(f"{args.lef}: pin {args.pin} has no shape")
    with open(args.moved, "w") as handle:
        handle.writelines(lines)
    print(f"pin {args.pin}: {moved} shapes moved by {args.dy} um")


if __name__ == "__main__":
    main()
