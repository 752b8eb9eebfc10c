#!/usr/bin/env python3
"""Functional patch of a routed netlist from a synthesis of changed RTL."""

import argparse
import fnmatch
import gzip
import json
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 256
RARE = 64


def say(message):
    print("PATCH " + message, flush=True)


def fail(message):
    print("PATCH ERROR: " + message, flush=True)
    sys.exit(1)


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced Liberty group")


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&+|^'01])")


def compile_function(expression):
    """Turn a Liberty function into a Python expression on numpy words."""
    tokens = TOKEN.findall(expression)
    joined = "".join(tokens)
    if joined != re.sub(r"\s+", "", expression):
        fail("cannot read function %r" % expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&"):
            take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return "(~%s)" % parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                fail("unbalanced function %r" % expression)
            return value
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        return "p[%r]" % token

    result = parse_or()
    if position != len(tokens):
        fail("cannot read function %r" % expression)
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.state = {}


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    bus_start = re.compile(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in paths:
        text = liberty_text(path)
        for match in cell_start.finditer(text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            if "clock_gating_integrated_cell" in body:
                cell.kind = "icg"
            elif re.search(r"\n\s*(latch|statetable)\s*\(", body):
                cell.kind = "latch"
            if bus_start.search(body) or "memory" in body.split("pin", 1)[0]:
                cell.kind = "macro"
            for bus in bus_start.finditer(body):
                bus_end = block_end(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus_end])
                if direction and direction.group(1) == "input":
                    cell.inputs.append(bus.group(1))
                elif direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
            for pin in pin_start.finditer(body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if flop and cell.kind == "comb":
                cell.kind = "ff"
                flop_body = body[flop.end():block_end(body, flop.end() - 1)]
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell.state = {"true": flop.group(1), "inverted": flop.group(2), "next": next_state,
                              "clock": clocked_on}
            cells[cell.name] = cell
    return cells


def flop_polarity(cell):
    """For a flip-flop with scan held off: the data pin and, for each output, True if it gives the data."""
    next_state = compile_function(cell.state["next"])
    data = [pin for pin in cell.inputs if pin == "D"]
    if not data:
        fail("flop %s has no D pin" % cell.name)
    values = {}
    for d in (0, 1):
        p = {pin: np.uint64(0) for pin in cell.inputs}
        p["D"] = np.uint64(0xFFFFFFFFFFFFFFFF if d else 0)
        values[d] = eval(next_state, {"ZERO": np.uint64(0), "ONE": ~np.uint64(0)}, {"p": p})
    if values[0] == 0 and values[1] == ~np.uint64(0):
        stored_true = True
    elif values[0] == ~np.uint64(0) and values[1] == 0:
        stored_true = False
    else:
        fail("flop %s does not load D with scan held off" % cell.name)
    outputs = {}
    for pin, function in cell.outputs.items():
        function = (function or "").strip().strip("()")
        if function == cell.state["true"]:
            outputs[pin] = stored_true
        elif function == cell.state["inverted"]:
            outputs[pin] = not stored_true
        else:
            fail("flop %s output %s is %r" % (cell.name, pin, function))
    return outputs


# Netlist

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def bits(self, name, declaration):
        match = re.match(r"\[(\d+):(\d+)\]", declaration.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            self.widths[name] = (high, low)
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        """Bits of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = split_top(expression[1:-1])
            result = []
            for part in parts:
                result.extend(self.expand(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = int(digits, 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [clean(expression)]
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
        if match:
            name = match.group(1)
            if match.group(3) is None:
                return ["%s[%s]" % (name, match.group(2))]
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        name = clean(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = statement[len(keyword):].strip()
                declaration = ""
                if rest.startswith("["):
                    declaration = rest[:rest.index("]") + 1]
                    rest = rest[rest.index("]") + 1:]
                for name in split_top(rest):
                    name = clean(name)
                    bits = self.bits(name, declaration)
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.extend(zip(self.expand(left), self.expand(right)))
                continue
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if not match:
                fail("cannot read statement in %s: %s" % (path, statement[:120]))
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", connections):
                start = pin.end()
                depth = 1
                position = start
                while depth:
                    if connections[position] == "(":
                        depth += 1
                    elif connections[position] == ")":
                        depth -= 1
                    position += 1
                pins[pin.group(1)] = self.expand(connections[start:position - 1])
            self.instances[clean(name)] = (master, pins)


def split_statements(text):
    statements = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == ";" and depth == 0:
            statements.append("".join(current))
            current = []
            continue
        current.append(character)
    return statements


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def register_key(name):
    """A register's name without the synthesis suffix and the copy number of the clone stage."""
    base = name.split("$", 1)[0]
    return re.sub(r"_copy\d+$", "", base)


def read_placement(path):
    """Instance origins in microns from a DEF's COMPONENTS section."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[clean(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# Simulation

ONES = ~np.uint64(0)


def random_words(key):
    """Random states of one variable: uniform in the first half of the words, mostly 1 in a quarter and mostly 0
    in the last quarter, so that wide AND and OR terms, such as a counter's stop at 0xFFFF, take both values
    often enough to tell apart two nets that differ only there."""
    seed = zlib.crc32(key.encode())
    draws = np.random.default_rng(seed).integers(0, 2 ** 64, size=(4, WORDS), dtype=np.uint64, endpoint=False)
    words = draws[0].copy()
    half, three = WORDS // 2, 3 * WORDS // 4
    words[half:three] = draws[0][half:three] | draws[1][half:three] | draws[2][half:three] | draws[3][half:three]
    words[three:] = draws[0][three:] & draws[1][three:] & draws[2][three:] & draws[3][three:]
    return words


class Model:
    """Signatures of every net of a netlist, with registers, macros, clock gates and inputs as free variables."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.flops = {}
        self.polarity = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail("%s: no Liberty cell %s for %s" % (netlist.path, master, name))
            outputs = cell.outputs
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs or (cell.kind == "macro" and pin not in cell.inputs):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin))
            if cell.kind == "ff":
                if master not in self.polarity:
                    self.polarity[master] = flop_polarity(cell)
                self.flops[name] = register_key(name)
        self.aliases = {}
        self.aliased = defaultdict(list)
        for left, right in netlist.assigns:
            self.aliases[left] = right
            self.aliased[right].append(left)
        self.simulate(held)

    def variable(self, key):
        return random_words(key)

    def simulate(self, held):
        values = self.values
        values["1'b0"] = np.zeros(WORDS, dtype=np.uint64)
        values["1'b1"] = np.full(WORDS, ONES, dtype=np.uint64)
        for net in self.netlist.inputs:
            if net in held:
                values[net] = values["1'b1"] if held[net] else values["1'b0"]
            else:
                values[net] = self.variable("input:" + net)
        pending = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind == "ff":
                for pin, nets in pins.items():
                    if pin in cell.outputs:
                        state = self.variable("register:" + self.flops[name])
                        values[nets[0]] = state if self.polarity[master][pin] else ~state
                continue
            if cell.kind in ("icg", "latch", "macro"):
                for pin, nets in pins.items():
                    if pin in cell.outputs or (cell.kind == "macro" and pin not in cell.inputs):
                        for bit, net in enumerate(nets):
                            values[net] = self.variable("%s:%s:%s:%d" % (cell.kind, name, pin, bit))
                continue
            needed = set()
            for pin in cell.inputs:
                for net in pins.get(pin, []):
                    needed.add(net)
            pending[name] = needed
        self.functions = {}
        order = []
        waiting = defaultdict(list)
        count = {}
        for name, needed in pending.items():
            missing = [net for net in needed if net not in values]
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        # Nets that nothing drives read as free variables
        for net in list(waiting):
            if net not in self.driver and net not in values and net not in self.aliases:
                values[net] = self.variable("undriven:" + net)
        def settle(net):
            for name in waiting.pop(net, []):
                count[name] -= 1
                if count[name] == 0:
                    ready.append(name)
            for left in self.aliased.get(net, []):
                if left not in values:
                    values[left] = values[net]
                    settle(left)

        for net in list(values):
            settle(net)
        while ready:
            name = ready.pop()
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            p = {pin: values[pins[pin][0]] for pin in cell.inputs if pin in pins}
            for pin in cell.inputs:
                if pin not in p:
                    p[pin] = values["1'b0"]
            order.append(name)
            for pin, function in cell.outputs.items():
                if pin not in pins or not pins[pin]:
                    continue
                if function is None:
                    fail("%s has no function on %s" % (master, pin))
                compiled = self.functions.get((master, pin))
                if compiled is None:
                    compiled = compile(compile_function(function), master, "eval")
                    self.functions[(master, pin)] = compiled
                net = pins[pin][0]
                values[net] = eval(compiled, {"ZERO": values["1'b0"], "ONE": values["1'b1"]}, {"p": p})
                settle(net)
        unresolved = [name for name, left in count.items() if left > 0]
        if unresolved:
            fail("%s: %d cells on a loop or with unknown inputs, such as %s"
                 % (self.netlist.path, len(unresolved), unresolved[:3]))
        self.order = order

    def data_net(self, name):
        master, pins = self.netlist.instances[name]
        return pins["D"][0]


def canonical(words):
    if words[0] & np.uint64(1):
        return (~words).tobytes(), True
    return words.tobytes(), False


def constant(words):
    return not words.any() or not (~words).any()


def ones(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def rare(words):
    """A signal that random states set or clear too seldom to tell it from another by its signature."""
    count = ones(words)
    return min(count, 64 * WORDS - count) < RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input=value, held in both netlists")
    parser.add_argument("--change", action="append", default=[],
                        help="pattern of the registers whose RTL changed; others keep their cones")
    parser.add_argument("--tap-logic", action="store_true",
                        help="also tap gate outputs of the start netlist that carry a signal the new cones need")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--placement", help="DEF of the start layout; without it the first signal of a kind is taken")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    say("read %d Liberty cells" % len(cells))
    held = {}
    for item in options.hold:
        name, value = item.split("=")
        held[name] = int(value)

    old = Netlist(options.old)
    new = Netlist(options.new)
    say("read %s: %d cells; %s: %d cells" % (options.old, len(old.instances), options.new, len(new.instances)))
    old_model = Model(old, cells, held)
    new_model = Model(new, cells, held)
    say("simulated %d and %d nets on %d patterns" % (len(old_model.values), len(new_model.values), 64 * WORDS))

    # Pair registers by name
    old_registers = defaultdict(list)
    for name, key in old_model.flops.items():
        old_registers[key].append(name)
    new_registers = {}
    for name, key in new_model.flops.items():
        if key in new_registers:
            fail("two registers of the new netlist share the name %s" % key)
        new_registers[key] = name
    added = sorted(key for key in new_registers if key not in old_registers)
    removed = sorted(key for key in old_registers if key not in new_registers)
    changed = []
    for key, name in sorted(new_registers.items()):
        if key not in old_registers:
            continue
        new_data = new_model.values[new_model.data_net(name)]
        for old_name in old_registers[key]:
            old_data = old_model.values[old_model.data_net(old_name)]
            if not np.array_equal(old_data, new_data):
                changed.append(key)
                break
    differing = [key for key in changed if not any(fnmatch.fnmatchcase(key, pattern) for pattern in options.change)]
    changed = [key for key in changed if key not in differing]
    say("registers: %d added, %d removed, %d with a changed next state" % (len(added), len(removed), len(changed)))
    for key in changed:
        say("changed register %s" % key)
    unmatched = [pattern for pattern in options.change
                 if not any(fnmatch.fnmatchcase(key, pattern) for key in changed + added)]
    if unmatched:
        fail("no changed register matches %s" % unmatched)
    if differing:
        say("%d registers outside the change differ on random states only, and keep their cones, such as %s"
            % (len(differing), ", ".join(differing[:4])))
    if removed:
        fail("registers removed by the change: %s" % removed[:10])

    # Clock gate enables and outputs must not change
    for name, (master, pins) in new.instances.items():
        if cells[master].kind != "icg":
            continue
        if name not in old.instances:
            fail("new clock gate %s" % name)
        for pin in cells[master].inputs:
            if pin in ("CLK",):
                continue
            new_words = new_model.values[pins[pin][0]]
            old_words = old_model.values[old.instances[name][1][pin][0]]
            if not np.array_equal(new_words, old_words):
                fail("clock gate %s pin %s changed" % (name, pin))
    for net in new.outputs:
        if net in held or net.startswith("scan_out"):
            continue
        if not np.array_equal(new_model.values[net], old_model.values[net]):
            fail("output %s changed outside the changed registers" % net)

    # Old nets by signature. Unless told otherwise, only the outputs of registers, macros, inputs and the
    # buffers and inverters that repeat them are tapped, since a tap on a logic gate's output loads a path that
    # may have no time to spare. The repeaters let a signal of high fanout, such as the reset, be tapped at the
    # nearest leaf of its tree.
    def source_net(net):
        if net in old.inputs:
            return None
        driver = old_model.driver.get(net)
        if driver is None:
            return None
        master = old.instances[driver[0]][0]
        if cells[master].kind in ("ff", "macro"):
            return "source"
        if re.match(r"(BUF|INV|HB)", master):
            return "repeater"
        return None

    index = {}
    clock_nets = set()
    for name, (master, pins) in old.instances.items():
        if cells[master].kind in ("ff", "icg", "macro"):
            for pin in ("CLK", "clk"):
                if pin in pins:
                    clock_nets.update(pins[pin])
    for net, words in old_model.values.items():
        if net.startswith("1'b") or net in clock_nets or rare(words):
            continue
        kind = source_net(net)
        if not options.tap_logic and kind is None:
            continue
        key, inverted = canonical(words)
        index.setdefault(key, []).append((net, inverted, kind))

    # Tap a register's own output unless it already drives several pins. A signal that a tree of repeaters
    # spreads to many pins, such as the reset or a select, is tapped at the nearest repeater, whatever drives
    # the tree's root. A port is never tapped ahead of its input buffer.
    def choice_candidates(entries, inverted_key):
        sources = [entry for entry in entries if entry[2] == "source"]
        repeaters = [entry for entry in entries if entry[2] == "repeater"]
        if not options.tap_logic:
            spread = sum(len(old_model.loads.get(net, [])) for net, _, _ in entries)
            if sources and min(len(old_model.loads.get(net, [])) for net, _, _ in sources) < 8:
                entries = sources
            elif sources or spread >= 128:
                entries = sources + repeaters
            else:
                return []
        return [(net, inverted != inverted_key) for net, inverted, _ in entries]

    # Copy the fan-in cones of the changed and added registers
    new_cells = []
    new_nets = []
    mapped = {}
    copied = {}
    inverters = {}
    reused = set()
    choices = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        name = "eco_net_%d" % counter[0]
        new_nets.append(name)
        return name

    def inverted(net):
        if net not in inverters:
            output = fresh_net()
            name = "eco_inv_%d" % (len(inverters) + 1)
            new_cells.append({"name": name, "master": options.inverter, "pins": {"A": net, "Y": output}})
            inverters[net] = output
        return inverters[net]

    # The output of a port's input buffer in the start netlist, which a new gate reads in place of the port. A
    # synthesized start netlist has no input buffers, and its gates read the ports themselves.
    def buffer_of(port):
        for name, _ in old_model.loads.get(port, []):
            master, pins = old.instances[name]
            if re.match(r"BUF", master) and pins.get("A") == [port]:
                return pins["Y"][0]
        return None

    buffered = any(buffer_of(port) for port in old.inputs)

    def port_buffer(port):
        if not buffered:
            return port
        found = buffer_of(port)
        if found is None:
            fail("input %s has no input buffer to read behind" % port)
        return found

    added_flops = {new_registers[key]: key for key in added}
    flop_outputs = {}
    for name in added_flops:
        master, pins = new.instances[name]
        for pin in cells[master].outputs:
            if pin in pins:
                flop_outputs[pins[pin][0]] = (name, pin)

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net.startswith("1'b"):
            mapped[net] = net
            return net
        if net in flop_outputs:
            result = fresh_net()
            mapped[net] = result
            return result
        words = new_model.values[net]
        if not rare(words):
            key, inverted_key = canonical(words)
            candidates = choice_candidates(index[key], inverted_key) if key in index else []
            if candidates:
                token = "choice:%d" % len(choices)
                choices[token] = candidates
                mapped[net] = token
                return token
        driver = new_model.driver.get(net)
        if driver is None:
            if net in new.inputs:
                buffered = port_buffer(net)
                mapped[net] = buffered
                return buffered
            if net in new_model.aliases:
                result = map_net(new_model.aliases[net])
                mapped[net] = result
                return result
            fail("net %s of the new netlist has no driver and no match" % net)
        name, pin, _ = driver
        master, pins = new.instances[name]
        if cells[master].kind != "comb":
            fail("net %s comes from %s (%s), which is not in the start layout" % (net, name, master))
        if name not in copied:
            copy = {"name": "eco_%s" % re.sub(r"[^A-Za-z0-9_]", "_", name), "master": master, "pins": {}}
            copied[name] = copy
            for output in cells[master].outputs:
                if output in pins and pins[output]:
                    result = fresh_net()
                    copy["pins"][output] = result
                    mapped[pins[output][0]] = result
            for input_pin in cells[master].inputs:
                if input_pin in pins:
                    copy["pins"][input_pin] = map_net(pins[input_pin][0])
            new_cells.append(copy)
        return mapped[net]

    reconnect = []
    for key in changed:
        new_data = new_model.data_net(new_registers[key])
        for old_name in old_registers[key]:
            reconnect.append({"instance": old_name, "pin": "D", "net": map_net(new_data)})
    flops = []
    for name, key in sorted(added_flops.items()):
        master, pins = new.instances[name]
        entry = {"name": name, "master": master, "data": map_net(pins["D"][0]), "clock": pins["CLK"][0]}
        for pin in cells[master].outputs:
            if pin in pins:
                entry["output_pin"] = pin
                entry["output"] = mapped.get(pins[pin][0]) or map_net(pins[pin][0])
        flops.append(entry)

    # Place each new gate by the start nets it reads, then take, of the start nets that carry a signal it needs,
    # the one whose driver lies nearest
    places = read_placement(options.placement) if options.placement else {}

    def net_place(net):
        driver = old_model.driver.get(net)
        if driver is not None and driver[0] in places:
            return places[driver[0]]
        points = [places[name] for name, _ in old_model.loads.get(net, []) if name in places]
        if points:
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return None

    # A signal whose start nets lie close together places its readers; one spread over the die does not
    choice_places = {}

    def choice_place(token):
        if token not in choice_places:
            points = [net_place(net) for net, _ in choices[token]]
            points = [point for point in points if point]
            result = None
            if points:
                x = sum(px for px, _ in points) / len(points)
                y = sum(py for _, py in points) / len(points)
                if max(abs(px - x) + abs(py - y) for px, py in points) < 20.0:
                    result = (x, y)
            choice_places[token] = result
        return choice_places[token]

    location = {}
    consumers = defaultdict(list)
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]].inputs:
                consumers[net].append(cell["name"])
    driver_of = {}
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]].outputs:
                driver_of[net] = cell["name"]
    flop_data = {}
    for item in reconnect:
        flop_data.setdefault(item["net"], []).append(places.get(item["instance"]))
    for _ in range(40):
        for cell in new_cells:
            points = []
            for pin, net in cell["pins"].items():
                if net.startswith("1'b"):
                    continue
                if net.startswith("choice:"):
                    point = choice_place(net)
                    if point:
                        points.append(point)
                    continue
                if net in driver_of:
                    if driver_of[net] != cell["name"] and driver_of[net] in location:
                        points.append(location[driver_of[net]])
                    for other in consumers.get(net, []):
                        if other != cell["name"] and other in location:
                            points.append(location[other])
                    points.extend(point for point in flop_data.get(net, []) if point)
                else:
                    point = net_place(net)
                    if point:
                        points.append(point)
            if points:
                location[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def choose(token, point):
        candidates = choices[token]
        if point is None:
            point = (0.0, 0.0)
        def distance(candidate):
            place = net_place(candidate[0]) or (1e9, 1e9)
            return abs(place[0] - point[0]) + abs(place[1] - point[1])
        same = [candidate for candidate in candidates if not candidate[1]]
        if places:
            net, invert = min(same or candidates, key=distance)
        else:
            net, invert = min(same or candidates)
        reused.add(net)
        return inverted(net) if invert else net

    for cell in list(new_cells):
        for pin, net in list(cell["pins"].items()):
            if net.startswith("choice:"):
                cell["pins"][pin] = choose(net, location.get(cell["name"]))
    for item in reconnect:
        if item["net"].startswith("choice:"):
            item["net"] = choose(item["net"], places.get(item["instance"]))
    for flop in flops:
        readers = [location[name] for name in consumers.get(flop["output"], []) if name in location]
        point = None
        if readers:
            point = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers))
        if flop["data"].startswith("choice:"):
            flop["data"] = choose(flop["data"], point)
        elif flop["data"] in driver_of and driver_of[flop["data"]] in location:
            pass
    unplaced = [cell["name"] for cell in new_cells if cell["name"] not in location and not cell["name"].startswith("eco_inv")]
    if unplaced and places:
        say("%d new gates read no placed net, such as %s" % (len(unplaced), unplaced[:3]))

    # Sweep the gates that only the replaced data inputs read
    loads = defaultdict(set)
    for name, (master, pins) in old.instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            if pin in cell.inputs:
                for net in nets:
                    loads[net].add((name, pin))
    for item in reconnect:
        net = old.instances[item["instance"]][1]["D"][0]
        loads[net].discard((item["instance"], "D"))
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]].inputs:
                loads[net].add((cell["name"], pin))
    for flop in flops:
        loads[flop["data"]].add((flop["name"], "D"))
    ports = set(old.outputs)
    dead = set()
    candidates = [old.instances[item["instance"]][1]["D"][0] for item in reconnect]
    while candidates:
        net = candidates.pop()
        if loads[net] or net in ports:
            continue
        driver = old_model.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = old.instances[name]
        if cells[master].kind != "comb" or name in dead:
            continue
        outputs = [pins[pin][0] for pin in cells[master].outputs if pin in pins and pins[pin]]
        if any(loads[output] or output in ports for output in outputs):
            continue
        dead.add(name)
        for pin in cells[master].inputs:
            if pin in pins:
                for input_net in pins[pin]:
                    loads[input_net].discard((name, pin))
                    candidates.append(input_net)

    say("patch: %d new gates (%d inverters), %d new flops, %d data pins reconnected, %d gates swept, "
        "%d start nets tapped" % (len(new_cells), len(inverters), len(flops), len(reconnect), len(dead), len(reused)))

    with open(options.tcl, "w") as handle:
        handle.write("# Generated by eco/patch_netlist.py from %s and %s\n" % (options.old, options.new))
        for net in new_nets:
            handle.write("eco_net {%s}\n" % net)
        for cell in new_cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(cell["pins"].items()))
            handle.write("eco_cell {%s} %s {%s}\n" % (cell["name"], cell["master"], pins))
        for flop in flops:
            handle.write("eco_flop {%s} %s {%s} %s {%s} {%s}\n" % (flop["name"], flop["master"], flop["data"],
                                                                  flop["output_pin"], flop["output"], flop["clock"]))
        for item in reconnect:
            handle.write("eco_connect {%s} %s {%s}\n" % (item["instance"], item["pin"], item["net"]))
        for name in sorted(dead):
            handle.write("eco_remove {%s}\n" % name)
    report = {"added": added, "changed": changed, "removed": removed, "differing": differing, "new_gates": len(new_cells),
              "inverters": len(inverters), "new_flops": [flop["name"] for flop in flops],
              "reconnected": len(reconnect), "swept": sorted(dead), "tapped": sorted(reused)}
    with open(options.report, "w") as handle:
        json.dump(report, handle, indent=1)
    say("wrote %s and %s" % (options.tcl, options.report))


if __name__ == "__main__":
    main()
