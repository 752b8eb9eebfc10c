# EVD layout against its abstract

import argparse
import collections
import re
import sys

import klayout.db as db

from lef_pins import LefError, edge, read_macro

LAYER_MAP = re.compile(r"'([A-Za-z0-9_.]+) : ([0-9]+)/([0-9]+)'")
TOLERANCE = 0.001


def kit_layers(path):
    """Layer and datatype of each named layer in the kit's KLayout technology file."""
    with open(path) as technology:
        return {name: (int(layer), int(datatype)) for name, layer, datatype in LAYER_MAP.findall(technology.read())}


def microns(box, unit):
    return (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)


def same_rect(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--macro", default="evd")
    arguments = parser.parse_args()

    failures = []
    try:
        width, height, pins = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"READBACK FAIL {error}")
        return 1
    layers = kit_layers(arguments.tech)

    layout = db.Layout()
    layout.read(arguments.gds)
    unit = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.macro]:
        print(f"READBACK FAIL the GDS has top cells {tops}, not {arguments.macro} alone")
        return 1
    top = layout.top_cell()
    print(f"READBACK GDS {arguments.gds}: top cell {top.name}, {layout.cells()} cells")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    if empty:
        print(f"READBACK GDS cells without shapes: {', '.join(empty)}")

    def shapes(name):
        if name not in layers:
            failures.append(f"the kit's layer map has no {name}")
            return []
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    # Hold the outline to the abstract's size, with every shape inside it
    outline = [microns(shape.box, unit) for shape in shapes("DIEAREA") if shape.is_box()]
    if len(outline) != 1 or not same_rect(outline[0], (0.0, 0.0, width, height)):
        failures.append(f"outline {outline} against the abstract's 0 0 {width} {height}")
    extent = microns(top.bbox(), unit)
    if extent[0] < -TOLERANCE or extent[1] < -TOLERANCE or extent[2] > width + TOLERANCE or extent[3] > height + TOLERANCE:
        failures.append(f"shapes reach {extent}, outside the outline")
    print(f"READBACK GDS outline {width:.3f} x {height:.3f} um, shapes within {extent[2]:.3f} x {extent[3]:.3f} um")

    # Find every pin shape of the abstract on its layer's pin purpose, with a label of its name
    sides = collections.Counter()
    labels_seen = set()
    for layer in sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]}):
        boxes = [microns(shape.box, unit) for shape in shapes(f"{layer}.PIN") if shape.is_box()]
        labels = [(shape.text_string, shape.text_pos.x * unit, shape.text_pos.y * unit)
                  for shape in shapes(f"{layer}.LABEL") if shape.is_text()]
        labels_seen |= {(layer, text) for text, _, _ in labels}
        for pin in pins.values():
            rects = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            if not rects:
                continue
            for rect in rects:
                if not any(same_rect(rect, box) for box in boxes):
                    failures.append(f"pin {pin['name']}: no {layer} pin shape at {rect}")
            labelled = any(text == pin["name"] and any(r[0] - TOLERANCE <= x <= r[2] + TOLERANCE and
                                                       r[1] - TOLERANCE <= y <= r[3] + TOLERANCE for r in rects)
                           for text, x, y in labels)
            if not labelled:
                failures.append(f"pin {pin['name']}: no {layer} label on its shapes")
            if pin["use"] not in ("POWER", "GROUND"):
                side = edge((layer, *rects[0]), width, height)
                if side is None:
                    failures.append(f"pin {pin['name']}: its {layer} shape touches no single edge")
                sides[(side, layer)] += 1

    # Every label in the layout names a pin of the abstract on that layer
    expected_labels = {(shape[0], pin["name"]) for pin in pins.values() for shape in pin["shapes"]}
    for layer, text in sorted(labels_seen - expected_labels):
        failures.append(f"label {text} on {layer} is no pin of the abstract there")

    for (side, layer), count in sorted(sides.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        print(f"READBACK GDS {count} signal pins on the {side} edge on {layer}")
    supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    for pin in supplies:
        print(f"READBACK GDS supply {pin['name']}: {len(pin['shapes'])} shapes on "
              f"{', '.join(sorted({shape[0] for shape in pin['shapes']}))}")

    if failures:
        for failure in failures[:20]:
            print(f"READBACK FAIL {failure}")
        print(f"READBACK FAIL the GDS differs from the abstract in {len(failures)} places")
        return 1
    print(f"READBACK GDS matches the abstract: {len(pins)} pins, every shape and label in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
