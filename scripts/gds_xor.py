#!/usr/bin/env python3
"""Compare two GDS files of uoc2 layer by layer for a metal-only step.

Exits with 0 when every difference lies on a routing metal or via layer,
1 when any other layer, the cell list or the top cell's placed cells differ,
and 2 when the comparison could not run.
"""

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

def read_layer_map(path):
    """Layer names of the platform's KLayout technology, keyed by (layer, datatype)."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{path}: no layer map")
    return names


# V0 joins M1 to the local interconnect inside the cells, so it counts as a
# base layer here: no metal-only change may touch it.
ROUTING = re.compile(r"^(M[1-9][0-9]*(\.PIN|\.LABEL)?|V[1-9][0-9]*)$")


def is_routing(names, layer, datatype):
    return bool(ROUTING.match(names.get((layer, datatype), "")))


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def routing_cells(layout, names):
    """Cells whose whole content lies on routing layers and holds a via.

    The DEF reader writes each via as a cell of its own, placed in the top cell,
    so a metal-only change adds and removes such instances.
    """
    found = set()
    for cell in layout.each_cell():
        layers = [index for index in layout.layer_indexes()
                  if not cell.begin_shapes_rec(index).at_end()]
        infos = [layout.get_info(index) for index in layers]
        if infos and all(is_routing(names, info.layer, info.datatype) for info in infos) \
                and any(names.get((info.layer, info.datatype), "").startswith("V") for info in infos):
            found.add(cell.name)
    return found


def placed_cells(top, skip):
    placed = Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name in skip:
            continue
        array = ""
        if inst.is_regular_array():
            array = f" {inst.a} {inst.b} {inst.na} {inst.nb}"
        placed[f"{name} {inst.cplx_trans}{array}"] += 1
    return placed


def texts(layout, top, index):
    found = Counter()
    if index is None or not any(cell.shapes(index).size() and
                                next(cell.shapes(index).each(db.Shapes.STexts), None) is not None
                                for cell in layout.each_cell()):
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def xor_layers(layout_a, top_a, layout_b, top_b, pairs, threads, tile_um):
    """Flat XOR of every layer in one tiled pass, returning the regions."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = layout_a.dbu
    outputs = {}
    script = []
    for number, (layer, datatype) in enumerate(pairs):
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        if index_a is None:
            processor.input(f"a{number}", db.Region())
        else:
            processor.input(f"a{number}", top_a.begin_shapes_rec(index_a))
        if index_b is None:
            processor.input(f"b{number}", db.Region())
        else:
            processor.input(f"b{number}", top_b.begin_shapes_rec(index_b))
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        script.append(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.queue(";\n".join(script))
    processor.execute("gds xor")
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="reference GDS, such as A0")
    parser.add_argument("second", help="GDS to compare, such as B0")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--show", type=int, default=5, help="differences listed per failing item")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map(args.layer_map)
        layout_a, top_a = read(args.first)
        layout_b, top_b = read(args.second)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds_xor: {error}", file=sys.stderr)
        return 2
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"gds_xor: database units differ ({layout_a.dbu} and {layout_b.dbu})", file=sys.stderr)
        return 2
    dbu = layout_a.dbu

    lines = [f"first  {args.first}", f"second {args.second}", ""]
    failures = []

    # structure
    if top_a.name != top_b.name:
        failures.append(f"top cell {top_a.name} against {top_b.name}")
    vias_a = routing_cells(layout_a, names)
    vias_b = routing_cells(layout_b, names)
    cells_a = {cell.name for cell in layout_a.each_cell()} - vias_a
    cells_b = {cell.name for cell in layout_b.each_cell()} - vias_b
    only_a = sorted(cells_a - cells_b)
    only_b = sorted(cells_b - cells_a)
    placed_a = placed_cells(top_a, vias_a)
    placed_b = placed_cells(top_b, vias_b)
    gone = placed_a - placed_b
    added = placed_b - placed_a
    lines.append(f"{'item':<24} {'first':>10} {'second':>10} {'differ':>8}  verdict")
    lines.append(f"{'cells':<24} {len(cells_a):>10} {len(cells_b):>10} "
                 f"{len(only_a) + len(only_b):>8}  {'fail' if only_a or only_b else 'ok'}")
    lines.append(f"{'via cells':<24} {len(vias_a):>10} {len(vias_b):>10} "
                 f"{len(vias_a ^ vias_b):>8}  ok")
    moved = sum(gone.values()) + sum(added.values())
    lines.append(f"{'placed cells (top)':<24} {sum(placed_a.values()):>10} {sum(placed_b.values()):>10} "
                 f"{moved:>8}  {'fail' if moved else 'ok'}")
    if only_a or only_b:
        failures.append(f"cell list: only in first {only_a[:args.show]}, only in second {only_b[:args.show]}")
    if moved:
        failures.append(f"placed cells: {sum(gone.values())} only in first, such as "
                        f"{list(gone)[:args.show]}; {sum(added.values())} only in second, such as "
                        f"{list(added)[:args.show]}")
    lines.append("")

    # layers
    pairs = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    regions = xor_layers(layout_a, top_a, layout_b, top_b, pairs, args.threads, args.tile)
    lines.append(f"{'layer':<10} {'name':<10} {'kind':<8} {'xor um2':>12} {'polygons':>9} {'texts':>6}  verdict")
    for layer, datatype in pairs:
        region = regions[(layer, datatype)]
        region.merge()
        area = region.area() * dbu * dbu
        count = region.count()
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        texts_a = texts(layout_a, top_a, index_a)
        texts_b = texts(layout_b, top_b, index_b)
        text_changes = sum((texts_a - texts_b).values()) + sum((texts_b - texts_a).values())
        routing = is_routing(names, layer, datatype)
        differs = count > 0 or text_changes > 0
        verdict = "ok" if not differs or routing else "fail"
        lines.append(f"{f'{layer}/{datatype}':<10} {names.get((layer, datatype), '-'):<10} "
                     f"{'routing' if routing else 'base':<8} {area:>12.6f} {count:>9} {text_changes:>6}  {verdict}")
        if verdict == "fail":
            boxes = [str(polygon.bbox().to_dtype(dbu)) for polygon in list(region.each())[:args.show]]
            failures.append(f"layer {layer}/{datatype}: {area:.6f} um2 in {count} polygons, "
                            f"{text_changes} texts, at {boxes}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        lines.append("PASS every difference lies on routing metal and vias")
    lines.append(f"time {time.time() - start:.1f} s on {args.threads} threads")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
