#!/usr/bin/env python3
"""Put each stripe's power of a tile power map back on the tile's centre line, as sign-off feeds it."""
import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    rows = list(csv.DictReader(stream))
if not rows:
    sys.exit(f"no rows in {source}")

x_low = min(float(row["x_low"]) for row in rows)
x_high = max(float(row["x_high"]) for row in rows)
bin_width = float(rows[0]["x_high"]) - float(rows[0]["x_low"])
centre = (x_low + x_high) / 2

stripes = {}
for row in rows:
    key = (row["net"], row["y_low"], row["y_high"])
    stripes[key] = stripes.get(key, 0.0) + float(row["watts"])

with open(target, "w") as stream:
    stream.write("net,y_low,y_high,x_low,x_high,watts\n")
    for (net, y_low, y_high), watts in stripes.items():
        stream.write(f"{net},{y_low},{y_high},{centre - bin_width / 2:.4f},{centre + bin_width / 2:.4f},{watts:.6e}\n")
