#!/usr/bin/env python3
"""Judge the worst static drop per supply net from the solver's voltage files, and draw the drop map."""
import argparse
import csv
import os
import struct
import sys
import zlib

NETS = ("VDD", "VSS")


def read_drops(path, net, supply):
    """Drop in volts at every instance pin of the net, with its place and instance."""
    if not os.path.isfile(path):
        return None
    drops = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[-1].strip() != "Voltage":
            return None
        for row in reader:
            volts = float(row[5])
            drop = supply - volts if net == "VDD" else volts
            drops.append((drop, float(row[3]), float(row[4]), row[0]))
    return drops or None


def read_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return numbers[2] / units, numbers[3] / units
            elif line.startswith("COMPONENTS"):
                break
    return None


def colour(value):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (240, 220, 60)), (1.0, (200, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def fill(grid):
    """Give each empty cell the worst drop among its filled neighbours, until none is empty."""
    rows, columns = len(grid), len(grid[0])
    while any(value is None for line in grid for value in line):
        before = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if before[row][column] is not None:
                    continue
                around = [before[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                          if 0 <= r < rows and 0 <= c < columns and before[r][c] is not None]
                if around:
                    grid[row][column] = max(around)
        if before == grid:
            break
    return grid


def draw(path, maps, die, full_scale, cell=3.0, pixels_per_cell=3):
    """One panel per net, VDD above VSS, each cell the worst drop of the pins in it; a scale bar runs along the right."""
    die_width, die_height = die
    columns = int(die_width / cell) + 1
    rows = int(die_height / cell) + 1
    panel_width, panel_height = columns * pixels_per_cell, rows * pixels_per_cell
    gap, bar = 12, 24
    width = panel_width + gap + bar
    height = panel_height * len(maps) + gap * (len(maps) - 1)
    pixels = [(255, 255, 255)] * (width * height)
    for index, drops in enumerate(maps):
        grid = [[None] * columns for _ in range(rows)]
        for drop, x, y, _ in drops:
            row = min(int((die_height - y) / cell), rows - 1)
            column = min(int(x / cell), columns - 1)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        fill(grid)
        top = index * (panel_height + gap)
        for row in range(panel_height):
            for column in range(panel_width):
                value = grid[row // pixels_per_cell][column // pixels_per_cell]
                shade = (225, 225, 225) if value is None else colour(value / full_scale)
                pixels[(top + row) * width + column] = shade
    for row in range(height):
        shade = colour(1.0 - row / (height - 1))
        for column in range(panel_width + gap, width):
            pixels[row * width + column] = shade
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with NET.voltage.csv for VDD and VSS")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--def", dest="def_file", help="layout whose die the picture spans")
    parser.add_argument("--picture", help="PNG of the drop at every pin, VDD above VSS")
    parser.add_argument("--full-scale-mv", type=float, default=20.0)
    args = parser.parse_args()

    failed = False
    maps = []
    for net in NETS:
        drops = read_drops(os.path.join(args.dir, f"{net}.voltage.csv"), net, args.supply)
        if drops is None:
            print(f"ir_spread: {net} FAIL no voltage file or no pins in {args.dir}")
            failed = True
            continue
        maps.append(drops)
        drop, x, y, instance = max(drops)
        percent = 100.0 * drop / args.supply
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        failed |= verdict != "pass"
        mean = sum(item[0] for item in drops) / len(drops)
        print(f"ir_spread: {net} {verdict} worst drop {drop * 1e3:.2f} mV, {percent:.2f}% of {args.supply} V "
              f"(at most {args.limit_pct}%) at {instance} ({x:.3f}, {y:.3f}), mean {mean * 1e3:.2f} mV over {len(drops)} pins")

    if args.picture and len(maps) == len(NETS):
        die = read_die(args.def_file) if args.def_file else None
        if not die:
            print("ir_spread: FAIL --picture needs a --def with a DIEAREA")
            sys.exit(1)
        draw(args.picture, maps, die, args.full_scale_mv * 1e-3)
        print(f"ir_spread: drop map in {args.picture}, full scale {args.full_scale_mv} mV")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
