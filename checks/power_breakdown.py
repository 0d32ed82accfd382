#!/usr/bin/env python3
"""Power of a sign-off run by group, kind and unit, with the leakage of a second run at another corner."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL)$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Half of the last digit that the tables print, in mW
TOLERANCE_MW = 0.0005

GROUPS = [
    "SRAM macros",
    "flip-flops",
    "clock gates",
    "clock tree buffers",
    "port and repair buffers",
    "hold and delay cells",
    "other logic",
    "tie cells",
    "taps, fill and decap",
    "spare cells",
]

# Names that the layout gives its own cells
LAYOUT_NAMES = [
    ("spare", re.compile(r"^spare_\d+_\w+$")),
    ("tree", re.compile(r"^(clkbuf_\w+|sram_clock_buffer\d*|sram_clock_tap\d*)$")),
    ("repair", re.compile(r"^(input\d+|output\d+|rebuffer\d+|load_slew\d+|max_cap\d+|scan_out_buffer_\d+|scan_en_input\d*)$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("physical", re.compile(r"^(FILLER_\d+_\d+|TAP_TAPCELL_\w+_\d+|PHY_EDGE_\w+_(Left|Right)_\d+)$")),
]

# Units of the RTL by the hierarchy in a synthesized name
UNIT_NAMES = [
    (re.compile(r"^g_lane\[(\d+)\]\.u_lane\."), "lane {}"),
    (re.compile(r"^u_queue\."), "track queue"),
    (re.compile(r"^u_config\."), "settings unit"),
    (re.compile(r"^u_writer\."), "bank writer"),
    (re.compile(r"^u_fetch\."), "fetch"),
    (re.compile(r"^u_link_out\."), "link output"),
    (re.compile(r"^u_select\."), "select"),
    (re.compile(r"^u_ports\."), "ports"),
    (re.compile(r"^g_bank\[\d+\]\.u_bank\."), "banks"),
    (re.compile(r"^_\d+_$"), "top level"),
]
FIXED_UNITS = ["track queue", "settings unit", "bank writer", "fetch", "link output", "select", "ports",
               "banks", "top level"]
NO_UNIT = "layout's own cells, no unit"


class BreakdownError(Exception):
    pass


def read_config(path, root, seen=None):
    """The configuration with its includes: macro names, the power added to each macro, the layout files."""
    seen = seen if seen is not None else set()
    path = Path(path)
    if path.resolve() in seen:
        raise BreakdownError(f"{path} includes itself")
    seen.add(path.resolve())
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    macros = {entry["name"] for entry in data.get("macro", [])}
    added = dict(data.get("power", {}).get("macro_mw", {}))
    layout = {data["files"][key] for key in ("def", "odb") if key in data.get("files", {})}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_macros, more_added, more_layout = read_config(root / include, root, seen)
        macros |= more_macros
        layout |= more_layout
        for name, value in more_added.items():
            if name in added and added[name] != value:
                raise BreakdownError(f"power.macro_mw.{name} is given twice, as {added[name]} and {value}")
            added[name] = value
    return macros | set(added), added, layout


def master_kind(cell, macros):
    if cell in macros:
        return "macro"
    match = KIT_CELL.match(cell)
    if not match:
        raise BreakdownError(f"cell {cell} is neither a kit cell nor a macro of the configuration")
    base = match.group("base")
    if re.match(r"^(TAPCELL|FILLER|DECAP)", base):
        return "physical"
    if re.match(r"^(DFF|SDF|ASYNC_DFF)", base):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith("HB"):
        return "delay"
    if re.match(r"^(BUF|INV|CKINV)", base):
        return "buffer"
    if re.match(r"^(DHL|DLL)", base):
        return "latch"
    return "logic"


def name_kind(name):
    for kind, pattern in LAYOUT_NAMES:
        if pattern.match(name):
            return kind, None
    for pattern, label in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return "synthesized", label.format(*match.groups())
    return None, None


def classify(name, cell, macros):
    """Group and unit of one instance, or an error for a name and master that no rule covers."""
    kind, unit = name_kind(name)
    try:
        master = master_kind(cell, macros)
    except BreakdownError as error:
        raise BreakdownError(f"instance {name}: {error}") from None
    group = None
    if kind == "synthesized":
        group = {
            "macro": "SRAM macros",
            "flop": "flip-flops",
            "gate": "clock gates",
            "tie": "tie cells",
            "delay": "hold and delay cells",
            "buffer": "other logic",
            "logic": "other logic",
        }.get(master)
    elif kind == "spare" and master not in ("macro", "physical"):
        group = "spare cells"
    elif kind == "remap" and master in ("logic", "buffer"):
        group = "other logic"
    elif kind == "physical" and master == "physical":
        group = "taps, fill and decap"
    elif kind in ("tree", "repair", "hold") and master in ("buffer", "delay"):
        group = {"tree": "clock tree buffers", "repair": "port and repair buffers",
                 "hold": "hold and delay cells"}[kind]
    if group is None:
        raise BreakdownError(f"no group for instance {name} of cell {cell}")
    return group, unit if unit is not None else NO_UNIT, master


def corner_of(report, folder):
    power = report.get("checks", {}).get("power")
    if power is None:
        raise BreakdownError(f"{folder}/report.json has no power check")
    if power.get("status") != "pass":
        raise BreakdownError(f"the power check of {folder} has status {power.get('status')}")
    for item in power.get("items", []):
        match = re.search(r"corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1)
    raise BreakdownError(f"{folder}/report.json names no corner in the power check's total")


def read_run(folder, macros, added):
    folder = Path(folder)
    with open(folder / "report.json") as handle:
        report = json.load(handle)
    corner = corner_of(report, folder)
    figures = {name: entry["value"] for name, entry in report["checks"]["power"]["figures"].items()}
    inputs = report.get("inputs", {})

    instances = {}
    table = folder / "power" / "instances.tsv"
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError(f"{table} has the columns {header}, not {COLUMNS}")
        unplaced = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{table} line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{table} line {number} has a figure that is not a number") from None
            if name in instances:
                raise BreakdownError(f"{table} line {number} repeats instance {name}")
            try:
                group, unit, master = classify(name, cell, macros)
            except BreakdownError as error:
                unplaced.append(str(error))
                continue
            instances[name] = (cell, group, unit, [value * 1e3 for value in watts], master)
    if unplaced:
        shown = "\n  ".join(unplaced[:10])
        raise BreakdownError(f"{len(unplaced)} instances of {table} have no group:\n  {shown}")
    if not instances:
        raise BreakdownError(f"{table} has no instances")

    macro_count = {}
    for cell, group, _, _, _ in instances.values():
        if group == "SRAM macros":
            macro_count[cell] = macro_count.get(cell, 0) + 1
    fixed = sum(added.get(cell, 0.0) * count for cell, count in macro_count.items())
    return {"folder": folder, "corner": corner, "figures": figures, "instances": instances, "fixed": fixed,
            "inputs": inputs}


def sums(run, key):
    """Instances, internal, switching, leakage and total power, and the macros' total, for each label."""
    totals = {}
    for cell, group, unit, milliwatts, master in run["instances"].values():
        label = group if key == "group" else unit
        entry = totals.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += milliwatts[index]
        if master == "macro":
            entry[5] += milliwatts[3]
    return totals


