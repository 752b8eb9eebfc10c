# EVD pin map from the abstract

import argparse
import sys

from lef_pins import LefError, edge, read_macro

# Walk each edge in the stream switch's order: the west edge from north to south, the south edge from west to east
ORDER = {"west": lambda rect: -(rect[1] + rect[3]), "south": lambda rect: rect[0] + rect[2]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="evd")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        width, height, pins = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"PINMAP FAIL {error}")
        return 1

    # Sort the signal pins by edge and position
    by_edge = {side: [] for side in ORDER}
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            print(f"PINMAP FAIL pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
            return 1
        shape = pin["shapes"][0]
        side = edge(shape, width, height)
        if side not in ORDER:
            print(f"PINMAP FAIL pin {pin['name']} is on the {side} edge")
            return 1
        by_edge[side].append((ORDER[side](shape[1:]), pin, shape))

    # Pin depth into the block, the same for every signal pin
    depths = {round(shape[3] - shape[1] if side == "west" else shape[4] - shape[2], 3)
              for side, rows in by_edge.items() for _, _, shape in rows}
    depth = ", ".join(f"{value:.3f}" for value in sorted(depths))

    lines = [
        "Pin map",
        "=======",
        "",
        f"The block ``{arguments.macro}`` is {width:.3f} um wide and {height:.3f} um tall. This page is generated",
        "from its LEF abstract by ``flow/pin_map.py`` (``make pin-map``), so it follows the routed layout.",
        "Positions are the centre of each pin shape in microns from the block's south-west corner, and",
        f"every signal pin reaches {depth} um into the block from its edge.",
        "",
    ]
    for side, title, axis in (("west", "West edge, from north to south", "y"),
                              ("south", "South edge, from west to east", "x")):
        rows = sorted(by_edge[side], key=lambda row: row[0])
        lines += [title, "-" * len(title), "", ".. csv-table::",
                  f'   :header: "order", "pin", "direction", "layer", "{axis} (um)"', ""]
        for order, (_, pin, shape) in enumerate(rows, 1):
            layer, x0, y0, x1, y1 = shape
            position = (y0 + y1) / 2 if axis == "y" else (x0 + x1) / 2
            lines.append(f'   {order}, ``{pin["name"]}``, {pin["direction"].lower()}, {layer}, {position:.3f}')
        lines.append("")

    title = "Supply pins"
    lines += [title, "-" * len(title), "", ".. csv-table::",
              '   :header: "pin", "use", "layer", "x from (um)", "x to (um)", "y from (um)", "y to (um)"', ""]
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        for layer, x0, y0, x1, y1 in sorted(pin["shapes"], key=lambda shape: shape[1]):
            lines.append(f'   ``{pin["name"]}``, {pin["use"].lower()}, {layer}, {x0:.3f}, {x1:.3f}, {y0:.3f}, {y1:.3f}')
    lines.append("")

    with open(arguments.out, "w") as page:
        page.write("\n".join(lines))
    counts = ", ".join(f"{len(rows)} on the {side} edge" for side, rows in by_edge.items())
    print(f"PINMAP wrote {arguments.out}: {counts}, {len(supplies)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
