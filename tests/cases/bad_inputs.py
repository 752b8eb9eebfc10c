#!/usr/bin/env python3
"""Faulty copies of the flow's outputs for the checks' own tests"""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
import spare_use  # noqa: E402

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
RESET_PORTS = ("rst_n", "ring_rst_n")
CONE_DEPTH = 6


class Fault(Exception):
    pass


def read_netlist(path):
    text = path.read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = {"master": match.group(1), "pins": pins, "span": match.span(3)}
    if not cells:
        raise Fault(f"no cells found in {path}")
    return text, cells


def chain_flops(report, index):
    flops = []
    inside = False
    for line in report.read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            inside = int(words[1]) == index
        elif inside and words[:1] == ["flop"]:
            flops.append(words[1])
    if not flops:
        raise Fault(f"chain {index} not found in {report}")
    return flops


def reconnect(text, cells, changes):
    """Apply (cell, pin, net) changes, last position first so earlier spans stay valid"""
    edits = []
    for name, pin, net in changes:
        cell = cells[name]
        start, end = cell["span"]
        body = text[start:end]
        found = re.search(rf"\.{pin}\(([^()]*)\)", body)
        if not found:
            raise Fault(f"{name} has no pin {pin}")
        edits.append((start + found.start(), start + found.end(), f".{pin}({net})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def short_chain(options):
    """Drop the last flop of one chain from the report, keeping the report consistent"""
    lines = options.report.read_text().splitlines()
    out = []
    index = None
    dropped = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            index = int(words[1])
        following = lines[number + 1].split() if number + 1 < len(lines) else []
        if index == options.chain and words[:1] == ["flop"] and following[:1] == ["port"]:
            dropped = words
            continue
        out.append(line)
    if dropped is None:
        raise Fault(f"chain {options.chain} not found in {options.report}")
    for number, line in enumerate(out):
        words = line.split()
        if words[:2] == ["chain", str(options.chain)]:
            fields = dict(zip(words[2::2], words[3::2]))
            fields["length"] = str(int(fields["length"]) - 1)
            fields["inversions"] = str(int(fields["inversions"]) - (dropped[-1] == "inverting"))
            out[number] = "chain " + words[1] + "".join(f" {key} {value}" for key, value in fields.items())
            print(f"BAD chain {options.chain} reported as {fields['length']} flops, without {dropped[1]}")
    options.out.write_text("\n".join(out) + "\n")


def swap_links(options):
    """Cross the scan inputs of the flops at one position of two chains"""
    text, cells = read_netlist(options.netlist)
    first = chain_flops(options.report, options.chains[0])[options.position]
    second = chain_flops(options.report, options.chains[1])[options.position]
    for name in (first, second):
        if name not in cells or "SI" not in cells[name]["pins"]:
            raise Fault(f"no scan flop {name} in {options.netlist}")
    first_net = cells[first]["pins"]["SI"]
    second_net = cells[second]["pins"]["SI"]
    text = reconnect(text, cells, [(first, "SI", second_net), (second, "SI", first_net)])
    options.out.write_text(text)
    print(f"BAD swapped the scan inputs of {first} and {second}")


def reset_tree(cells):
    """Nets that carry a synchronized reset: the test-mode bypass outputs and their buffers"""
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    # Follow each reset port through buffers to the bypass, the cell that also reads test_mode
    sources = set()
    for port in RESET_PORTS:
        nets = {port}
        pending = [port]
        while pending:
            for name in loads[pending.pop()]:
                cell = cells[name]
                output = next((net for pin, net in cell["pins"].items() if pin in OUTPUT_PINS), None)
                if output is None:
                    continue
                if cell["master"].startswith("BUF") and output not in nets:
                    nets.add(output)
                    pending.append(output)
                elif "test_mode" in cell["pins"].values():
                    sources.add(output)
    if not sources:
        raise Fault("no reset bypass found")

    tree = set(sources)
    pending = list(sources)
    while pending:
        for name in loads[pending.pop()]:
            cell = cells[name]
            if cell["master"].startswith(("BUF", "INV")) and cell["pins"]["Y"] not in tree:
                tree.add(cell["pins"]["Y"])
                pending.append(cell["pins"]["Y"])
    return tree


def cut_reset(options):
    """Leave open the reset input of the gate nearest one control flop's D"""
    text, cells = read_netlist(options.netlist)
    # Take the register by its RTL name, whatever suffix synthesis gave it
    matches = sorted(name for name in cells if name == options.flop or name.startswith(options.flop + "$"))
    if not matches:
        raise Fault(f"no flop {options.flop} in {options.netlist}")
    options.flop = matches[0]
    tree = reset_tree(cells)
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Search the D cone breadth first, stopping at flops
    queue = collections.deque([(cells[options.flop]["pins"]["D"], 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell = cells[name]
        if "SI" in cell["pins"]:
            continue
        for pin, source in cell["pins"].items():
            if pin in OUTPUT_PINS:
                continue
            if source in tree:
                options.out.write_text(reconnect(text, cells, [(name, pin, "")]))
                print(f"BAD left {name}/{pin} ({cell['master']}) open, which carried {source} to {options.flop}")
                return
            if depth < CONE_DEPTH:
                queue.append((source, depth + 1))
    raise Fault(f"no reset input within {CONE_DEPTH} gates of {options.flop}")


def drc_marker(options):
    """Copy a DRC run with one judged M2.S.1 marker added to its report and marker list"""
    report = json.loads((options.folder / "report.json").read_text())
    check = report["checks"]["drc"]
    check["status"] = "fail"
    check["figures"]["drc_violations"]["value"] = 1
    check["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"})
    drc = options.out / "drc"
    drc.mkdir(parents=True, exist_ok=True)
    (options.out / "report.json").write_text(json.dumps(report, indent=1))
    for path in (options.folder / "drc").iterdir():
        link = drc / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if path.name != "violations.txt":
            link.symlink_to(path.resolve())
    markers = (options.folder / "drc" / "violations.txt").read_text()
    (drc / "violations.txt").write_text(markers + "M2.S.1 60.0 100.0 60.1 100.02\n")
    print(f"BAD added one M2.S.1 marker to a copy of {options.folder} in {options.out}")


def spare_flops(netlist):
    spares, _ = spare_use.classify(netlist)
    flops = sorted(name for name, found in spares.items() if found == ("flop", "unused"))
    if not flops:
        raise Fault(f"no unused spare flop in {netlist.path}")
    return flops


def drop_spare(options):
    """Leave the first spare flop inside a chain out of the report, keeping the report consistent"""
    flops = set(spare_flops(spare_use.Netlist(options.netlist)))
    lines = options.report.read_text().splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] != ["flop"] or words[1] not in flops or words[3] != "previous":
            continue
        if lines[number + 1].split()[:1] != ["flop"]:
            continue
        header = max(index for index in range(number) if lines[index].startswith("chain "))
        fields = lines[header].split()
        values = dict(zip(fields[2::2], fields[3::2]))
        values["length"] = str(int(values["length"]) - 1)
        values["inversions"] = str(int(values["inversions"]) - (words[-1] == "inverting"))
        lines[header] = "chain " + fields[1] + "".join(f" {key} {value}" for key, value in values.items())
        del lines[number]
        options.out.write_text("\n".join(lines) + "\n")
        print(f"BAD left spare flop {words[1]} out of chain {fields[1]}")
        return
    raise Fault(f"no spare flop inside a chain of {options.report}")


def spare_into_logic(options):
    """Connect the QN of the first spare flop to an input of a logic gate"""
    netlist = spare_use.Netlist(options.netlist)
    flop = spare_flops(netlist)[0]
    for name, (master, pins) in sorted(netlist.cells.items()):
        if name.startswith(spare_use.PREFIX) or not master.startswith("NAND2") or "B" not in pins:
            continue
        text = reconnect(netlist.text, {name: {"span": netlist.spans[name]}}, [(name, "B", netlist.pin(flop, "QN"))])
        options.out.write_text(text)
        print(f"BAD connected {flop}/QN to {name}/B ({master})")
        return
    raise Fault(f"no NAND2 gate in {options.netlist}")


def def_nets(text):
    """Offset of the NETS section and the names of the tie cells of a DEF"""
    nets = text.find("\nNETS ")
    if nets < 0:
        raise Fault("no NETS section")
    ties = set(re.findall(r"^    - (\S+) TIE\w+", text[:nets], re.M))
    return nets, ties


def net_around(text, start, position):
    """Name and connections of the net that holds a position of the NETS section"""
    head = text.rfind("\n    - ", start, position) + 1
    net = re.compile(r"    - (\S+)(.*?)(?= \+ |\s*;)", re.S).match(text, head)
    if not net or net.end() < position:
        raise Fault(f"cannot read the net at offset {position}")
    return net


def spare_data_on_logic(options):
    """Move the D of the first spare flop in a DEF from its tie net onto the first logic net"""
    text = options.def_file.read_text()
    nets, ties = def_nets(text)

    # Take the first spare flop whose D is still on a tie
    for pin in re.finditer(r" \( (spare_\w+_flop_\d+) D \)", text[nets:]):
        owner = net_around(text, nets, nets + pin.start())
        if any(cell in ties for cell in re.findall(r"\( (\S+) \S+ \)", owner.group(2))):
            break
    else:
        raise Fault(f"no spare flop with D on a tie in {options.def_file}")
    start = nets + pin.start()
    text = text[:start] + text[start + len(pin.group(0)):]
    net = re.compile(r"^    - (_\w+_) .*?(?= \+ USE SIGNAL)", re.M | re.S).search(text, nets)
    if not net:
        raise Fault(f"no logic net in {options.def_file}")
    text = text[:net.end()] + pin.group(0) + text[net.end():]
    options.out.write_text(text)
    print(f"BAD moved {pin.group(1)}/D onto {net.group(1)}")


def drop_components(text, doomed):
    """Remove components from a DEF, with their pins on its nets"""
    nets = text.find("\nNETS ")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if min(nets, start, end) < 0:
        raise Fault("no COMPONENTS or NETS section")
    lines = text[start:end].split("\n")
    kept = [line for line in lines if not (line.startswith("    - ") and line.split()[1] in doomed)]
    if len(lines) - len(kept) != len(doomed):
        raise Fault(f"found {len(lines) - len(kept)} of {len(doomed)} components")
    count = int(kept[1].split()[1]) - len(doomed)
    kept[1] = f"COMPONENTS {count} ;"
    tail = text[end:]
    pins = re.compile(r" \( (\S+) \S+ \)")
    tail = pins.sub(lambda pin: "" if pin.group(1) in doomed else pin.group(0), tail)
    return text[:start] + "\n".join(kept) + tail


def drop_cluster(options):
    """Remove the first spare cluster of a DEF, every cell of it"""
    text = options.def_file.read_text()
    gate = re.search(r"^    - (spare_[a-z]+_\d+_\d+_)clock_gate ICG", text, re.M)
    if not gate:
        raise Fault(f"no spare clock gate in {options.def_file}")
    prefix = gate.group(1)
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    doomed = set(re.findall(rf"^    - ({prefix}\S+) ", components, re.M))
    options.out.write_text(drop_components(text, doomed))
    print(f"BAD removed spare cluster {prefix[:-1]}, {len(doomed)} cells")


def drop_decaps(options):
    """Remove the decaps of one master from a DEF"""
    text = options.def_file.read_text()
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    doomed = set(re.findall(rf"^    - (\S+) {options.master} ", components, re.M))
    if not doomed:
        raise Fault(f"no {options.master} in {options.def_file}")
    options.out.write_text(drop_components(text, doomed))
    print(f"BAD removed {len(doomed)} {options.master}")


def half_used_spare(options):
    """Put one data input of the first used spare of a kind back on its cluster's tie"""
    netlist = spare_use.Netlist(options.netlist)
    spares, _ = spare_use.classify(netlist)
    used = sorted(name for name, found in spares.items() if found == (options.kind, "used"))
    if not used:
        raise Fault(f"no used spare {options.kind.replace('_', ' ')} in {options.netlist}")
    cell = used[0]
    pin = sorted(spare_use.data_pins(netlist, cell, options.kind))[0]

    # Prefer a tie of the cell's own cluster
    ties = sorted(name for name, (kind, _) in spares.items() if kind == "tie")
    if not ties:
        raise Fault(f"no spare tie in {options.netlist}")
    tie = next((name for name in ties if name.startswith(spare_use.cluster_of(cell))), ties[0])
    tie_net = next(iter(spare_use.outputs_of(netlist, tie).values()))
    old_net = netlist.pin(cell, pin)

    if options.def_file is None:
        text = reconnect(netlist.text, {cell: {"span": netlist.spans[cell]}}, [(cell, pin, tie_net)])
    else:
        text = options.def_file.read_text()
        nets, _ = def_nets(text)
        connection = f" ( {cell} {pin} )"
        where = text.find(connection, nets)
        if where < 0:
            raise Fault(f"no pin {cell}/{pin} in the nets of {options.def_file}")
        text = text[:where] + text[where + len(connection):]
        header = re.compile(rf"^    - {re.escape(tie_net)}(?= )", re.M).search(text, nets)
        if not header:
            raise Fault(f"no net {tie_net} in {options.def_file}")
        text = text[:header.end()] + connection + text[header.end():]
    options.out.write_text(text)
    print(f"BAD moved {cell}/{pin} ({netlist.master(cell)}) from {old_net} onto {tie_net}, the net of {tie}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("short-chain")
    command.add_argument("--report", required=True, type=pathlib.Path)
    command.add_argument("--chain", required=True, type=int)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=short_chain)

    command = commands.add_parser("swap-links")
    command.add_argument("--netlist", required=True, type=pathlib.Path)
    command.add_argument("--report", required=True, type=pathlib.Path)
    command.add_argument("--chains", required=True, type=int, nargs=2)
    command.add_argument("--position", required=True, type=int)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=swap_links)

    command = commands.add_parser("cut-reset")
    command.add_argument("--netlist", required=True, type=pathlib.Path)
    command.add_argument("--flop", required=True)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=cut_reset)

    command = commands.add_parser("drop-spare")
    command.add_argument("--netlist", required=True, type=pathlib.Path)
    command.add_argument("--report", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=drop_spare)

    command = commands.add_parser("spare-into-logic")
    command.add_argument("--netlist", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=spare_into_logic)

    command = commands.add_parser("spare-data-on-logic")
    command.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=spare_data_on_logic)

    command = commands.add_parser("drop-cluster")
    command.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=drop_cluster)

    command = commands.add_parser("drop-decaps")
    command.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    command.add_argument("--master", required=True)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=drop_decaps)

    command = commands.add_parser("half-used-spare")
    command.add_argument("--netlist", required=True, type=pathlib.Path)
    command.add_argument("--def", dest="def_file", type=pathlib.Path, help="layout of the netlist to change instead")
    command.add_argument("--kind", required=True, choices=("gate", "flop", "clock_gate"))
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=half_used_spare)

    command = commands.add_parser("drc-marker")
    command.add_argument("--folder", required=True, type=pathlib.Path)
    command.add_argument("--out", required=True, type=pathlib.Path)
    command.set_defaults(run=drc_marker)

    options = parser.parse_args()
    options.out.parent.mkdir(parents=True, exist_ok=True)
    try:
        options.run(options)
    except (Fault, OSError, spare_use.NetlistError) as error:
        print(f"BAD FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
