"""Chain tables for the scan shift bench, from a scan definition."""

import argparse
import sys


def read_chains(path):
    chains = []
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = {"number": int(words[1]), "elements": []}
            elif words[0] in ("scan_in", "scan_out"):
                chain[words[0]] = words[1]
            elif words[0] == "length":
                chain["length"] = int(words[1])
            elif words[0] == "scan_out_inverted":
                chain["out_inverted"] = int(words[1])
            elif words[0] == "end":
                chains.append(chain)
                chain = None
            else:
                position, name, inverted = words
                if int(position) != len(chain["elements"]):
                    sys.exit(f"{path}: chain {chain['number']} skips to position {position}")
                chain["elements"].append((name, int(inverted)))
    for number, chain in enumerate(chains):
        if chain["number"] != number or chain["length"] != len(chain["elements"]):
            sys.exit(f"{path}: chain {chain['number']} is out of order or its length is wrong")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            sys.exit(f"{path}: chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
    return chains


def write_tables(chains, source, path):
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"// Chain tables from {source}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
    ]
    out_inverted = "".join(str(c["out_inverted"]) for c in reversed(chains))
    lines.append(f"localparam bit [CHAINS-1:0] OUT_INVERTED = {len(chains)}'b{out_inverted};")

    # Bit k of a chain's word is set where element k holds the complement of the bit from scan_in.
    words = []
    for chain in chains:
        value = sum(inverted << k for k, (_, inverted) in enumerate(chain["elements"]))
        words.append(f"{longest}'h{value:x}")
    lines.append("localparam bit [LONGEST-1:0] HOLDS_COMPLEMENT [CHAINS] = '{")
    lines.append(",\n".join(f"  {word}" for word in words))
    lines.append("};")

    lines.append("wire [CHAINS-1:0][LONGEST-1:0] element_qn;")
    for number, chain in enumerate(chains):
        for k, (name, _) in enumerate(chain["elements"]):
            lines.append(f"assign element_qn[{number}][{k}] = dut.\\{name} .QN;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scan_def")
    parser.add_argument("tables")
    args = parser.parse_args()
    chains = read_chains(args.scan_def)
    if not chains:
        sys.exit(f"{args.scan_def}: no chains")
    write_tables(chains, args.scan_def, args.tables)
    print(f"{len(chains)} chains, {sum(c['length'] for c in chains)} elements")


if __name__ == "__main__":
    main()
