#!/usr/bin/env python3
"""Die and core outline from the synthesized netlist.

Every flip-flop is counted at the size of its scan twin, because the swap
happens after the floorplan is made.
"""
import argparse
import gzip
import math
import re
import sys

SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4", "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3", "DFFLQx4": "SDFLx4",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def masters(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.27))
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    unknown = []
    for master, count in masters(args.netlist).items():
        key = master
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base in SCAN_TWIN:
            key = master.replace(base, SCAN_TWIN[base])
        if key not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[key]
        if master.startswith("fakeram"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    if unknown:
        sys.exit("outline: no LEF size for " + ", ".join(sorted(unknown)))

    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    height = snap(math.sqrt(core_area / args.aspect), args.site[1])
    width = snap(height * args.aspect, args.site[0])
    margin_x = snap(args.margin, args.site[0])
    margin_y = snap(args.margin, args.site[1])
    print(f"# cells {cell_area:.1f} um2 with scan, macros {macro_area:.1f} um2")
    print(f"# core {width:.3f} x {height:.3f} um at {args.utilization:g}%")
    print(f"export DIE_AREA = 0 0 {width + 2 * margin_x:.3f} {height + 2 * margin_y:.3f}")
    print(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + width:.3f} {margin_y + height:.3f}")


if __name__ == "__main__":
    main()
