"""Largest interpolation gap of a timing model's tables at the slews and load that the top gives its pins."""

import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def read_model(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indices))
    arcs = []
    groups = 0
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", body)
        capacitance = float(capacitance.group(1)) if capacitance else 0.0
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            groups += 1
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            related = related.group(1) if related else pin
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                if template == "scalar":
                    continue
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                arcs.append((pin, capacitance, related, kind, table, templates[template], rows))
    expected = len(re.findall(r"\btiming\s*\(\s*\)", text))
    if groups != expected:
        sys.exit(f"{path}: {groups} timing groups read of {expected}")
    return arcs


def read_slews(path):
    slews = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "slew":
            values = [float(value) for value in fields[2:]]
            slews[fields[1]] = (min(values), max(values))
    return slews


def line_at(x0, y0, x1, y1, x):
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Between two samples, a table that bends one way lies between the chord and the neighbouring intervals'
# lines extended, so the smaller of those two gaps bounds what interpolation can miss.
def axis_gap(index, values, low, high):
    if low < index[0] or high > index[-1]:
        return None
    worst = 0.0
    for k in range(len(index) - 1):
        start, end = max(low, index[k]), min(high, index[k + 1])
        if start > end:
            continue
        for x in (start, end):
            chord = line_at(index[k], values[k], index[k + 1], values[k + 1], x)
            gaps = []
            if k >= 1:
                gaps.append(abs(chord - line_at(index[k - 1], values[k - 1], index[k], values[k], x)))
            if k + 2 < len(index):
                gaps.append(abs(chord - line_at(index[k + 1], values[k + 1], index[k + 2], values[k + 2], x)))
            if gaps:
                worst = max(worst, min(gaps))
    return worst


def bracket(index, low, high):
    lines = [k for k in range(len(index)) if low <= index[k] <= high]
    below = [k for k in range(len(index)) if index[k] <= low]
    above = [k for k in range(len(index)) if index[k] >= high]
    if below:
        lines.append(below[-1])
    if above:
        lines.append(above[0])
    return sorted(set(lines))


def main():
    model, report, sdc, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    slews = read_slews(report)
    if "core_clk" not in slews:
        sys.exit(f"{report} has no slew at core_clk")
    load = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", open(sdc).read(), re.M)
    if not load:
        sys.exit(f"{sdc} sets no load on all outputs")
    load = float(load.group(1))
    worst = {}
    for pin, capacitance, related, kind, table, axes, rows in read_model(model):
        ranges = []
        for variable, index in axes:
            if variable in ("related_pin_transition", "input_net_transition"):
                ranges.append(slews[related])
            elif variable == "constrained_pin_transition":
                if pin not in slews:
                    sys.exit(f"{report} has no slew at {pin}")
                ranges.append(slews[pin])
            elif variable == "total_output_net_capacitance":
                ranges.append((load + capacitance, load + capacitance))
            else:
                sys.exit(f"{model}: unknown table variable {variable} at {pin}")
        # Each axis is taken on the two sample lines of the other that bracket the operating point, and a
        # table of two axes can miss the sum of both. An output's tables are read at the top's load plus
        # the wire that the model lumps at the pin.
        if len(axes) == 1:
            gaps = [(axes[0][0], axis_gap(axes[0][1], rows[0], *ranges[0]))]
        else:
            (first, first_index), (second, second_index) = axes
            along_first = [axis_gap(first_index, [row[j] for row in rows], *ranges[0])
                           for j in bracket(second_index, *ranges[1])]
            along_second = [axis_gap(second_index, rows[i], *ranges[1]) for i in bracket(first_index, *ranges[0])]
            gaps = [(first, None if None in along_first else max(along_first)),
                    (second, None if None in along_second else max(along_second))]
            if None not in (gaps[0][1], gaps[1][1]):
                gaps.append(("both axes", gaps[0][1] + gaps[1][1]))
        for variable, gap in gaps:
            if gap is None:
                sys.exit(f"{model}: {pin} {kind} {table} is read outside its {variable} samples")
            group = re.sub(r"\[\d+\]$", "", pin)
            key = (group, kind, variable)
            if key not in worst or gap > worst[key][0]:
                worst[key] = (gap, pin, table)
    if not worst:
        sys.exit(f"{model} has no timing table")
    for (group, kind, variable), (gap, pin, table) in sorted(worst.items()):
        print(f"{group:10} {kind:19} {variable:28} {gap:6.2f} ps  {pin} {table}")
    largest = max(worst.items(), key=lambda item: item[1][0])
    single = max((item for item in worst.items() if item[0][2] != "both axes"), key=lambda item: item[1][0])
    (_, kind, _), (gap, pin, table) = largest
    verdict = "within" if gap <= limit else "over"
    print(f"Table gap of {model.split('/')[-1]}: {gap:.2f} ps at {pin} {kind} {table}, {single[1][0]:.2f} ps"
          f" along one axis, limit {limit:.2f} ps, {verdict}")
    sys.exit(0 if verdict == "within" else 1)


if __name__ == "__main__":
    main()
