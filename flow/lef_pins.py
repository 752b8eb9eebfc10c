# EVD abstract pins

import re

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END = re.compile(r"^\s*END\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
PROPERTY = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")
BIT = re.compile(r"^(.*)\[([0-9]+)\]$")


class LefError(Exception):
    pass


def read_macro(path, macro):
    """Outline and pins of one macro: (width, height, {name: pin}), each pin holding its direction, use
    and shapes as (layer, x0, y0, x1, y1) in microns."""
    width = height = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            if not inside:
                inside = line.split()[:2] == ["MACRO", macro]
                continue
            if pin is None:
                if match := SIZE.match(line):
                    width, height = float(match.group(1)), float(match.group(2))
                elif match := PIN.match(line):
                    pin = {"name": match.group(1), "direction": None, "use": "SIGNAL", "shapes": []}
                elif (match := END.match(line)) and match.group(1) == macro:
                    break
                continue
            if match := PROPERTY.match(line):
                pin[match.group(1).lower()] = match.group(2)
            elif match := LAYER.match(line):
                layer = match.group(1)
            elif match := RECT.match(line):
                pin["shapes"].append((layer, *(float(value) for value in match.groups())))
            elif (match := END.match(line)) and match.group(1) == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
    if width is None:
        raise LefError(f"{path}: no macro {macro} with a SIZE")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return width, height, pins


def edge(shape, width, height):
    """The edge of the outline that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    touching = []
    if abs(x0) < 1e-6:
        touching.append("west")
    if abs(x1 - width) < 1e-6:
        touching.append("east")
    if abs(y0) < 1e-6:
        touching.append("south")
    if abs(y1 - height) < 1e-6:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def split_bit(name):
    """A bus bit as (bus, index), a single port as (name, None)."""
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None
