"""Spare cells of a netlist, by structure"""

import collections
import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^ (input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", re.M)

# The kit names every output pin alike, so direction is taken from the pin name
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "L", "H", "rd_out", "rdata_out"}
SCAN_PORTS = ("scan_out",)
PREFIX = "spare_"
KINDS = ("gate", "flop", "clock_gate", "tie")


class NetlistError(Exception):
    pass


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def base_name(name):
    return name.strip().lstrip("\\").strip()


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = set()

        for direction, _, names in PORT.findall(self.text):
            if direction == "output":
                self.outputs.update(name.strip() for name in names.split(","))

        for match in INSTANCE.finditer(self.text):
            name = base_name(match.group(2))
            pins = {}
            for pin, value in CONNECTION.findall(match.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    bits = [base_name(net) for net in value.strip("{}").split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                else:
                    pins[pin] = base_name(value)
            self.cells[name] = (match.group(1), pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if not net or "'" in net:
                    continue
                if is_output(pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise NetlistError(f"no cells found in {path}")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin, "")

    def is_port(self, net):
        return port_of(net) in self.outputs


def is_tie(master):
    return master.startswith(("TIELO", "TIEHI"))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_clock_gate(master):
    return master.startswith("ICG")


def is_logic(master):
    if "_ASAP7_" not in master:
        return False
    if is_tie(master) or is_scan_flop(master) or is_clock_gate(master):
        return False
    return not master.startswith(("DECAP", "FILLER", "TAPCELL"))


def tie_driven(netlist, net):
    driver = netlist.drivers.get(net)
    return driver is not None and is_tie(netlist.master(driver[0]))


def net_use(netlist, net):
    """What a net drives: load pins and output ports"""
    if not net:
        return []
    use = [f"{cell}/{pin}" for cell, pin in netlist.loads.get(net, [])]
    if netlist.is_port(net):
        use.append(f"port {net}")
    return use


def scan_only(netlist, net, depth=0):
    """Loads of a flop output other than scan inputs and scan output ports, through buffers and inverters"""
    if not net:
        return []
    others = []
    if netlist.is_port(net) and port_of(net) not in SCAN_PORTS:
        others.append(f"port {net}")
    for cell, pin in netlist.loads.get(net, []):
        master = netlist.master(cell)
        if pin == "SI" and is_scan_flop(master):
            continue
        if master.startswith(("BUF", "INV")) and depth < 8:
            others += scan_only(netlist, netlist.pin(cell, "Y"), depth + 1)
        else:
            others.append(f"{cell}/{pin}")
    return others


def inputs_of(netlist, name):
    return {pin: net for pin, net in netlist.cells[name][1].items() if not is_output(pin)}


def outputs_of(netlist, name):
    return {pin: net for pin, net in netlist.cells[name][1].items() if is_output(pin)}


def gate_faults(netlist, name):
    inputs = inputs_of(netlist, name)
    faults = [f"input {pin} on {net or 'no net'}, not a tie" for pin, net in inputs.items()
              if not tie_driven(netlist, net)]
    if not inputs:
        faults.append("no input connected")
    for pin, net in outputs_of(netlist, name).items():
        use = net_use(netlist, net)
        if use:
            faults.append(f"output {pin} drives {', '.join(use[:3])}")
    return faults


def flop_faults(netlist, name):
    faults = []
    data = netlist.pin(name, "D")
    if not tie_driven(netlist, data):
        faults.append(f"D on {data or 'no net'}, not a tie")
    for pin, net in outputs_of(netlist, name).items():
        others = scan_only(netlist, net)
        if others:
            faults.append(f"{pin} drives {', '.join(others[:3])} besides the scan path")
    return faults


def clock_gate_faults(netlist, name):
    faults = []
    enable = netlist.pin(name, "ENA")
    if not tie_driven(netlist, enable):
        faults.append(f"ENA on {enable or 'no net'}, not a tie")
    use = net_use(netlist, netlist.pin(name, "GCLK"))
    if use:
        faults.append(f"GCLK drives {', '.join(use[:3])}")
    return faults


def faults_of(netlist, name):
    """Why a cell is not a spare, empty when it has a spare's structure; None for cells that never are"""
    master = netlist.master(name)
    if is_scan_flop(master):
        return flop_faults(netlist, name)
    if is_clock_gate(master):
        return clock_gate_faults(netlist, name)
    if is_logic(master):
        return gate_faults(netlist, name)
    return None


def kind_of(master):
    if is_scan_flop(master):
        return "flop"
    if is_clock_gate(master):
        return "clock_gate"
    if is_tie(master):
        return "tie"
    return "gate"


def classify(netlist):
    """Spare cells by structure, each with its kind, and the faults of the rest that are named spare_"""
    spares = {}
    faults = {}
    for name, (master, _) in netlist.cells.items():
        found = faults_of(netlist, name)
        if found is None:
            continue
        if found:
            faults[name] = found
        else:
            spares[name] = kind_of(master)

    # A tie is a spare's when it drives spares alone
    for name, (master, _) in netlist.cells.items():
        if not is_tie(master):
            continue
        net = next(iter(outputs_of(netlist, name).values()), "")
        use = [(cell, pin) for cell, pin in netlist.loads.get(net, [])]
        others = [f"{cell}/{pin}" for cell, pin in use if cell not in spares]
        if netlist.is_port(net):
            others.append(f"port {net}")
        if use and not others:
            spares[name] = "tie"
        else:
            faults[name] = [f"drives {', '.join(others[:3])}, not spares alone" if others else "drives nothing"]
    return spares, faults


def name_problems(netlist, spares, faults):
    """Cells whose name and structure disagree"""
    problems = []
    ties_last = sorted(netlist.cells, key=lambda name: (is_tie(netlist.master(name)), name))
    for name in ties_last:
        named = name.startswith(PREFIX)
        if named and name not in spares:
            reasons = faults.get(name) or [f"a {netlist.master(name)} is never a spare"]
            problems.append(f"{name} is named {PREFIX} but {'; '.join(reasons)}")
        elif name in spares and not named:
            problems.append(f"{name} ({netlist.master(name)}) has the structure of a spare {spares[name]}"
                            f" but is not named {PREFIX}")
    return problems


def unit_of(name):
    """The unit in a spare's name, spare_<unit>_<column>_<row>_..."""
    match = re.match(PREFIX + r"([a-z]+)_\d+_\d+_", name)
    return match.group(1) if match else "unknown"


def check(path):
    """Read a netlist and hold its spares to the rule: (netlist, spares, problems)"""
    netlist = Netlist(path)
    spares, faults = classify(netlist)
    return netlist, spares, name_problems(netlist, spares, faults)
