#!/usr/bin/env python3
"""Hold a placed uoc2 layout and the flow settings to the floorplan and scan targets.

Exits 1 when any check fails, and 2 when an input cannot be read.
"""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 62.0
ASPECT = 1.6
CHAINS = 32
SPARE_SHARE = (1.5, 3.0)
SPARE_REACH_UM = 30.0
MIN_HALO_UM = 1.0
SITE_UM = 0.054
ROW_UM = 0.27
SLVT_SHARE = 28.0
BARRED = re.compile(r"x1p|xp")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = {"M8", "M9"}

EDGES = [
    ("west", r"^(evict_|lkp|snp_|bpu)"),
    ("east", r"^dec_"),
    ("north", r"^(ren_|icb_out)"),
    ("south", r"^(icb_in|s_axi_|clk$|rst_n$|aclk_en$|scan_)"),
]

# pins face the channel of their column or pair; bank 1 is mirrored north
MACRO_PATTERN = re.compile(r"^g_bank\\?\[([01])\\?\][./]u_pipe[./]u_(data|tag|branch)([0-5])[./]u_macro$")
PIN_SIDE = {"tag0": "east", "branch0": "east", "tag1": "west", "branch1": "west",
            "data0": "east", "data1": "east", "data2": "east",
            "data3": "west", "data4": "west", "data5": "west"}
LEGAL_ORIENT = {"N", "S", "FN", "FS"}
# M4's wide-metal spacing, the largest spacing on the macros' layers; macros
# either abut or stand at least this far apart
MACRO_GAP_UM = 0.072

