"""Copy a timing model with every timing group of one pin taken out, as a fault for the read-back."""

import re
import sys


def main():
    source, pin, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    output = []
    in_pin = False
    depth = 0
    skip_depth = None
    dropped = 0
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if not in_pin and re.match(r'\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), line):
            in_pin = True
            depth = 0
        if in_pin:
            if skip_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                skip_depth = depth
                dropped += 1
            depth += opens - closes
            if skip_depth is not None:
                if depth <= skip_depth:
                    skip_depth = None
                continue
            if depth <= 0:
                in_pin = False
        output.append(line)
    if not dropped:
        sys.exit(f"{source} has no timing group at pin {pin}")
    with open(target, "w") as out:
        out.write("\n".join(output))
    print(f"{target}: {dropped} timing groups of pin {pin} taken out")


if __name__ == "__main__":
    main()
