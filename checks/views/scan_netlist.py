"""Scan chains traced through the hand-off netlist, against its scan definition and the shift bench's tables."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_bench import read_chains  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(CK)?INV")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Input pins on each net, as (cell, instance, pin), and the output pin of each buffer and flop."""
    loads = {}
    outputs = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = found.group(1), plain(found.group(2)), found.group(3)
        for pin, net in CONNECTION.findall(pins):
            net = plain(net)
            if BUFFER.match(cell) and pin == "A" or cell.startswith("SDFH") and pin == "SI":
                loads.setdefault(net, []).append((cell, name, pin))
            elif BUFFER.match(cell) and pin == "Y" or cell.startswith("SDFH") and pin == "QN":
                outputs[name] = net
    return loads, outputs


def trace(number, loads, outputs):
    """Elements of one chain from scan_in to scan_out, each with its inversion, and the inversion at scan_out."""
    net = f"scan_in[{number}]"
    inverted = 0
    elements = []
    seen = set()
    while net != f"scan_out[{number}]":
        reached = []
        pending = [(net, inverted)]
        while pending:
            current, current_inverted = pending.pop()
            if current == f"scan_out[{number}]":
                reached.append(("port", current, current_inverted))
                continue
            for cell, name, pin in loads.get(current, []):
                if pin == "SI":
                    reached.append(("flop", name, current_inverted))
                elif name in outputs:
                    pending.append((outputs[name], current_inverted ^ bool(INVERTER.match(cell))))
        if len(reached) != 1:
            raise ValueError(f"chain {number}: {len(reached)} scan successors after element {len(elements)}")
        kind, name, inverted = reached[0]
        if kind == "port":
            break
        if name in seen:
            raise ValueError(f"chain {number}: {name} is reached twice")
        seen.add(name)
        elements.append((name, int(inverted)))
        net = outputs.get(name)
        if net is None:
            raise ValueError(f"chain {number}: {name} drives nothing from QN")
        inverted = not inverted
    return elements, int(inverted)


def read_tables(path):
    """Lengths and element names of the chains that the shift bench checks."""
    lengths = None
    names = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"localparam int LENGTH \[CHAINS\] = '\{([\d, ]+)\};", line)
            if found:
                lengths = [int(value) for value in found.group(1).split(",")]
            found = re.match(r"assign element_qn\[(\d+)\]\[(\d+)\] = dut\.\\(\S+) \.QN;", line)
            if found:
                names.setdefault(int(found.group(1)), {})[int(found.group(2))] = found.group(3)
    if lengths is None:
        sys.exit(f"{path}: no chain lengths")
    return lengths, [[names.get(chain, {}).get(k) for k in range(length)] for chain, length in enumerate(lengths)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("scan_def")
    parser.add_argument("tables")
    args = parser.parse_args()

    try:
        chains = read_chains(args.scan_def)
        bench_lengths, bench_names = read_tables(args.tables)
        loads, outputs = read_netlist(args.netlist)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    failures = []
    if len(chains) != len(bench_lengths):
        failures.append(f"{len(chains)} chains in the scan definition, {len(bench_lengths)} in the shift bench")

    for chain in chains:
        number = chain["number"]
        try:
            elements, out_inverted = trace(number, loads, outputs)
        except ValueError as error:
            failures.append(str(error))
            continue
        names = [name for name, _ in elements]
        defined = [name for name, _ in chain["elements"]]
        if elements != chain["elements"] or out_inverted != chain["out_inverted"]:
            first = next((k for k, pair in enumerate(zip(elements, chain["elements"])) if pair[0] != pair[1]),
                         min(len(elements), len(defined)))
            failures.append(f"chain {number}: the netlist has {len(elements)} elements, the scan definition "
                            f"{len(defined)}, first difference at position {first}")
        if number < len(bench_names) and names != bench_names[number]:
            failures.append(f"chain {number}: the netlist has {len(elements)} elements, the shift bench "
                            f"{bench_lengths[number]}, or another order")
        print(f"chain {number}: {len(elements)} elements from scan_in[{number}] to scan_out[{number}], "
              f"scan_out {'inverted' if out_inverted else 'upright'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"Scan netlist: FAIL, {len(failures)} differences")
        sys.exit(1)
    print(f"Scan netlist: PASS, {len(chains)} chains equal in the netlist, the scan definition and the shift bench")


if __name__ == "__main__":
    main()
