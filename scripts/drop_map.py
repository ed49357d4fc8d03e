#!/usr/bin/env python3
"""Draws the static drop of sign-off's ir check as a heat map, one column a run."""
import argparse
import csv
import struct
import zlib

DIE_UM = (310.608, 195.750)
GAP = 8
MARK = 6


def read_drop(path, supply):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle, skipinitialspace=True):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    return drops


def colour(value, scale):
    if value is None:
        return (48, 48, 48)
    t = max(0.0, min(1.0, value / scale))
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 160)), (0.6, (120, 200, 60)),
             (0.8, (250, 210, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(round(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


# a pixel holds the worst pin in it, and one without pins (macros, halos) stays grey
def panel(drops, um_per_px):
    width = int(DIE_UM[0] / um_per_px) + 1
    height = int(DIE_UM[1] / um_per_px) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        col, row = int(x / um_per_px), height - 1 - int(y / um_per_px)
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    return grid


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True,
                        help="folder of an ir check (VSS.voltage.csv, VDD.voltage.csv)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, default=21.0, help="drop drawn in red")
    parser.add_argument("--um-per-px", type=float, default=1.0)
    args = parser.parse_args()

    columns = []
    for run in args.run:
        columns.append([panel(read_drop(f"{run}/VSS.voltage.csv", 0.0), args.um_per_px),
                        panel(read_drop(f"{run}/VDD.voltage.csv", args.supply), args.um_per_px)])

    scale = args.scale_mv / 1000.0
    height, width = len(columns[0][0]), len(columns[0][0][0])
    white = (255, 255, 255)
    lines = []
    for rail in range(2):
        rows = []
        for row in range(height):
            line = []
            for index, column in enumerate(columns):
                if index:
                    line += [white] * GAP
                line += [colour(value, scale) for value in column[rail][row]]
            rows.append(line)

        # a white box round the worst pin of each panel
        for index, column in enumerate(columns):
            grid = column[rail]
            worst = max((value, row, col) for row, line in enumerate(grid)
                        for col, value in enumerate(line) if value is not None)
            left = index * (width + GAP)
            for d in range(-MARK, MARK + 1):
                for row, col in ((worst[1] - MARK, worst[2] + d), (worst[1] + MARK, worst[2] + d),
                                 (worst[1] + d, worst[2] - MARK), (worst[1] + d, worst[2] + MARK)):
                    if 0 <= row < height and 0 <= col < width:
                        rows[row][left + col] = white
        lines += rows
        if rail == 0:
            lines += [[white] * len(lines[0]) for _ in range(GAP)]

    # colour bar, 0 mV at the left and the scale at the right
    bar_width = len(lines[0])
    lines += [[white] * bar_width for _ in range(GAP)]
    bar = [colour(scale * i / (bar_width - 1), scale) for i in range(bar_width)]
    lines += [list(bar) for _ in range(10)]
    write_png(args.out, lines)


if __name__ == "__main__":
    main()
