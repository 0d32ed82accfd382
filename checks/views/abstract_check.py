"""Pins and obstructions of the hand-off LEF against the GDS and the routed database."""

import argparse
import re
import sys

import klayout.db as kdb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_shapes(path):
    """Die, layer spacing, pins, obstructions and macros that the database dump lists."""
    shapes = {"pins": {}, "spacing": {}, "obstructions": [], "macros": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "unit":
                shapes["unit"] = int(words[1])
            elif words[0] == "die":
                shapes["die"] = tuple(int(value) for value in words[1:5])
            elif words[0] == "spacing":
                shapes["spacing"][words[1]] = int(words[2])
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                pin = shapes["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, tuple(int(value) for value in words[5:9])))
            elif words[0] == "obstruction":
                shapes["obstructions"].append((words[1], tuple(int(value) for value in words[2:6])))
            elif words[0] == "macro":
                shapes["macros"].append((words[1].replace("\\", ""), tuple(int(value) for value in words[2:6])))
            else:
                sys.exit(f"FAIL {path}: unknown line {line.strip()}")
    return shapes


def read_lef(path, unit):
    """Size, pins and obstructions of the macro, in database units."""
    lef = {"pins": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                lef["size"] = (round(float(words[1]) * unit), round(float(words[3]) * unit))
            elif words[0] == "PIN":
                pin = lef["pins"].setdefault(words[1], {"shapes": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * unit) for value in words[1:5])
                if in_obs:
                    lef["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif words[0] == "END" and len(words) == 1:
                in_obs = False
    if "size" not in lef:
        sys.exit(f"FAIL {path}: no SIZE")
    return lef


def read_layer_map(path):
    """GDS layer and datatype of each metal, its pins and its labels, from the kit's KLayout technology."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(M\d)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        layers.setdefault(name, {})[purpose or "drawing"] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"FAIL {path}: no metal layers in the layer map")
    return layers


def region(rects):
    return kdb.Region([kdb.Box(*rect) for rect in rects])


def side(rect, die):
    x0, y0, x1, y1 = rect
    sides = [name for name, on_edge in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                        ("south", y0 == die[1]), ("north", y1 == die[3])) if on_edge]
    return "/".join(sides) or "inside"


def where(box, unit):
    return f"({box.left / unit:.3f}, {box.bottom / unit:.3f}) to ({box.right / unit:.3f}, {box.top / unit:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("shapes", help="dump of the routed database")
    parser.add_argument("layer_map", help="the kit's KLayout technology file")
    args = parser.parse_args()

    database = read_shapes(args.shapes)
    unit = database["unit"]
    die = database["die"]
    lef = read_lef(args.lef, unit)
    layer_map = read_layer_map(args.layer_map)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu * unit

    def gds_layer(name, purpose):
        if purpose not in layer_map[name]:
            return None
        return layout.find_layer(*layer_map[name][purpose])

    # Outline
    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        fail(f"LEF size {lef['size']} is not the die {die[2] - die[0]} x {die[3] - die[1]}")

    # Pins of the database against the LEF
    for name in sorted(set(database["pins"]) ^ set(lef["pins"])):
        fail(f"pin {name} is {'only in the database' if name in database['pins'] else 'only in the LEF'}")
    sides = {}
    for name, pin in sorted(database["pins"].items()):
        if name not in lef["pins"]:
            continue
        lef_pin = lef["pins"][name]
        if lef_pin.get("direction") != pin["direction"] or lef_pin.get("use") != pin["use"]:
            fail(f"pin {name} is {lef_pin.get('direction')} {lef_pin.get('use')} in the LEF, "
                 f"{pin['direction']} {pin['use']} in the database")
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
            fail(f"pin {name} has {sorted(lef_pin['shapes'])[:2]} in the LEF, {sorted(pin['shapes'])[:2]} "
                 f"in the database")
        if pin["use"] == "SIGNAL":
            for _, rect in pin["shapes"]:
                sides.setdefault(side(rect, die), []).append(name)

    # Pins of the GDS
    # Each signal pin's label names the pin shape under it. The supply straps carry one label a net, so
    # their shapes are compared as a set.
    to_database = kdb.ICplxTrans(scale)
    labelled = {}
    supply_labels = {}
    gds_pin_shapes = []
    for name in layer_map:
        pin_layer = gds_layer(name, ".PIN")
        if pin_layer is None:
            continue
        boxes = [shape.bbox().transformed(to_database) for shape in top.shapes(pin_layer).each()]
        gds_pin_shapes += [(name, (box.left, box.bottom, box.right, box.top)) for box in boxes]
        label_layer = gds_layer(name, ".LABEL")
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            point = to_database * kdb.Point(shape.text.x, shape.text.y)
            under = [(name, (box.left, box.bottom, box.right, box.top)) for box in boxes if box.contains(point)]
            if not under:
                fail(f"GDS label {shape.text_string} on {name} lies on no pin shape")
            elif shape.text_string in ("VDD", "VSS"):
                supply_labels[shape.text_string] = under[0]
            else:
                labelled.setdefault(shape.text_string, []).extend(under)

    for name, pin in sorted(database["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        if sorted(labelled.get(name, [])) != sorted(pin["shapes"]):
            found = sorted(labelled.get(name, [])) or ["no labelled shape"]
            fail(f"pin {name} is {found[0]} in the GDS, {sorted(pin['shapes'])[0]} in the database")
    supply_shapes = sorted(shape for pin in database["pins"].values() if pin["use"] != "SIGNAL"
                           for shape in pin["shapes"])
    signal_shapes = {shape for pin in database["pins"].values() if pin["use"] == "SIGNAL" for shape in pin["shapes"]}
    gds_straps = sorted(shape for shape in gds_pin_shapes if shape not in signal_shapes)
    if gds_straps != supply_shapes:
        fail(f"the GDS has {len(gds_straps)} supply pin shapes, the database {len(supply_shapes)}, "
             f"or at other places")
    for net in ("VDD", "VSS"):
        if net not in supply_labels:
            fail(f"the GDS has no {net} label")
        elif supply_labels[net] not in database["pins"].get(net, {"shapes": []})["shapes"]:
            fail(f"the GDS label {net} lies on a strap of another net")

    # Pins against the LEF's own obstructions
    for name, pin in sorted(lef["pins"].items()):
        for layer, rect in pin["shapes"]:
            covered = region(lef["obstructions"].get(layer, [])) & region([rect])
            if not covered.is_empty():
                fail(f"pin {name} lies under the LEF's obstruction on {layer}")

    # Obstructions
    # Every layer that the block uses is obstructed over the die, except the keep-out and the corridor, as
    # the database's obstructions off the macros give them, and each pin's landing area, the pin grown by its
    # layer's spacing. The implants are open over the keep-out alone.
    die_region = region([die])
    macro_region = region([rect for name, rect in database["macros"]])
    openings = [(layer, rect) for layer, rect in database["obstructions"]
                if (region([rect]) & macro_region).is_empty()]
    keepout = [rect for layer, rect in openings if layer == "M1"]
    expected_holes = {}
    for layer, rect in openings:
        expected_holes.setdefault(layer, []).append(rect)
    landing = {}
    for pin in database["pins"].values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            space = database["spacing"][layer]
            landing.setdefault(layer, []).append((x0 - space, y0 - space, x1 + space, y1 + space))
    for layer, rects in landing.items():
        expected_holes.setdefault(layer, []).extend(rects)
    for layer in ("LVTN", "LVTP", "SLVTN", "SLVTP"):
        expected_holes[layer] = keepout

    used = [name for name in layer_map
            if gds_layer(name, "drawing") is not None and not top.bbox_per_layer(gds_layer(name, "drawing")).empty()]
    for layer in used:
        if layer not in lef["obstructions"]:
            fail(f"the GDS uses {layer}, which the LEF does not obstruct")
    for layer, rects in sorted(lef["obstructions"].items()):
        holes = die_region - region(rects)
        expected = region(expected_holes.get(layer, [])) & die_region
        for box in (holes - expected).each():
            fail(f"the LEF leaves {layer} open at {where(box.bbox(), unit)}")
        for box in (expected - holes).each():
            fail(f"the LEF obstructs {layer} at {where(box.bbox(), unit)}, which must stay open")

    # Metal of the GDS in the openings
    # Only a pin's own wire may reach into its landing area, and nothing into the keep-out or the corridor.
    checked = 0
    for layer in used:
        if layer not in lef["obstructions"]:
            continue
        holes = (die_region - region(lef["obstructions"][layer])).merged()
        pins = region([rect for pin in database["pins"].values()
                       for pin_layer, rect in pin["shapes"] if pin_layer == layer])
        for purpose in ("drawing", ".PIN"):
            index = gds_layer(layer, purpose)
            if index is None:
                continue
            for hole in holes.each():
                box = hole.bbox().transformed(kdb.ICplxTrans(1 / scale))
                shapes = kdb.Region(layout.begin_shapes_overlapping(top.cell_index(), index, box)).transformed(
                    kdb.ICplxTrans(scale))
                checked += shapes.count()
                inside = (shapes & kdb.Region(hole)) - pins
                stray = inside.not_interacting(pins)
                for polygon in stray.each():
                    fail(f"the GDS has {layer} metal in an opening of the LEF at {where(polygon.bbox(), unit)}")

    # Macros, which the GDS holds as empty cells
    for name, rect in database["macros"]:
        for layer, rects in lef["obstructions"].items():
            if not (region([rect]) - region(rects) - region(landing.get(layer, []))).is_empty():
                fail(f"macro {name} is not under the LEF's obstruction on {layer}")

    summary = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(sides.items()))
    print(f"Abstract: {len(lef['pins'])} pins ({summary}), obstructions on {len(lef['obstructions'])} layers, "
          f"{checked} GDS shapes near the openings")
    if failures:
        print(f"Abstract: FAIL, {len(failures)} differences")
        sys.exit(1)
    print("Abstract: PASS, the LEF's pins and obstructions agree with the GDS and the database")


if __name__ == "__main__":
    main()
