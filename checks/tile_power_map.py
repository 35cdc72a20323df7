#!/usr/bin/env python3
"""Bin a routed tile's per-instance power onto the M6 supply stripes of its abstract."""
import argparse
import bisect
import glob
import os
import re
import sys

NETS = ("VDD", "VSS")


def fail(message):
    print(f"tile_power_map: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_watts(path):
    """Per-instance watts from the list that a drop run script of sign-off sets."""
    if not os.path.isfile(path):
        fail(f"no power file {path}")
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::watts [list "):
                items = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                if len(items) < 2 or len(items) % 2:
                    fail(f"unreadable power list in {path}")
                return {plain(name): float(value) for name, value in zip(items[::2], items[1::2])}
    fail(f"no power list in {path}")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_stripes(lef_path, layer="M6"):
    """The tile abstract's supply stripes on M6 as (x_low, y_low, x_high, y_high)."""
    stripes = {net: [] for net in NETS}
    pin = None
    on_layer = False
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                on_layer = words[1] == layer
            elif words[0] == "RECT" and pin in NETS and on_layer:
                stripes[pin].append(tuple(float(value) for value in words[1:5]))
    for net in NETS:
        if not stripes[net]:
            fail(f"no {layer} {net} pins in {lef_path}")
        stripes[net].sort(key=lambda box: box[1])
    return stripes


def read_components(def_path):
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((plain(name), master, int(x) / units, int(y) / units, orient))
    if not components:
        fail(f"no placed components in {def_path}")
    return die, components


def bands(stripes):
    """Catchment of each stripe in y: the stripe's current is drawn between the midpoints to its neighbours."""
    centres = [(box[1] + box[3]) / 2 for box in stripes]
    edges = [(low + high) / 2 for low, high in zip(centres, centres[1:])]
    return centres, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-power", required=True, help="drop run script of the tile's sign-off, with per-instance watts")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile that the top places")
    parser.add_argument("--lef-dir", required=True, help="platform LEF folder, for cell and memory sizes")
    parser.add_argument("--bin", type=float, default=1.08, help="bin width along a stripe, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-power", help="drop run script of the top's sign-off")
    parser.add_argument("--top-cells", help="where to write the top's own cells' power")
    parser.add_argument("--tile-master", default="arb_tile")
    args = parser.parse_args()

    watts = read_watts(args.tile_power)
    sizes = read_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    stripes = read_stripes(args.tile_lef)
    die, components = read_components(args.tile_def)
    width = die[2] - die[0]

    x_low = min(box[0] for net in NETS for box in stripes[net])
    x_high = max(box[2] for net in NETS for box in stripes[net])
    bin_count = max(1, round((x_high - x_low) / args.bin))
    bin_width = (x_high - x_low) / bin_count
    grid = {net: [[0.0] * bin_count for _ in stripes[net]] for net in NETS}
    catchment = {net: bands(stripes[net]) for net in NETS}

    # spread each instance over the bins and stripe bands that its outline covers
    placed = 0.0
    matched = set()
    for name, master, x, y, orient in components:
        power = watts.get(name)
        if power is None or power == 0.0:
            continue
        if master not in sizes:
            fail(f"no size for {master} ({name})")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = min(max(x, x_low), x_high)
        right = min(max(x + cell_width, x_low), x_high)
        if right <= left:
            right = min(left + 1e-3, x_high)
            left = right - 1e-3
        first = min(int((left - x_low) / bin_width), bin_count - 1)
        last = min(int((right - x_low) / bin_width), bin_count - 1)
        for net in NETS:
            centres, edges = catchment[net]
            low_band = bisect.bisect_left(edges, y)
            high_band = bisect.bisect_left(edges, y + cell_height)
            for band in range(low_band, high_band + 1):
                band_low = edges[band - 1] if band > 0 else -1e9
                band_high = edges[band] if band < len(edges) else 1e9
                share_y = (min(band_high, y + cell_height) - max(band_low, y)) / cell_height
                if share_y <= 0:
                    continue
                for column in range(first, last + 1):
                    column_low = x_low + column * bin_width
                    column_high = column_low + bin_width
                    share_x = (min(column_high, right) - max(column_low, left)) / (right - left)
                    if share_x > 0:
                        grid[net][band][column] += power * share_y * share_x
        placed += power
        matched.add(name)

    total = sum(watts.values())
    missing = [name for name, power in watts.items() if power > 0 and name not in matched]
    if missing:
        fail(f"{len(missing)} powered instances not in the tile DEF, first {missing[0]}")
    if abs(placed - total) > 1e-9 * max(total, 1.0):
        fail(f"placed {placed * 1e3:.4f} mW of {total * 1e3:.4f} mW")

    with open(args.out, "w") as stream:
        stream.write("net,y_low,y_high,x_low,x_high,watts\n")
        for net in NETS:
            for band, box in enumerate(stripes[net]):
                for column in range(bin_count):
                    value = grid[net][band][column]
                    if value > 0:
                        left = x_low + column * bin_width
                        stream.write(f"{net},{box[1]:.4f},{box[3]:.4f},{left:.4f},{left + bin_width:.4f},{value:.6e}\n")
    for net in NETS:
        binned = sum(map(sum, grid[net]))
        print(f"tile_power_map: {net} {binned * 1e3:.3f} mW over {len(stripes[net])} stripes of "
              f"{x_high - x_low:.3f} um in {bin_count} bins of {bin_width:.3f} um (tile {width:.3f} um wide)")

    if args.top_cells:
        if not args.top_power:
            fail("--top-cells needs --top-power")
        top = read_watts(args.top_power)
        tiles = [name for name in top if name.startswith("u_tile")]
        with open(args.top_cells, "w") as stream:
            for name, power in top.items():
                if name not in tiles:
                    stream.write(f"{name} {power:.6e}\n")
        own = sum(power for name, power in top.items() if name not in tiles)
        print(f"tile_power_map: top's own cells {own * 1e3:.3f} mW in {len(top) - len(tiles)} instances, "
              f"{len(tiles)} tiles left out")


if __name__ == "__main__":
    main()
