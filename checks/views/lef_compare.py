"""Holds a block's LEF abstract to a reference abstract: the outline and every pin's name, layer and shapes."""

import argparse
import sys

PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


def read_abstract(path):
    outline = {}
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if pin is None:
                if words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in pins:
                        raise ValueError(f"{path}:{number}: pin {pin} is given twice")
                    pins[pin] = {"shapes": []}
                    layer = None
                elif words[0] in ("SIZE", "ORIGIN", "CLASS", "FOREIGN") and "macro" in outline:
                    outline[words[0]] = " ".join(words[1:])
                elif words[0] == "MACRO":
                    if "macro" in outline:
                        raise ValueError(f"{path}:{number}: a second MACRO")
                    outline["macro"] = words[1]
                continue
            if words[0] not in PIN_KEYWORDS and not words[0].startswith("ANTENNA"):
                raise ValueError(f"{path}:{number}: unexpected line in pin {pin}: {line.strip()}")
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: a shape of pin {pin} without a layer")
                corners = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin]["shapes"].append((layer, corners))
    if "SIZE" not in outline:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin} has no END")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("abstract")
    args = parser.parse_args()

    try:
        reference_outline, reference_pins = read_abstract(args.reference)
        outline, pins = read_abstract(args.abstract)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    failures = []
    for key in ("macro", "CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if reference_outline.get(key) != outline.get(key):
            failures.append(f"{key} is {outline.get(key)} against {reference_outline.get(key)}")
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = pins[name], reference_pins[name]
        for key in ("DIRECTION", "USE"):
            if ours.get(key) != theirs.get(key):
                failures.append(f"pin {name} has {key} {ours.get(key)} against {theirs.get(key)}")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            extra = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
            missing = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
            first = extra[0] if extra else missing[0] if missing else ours["shapes"][0]
            failures.append(f"pin {name} has {len(extra)} shapes not in the reference and lacks {len(missing)}, "
                            f"first {first[0]} {first[1]}")

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"Outline {outline['SIZE']}, {len(pins)} pins with {shapes} shapes, against "
          f"{len(reference_pins)} pins in {args.reference}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LEF compare: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
