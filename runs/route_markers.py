#!/usr/bin/env python3
# Tally of a detailed-route marker report (detailed_route -output_drc) by rule and layer, and by place on the die.
# Trial script for reading where the router's iterations leave their markers; not part of the flow.

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type:\s*(.+?)\s*$")
BBOX = re.compile(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
KNOWN = ("srcs:", "congestion information:", "aggressors:", "victims:", "comment:")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um for the map")
parser.add_argument("--width", type=float, default=275.40)
parser.add_argument("--height", type=float, default=183.60)
args = parser.parse_args()

markers = []
rule = None
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        match = VIOLATION.match(text)
        if match:
            rule = match.group(1)
            continue
        match = BBOX.match(text)
        if match:
            if rule is None:
                sys.exit(f"line {number}: bbox before any violation type")
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[:4])
            markers.append((rule, match.group(5), (x_low + x_high) / 2, (y_low + y_high) / 2))
            rule = None
            continue
        if text.startswith(KNOWN):
            continue
        sys.exit(f"line {number}: not understood: {text[:80]}")
if rule is not None:
    sys.exit("report ends inside a violation")

print(f"{len(markers)} markers in {args.report}")
by_rule = collections.Counter((layer, rule) for rule, layer, _, _ in markers)
print("\nlayer  rule                                    count")
for (layer, rule), count in by_rule.most_common(25):
    print(f"{layer:6} {rule[:40]:40} {count:6}")
by_layer = collections.Counter(layer for _, layer, _, _ in markers)
print("\nby layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))

columns = int(args.width // args.tile) + 1
rows = int(args.height // args.tile) + 1
grid = [[0] * columns for _ in range(rows)]
for _, _, x, y in markers:
    column = min(columns - 1, max(0, int(x // args.tile)))
    row = min(rows - 1, max(0, int(y // args.tile)))
    grid[row][column] += 1
print(f"\nmarkers per {args.tile:g} um tile, north at the top, west at the left")
for row in reversed(range(rows)):
    print(f"{row * args.tile:6.0f} " + " ".join(f"{count:5}" for count in grid[row]))
