"""Unused and used spare cells"""

import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import spare_cells  # noqa: E402
from spare_cells import NetlistError, PREFIX, is_scan_flop, is_tie, outputs_of, unit_of  # noqa: E402,F401

USES = ("unused", "used")
LABELS = {"gate": "gates", "flop": "flops", "clock_gate": "clock gates", "tie": "ties"}
STATES = (("tie", "on a tie"), ("constant", "on a constant"), ("open", "open"), ("logic", "on logic"))


class Netlist(spare_cells.Netlist):
    def __init__(self, path):
        super().__init__(path)
        self.inputs = set()
        for direction, _, names in spare_cells.PORT.findall(self.text):
            if direction == "input":
                self.inputs.update(name.strip() for name in names.split(","))

    def is_input(self, net):
        return spare_cells.port_of(net) in self.inputs


def net_state(netlist, net):
    if not net:
        return "open"
    if "'" in net:
        return "constant"
    driver = netlist.drivers.get(net)
    if driver is None:
        return "logic" if netlist.is_input(net) else "open"
    return "tie" if is_tie(netlist.master(driver[0])) else "logic"


def data_pins(netlist, name, kind):
    if kind == "flop":
        return {"D": netlist.pin(name, "D")}
    if kind == "clock_gate":
        return {"ENA": netlist.pin(name, "ENA")}
    return spare_cells.inputs_of(netlist, name)


def reach(netlist, name, kind):
    """Loads of each output, beyond the scan path for a flop"""
    found = {}
    for pin, net in outputs_of(netlist, name).items():
        loads = spare_cells.scan_only(netlist, net) if kind == "flop" else spare_cells.net_use(netlist, net)
        if loads:
            found[pin] = loads
    return found


def is_used(netlist, name, kind):
    pins = data_pins(netlist, name, kind)
    if not pins or any(net_state(netlist, net) != "logic" for net in pins.values()):
        return False
    return bool(reach(netlist, name, kind))


def describe(netlist, name, kind):
    """What a spare_ cell is when it is neither an unused nor a used spare"""
    states = collections.defaultdict(list)
    for pin, net in sorted(data_pins(netlist, name, kind).items()):
        states[net_state(netlist, net)].append(pin)
    parts = []
    for state, words in STATES:
        pins = states[state]
        if pins:
            noun = ("inputs " if len(pins) > 1 else "input ") if kind == "gate" else ""
            parts.append(f"{noun}{', '.join(pins)} {words}")
    if not states:
        parts.append("no input connected")

    # Describe each output by what it drives
    loads = reach(netlist, name, kind)
    noun = "output " if kind == "gate" else ""
    for pin in sorted(outputs_of(netlist, name)):
        if pin in loads and kind == "flop":
            parts.append(f"{pin} drives {', '.join(loads[pin][:3])} besides the scan path")
        elif pin in loads:
            parts.append(f"{noun}{pin} drives {', '.join(loads[pin][:3])}")
        else:
            parts.append(f"{pin} drives nothing beyond the scan path" if kind == "flop" else f"{noun}{pin} drives nothing")
    if not outputs_of(netlist, name):
        parts.append("no output connected")

    half = states["logic"] or loads
    return f"{'is half used' if half else 'is neither an unused nor a used spare'}: {', '.join(parts)}"


def classify(netlist):
    """Spares by structure, name to (kind, use), and the faults of the other candidates"""
    unused, faults = spare_cells.classify(netlist)
    spares = {name: (kind, "unused") for name, kind in unused.items()}

    # A spare_ cell wired into logic on every data input and on its output carries logic
    for name in sorted(faults):
        master = netlist.master(name)
        if not name.startswith(PREFIX) or is_tie(master):
            continue
        kind = spare_cells.kind_of(master)
        if is_used(netlist, name, kind):
            spares[name] = (kind, "used")
            del faults[name]
    return spares, faults


def name_problems(netlist, spares, faults):
    """Cells whose name and structure disagree"""
    problems = []
    ties_last = sorted(netlist.cells, key=lambda name: (is_tie(netlist.master(name)), name))
    for name in ties_last:
        named = name.startswith(PREFIX)
        master = netlist.master(name)
        if named and name not in spares:
            if spare_cells.faults_of(netlist, name) is not None:
                problems.append(f"{name} is named {PREFIX} but {describe(netlist, name, spare_cells.kind_of(master))}")
            else:
                reasons = faults.get(name) or [f"a {master} is never a spare"]
                problems.append(f"{name} is named {PREFIX} but {'; '.join(reasons)}")
        elif name in spares and not named:
            problems.append(f"{name} ({master}) has the structure of a spare {spares[name][0]}"
                            f" but is not named {PREFIX}")
    return problems


def summary(spares):
    """Counts by use and kind, as one line"""
    counts = collections.Counter(spares.values())
    groups = []
    for use in USES:
        kinds = [kind for kind in spare_cells.KINDS if use == "unused" or kind != "tie"]
        groups.append(f"{use} " + ", ".join(f"{counts[kind, use]} {LABELS[kind]}" for kind in kinds))
    return "; ".join(groups)


def by_unit(spares, kind, use):
    units = collections.Counter(unit_of(name) for name, found in spares.items() if found == (kind, use))
    return ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) or "none"


def cluster_of(name):
    match = re.match(PREFIX + r"[a-z]+_\d+_\d+_", name)
    return match.group(0) if match else ""


def check(path):
    """Read a netlist and hold its spares to the rule: (netlist, spares, problems)"""
    netlist = Netlist(path)
    spares, faults = classify(netlist)
    return netlist, spares, name_problems(netlist, spares, faults)
