#!/usr/bin/env python3
"""Die size and pins of a level's LEF abstract against its GDS."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

from results import Results, sample


def read_lef(path, macro):
    """Size, origin and {pin: [(layer, (x1, y1, x2, y2))]} of one macro, in microns."""
    size = origin = None
    pins = defaultdict(list)
    inside = False
    pin = layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "pin":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                x1, y1, x2, y2 = numbers[-4:]
                pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "POLYGON" and section == "pin":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if size is None:
        raise ValueError("no MACRO %s with a SIZE in %s" % (macro, path))
    return size, origin or (0.0, 0.0), pins


def layer_map(technology):
    """Layer name to (layer, datatype) from the KLayout technology's LEF/DEF layer map."""
    with open(technology) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def read_gds(path, top, layers):
    """Die box, {pin: [(layer, box)]} from the pin shapes and {pin: [(layer, point)]} from the labels."""
    metals = sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")})
    wanted = {"DIEAREA": layers["DIEAREA"]}
    for metal in metals:
        wanted[metal + ".PIN"] = layers[metal + ".PIN"]
        wanted[metal + ".LABEL"] = layers[metal + ".LABEL"]

    # Only the layers compared are loaded, since the top's GDS is large
    options = db.LoadLayoutOptions()
    selection = db.LayerMap()
    for index, (number, datatype) in enumerate(wanted.values()):
        selection.map(db.LayerInfo(number, datatype), index)
    options.layer_map = selection
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError("no cell %s in %s" % (top, path))
    unit = layout.dbu

    def index(name):
        return layout.find_layer(db.LayerInfo(*wanted[name]))

    die = None
    if index("DIEAREA") is not None:
        boxes = [shape.bbox() for shape in cell.shapes(index("DIEAREA")).each()]
        if boxes:
            box = boxes[0]
            for other in boxes[1:]:
                box += other
            die = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)

    shapes = defaultdict(list)
    labels = defaultdict(list)
    for metal in metals:
        pin_layer = index(metal + ".PIN")
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                name = shape.property(1)
                box = shape.bbox()
                shapes[str(name)].append((metal, (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)))
        label_layer = index(metal + ".LABEL")
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.text
                labels[text.string].append((metal, (text.x * unit, text.y * unit)))
    return die, shapes, labels


def close(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="LEF abstract and GDS of one level: die size and pins.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--tolerance", type=float, default=0.002, help="microns")
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    level = arguments.level
    tolerance = arguments.tolerance
    results = Results("view_pins", arguments.pending)
    try:
        size, origin, lef_pins = read_lef(arguments.lef, level)
        die, gds_pins, labels = read_gds(arguments.gds, level, layer_map(arguments.technology))
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        results.item("%s.read" % level, False, "-", str(error))
        return results.finish()

    # Die size
    lef_die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    if die is None:
        results.item("%s.die" % level, False, "-", "no die area shape in the GDS")
    else:
        figure = "LEF %.3f x %.3f um, GDS %.3f x %.3f um" % (size[0], size[1], die[2] - die[0], die[3] - die[1])
        results.item("%s.die" % level, close(lef_die, die, tolerance), figure)

    # Pin names in both views, each with a label
    only_lef = sorted(set(lef_pins) - set(gds_pins))
    only_gds = sorted(set(gds_pins) - set(lef_pins))
    reason = []
    if only_lef:
        reason.append("only in the LEF: %s" % sample(only_lef))
    if only_gds:
        reason.append("only in the GDS: %s" % sample(only_gds))
    results.item("%s.pin_names" % level, not reason, "%d pins in the LEF, %d in the GDS" % (len(lef_pins), len(gds_pins)),
                 "; ".join(reason))

    # Every shape of a pin in one view has its twin, on the same layer, in the other
    moved = []
    unlabelled = []
    shapes = 0
    for pin in sorted(set(lef_pins) & set(gds_pins)):
        for layer, box in lef_pins[pin]:
            shapes += 1
            if not any(layer == other_layer and close(box, other, tolerance) for other_layer, other in gds_pins[pin]):
                moved.append("%s %s (%.3f %.3f %.3f %.3f) in the LEF" % (pin, layer, *box))
        for layer, box in gds_pins[pin]:
            if not any(layer == other_layer and close(box, other, tolerance) for other_layer, other in lef_pins[pin]):
                moved.append("%s %s (%.3f %.3f %.3f %.3f) in the GDS" % (pin, layer, *box))
        if not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for layer, (x, y) in labels.get(pin, []) for shape_layer, box in gds_pins[pin]):
            unlabelled.append(pin)
    results.item("%s.pin_shapes" % level, not moved, "%d LEF shapes within %.3f um" % (shapes, tolerance),
                 "no twin for %d: %s" % (len(moved), sample(moved, 3)) if moved else "")
    results.item("%s.pin_labels" % level, not unlabelled, "%d pins" % len(set(lef_pins) & set(gds_pins)),
                 "no GDS label on a shape of %s" % sample(unlabelled) if unlabelled else "")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