# the planned size, about 80,000 placed cells
PLANNED_CELLS = 80000
CELL_TOLERANCE = 0.15


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    layer = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pin_x": [], "m4_y": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    layer = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin not in (None, "VDD", "VSS"):
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                    if layer == "M4":
                        macros[name]["m4_y"].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": defaultdict(set), "tracks": {}}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("TRACKS "):
                words = stripped.split()
                design["tracks"][(words[1], words[-2])] = (float(words[2]), float(words[6]))
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((float(words[3]), float(words[4]), words[5],
                                       int(words[7]), int(words[9]), float(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", stripped):
                section = stripped.split()[0]
                entry = ""
            elif section and stripped == f"END {section}":
                section = None
            elif section:
                entry += " " + stripped
                if stripped.endswith(";"):
                    parse_entry(design, section, entry.strip())
                    entry = ""
    return design


def parse_entry(design, section, entry):
    words = entry.split()
    if section == "COMPONENTS" and words[0] == "-":
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "status": placed.group(1) if placed else "UNPLACED",
            "orient": placed.group(4) if placed else None,
            "halo": [float(n) for n in halo.groups()] if halo else None,
        }
    elif section == "PINS" and words[0] == "-":
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        design["pins"][words[1]] = {
            "layers": layers,
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS" and words[0] == "-":
        body = entry.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    elif section == "SPECIALNETS" and words[0] == "-":
        for layer in re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(\w+)", entry):
            design["special_layers"][words[1]].add(layer)
    elif section == "BLOCKAGES" and words[0] == "-":
        component = re.search(r"\+ COMPONENT (\S+)", entry)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if "PLACEMENT" in words and rect:
            design["blockages"].append({
                "component": component.group(1) if component else None,
                "soft": "SOFT" in words or "PARTIAL" in words,
                "rect": [float(n) for n in rect.groups()],
            })


def read_make_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def is_repeater(components, name):
    return re.match(r"^(BUF|INV|HB|CKINV)", components[name]["master"]) is not None


def box_of(component, lef, dbu):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_side(component, lef):
    info = lef[component["master"]]
    width = info["size"][0]
    west = sum(info["pin_x"]) / max(len(info["pin_x"]), 1) < width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow configuration (config.mk)")
    parser.add_argument("--pdn", help="power grid script")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.placed)
        start = read_def(args.floorplan_def) if args.floorplan_def else design
        settings = read_make_vars(args.config)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 2
    report = Report()
    dbu = design.get("dbu", 1000.0)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if unknown:
        print(f"FAIL inputs: no LEF for {', '.join(unknown[:5])}")
        return 2

    # outline and utilization
    rows = design["rows"] or start["rows"]
    if not rows:
        print("FAIL inputs: the DEF has no rows")
        return 2
    site_w = SITE_UM
    core = [min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] / dbu + r[3] * r[5] / dbu for r in rows),
            max(r[1] for r in rows) / dbu + ROW_UM]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    core_area = core_w * core_h
    report.check("aspect", abs(core_w / core_h - ASPECT) <= 0.02,
                 f"core {core_w:.2f} x {core_h:.2f} um, {core_w / core_h:.3f} against {ASPECT}")

    def utilization(components_of):
        area = 0.0
        for component in components_of.values():
            info = lef[component["master"]]
            if "WELLTAP" in info["class"] or "ENDCAP" in info["class"] or "SPACER" in info["class"]:
                continue
            area += info["size"][0] * info["size"][1]
        return 100.0 * area / core_area

    start_util = utilization(start["components"])
    report.check("utilization", abs(start_util - UTILIZATION) <= 2.0,
                 f"{start_util:.1f}% at the start against {UTILIZATION}%, "
                 f"{utilization(components):.1f}% placed")

    # macros
    macros = {name: c for name, c in components.items() if lef[c["master"]]["class"].startswith("BLOCK")}
    report.check("macro count", len(macros) == 20, f"{len(macros)} macros")
    problems = []
    boxes = {}
    for name, component in sorted(macros.items()):
        match = MACRO_PATTERN.match(name)
        if not match or component["at"] is None:
            problems.append(f"{name} unplaced or unknown")
            continue
        bank, role = int(match.group(1)), match.group(2) + match.group(3)
        box = box_of(component, lef, dbu)
        boxes[name] = box
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
        if component["orient"] not in LEGAL_ORIENT:
            problems.append(f"{name} orientation {component['orient']} is not legal")
        if (component["orient"] in ("N", "FN")) != (bank == 0):
            problems.append(f"{name} orientation {component['orient']} for bank {bank}")
        if pin_side(component, lef) != PIN_SIDE[role]:
            problems.append(f"{name} pins face {pin_side(component, lef)}, not {PIN_SIDE[role]}")
        middle = (box[1] + box[3]) / 2
        if (middle < (core[1] + core[3]) / 2) != (bank == 0):
            problems.append(f"{name} lies in the wrong half")
        if any(abs(round(v * 1000) - v * 1000) > 1e-6 for v in box[:2]):
            problems.append(f"{name} is off the manufacturing grid")
        if (box[0] - core[0]) % site_w > 1e-3 and site_w - (box[0] - core[0]) % site_w > 1e-3:
            problems.append(f"{name} is off the site grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                problems.append(f"{first} overlaps {second}")
    tag_east = max((boxes[n][2] for n in boxes if "u_tag" in n or "u_branch" in n), default=0)
    data_west = min((boxes[n][0] for n in boxes if "u_data" in n), default=0)
    if tag_east > data_west + 1e-3:
        problems.append("tag and branch columns are not west of the data macros")
    report.check("macro placement", not problems, "; ".join(problems[:6]) or f"{len(boxes)} macros as designed")

    # macro pins on the M4 tracks, and room between macros
    tracks = design["tracks"].get(("Y", "M4")) or start["tracks"].get(("Y", "M4"))
    if tracks is None:
        report.check("macro tracks", False, "the DEF has no M4 tracks")
    else:
        origin, step = tracks
        off_track = []
        for name in sorted(boxes):
            component = components[name]
            height = lef[component["master"]]["size"][1]
            flipped = component["orient"] in ("S", "FS")
            for y in lef[component["master"]]["m4_y"]:
                at = component["at"][1] + round((height - y if flipped else y) * dbu)
                if (at - origin) % step:
                    off_track.append(name)
                    break
        report.check("macro tracks", not off_track,
                     f"{len(off_track)} macros with M4 pins off the tracks (origin {origin / dbu:.3f} um, "
                     f"pitch {step / dbu:.3f} um)" + (f", such as {off_track[0]}" if off_track else ""))
    close = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if 1e-6 < gap < MACRO_GAP_UM - 1e-6:
                close.append(f"{first} and {second} {gap * 1000:.0f} nm apart")
    report.check("macro gaps", not close,
                 f"{len(close)} macro pairs closer than {MACRO_GAP_UM} um" + (f", such as {close[0]}" if close else ""))

    # keep-outs
    missing = []
    for name, box in boxes.items():
        covered = False
        for blockage in design["blockages"]:
            if blockage["component"] != name or blockage["soft"]:
                continue
            rect = [v / dbu for v in blockage["rect"]]
            if all(rect[i] <= max(box[i] - MIN_HALO_UM, core[i]) + 1e-3 for i in (0, 1)) and \
               all(rect[i] >= min(box[i] + MIN_HALO_UM, core[i]) - 1e-3 for i in (2, 3)):
                covered = True
        if not covered:
            missing.append(name)
    intruders = []
    for name, component in components.items():
        if name in macros or component["at"] is None:
            continue
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        width, height = lef[component["master"]]["size"]
        for macro, box in boxes.items():
            if x < box[2] + MIN_HALO_UM and x + width > box[0] - MIN_HALO_UM and \
               y < box[3] + MIN_HALO_UM and y + height > box[1] - MIN_HALO_UM:
                intruders.append(f"{name} at {macro}")
                break
    report.check("keep-outs", not missing and not intruders,
                 f"{len(missing)} macros without a keep-out of {MIN_HALO_UM} um, "
                 f"{len(intruders)} cells inside one" + (f" ({(missing + intruders)[0]})" if missing or intruders else ""))

    # pins by edge
    die = [v / dbu for v in design["die"]]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.replace("\\", "")
        expected = next((edge for edge, pattern in EDGES if re.match(pattern, base)), None)
        if pin["at"] is None:
            wrong.append(f"{base} unplaced")
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if expected is None or edge != expected:
            wrong.append(f"{base} on {edge}, wanted {expected}")
        elif any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong.append(f"{base} on {','.join(pin['layers'])}")
    report.check("pin edges", not wrong, f"{len(wrong)} pins misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    # scan chains
    pins_of = defaultdict(dict)
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin.replace("\\", "")] = net
            else:
                pins_of[owner][pin] = net
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and (pin == "SI" or (pin == "A" and is_repeater(components, owner))):
                loads[net].append(owner)
    flops = {name for name, c in components.items() if re.match(r"^(SDF|DFF)", c["master"])}
    plain = sorted(name for name in flops if components[name]["master"].startswith("DFF"))
    visited = set()
    broken = []
    lengths = []
    si_loads = defaultdict(list)
    for net, names in loads.items():
        si_loads[net] = [inst for inst in names if inst in flops]

    def follow(net):
        # through the buffers and inverters that repair puts on a chain
        reached = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in reached:
                continue
            reached.append(current)
            frontier += [pins_of[inst].get("Y") for inst in loads.get(current, []) if inst not in flops]
        return reached

    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        whole = False
        while net is not None:
            reached = follow(net)
            if end in reached:
                whole = length > 0
                break
            found = [inst for current in reached for inst in si_loads.get(current, []) if inst not in visited]
            if len(found) != 1:
                break
            visited.add(found[0])
            length += 1
            net = pins_of[found[0]].get("QN")
        if not whole:
            broken.append(chain)
        lengths.append(length)
    visited &= flops
    off_chain = len(flops - visited)
    report.check("scan chains", not broken and not plain and off_chain == 0,
                 f"{CHAINS - len(broken)} of {CHAINS} chains whole, {len(visited)} flops on them "
                 f"({min(lengths)} to {max(lengths)} a chain), {off_chain} off every chain, "
                 f"{len(plain)} without scan")
    report.check("chain balance", max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
                 f"lengths {min(lengths)} to {max(lengths)}")

    # cells by kind and threshold voltage
    placed = {name: c["master"] for name, c in components.items()
              if name not in macros and lef[c["master"]]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW")}
    kinds = defaultdict(int)
    flavours = defaultdict(int)
    for name, master in placed.items():
        if name.startswith("spare_"):
            kind = "spare cells"
        elif re.match(r"^(SDF|DFF)", master):
            kind = "flops"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif re.match(r"^(input|output)\d+$", name):
            kind = "port buffers"
        elif re.match(r"^(BUF|INV|HB|CKINV)", master):
            kind = "buffers and inverters"
        elif master.startswith("TIE"):
            kind = "tie cells"
        else:
            kind = "logic"
        kinds[kind] += 1
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        flavours[flavour.group(1) if flavour else "other"] += 1
    count = max(len(placed), 1)
    print(f"INFO cells: {len(placed)} placed without taps, end caps and fill: "
          + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds, key=kinds.get, reverse=True)))
    report.check("placed cells", abs(len(placed) - PLANNED_CELLS) <= CELL_TOLERANCE * PLANNED_CELLS,
                 f"{len(placed)} against about {PLANNED_CELLS} (within {CELL_TOLERANCE:.0%})")
    shares = {flavour: 100.0 * flavours[flavour] / count for flavour in ("SL", "L", "R")}
    report.check("vt mix", shares["SL"] <= SLVT_SHARE,
                 f"SLVT {shares['SL']:.1f}% (limit {SLVT_SHARE:g}%), LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%")
    barred = sorted({master for master in placed.values() if BARRED.search(master)})
    report.check("barred cells", not barred,
                 f"{sum(1 for m in placed.values() if BARRED.search(m))} cells of barred sizes"
                 + (f", such as {barred[0]}" if barred else ""))

    # layers
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    layers_ok = low in SIGNAL_LAYERS and high == "M7"
    report.check("routing layers", layers_ok, f"signals on {low} to {high}")
    supply = design["special_layers"]
    power_ok = all(POWER_LAYERS <= supply.get(net, set()) for net in ("VDD", "VSS"))
    if args.pdn:
        with open(args.pdn) as handle:
            text = handle.read()
        top = set(re.findall(r"-layer (M\d)", text))
        power_ok = power_ok and POWER_LAYERS <= top
    report.check("power layers", power_ok,
                 "VDD on " + ",".join(sorted(supply.get("VDD", []))) + ", VSS on " + ",".join(sorted(supply.get("VSS", []))))

    # spares
    spares = [n for n in components if n.startswith("spare_")]
    cells = [n for n, c in components.items()
             if n not in macros and not n.startswith("spare_") and c["at"] is not None
             and lef[c["master"]]["class"] == "CORE"]
    share = 100.0 * len(spares) / max(len(cells), 1)
    spare_flops = [n for n in spares if components[n]["master"].startswith("SDF")]
    report.check("spare share", SPARE_SHARE[0] <= share <= SPARE_SHARE[1] and spare_flops,
                 f"{len(spares)} spares ({len(spare_flops)} flops) for {len(cells)} cells, {share:.2f}%")
    bucket = SPARE_REACH_UM
    grid = defaultdict(list)
    for name in spares:
        x, y = (v / dbu for v in components[name]["at"])
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    far = []
    for name in cells:
        x, y = (v / dbu for v in components[name]["at"])
        key = (int(x // bucket), int(y // bucket))
        nearest = min((math.hypot(sx - x, sy - y)
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for sx, sy in grid.get((key[0] + dx, key[1] + dy), [])), default=math.inf)
        if nearest > SPARE_REACH_UM:
            far.append(f"{name} at ({x:.1f}, {y:.1f})")
    report.check("spare reach", not far,
                 f"{len(far)} cells farther than {SPARE_REACH_UM:g} um from a spare"
                 + (f", such as {far[0]}" if far else ""))

    print(f"{report.failures} of the checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
