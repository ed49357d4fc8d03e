#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

parser = argparse.ArgumentParser(description="write ASAP7 cell models for every Vt flavour")
parser.add_argument("--models", required=True, help="folder of the platform's RVT models")
parser.add_argument("--netlist", help="fail when this netlist uses a cell with no model")
parser.add_argument("--extra", nargs="*", default=[], help="other files that define modules")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sources = sorted(
    os.path.join(args.models, name)
    for name in os.listdir(args.models)
    if name.endswith(".v") and name != "dff.v"
)
if not sources:
    sys.exit(f"cell models: nothing in {args.models}")

def name_primitives(text):
    """name the primitive instances, which the simulator refuses unnamed"""
    count = iter(range(1 << 30))
    return re.sub(r"^(\s*)(altos_\w+)(\s*)\(",
                  lambda match: f"{match.group(1)}{match.group(2)} u_prim_{next(count)}{match.group(3)}(",
                  text, flags=re.M)


os.makedirs(args.out, exist_ok=True)
defined = set()
written = []
for source in sources:
    text = open(source).read()
    base = os.path.basename(source)[:-2]
    for flavour in FLAVOURS:
        body = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        body = name_primitives(body)
        defined.update(re.findall(r"^\s*module\s+(\w+)", body, re.M))
        path = os.path.join(args.out, f"{base}_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(body)
        written.append(path)

for path in args.extra:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

if args.netlist:
    cells = set()
    for line in open(args.netlist):
        match = re.match(r"^\s+([A-Za-z]\w*)\s+\S+\s*\(", line)
        if match and match.group(1) not in ("input", "output", "inout", "wire"):
            cells.add(match.group(1))
    missing = sorted(cells - defined)
    if missing:
        sys.exit(f"cell models: no model for {len(missing)} cells, such as {', '.join(missing[:5])}")

for path in written:
    print(path)