def reconcile(run):
    """The breakdown against the run's own figures; returns the rows and the figures that disagree."""
    internal = switching = leakage = total = macro = clock = sequential = combinational = 0.0
    for cell, group, _, milliwatts, master in run["instances"].values():
        internal += milliwatts[0]
        switching += milliwatts[1]
        leakage += milliwatts[2]
        total += milliwatts[3]
        if master == "macro":
            macro += milliwatts[3]
        elif group in ("clock tree buffers", "clock gates"):
            clock += milliwatts[3]
        elif master == "flop":
            sequential += milliwatts[3]
        else:
            combinational += milliwatts[3]
    ours = {
        "internal_power_mw": internal,
        "switching_power_mw": switching,
        "leakage_power_mw": leakage,
        "clock_power_mw": clock,
        "sequential_power_mw": sequential,
        "combinational_power_mw": combinational,
        "macro_power_mw": macro + run["fixed"],
        "power_mw": total + run["fixed"],
    }
    rows = []
    wrong = []
    for figure, value in ours.items():
        if figure not in run["figures"]:
            raise BreakdownError(f"{run['folder']}/report.json has no figure {figure}")
        reported = run["figures"][figure]
        rows.append([figure, f"{reported:.4f}", f"{value:.4f}", f"{value - reported:+.6f}"])
        if abs(value - reported) > TOLERANCE_MW:
            wrong.append(f"{figure}: the instances give {value:.6f} mW, the report {reported:.6f} mW")
    return rows, wrong


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def breakdown_rows(labels, main, slow, fixed_label, fixed, macro_column):
    empty = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    rows = []
    total = list(empty)
    slow_total = 0.0
    for label in labels:
        entry = main.get(label, empty)
        row = [label, f"{entry[0]:,}", f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3] * 1e3:.1f}"]
        if slow is not None:
            slow_leakage = slow.get(label, empty)[3]
            slow_total += slow_leakage
            row.append(f"{slow_leakage * 1e3:.1f}")
        row.append(f"{entry[4]:.3f}")
        if macro_column:
            row.append(f"{entry[5]:.3f}")
        rows.append(row)
        for index in range(6):
            total[index] += entry[index]
    row = [fixed_label, "", "", "", ""] + ([""] if slow is not None else []) + [f"{fixed:.3f}"]
    if macro_column:
        row.append(f"{fixed:.3f}")
    rows.append(row)
    row = ["total", f"{total[0]:,}", f"{total[1]:.3f}", f"{total[2]:.3f}", f"{total[3] * 1e3:.1f}"]
    if slow is not None:
        row.append(f"{slow_total * 1e3:.1f}")
    row.append(f"{total[4] + fixed:.3f}")
    if macro_column:
        row.append(f"{total[5] + fixed:.3f}")
    rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run that holds report.json and power/instances.tsv")
    parser.add_argument("--slow", help="folder of a run of the power check at another corner, for leakage")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run")
    parser.add_argument("--root", default=".", help="the project's root, for the configuration's includes")
    arguments = parser.parse_args()

    try:
        macros, added, layout = read_config(arguments.config, Path(arguments.root))
        main_run = read_run(arguments.run, macros, added)
        slow_run = read_run(arguments.slow, macros, added) if arguments.slow else None

        if slow_run is not None:
            if slow_run["corner"] == main_run["corner"]:
                raise BreakdownError(f"both runs are at corner {main_run['corner']}")
            if not layout:
                raise BreakdownError(f"{arguments.config} names no layout under [files]")
            for path in sorted(layout):
                digests = [run["inputs"].get(path) for run in (main_run, slow_run)]
                if None in digests or digests[0] != digests[1]:
                    raise BreakdownError(f"the two runs did not read the same {path}")
            main_cells = {name: entry[0] for name, entry in main_run["instances"].items()}
            slow_cells = {name: entry[0] for name, entry in slow_run["instances"].items()}
            if main_cells != slow_cells:
                differ = len(set(main_cells.items()) ^ set(slow_cells.items()))
                raise BreakdownError(f"the two runs differ in {differ} instances or cells")

        wrong = []
        reconciled = {}
        for run in [main_run] + ([slow_run] if slow_run else []):
            rows, run_wrong = reconcile(run)
            reconciled[run["corner"]] = rows
            wrong += [f"{run['folder']}: {line}" for line in run_wrong]
    except (BreakdownError, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"POWER BREAKDOWN ERROR: {error}", file=sys.stderr)
        return 1

    corner = main_run["corner"]
    slow_corner = slow_run["corner"] if slow_run else None
    header = ["group", "instances", "internal mW", "switching mW", f"leakage {corner} uW"]
    if slow_run:
        header.append(f"leakage {slow_corner} uW")
    header.append("total mW")
    added_label = "SRAM powers added by the configuration"

    print(f"Power by group, from {main_run['folder']} at corner {corner}"
          + (f", leakage also from {slow_run['folder']} at {slow_corner}" if slow_run else ""))
    print()
    groups = sums(main_run, "group")
    slow_groups = sums(slow_run, "group") if slow_run else None
    print(rst_table(header, breakdown_rows(GROUPS, groups, slow_groups, added_label, main_run["fixed"], False)))
    print()

    units = sums(main_run, "unit")
    lanes = sorted((label for label in units if label.startswith("lane ")), key=lambda label: int(label[5:]))
    header = ["unit"] + header[1:] + ["of it SRAM mW"]
    print(f"Power by unit, at corner {corner}" + (f", leakage also at {slow_corner}" if slow_run else ""))
    print()
    slow_units = sums(slow_run, "unit") if slow_run else None
    labels = lanes + FIXED_UNITS + [NO_UNIT]
    print(rst_table(header, breakdown_rows(labels, units, slow_units, added_label, main_run["fixed"], True)))
    print()

    everything = len(main_run["instances"])
    without_unit = units.get(NO_UNIT, [0])[0]
    physical = groups.get("taps, fill and decap", [0])[0]
    print(f"{without_unit:,} of {everything:,} instances ({100.0 * without_unit / everything:.1f}%) carry no unit "
          f"name. Without taps, fill and decap, {without_unit - physical:,} of {everything - physical:,} "
          f"({100.0 * (without_unit - physical) / (everything - physical):.1f}%).")
    print()

    for run_corner, rows in reconciled.items():
        print(f"Sums of the instances against the report, corner {run_corner}")
        print()
        print(rst_table(["figure", "report mW", "instances mW", "difference mW"], rows))
        print()

    if wrong:
        for line in wrong:
            print(f"POWER BREAKDOWN ERROR: {line}", file=sys.stderr)
        return 1
    print(f"POWER BREAKDOWN PASS: every instance in one group and one unit, totals within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
