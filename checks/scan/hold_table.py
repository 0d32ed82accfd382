#!/usr/bin/env python3
"""Hold and delay cells of a routed netlist, set against the scan chains and the flip-flops' clock nets."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

DELAY_MASTER = re.compile(r"^HB\d+xp67")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
SCAN_MASTER = re.compile(r"^SDFH")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
NAME_STEM = re.compile(r"^(.*?)\d*$")
SUPPLY_USES = {"POWER", "GROUND"}
KEYWORDS = {"assign", "reg", "tri", "wand", "wor", "supply0", "supply1", "parameter", "localparam", "defparam",
            "module", "always", "initial", "generate", "function", "task", "integer", "specify"}

DEFINITIONS = [
    "hold and delay cells: instances named hold*, which hold repair adds, of any master",
    "chain: hold and delay cells joined wherever one drives the input of another; its ends are all other pins "
    "and output ports on the cells' output nets",
    "SI row: chains whose ends are all SI pins of scan flops",
    "D row: chains whose ends are all D pins of flops (DFF* or SDF* masters)",
    "other ends: every other chain, listed by the kinds of its ends (SRAM: a CLASS BLOCK macro)",
    "scan flops: instances of SDFH* masters",
    "scan chain i: from port scan_in[i] through single-input single-output cells to one SI pin, then on from "
    "that flop's QN or Q net, until port scan_out[i]",
    "hop: the path from a scan flop's QN or Q (or from scan_in[i]) to the next SI pin (or scan_out[i]), one per "
    "step of the chain",
    "through a hold or delay cell: at least one hold or delay cell lies on the hop",
    "clock net: the net on a flop's CLK pin",
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Failure(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.directions = {}
        self.uses = {}

    def finish(self):
        signals = [pin for pin in self.directions if self.uses.get(pin) not in SUPPLY_USES]
        self.inputs = [pin for pin in signals if self.directions[pin] == "INPUT"]
        self.outputs = [pin for pin in signals if self.directions[pin] == "OUTPUT"]
        self.single = len(self.inputs) == 1 and len(self.outputs) == 1
        self.bus_widths = Counter(pin.split("[")[0] for pin in self.directions if pin.endswith("]"))


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


# Cell library
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        in_properties = False
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif master is None:
                if key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
            elif key == "CLASS" and pin is None and len(words) > 1:
                master.kind = words[1]
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                master.directions[pin] = "INPUT"
            elif key == "DIRECTION" and pin is not None and len(words) > 1:
                master.directions[pin] = words[1]
            elif key == "USE" and pin is not None and len(words) > 1:
                master.uses[pin] = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master.finish()
                    masters[master.name] = master
                    master = None
        if master is not None:
            raise Failure(f"LEF {path} ends inside macro {master.name}")
    if not masters:
        raise Failure("the LEF files define no macros")
    return masters


# Netlist reading
class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = self.scan()
        self.ahead = next(self.tokens)
        self.position = 0

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space" or kind == "comment":
                continue
            value = match.group()
            if kind == "symbol":
                kind = value
            elif kind == "other":
                self.error(f"unexpected character {value!r}", match.start())
            yield kind, value, match.start()
        while True:
            yield "end", "end of file", len(self.text)

    def error(self, message, position=None):
        if position is None:
            position = self.ahead[2]
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"netlist line {line}: {message}")

    def peek(self):
        return self.ahead[0]

    def take(self, kind=None):
        token = self.ahead
        if kind is not None and token[0] != kind:
            self.error(f"expected {kind!r}, found {token[1]!r}")
        self.position = token[2]
        self.ahead = next(self.tokens)
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name" or value in KEYWORDS or value == "endmodule":
            self.error(f"expected a name, found {value!r}", self.position)
        return value

    def integer(self):
        kind, value, _ = self.take("number")
        if not value.isdigit():
            self.error(f"expected an index, found {value!r}", self.position)
        return int(value)


def span(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


class Design:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def parse_netlist(text, masters):
    reader = Reader(text)
    design = None
    while reader.peek() != "end":
        kind, word, position = reader.take()
        if kind != "name" or word != "module":
            reader.error(f"expected a module, found {word!r}", position)
        if design is not None:
            reader.error("a second module, but the netlist should be flat", position)
        design = parse_module(reader, masters)
    if design is None:
        raise Failure("the netlist holds no module")
    return design


def parse_module(reader, masters):
    design = Design(reader.identifier())
    reader.take("(")
    if reader.peek() != ")":
        reader.identifier()
        while reader.peek() == ",":
            reader.take(",")
            reader.identifier()
    reader.take(")")
    reader.take(";")

    while True:
        kind, word, position = reader.take()
        if kind == "end":
            reader.error("the file ends inside the module body", position)
        if kind == "name" and word == "endmodule":
            break
        if kind == "name" and word in ("input", "output", "inout", "wire"):
            parse_declaration(reader, design, word)
        elif kind == "escaped" or (kind == "name" and word not in KEYWORDS):
            parse_instance(reader, design, masters, word)
        else:
            reader.error(f"cannot parse a statement that begins with {word!r}", position)
    return design


def parse_declaration(reader, design, word):
    bounds = None
    if reader.peek() == "[":
        reader.take("[")
        first = reader.integer()
        reader.take(":")
        last = reader.integer()
        reader.take("]")
        bounds = (first, last)
    names = [reader.identifier()]
    while reader.peek() == ",":
        reader.take(",")
        names.append(reader.identifier())
    reader.take(";")

    for name in names:
        if bounds is not None:
            design.ranges[name] = bounds
        if word == "wire":
            continue
        bits = [f"{name}[{index}]" for index in span(*bounds)] if bounds else [name]
        for bit in bits:
            design.ports[bit] = word


def parse_expression(reader, design):
    kind = reader.peek()
    if kind == "{":
        reader.take("{")
        bits = parse_expression(reader, design)
        while reader.peek() == ",":
            reader.take(",")
            bits += parse_expression(reader, design)
        reader.take("}")
        return bits
    if kind == "number":
        value = reader.take()[1]
        size = value.split("'")[0] if "'" in value else ""
        if not size:
            reader.error(f"constant {value!r} has no width", reader.position)
        return [None] * int(size)
    name = reader.identifier()
    if reader.peek() == "[":
        reader.take("[")
        first = reader.integer()
        last = first
        if reader.peek() == ":":
            reader.take(":")
            last = reader.integer()
        reader.take("]")
        return [f"{name}[{index}]" for index in span(first, last)]
    if name in design.ranges:
        return [f"{name}[{index}]" for index in span(*design.ranges[name])]
    return [name]


def parse_instance(reader, design, masters, master_name):
    if master_name.startswith("\\"):
        master_name = master_name[1:]
    name = reader.identifier()
    master = masters.get(master_name)
    if master is None:
        reader.error(f"instance {name} is of master {master_name}, which no LEF defines", reader.position)
    if name in design.instances:
        reader.error(f"instance {name} appears twice", reader.position)
    instance = Instance(name, master)
    design.instances[name] = instance

    reader.take("(")
    while reader.peek() == ".":
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        bits = parse_expression(reader, design) if reader.peek() != ")" else []
        reader.take(")")
        bind_pin(reader, instance, pin, bits)
        if reader.peek() != ",":
            break
        reader.take(",")
    reader.take(")")
    reader.take(";")


def bind_pin(reader, instance, pin, bits):
    master = instance.master
    if not bits:
        return
    if len(bits) == 1 and pin in master.directions:
        pin_names = [pin]
    else:
        width = master.bus_widths.get(pin, 0)
        if width != len(bits):
            reader.error(f"pin {pin} of {instance.name} gets {len(bits)} bits, but {master.name} has {width}",
                         reader.position)
        pin_names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
    for pin_name, net in zip(pin_names, bits):
        if pin_name not in master.directions:
            reader.error(f"{master.name} has no pin {pin_name} in the LEF (instance {instance.name})",
                         reader.position)
        if net is not None:
            instance.pins[pin_name] = net


def connect(design):
    for bit, direction in design.ports.items():
        if direction == "input":
            design.drivers[bit] = (None, bit)
        elif direction == "output":
            design.loads[bit].append((None, bit))
        else:
            raise Failure(f"port {bit} is bidirectional")

    for instance in design.instances.values():
        master = instance.master
        for pin, net in instance.pins.items():
            if master.uses.get(pin) in SUPPLY_USES:
                continue
            direction = master.directions[pin]
            if direction == "OUTPUT":
                if net in design.drivers:
                    other = design.drivers[net]
                    raise Failure(f"net {net} has two drivers, {instance.name}/{pin} and "
                                  f"{other[0].name + '/' + other[1] if other[0] else 'port ' + other[1]}")
                design.drivers[net] = (instance, pin)
            elif direction == "INPUT":
                design.loads[net].append((instance, pin))
            else:
                raise Failure(f"pin {pin} of {instance.name} is {direction}")


def output_nets(instance, pins):
    return [instance.pins[pin] for pin in pins if pin in instance.pins]


# Hold and delay chains
def is_delay(instance):
    return instance.name.startswith("hold")


def end_kind(instance, pin):
    if instance is None:
        return "output port"
    name = instance.master.name
    if FLOP_MASTER.match(name):
        if pin == "SI" and SCAN_MASTER.match(name):
            return "SI"
        if pin == "D":
            return "D"
    if instance.master.kind == "BLOCK":
        return "SRAM"
    return "other cell"


def delay_chains(design):
    cells = [instance for instance in design.instances.values() if is_delay(instance)]
    for cell in cells:
        if not cell.master.single:
            raise Failure(f"hold or delay cell {cell.name} ({cell.master.name}) has more than one input or output")

    parent = {cell.name: cell.name for cell in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    ends = defaultdict(set)
    for cell in cells:
        for net in output_nets(cell, cell.master.outputs):
            for load, pin in design.loads.get(net, ()):
                if load is not None and load.name in parent:
                    parent[root(load.name)] = root(cell.name)
                else:
                    ends[cell.name].add(end_kind(load, pin))

    members = defaultdict(list)
    kinds = defaultdict(set)
    for cell in cells:
        group = root(cell.name)
        members[group].append(cell)
        kinds[group] |= ends[cell.name]
    return cells, [(members[group], kinds[group]) for group in members]


# Scan chains
def reach(design, nets):
    ends = []
    seen = set(nets)
    queue = deque((net, ()) for net in nets)
    while queue:
        net, path = queue.popleft()
        for load, pin in design.loads.get(net, ()):
            if load is None:
                if pin.startswith("scan_out["):
                    ends.append((pin, path))
                continue
            if pin == "SI":
                ends.append((load, path))
                continue
            if load.master.single:
                following = load.pins.get(load.master.outputs[0])
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, path + (load,)))
    return ends


def end_name(end):
    return end if isinstance(end, str) else end.name


def trace_chains(design, flops):
    if "scan_in" not in design.ranges or "scan_out" not in design.ranges:
        raise Failure("the netlist has no scan_in or scan_out bus")
    count = abs(design.ranges["scan_in"][0] - design.ranges["scan_in"][1]) + 1
    if abs(design.ranges["scan_out"][0] - design.ranges["scan_out"][1]) + 1 != count:
        raise Failure("scan_in and scan_out differ in width")

    owner = {}
    lengths = []
    hops = []
    failures = []
    for chain in range(count):
        source = None
        nets = [f"scan_in[{chain}]"]
        length = 0
        while True:
            label = source.name if source else f"scan_in[{chain}]"
            ends = reach(design, nets)
            if not ends:
                failures.append(f"chain {chain} breaks after {label}: net {', '.join(nets)} reaches no SI pin "
                                f"and not scan_out[{chain}]")
                break
            if len(ends) > 1:
                names = ", ".join(end_name(end) for end, _ in ends[:4])
                failures.append(f"chain {chain} branches after {label} to {len(ends)} ends: {names}")
                break
            target, path = ends[0]
            hops.append((source, target, path))
            if isinstance(target, str):
                if target != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {target} after {label}")
                break
            if not SCAN_MASTER.match(target.master.name):
                failures.append(f"chain {chain} reaches the SI pin of {target.name} ({target.master.name}), "
                                f"which is no scan flop")
                break
            if target.name in owner:
                failures.append(f"chain {chain} meets flop {target.name} a second time "
                                f"(first on chain {owner[target.name]})")
                break
            owner[target.name] = chain
            length += 1
            source = target
            nets = output_nets(target, ("QN", "Q"))
            if not nets:
                failures.append(f"chain {chain} breaks at {target.name}: neither QN nor Q is connected")
                break
        lengths.append(length)

    stray = [flop.name for flop in flops if flop.name not in owner]
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain, among them {', '.join(stray[:3])}")
    return lengths, hops, failures


# Table
def number(value):
    return f"{value:,}"


def through(hops):
    return sum(1 for _, _, path in hops if any(is_delay(cell) for cell in path))


def build_rows(design):
    rows = []
    cells, chains = delay_chains(design)
    total = len(cells)
    by_master = Counter(KIT_SUFFIX.sub("", cell.master.name) for cell in cells)
    others = Counter(NAME_STEM.match(instance.name).group(1) for instance in design.instances.values()
                     if DELAY_MASTER.match(instance.master.name) and not is_delay(instance))
    rows.append(("Hold and delay cells", number(total)))
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        rows.append((f"  {master}", number(count)))
    rows.append(("Delay cells of other repairs", number(sum(others.values())) + (
        " (" + ", ".join(f"{stem}* {number(count)}" for stem, count in others.most_common()) + ")"
        if others else "")))

    # Chain ends
    si_cells = sum(len(group) for group, kinds in chains if kinds == {"SI"})
    si_chains = sum(1 for _, kinds in chains if kinds == {"SI"})
    d_cells = sum(len(group) for group, kinds in chains if kinds == {"D"})
    d_chains = sum(1 for _, kinds in chains if kinds == {"D"})
    rest = Counter()
    rest_chains = Counter()
    for group, kinds in chains:
        if kinds not in ({"SI"}, {"D"}):
            key = " + ".join(sorted(kinds)) or "no load"
            rest[key] += len(group)
            rest_chains[key] += 1
    rest_cells = sum(rest.values())
    if si_cells + d_cells + rest_cells != total:
        raise Failure(f"chain rows add up to {si_cells + d_cells + rest_cells}, not {total}")
    rows.append(("In chains ending only at SI pins", f"{number(si_cells)} in {number(si_chains)} chains"))
    rows.append(("In chains ending only at D pins", f"{number(d_cells)} in {number(d_chains)} chains"))
    rows.append(("In chains with other ends", f"{number(rest_cells)} in {number(sum(rest_chains.values()))} chains"))
    for key, count in rest.most_common():
        rows.append((f"  ends: {key}", f"{number(count)} in {number(rest_chains[key])} chains"))

    # Scan flops and chains
    flops = [instance for instance in design.instances.values() if SCAN_MASTER.match(instance.master.name)]
    if not flops:
        raise Failure("no scan flops (SDFH*) in the netlist")
    lengths, hops, failures = trace_chains(design, flops)
    if failures:
        raise Failure("\n".join(failures))
    rows.append(("Scan flops", number(len(flops))))
    rows.append(("Scan chains", number(len(lengths))))
    for chain, length in enumerate(lengths):
        rows.append((f"  chain {chain}", number(length)))

    # Clock nets
    clocks = {}
    for flop in flops:
        if "CLK" not in flop.pins:
            raise Failure(f"scan flop {flop.name} has no clock net")
        clocks[flop.name] = flop.pins["CLK"]
    all_clocks = [instance.pins.get("CLK") for instance in design.instances.values()
                  if FLOP_MASTER.match(instance.master.name)]
    for label, nets in (("Clock nets of the flops, spares included", all_clocks),
                        ("Clock nets of the scan flops", list(clocks.values()))):
        per_net = sorted(Counter(nets).values())
        rows.append((label, f"{number(len(per_net))}, median {statistics.median(per_net):g} flops, "
                            f"largest {number(per_net[-1])}"))

    # Hops
    port_hops = [hop for hop in hops if hop[0] is None or isinstance(hop[1], str)]
    flop_hops = [hop for hop in hops if hop[0] is not None and not isinstance(hop[1], str)]
    same = [hop for hop in flop_hops if clocks[hop[0].name] == clocks[hop[1].name]]
    different = [hop for hop in flop_hops if clocks[hop[0].name] != clocks[hop[1].name]]
    for label, group in (("Hops within one clock net", same), ("Hops between clock nets", different),
                         ("Hops from or to a scan port", port_hops)):
        rows.append((label, f"{number(len(group))}, {number(through(group))} through a hold or delay cell"))
    return rows


def render(rows, netlist):
    width = max(len(label) for label, _ in rows)
    value_width = max(len(value) for _, value in rows)
    rule = "=" * width + "  " + "=" * value_width
    lines = [f"Hold and delay cells against the scan chains, {netlist}", ""]
    lines += [f"- {definition}" for definition in DEFINITIONS]
    lines += ["", rule, f"{'Figure':<{width}}  Value", rule]
    lines += [f"{label:<{width}}  {value}" for label, value in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        try:
            text = Path(arguments.netlist).read_text()
        except OSError as error:
            raise Failure(f"cannot read netlist {arguments.netlist}: {error.strerror}")
        design = parse_netlist(text, masters)
        connect(design)
        report = render(build_rows(design), arguments.netlist)
        status = 0
    except Failure as failure:
        report = "".join(f"FAIL {line}\n" for line in str(failure).splitlines())
        status = 1

    sys.stdout.write(report)
    if arguments.out:
        Path(arguments.out).write_text(report)
    return status


if __name__ == "__main__":
    sys.exit(main())
