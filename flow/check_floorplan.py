#!/usr/bin/env python3
"""Hold a placed evd layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

STREAM_ORDER = (["in_valid", "in_ready", "in_last"] + [f"in_data[{bit}]" for bit in range(63, -1, -1)]
                + ["out_valid", "out_ready", "out_last"] + [f"out_data[{bit}]" for bit in range(63, -1, -1)])
ASPECT = 1.6
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
LAYER_ORDER = [f"M{level}" for level in range(1, 10)]

# Pin side of a macro whose LEF pins lie on its west edge, by DEF orientation
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"CHECK ok    {message}", flush=True)
        else:
            self.failures += 1
            print(f"CHECK FAIL  {message}", flush=True)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    numbers = [float(value) / scale for value in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            design["components"][match.group(1).replace("\\", "")] = {
                "master": match.group(2), "status": match.group(3),
                "x": int(match.group(4)) / scale, "y": int(match.group(5)) / scale, "orient": match.group(6)}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = {"master": match.group(2), "status": "UNPLACED"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pin = design["pins"].setdefault(name.group(1).replace("\\", ""), {"layers": []})
            if layer and place:
                pin["layers"].append(layer.group(1))
                pin["x"] = int(place.group(1)) / scale
                pin["y"] = int(place.group(2)) / scale
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                box = tuple(int(match.group(index)) / scale for index in range(2, 6))
                design["blockages"].append({"soft": "SOFT" in match.group(1), "box": box})
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section.group(1)))
    return design


def read_report(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


def read_chains(path):
    chains = []
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chains":
                declared = int(words[1])
            elif words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains.append({"index": int(words[1]), "clock": fields["clock"], "length": int(fields["length"]),
                               "scan_in": fields["scan_in"], "scan_out": fields["scan_out"], "flops": [], "port": None})
            elif words[0] == "flop":
                chains[-1]["flops"].append(words[1])
            elif words[0] == "port":
                chains[-1]["port"] = words[1]
    return declared, chains


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    options = parser.parse_args()
    check = Check()

    for path in (options.definition, options.scan, options.floorplan, options.settings, options.limits):
        if not os.path.isfile(path):
            print(f"CHECK FAIL  missing {path}")
            sys.exit(1)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    settings = read_settings(options.settings)
    lef_names = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lef_names += [settings["sram_master"] + ".lef", settings["regfile_master"] + ".lef"]
    sizes = read_lef_sizes(os.path.join(platform, name) for name in lef_names)
    design = read_def(options.definition)
    outline = read_report(options.floorplan)
    with open(options.limits, "rb") as handle:
        goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}

    # Settings
    print("CHECK settings", flush=True)
    frozen_width, frozen_height = float(settings["core_width"]), float(settings["core_height"])
    check.expect(abs(frozen_height / frozen_width - ASPECT) < 0.01, f"frozen core {frozen_width} x {frozen_height} um, "
                 f"height over width {frozen_height / frozen_width:.4f}")
    check.expect(settings["max_routing_layer"] == TOP_SIGNAL_LAYER, f"top signal layer {settings['max_routing_layer']}")
    check.expect(set(settings["west_layers"]) <= {"M4", "M6"}, f"west pin layers {settings['west_layers']}")
    check.expect(set(settings["south_layers"]) <= {"M5", "M7"}, f"south pin layers {settings['south_layers']}")

    # Outline
    print("CHECK outline", flush=True)
    rows = design["rows"]
    if not check.expect(bool(rows), "rows present"):
        sys.exit(1)
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0.0, 0.27))[1]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(core_width - frozen_width) < 0.06 and abs(core_height - frozen_height) < 0.3,
                 f"core {core_width:.3f} x {core_height:.3f} um as frozen")
    check.expect(abs(core_width - float(outline["core_width_um"])) < 0.06
                 and abs(core_height - float(outline["core_height_um"])) < 0.3,
                 "core as the floorplan report gives it")
    check.expect(abs(core_height / core_width - ASPECT) < 0.01, f"height over width {core_height / core_width:.4f}")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    margin = float(settings["core_margin"])
    check.expect(abs(die[2] - die[0] - frozen_width - 2 * margin) < 0.002
                 and abs(die[3] - die[1] - frozen_height - 2 * margin) < 0.002,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {margin} um around the core")
    if check.expect("die_area_um2" in goals, "die area goal in the limits"):
        check.expect(die_area <= goals["die_area_um2"]["max"], f"die area {die_area:.1f} um2 within {goals['die_area_um2']['max']}")
    used = float(outline["cell_area_um2"]) + float(outline["macro_area_um2"])
    print(f"CHECK info  utilization at the floorplan {used / (core_width * core_height):.4f}, "
          f"{settings['freeze_utilization']} at the freeze", flush=True)
    short = [row for row in rows if row[2] - row[0] < float(settings["min_row_width"]) - 1e-6]
    check.expect(not short, f"no row under {settings['min_row_width']} um ({len(short)} found)")

    # Macros
    print("CHECK macros", flush=True)
    middle = (core[1] + core[3]) / 2
    macros = []
    for name, component in design["components"].items():
        if component["master"] in (settings["sram_master"], settings["regfile_master"]):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            macros.append({"name": name, "master": component["master"], "box": box, "orient": component["orient"],
                           "status": component["status"]})
    srams = [macro for macro in macros if macro["master"] == settings["sram_master"]]
    regfiles = [macro for macro in macros if macro["master"] == settings["regfile_master"]]
    check.expect(len(srams) == 4 and len(regfiles) == 3, f"{len(srams)} SRAMs and {len(regfiles)} register files")
    for macro in macros:
        box, name = macro["box"], macro["name"]
        check.expect(macro["status"] in ("FIXED", "FIRM"), f"{name} fixed")
        check.expect(covers(core, box), f"{name} inside the core")
        check.expect(all(not overlaps(box, other["box"]) for other in macros if other is not macro), f"{name} overlaps no macro")
        check.expect(macro["orient"] in PIN_SIDE, f"{name} orientation {macro['orient']} upright")
    for macro in srams:
        box, name = macro["box"], macro["name"]
        north = (box[1] + box[3]) / 2 > middle
        if "u_ibuf" in name:
            check.expect(north, f"{name} in the north half")
        elif "u_obuf" in name:
            check.expect(not north, f"{name} in the south half")
        else:
            check.expect(False, f"{name} belongs to neither buffer")
        against_west = abs(box[0] - core[0]) < 0.01
        partner = [other for other in srams if other is not macro
                   and abs(other["box"][1] - box[1]) < 0.01 and not abs(other["box"][0] - box[0]) < 0.01]
        side = PIN_SIDE.get(macro["orient"])
        if against_west:
            check.expect(side == "east", f"{name} against the west edge with its pins east")
        else:
            check.expect(bool(partner) and side == "west" and partner[0]["box"][2] < box[0],
                         f"{name} faces its pair across a shared channel")
    west = [macro for macro in srams if abs(macro["box"][0] - core[0]) < 0.01]
    check.expect(len(west) in (2, 4), f"{len(west)} SRAMs against the west edge")
    for macro in regfiles:
        box, name = macro["box"], macro["name"]
        check.expect(core[2] - box[2] < 0.06 and box[3] > middle, f"{name} against the east edge, reaching the north half")
        check.expect(PIN_SIDE.get(macro["orient"]) == "west", f"{name} with its pins toward the logic")

    # Keep-outs on the pin side only, and no cell in them
    print("CHECK keep-outs", flush=True)
    keepout = float(settings["pin_keepout"])
    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    strips = []
    for macro in macros:
        box, name = macro["box"], macro["name"]
        side = PIN_SIDE.get(macro["orient"], "west")
        if side == "east":
            strip = (box[2], box[1], box[2] + keepout, box[3])
            back = (box[0] - keepout, box[1], box[0], box[3])
        else:
            strip = (box[0] - keepout, box[1], box[0], box[3])
            back = (box[2], box[1], box[2] + keepout, box[3])
        strips.append(strip)
        check.expect(any(covers(blockage, strip) for blockage in hard), f"{name} keep-out on its {side} side")
        check.expect(not any(overlaps(blockage, back) for blockage in hard), f"{name} no keep-out on its back")
    intruders = []
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED" or component["master"] in (settings["sram_master"], settings["regfile_master"]):
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if any(overlaps(box, strip) for strip in strips):
            intruders.append(name)
    check.expect(not intruders, f"no cell in a keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    check.expect(len(soft) >= 2, f"{len(soft)} soft blockages in channels between macros")

    # Pins
    print("CHECK pins", flush=True)
    pins = design["pins"]
    missing = [name for name in STREAM_ORDER if name not in pins or "y" not in pins[name]]
    check.expect(not missing, f"stream pins placed ({len(missing)} missing)")
    stream = [name for name in STREAM_ORDER if name not in missing]
    check.expect(all(abs(pins[name]["x"] - die[0]) < 1.0 for name in stream), "stream pins on the west edge")
    ys = [pins[name]["y"] for name in stream]
    check.expect(all(upper > lower for upper, lower in zip(ys, ys[1:])), "stream pins in order, north to south")
    west_macros = [macro["box"] for macro in srams if abs(macro["box"][0] - core[0]) < 0.01]
    wrong_layer = []
    for name in stream:
        layer = pins[name]["layers"][0]
        over = any(box[1] - 0.1 <= pins[name]["y"] <= box[3] + 0.1 for box in west_macros)
        if layer not in settings["west_layers"] or (over and layer != settings["west_over_macro_layer"]):
            wrong_layer.append(name)
    check.expect(not wrong_layer, f"west pins on {'/'.join(settings['west_layers'])}, "
                 f"{settings['west_over_macro_layer']} across the SRAMs ({len(wrong_layer)} wrong)")
    others = [name for name in pins if name not in STREAM_ORDER and name not in ("VDD", "VSS")]
    off_south = [name for name in others if "y" not in pins[name] or abs(pins[name]["y"] - die[1]) > 1.0]
    check.expect(not off_south, f"other signal pins on the south edge ({len(off_south)} elsewhere)")
    bad_south = [name for name in others if name not in off_south and pins[name]["layers"][0] not in settings["south_layers"]]
    check.expect(not bad_south, f"south pins on {'/'.join(settings['south_layers'])} ({len(bad_south)} wrong)")
    high = [name for name in pins if name not in ("VDD", "VSS") and pins[name]["layers"]
            and LAYER_ORDER.index(pins[name]["layers"][0]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    check.expect(not high, f"no signal pin above {TOP_SIGNAL_LAYER}")
    for supply in ("VDD", "VSS"):
        check.expect(supply in pins and TOP_SUPPLY_LAYER in pins[supply]["layers"], f"{supply} pins on {TOP_SUPPLY_LAYER}")
    check.expect({"M8", "M9"} <= design["special_layers"], "grid reaches M8 and M9")

    # Threshold flavors
    cells = [component["master"] for component in design["components"].values()
             if component["master"] not in (settings["sram_master"], settings["regfile_master"])
             and not component["master"].startswith("TAPCELL")]
    slvt = sum(master.endswith("_SL") for master in cells)
    check.expect(cells and slvt <= 0.25 * len(cells), f"SLVT share {100.0 * slvt / max(len(cells), 1):.1f}% of {len(cells)} cells")

    # Scan chains
    print("CHECK scan chains", flush=True)
    declared, chains = read_chains(options.scan)
    core_chains, ring_chains = int(settings["scan_core_chains"]), int(settings["scan_ring_chains"])
    check.expect(core_chains == 16 and ring_chains == 1, f"{core_chains} chains on clk and {ring_chains} on ring_clk set")
    check.expect(declared == len(chains) == core_chains + ring_chains, f"{len(chains)} chains reported")
    limit = int(settings["scan_chain_limit"])
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    stitched = []
    pattern = settings["scan_sync_pattern"]
    for chain in chains:
        index = chain["index"]
        clock = "clk" if index < core_chains else "ring_clk"
        check.expect(chain["clock"] == clock, f"chain {index} on {chain['clock']}")
        check.expect(chain["length"] == len(chain["flops"]) and 0 < chain["length"] <= min(limit, 999),
                     f"chain {index} holds {chain['length']} flops")
        check.expect(chain["scan_in"] == f"scan_in[{index}]" and chain["port"] == f"scan_out[{index}]",
                     f"chain {index} from scan_in[{index}] to scan_out[{index}]")
        last = chain["flops"][-1] if chain["flops"] else ""
        before = chain["flops"][-2] if len(chain["flops"]) > 1 else ""
        first_stage = fnmatch.fnmatchcase(last, pattern) and not (
            fnmatch.fnmatchcase(before, pattern) and before.rsplit(".", 1)[0] == last.rsplit(".", 1)[0])
        check.expect(not first_stage, f"chain {index} does not end on a synchronizer's first stage")
        stitched += chain["flops"]
    check.expect(len(stitched) == len(set(stitched)), "no flop on two chains")
    check.expect(set(stitched) == scan_flops, f"{len(set(stitched))} stitched of {len(scan_flops)} scan flops in the layout")

    print(f"CHECK {'passed' if not check.failures else f'failed, {check.failures} findings'}", flush=True)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
