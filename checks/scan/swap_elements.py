"""Copy of a stitched netlist in which two neighbouring chain elements trade places."""

import argparse
import re
import sys

from scan_bench import read_chains


def scan_input(text, name):
    """Span of the net on the SI pin of instance name."""
    found = re.search(rf"^\s*\w+ \\?{re.escape(name)}\s", text, re.MULTILINE)
    if not found:
        sys.exit(f"instance {name} is not in the netlist")
    start = found.start()
    end = text.find(";", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"instance {name} has no SI connection")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scan_def")
    parser.add_argument("netlist")
    parser.add_argument("swapped")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    chain = read_chains(args.scan_def)[args.chain]
    names = [name for name, _ in chain["elements"]]
    position = len(names) // 2
    first, second, after = names[position:position + 3]

    # The chain runs ... first, second, after. Rewired as ... second, first, after, the second takes the
    # first's input, the first takes the net that fed after, and after takes the net that fed the second.
    with open(args.netlist) as handle:
        text = handle.read()
    spans = {name: scan_input(text, name) for name in (first, second, after)}
    nets = {name: text[slice(*spans[name])] for name in spans}
    rewired = {second: nets[first], first: nets[after], after: nets[second]}
    for name in sorted(spans, key=lambda n: spans[n][0], reverse=True):
        begin, end = spans[name]
        text = text[:begin] + rewired[name] + text[end:]
    with open(args.swapped, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: positions {position} and {position + 1} swapped ({first}, {second})")


if __name__ == "__main__":
    main()
