#!/usr/bin/env python3
"""Sign-off power by unit and class"""

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import textwrap
import tomllib

TOLERANCE_MW = 0.05

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = re.compile(r"^([A-E]|[ABC][1-3]|CI|CLK|ENA|SE|SI|\w+_in|r?w?clk)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
EMPTY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ENABLED = re.compile(r"\$_S?DFFS?R?C?E_")

UNITS = [
    ("u_ibuf", ["u_ibuf."]),
    ("u_ibuf SRAM banks", ["u_ibuf.u_bank0.", "u_ibuf.u_bank1."]),
    ("u_sched", ["u_sched."]),
    ("u_array.u_bc1", ["u_array.u_bc1."]),
    ("u_array.u_bc2", ["u_array.u_bc2."]),
    ("u_array.u_bc3", ["u_array.u_bc3."]),
    ("u_array.u_bc4", ["u_array.u_bc4."]),
    ("u_array.u_ic12", ["u_array.u_ic12."]),
    ("u_array.u_ic13", ["u_array.u_ic13."]),
    ("u_array.u_ic14", ["u_array.u_ic14."]),
    ("u_array.u_ic23", ["u_array.u_ic23."]),
    ("u_array.u_ic24", ["u_array.u_ic24."]),
    ("u_array.u_ic34", ["u_array.u_ic34."]),
    ("u_array, own registers", ["u_array."]),
    ("u_rescale", ["u_rescale."]),
    ("u_rescale.u_rbuf", ["u_rescale.u_rbuf."]),
    ("u_rescale.u_qbuf", ["u_rescale.u_qbuf."]),
    ("u_rescale.u_vbuf", ["u_rescale.u_vbuf."]),
    ("u_obuf", ["u_obuf."]),
    ("u_obuf SRAM banks", ["u_obuf.u_bank0.", "u_obuf.u_bank1."]),
    ("u_ring", ["u_ring."]),
    ("resets and top level", ["u_core_reset_sync.", "u_ring_reset_sync."]),
    ("spares", ["spare_"]),
]
TOP = "resets and top level"
SHARED = "shared"
CLASSES = ["macro", "clock", "sequential", "combinational"]
REPORT_KEYS = {
    "macro": "macro_power_mw",
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
}


class SplitError(Exception):
    pass


def progress(message):
    print("POWER SPLIT " + message, flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise SplitError(f"cannot read {path}: {error}")


def unit_of_name(name):
    best, length = None, 0
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = unit, len(prefix)
    return best


def read_instances(path):
    lines = read_text(path).split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise SplitError(f"{path}:1: header is not {header!r}")
    if lines[-1] != "":
        raise SplitError(f"{path}:{len(lines)}: last line has no newline, so the file may be truncated")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            figures = [float(field) for field in fields[2:]]
            if not all(math.isfinite(figure) for figure in figures):
                raise ValueError
        except ValueError:
            raise SplitError(f"{path}:{number}: cannot parse {line[:120]!r}")
        if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
            raise SplitError(f"{path}:{number}: total is not the sum of internal, switching and leakage")
        if fields[0] in rows:
            raise SplitError(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], figures)
    return rows


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped:
            yield "name", escaped[1:]
        elif name:
            yield "name", name
        elif constant:
            yield "constant", constant
        elif number:
            yield "number", number
        elif other and not other.isspace():
            yield "punct", other


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.connections = {}


def read_netlist(path):
    stream = list(tokens(read_text(path)))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            context = " ".join(item[1] for item in stream[max(0, position - 6):position + 4])
            raise SplitError(f"{path}: cannot parse near {context!r}, expected {value or kind}")
        position += 1
        return token[1]

    def bit_range():
        if peek() != ("punct", "["):
            return None
        take("punct", "[")
        high = int(take("number"))
        take("punct", ":")
        low = int(take("number"))
        take("punct", "]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def net_bits():
        if peek()[0] == "constant":
            take()
            return []
        name = take("name")
        if peek() == ("punct", "["):
            take("punct", "[")
            index = take("number")
            take("punct", "]")
            return [f"{name}[{index}]"]
        if name in netlist.buses:
            return [f"{name}[{bit}]" for bit in netlist.buses[name]]
        return [name]

    def expression():
        if peek() == ("punct", ")"):
            return []
        if peek() == ("punct", "{"):
            take("punct", "{")
            bits = net_bits()
            while peek() == ("punct", ","):
                take("punct", ",")
                bits += net_bits()
            take("punct", "}")
            return bits
        return net_bits()

    netlist = Netlist()
    take("name", "module")
    take("name")
    take("punct", "(")
    while peek() != ("punct", ")"):
        take()
    take("punct", ")")
    take("punct", ";")
    while True:
        keyword = take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bits = bit_range()
            names = [take("name")]
            while peek() == ("punct", ","):
                take("punct", ",")
                names.append(take("name"))
            take("punct", ";")
            for name in names:
                if bits is not None:
                    netlist.buses[name] = bits
                if keyword != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        netlist.ports[bit] = keyword
            continue
        if keyword == "assign":
            raise SplitError(f"{path}: assign statements are not handled")
        instance = take("name")
        pins = {}
        take("punct", "(")
        while peek() != ("punct", ")"):
            take("punct", ".")
            pin = take("name")
            take("punct", "(")
            pins[pin] = expression()
            take("punct", ")")
            if peek() == ("punct", ","):
                take("punct", ",")
        take("punct", ")")
        take("punct", ";")
        if instance in netlist.cells:
            raise SplitError(f"{path}: instance {instance} is declared twice")
        netlist.cells[instance] = keyword
        netlist.connections[instance] = pins
    return netlist


SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    trailer = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip():
            continue
        match = SETTING.match(line)
        if match:
            if trailer:
                raise SplitError(f"{path}:{number}: activity line after the end of the table")
            try:
                rate = float(match.group(2))
                float(match.group(3))
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot parse {line[:120]!r}")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
            continue
        # Skip the Tcl loop at the end of the file, which applies the table in the timer.
        if line.startswith("set ") or not rates:
            raise SplitError(f"{path}:{number}: cannot parse {line[:120]!r}")
        trailer = True
    if "clk" not in rates:
        raise SplitError(f"{path}: no activity for clk")
    return rates


def read_macro_adders(path):
    adders = {}
    seen = set()
    pending = [pathlib.Path(path)]
    while pending:
        current = pending.pop()
        if current.resolve() in seen:
            continue
        seen.add(current.resolve())
        try:
            config = tomllib.loads(read_text(current))
        except tomllib.TOMLDecodeError as error:
            raise SplitError(f"cannot parse {current}: {error}")
        for cell, value in config.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = float(value)
        include = config.get("include")
        if include:
            # Look for an include from the checkout first, which is where the sign-off resolves it.
            for base in (pathlib.Path.cwd(), current.parent.parent, current.parent):
                if (base / include).is_file():
                    pending.append(base / include)
                    break
            else:
                raise SplitError(f"{current} includes {include}, which is not found")
    if not adders:
        raise SplitError(f"{path} sets no power.macro_mw")
    return adders


def majority(counter):
    total = sum(counter.values())
    if not total:
        return None
    unit, count = counter.most_common(1)[0]
    return unit if 2 * count > total else SHARED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final flat netlist of the run")
    parser.add_argument("--activity", required=True, help="pin activity that the power was computed with")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        split(args)
    except SplitError as error:
        sys.exit(f"POWER SPLIT FAIL {error}")


def split(args):
    # Read the inputs
    power = read_instances(args.instances)
    progress(f"read {len(power)} instances from {args.instances}")
    try:
        report = json.loads(read_text(args.report))["figures"]
    except (ValueError, KeyError) as error:
        raise SplitError(f"cannot parse {args.report}: {error}")
    netlist = read_netlist(args.netlist)
    progress(f"read {len(netlist.cells)} instances and {len(netlist.ports)} port bits from {args.netlist}")
    rates = read_activity(args.activity)
    progress(f"read the activity of {len(rates)} pins and ports from {args.activity}")
    adders = read_macro_adders(args.config)

    # Match the power table against the netlist
    for name in netlist.cells:
        if name not in power:
            raise SplitError(f"{name} of the netlist is not in {args.instances}")
    empty = 0
    for name, (cell, figures) in power.items():
        if name in netlist.cells:
            if netlist.cells[name] != cell:
                raise SplitError(f"{name} is {cell} in {args.instances} but {netlist.cells[name]} in the netlist")
            continue
        if not EMPTY.match(cell):
            raise SplitError(f"{name} ({cell}) of {args.instances} is not in the netlist")
        if figures[3] != 0.0:
            raise SplitError(f"{name} ({cell}) is not in the netlist but draws {figures[3]} W")
        empty += 1
    progress(f"matched {len(netlist.cells)} instances, {empty} fillers, taps and decaps drawing nothing")

    # Index drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, pins in netlist.connections.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net in drivers:
                        raise SplitError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                    outputs[name].append(net)
            elif INPUT_PINS.match(pin):
                for net in nets:
                    loads[net].append((name, pin))
            else:
                raise SplitError(f"pin {pin} of {name} ({netlist.cells[name]}) is neither a known input nor output")

    def kind(name):
        cell = netlist.cells[name]
        if cell in adders:
            return "macro"
        if SEQUENTIAL.match(cell):
            return "sequential"
        if GATE.match(cell):
            return "gate"
        return "logic"

    # Trace the clock networks from the clock ports
    clock_net = {}
    clock_cells = {}
    sinks = collections.defaultdict(list)
    for root in ("clk", "ring_clk"):
        if root not in netlist.ports:
            raise SplitError(f"the netlist has no clock port {root}")
        pending = [(root, (root, root))]
        while pending:
            net, branch = pending.pop()
            if net in clock_net:
                continue
            clock_net[net] = branch
            for name, pin in loads[net]:
                category = kind(name)
                if category in ("macro", "sequential"):
                    sinks[net].append(name)
                    continue
                # Spare clock gates have no output net, and the sign-off counts them as combinational.
                if not outputs[name]:
                    continue
                if category == "gate":
                    if pin != "CLK":
                        continue
                    sinks[net].append(name)
                    clock_cells[name] = (branch[0], name)
                else:
                    clock_cells[name] = branch
                for output in outputs[name]:
                    pending.append((output, clock_cells[name]))
    progress(f"traced {len(clock_net)} clock nets and {len(clock_cells)} clock cells")

    # Assign every instance its class
    classes = {}
    for name in netlist.cells:
        category = kind(name)
        if category in ("macro", "sequential"):
            classes[name] = category
        elif name in clock_cells:
            classes[name] = "clock"
        else:
            classes[name] = "combinational"

    # Total the classes and hold them to the report
    class_mw = collections.Counter()
    for name, category in classes.items():
        class_mw[category] += power[name][1][3] * 1e3
    macro_count = collections.Counter(cell for name, cell in netlist.cells.items() if classes[name] == "macro")
    adder_mw = sum(adders[cell] * count for cell, count in macro_count.items())
    liberty_macro_mw = class_mw["macro"]
    class_mw["macro"] += adder_mw
    for category in CLASSES:
        figure = report.get(REPORT_KEYS[category])
        if figure is None:
            raise SplitError(f"{args.report} has no {REPORT_KEYS[category]}")
        if abs(class_mw[category] - figure) > TOLERANCE_MW:
            raise SplitError(f"{category} power is {class_mw[category]:.3f} mW against the report's {figure:.3f} mW")
        progress(f"{category} {class_mw[category]:.3f} mW, report {figure:.3f} mW")
    total_mw = sum(class_mw.values())
    if abs(total_mw - report["power_mw"]) > TOLERANCE_MW:
        raise SplitError(f"total power is {total_mw:.3f} mW against the report's {report['power_mw']:.3f} mW")

    # Name the unit of every named register, macro and gate
    units = {}
    for name in netlist.cells:
        unit = unit_of_name(name)
        if classes[name] in ("macro", "sequential") or kind(name) == "gate":
            units[name] = unit or TOP
        elif unit and classes[name] != "clock":
            units[name] = unit

    # Give each clock buffer the unit of most of its registers and macros
    def sink_units(net, found):
        for name in sinks[net]:
            if kind(name) != "gate":
                found[units[name]] += 1
        for name, pin in loads[net]:
            if name in clock_cells:
                for output in outputs[name]:
                    sink_units(output, found)
        return found

    for name, branch in clock_cells.items():
        if name in units:
            continue
        found = collections.Counter()
        for output in outputs[name]:
            sink_units(output, found)
        unit = majority(found)
        units[name] = f"clock root {branch[0]}" if unit in (None, SHARED) else unit

    # Order the combinational gates from their loads back
    logic = [name for name in netlist.cells if classes[name] == "combinational" and name not in units]
    logic_set = set(logic)
    successors = {}
    endpoints = {}
    waiting = collections.Counter()
    for name in logic:
        following, reached = [], set()
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load in logic_set:
                    following.append(load)
                elif load in units:
                    reached.add(load)
        successors[name] = following
        endpoints[name] = reached
        waiting[name] = len(following)
    ready = [name for name in logic if waiting[name] == 0]
    predecessors = collections.defaultdict(list)
    for name, following in successors.items():
        for load in following:
            predecessors[load].append(name)

    # Collect the registers and macro pins each gate reaches
    reach = {}
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        following = successors[name]
        if not endpoints[name] and len(set(following)) == 1:
            reach[name] = reach[following[0]]
        else:
            combined = set(endpoints[name])
            for load in following:
                combined |= reach[load]
            reach[name] = combined
        for driver in predecessors[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(order) != len(logic):
        raise SplitError(f"{len(logic) - len(order)} gates sit on combinational loops")

    # Give each gate the unit that owns most of its endpoints
    tally = {}
    unreached = []
    for name in logic:
        key = id(reach[name])
        if key not in tally:
            tally[key] = majority(collections.Counter(units[end] for end in reach[name]))
        if tally[key] is None:
            unreached.append(name)
        else:
            units[name] = tally[key]

    # Fall back to the drivers for gates that reach no register
    for name in reversed(order):
        if name in units:
            continue
        found = collections.Counter()
        for pin, nets in netlist.connections[name].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                if net in drivers and drivers[net][0] in units:
                    found[units[drivers[net][0]]] += 1
        units[name] = majority(found) or TOP
    progress(f"traced {len(logic)} gates, {len(unreached)} of them from their drivers")

    # Add up by unit and class
    table = collections.defaultdict(collections.Counter)
    for name, category in classes.items():
        table[units[name]][category] += power[name][1][3] * 1e3
        if category == "macro":
            table[units[name]]["macro"] += adders[netlist.cells[name]]

    # Add up the clock tree by branch
    branch_mw = collections.Counter()
    branch_cells = collections.Counter()
    branch_sinks = collections.Counter()
    for name, branch in clock_cells.items():
        branch_mw[branch] += power[name][1][3] * 1e3
        branch_cells[branch] += 1
    for net, names in sinks.items():
        for name in names:
            if kind(name) != "gate":
                branch_sinks[clock_net[net]] += 1

    # Sort the registers by kind
    cycles_per_second = rates["clk"] / 2
    register_table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    for name, category in classes.items():
        if category != "sequential":
            continue
        clock_pins = [net for net in netlist.connections[name].get("CLK", []) if net in clock_net]
        if len(clock_pins) != 1:
            raise SplitError(f"register {name} has no clock pin on a clock network")
        branch = clock_net[clock_pins[0]]
        if branch[1] != branch[0]:
            register_kind = "gated"
        elif ENABLED.search(name):
            register_kind = "enabled"
        else:
            register_kind = "plain"
        entry = register_table[units[name]][register_kind]
        entry[0] += 1
        entry[1] += power[name][1][3] * 1e3
        if register_kind == "enabled":
            output = [pin for pin in netlist.connections[name] if pin in OUTPUT_PINS][0]
            rate = rates.get(f"{name}.{output}")
            if rate is None:
                raise SplitError(f"register {name} has no activity on {output}")
            entry[2] += rate / cycles_per_second

    progress(f"writing {args.out}")
    write_record(args, report, class_mw, liberty_macro_mw, adder_mw, macro_count, adders, table,
                 branch_mw, branch_cells, branch_sinks, register_table)
    progress("PASS")


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 100) + [""]


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    lines += row(header)
    for cells in rows:
        lines += row(cells)
    return lines + [""]


def unit_order():
    names = [unit for unit, prefixes in UNITS]
    return names[:-1] + [SHARED, "clock root clk", "clock root ring_clk", names[-1]]


def write_record(args, report, class_mw, liberty_macro_mw, adder_mw, macro_count, adders, table,
                 branch_mw, branch_cells, branch_sinks, register_table):
    title = f"Power split of release {args.release}"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"""
        This file is generated from the per-instance power of release {args.release}'s sign-off run on
        commit {args.commit}, whose report gives ``power_mw`` {report['power_mw']:.1f} at the typical
        corner with the workload's activity. It was written by the command below and should not be
        edited by hand.""")
    options = [
        ("--instances", args.instances),
        ("--report", args.report),
        ("--netlist", args.netlist),
        ("--activity", args.activity),
        ("--config", args.config),
        ("--release", args.release),
        ("--commit", args.commit),
        ("--out", args.out),
    ]
    lines += [".. code-block:: text", "", "   python3 flow/power_split.py \\"]
    lines += [f"       {option} {value}" + (" \\" if index < len(options) - 1 else "")
              for index, (option, value) in enumerate(options)]
    lines.append("")

    # Classes
    adder_terms = " and ".join(f"{count} x {adders[cell]:g} mW for ``{cell}``"
                               for cell, count in sorted(macro_count.items()))
    lines += paragraph(f"""
        The classes are those of the sign-off, and each total below is held to the report within
        {TOLERANCE_MW} mW. A buffer, inverter or clock gate is counted as clock when its output is on a
        clock network traced from ``clk`` or ``ring_clk``. The spare clock gates have no output net,
        so they are combinational, as in the sign-off. The macro class adds the fixed SRAM current of
        ``power.macro_mw`` in the configuration ({adder_terms}, {adder_mw:.2f} mW in all) to the
        {liberty_macro_mw:.2f} mW from the macros' typical-only Liberty views, so the macro figures
        are estimates.""")
    rows = [[category, f"{class_mw[category]:.2f}", f"{report[REPORT_KEYS[category]]:.2f}"]
            for category in CLASSES]
    rows.append(["total", f"{sum(class_mw.values()):.2f}", f"{report['power_mw']:.2f}"])
    lines += list_table("Power by class (mW)", ["class", "this split", "report"], rows)

    # Units
    lines += ["By unit", "-------", ""]
    lines += paragraph("""
        Registers, macros, clock gates and the few other cells with a hierarchical name belong to the
        unit of their name. A generated gate belongs
        to the unit that owns more than half of the registers and macro pins that its output reaches
        through combinational logic, and to ``shared`` when no unit does. A gate that reaches none
        takes the unit of its drivers. A clock buffer belongs to the unit that owns more than half of
        the registers and macros behind it, and to the root of its clock otherwise. The macro column
        includes the fixed SRAM current. A blank cell holds no instance.""")
    rows = []
    totals = collections.Counter()
    for unit in unit_order():
        figures = table[unit]
        totals.update(figures)
        rows.append([unit] + [f"{figures[category]:.2f}" if category in figures else "" for category in CLASSES]
                    + [f"{sum(figures.values()):.2f}"])
    rows.append(["total"] + [f"{totals[category]:.2f}" for category in CLASSES] + [f"{sum(totals.values()):.2f}"])
    lines += list_table("Power by unit and class (mW)", ["unit"] + CLASSES + ["total"], rows)

    # Clock tree
    lines += ["Clock tree", "----------", ""]
    lines += paragraph("""
        The root of each clock holds the buffers between its port and the clock gates or registers.
        Each gated branch holds its gate and the buffers behind it. The pins are the clock pins of
        registers and macros that the root or branch drives directly.""")
    rows = []
    for branch in sorted(branch_mw, key=lambda item: (item[0] != item[1], item[0], item[1])):
        label = f"root of ``{branch[0]}``" if branch[0] == branch[1] else f"``{branch[1]}``"
        rows.append([label, str(branch_cells[branch]), str(branch_sinks[branch]), f"{branch_mw[branch]:.3f}"])
    rows.append(["total", str(sum(branch_cells.values())), str(sum(branch_sinks.values())),
                 f"{sum(branch_mw.values()):.3f}"])
    lines += list_table("Clock tree power by branch", ["branch", "cells", "pins", "mW"], rows)

    # Registers
    lines += ["Registers", "---------", ""]
    lines += paragraph(f"""
        Registers with an enable on the free-running clock (``$_DFFE_`` and ``$_SDFFE_`` names) are
        counted apart from plain ones (``$_DFF_`` and ``$_SDFF_``) and from those whose clock pin is
        behind a clock gate. The spare flops have no enable and count as plain or gated. The toggle
        rate is the mean over the enabled registers of their data output's toggles per ``clk`` cycle
        ({report.get('period_clk_ns', 1.0):g} ns). The power is that of the registers alone.""")
    kinds = ("enabled", "plain", "gated")
    rows = []
    totals = {register_kind: [0, 0.0, 0.0] for register_kind in kinds}
    for unit in unit_order():
        if unit not in register_table:
            continue
        entries = [register_table[unit][register_kind] for register_kind in kinds]
        for register_kind, entry in zip(kinds, entries):
            totals[register_kind] = [total + part for total, part in zip(totals[register_kind], entry)]
        rows.append([unit] + register_cells(entries))
    rows.append(["total"] + register_cells([totals[register_kind] for register_kind in kinds]))
    lines += list_table(
        "Registers by unit and kind",
        ["unit", "enabled", "mW", "toggles per cycle", "plain", "mW", "gated", "mW"],
        rows,
    )
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip("\n") + "\n")


def register_cells(entries):
    cells = []
    for index, (count, milliwatts, toggles) in enumerate(entries):
        cells += [str(count), f"{milliwatts:.2f}" if count else ""]
        if index == 0:
            cells.append(f"{toggles / count:.3f}" if count else "")
    return cells


if __name__ == "__main__":
    main()
