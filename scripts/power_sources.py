#!/usr/bin/env python3
"""Writes the [power] sources of signoff/nwp.toml from the routed grid and the chip's bump array."""
import re
import sys

# bump array over the block, rails alternating in a checkerboard
BUMP_PITCH = 25.0
BUMP_PAD = 16.0
BUMP_X0 = 12.5
BUMP_Y0 = 12.5

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
try:
    text = open(def_path).read()
except OSError as error:
    sys.exit(f"FAIL  {error}")

units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
if not (units and die and special):
    sys.exit(f"FAIL  {def_path} has no UNITS, DIEAREA or SPECIALNETS")
dbu = int(units.group(1))
die_width = int(die.group(3)) / dbu
die_height = int(die.group(4)) / dbu

# upright M9 straps of each rail: x, y from, y to
straps = {"VDD": [], "VSS": []}
for net_text in re.split(r"\n\s*- ", special.group(1))[1:]:
    net = net_text.split()[0]
    if net not in straps:
        continue
    for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net_text):
        x = int(match.group(2)) / dbu
        y0 = int(match.group(3)) / dbu
        y1 = y0 if match.group(5) == "*" else int(match.group(5)) / dbu
        if match.group(4) not in ("*", match.group(2)):
            sys.exit(f"FAIL  {net} has an M9 strap that is not upright at x = {x}")
        straps[net].append((x, min(y0, y1), max(y0, y1)))
for net, found in straps.items():
    if not found:
        sys.exit(f"FAIL  no M9 strap on {net}")

# each bump feeds the straps of its rail under its pad, at the pad's centre line
sources = {"VDD": [], "VSS": []}
row = 0
y = BUMP_Y0
while y < die_height:
    column = 0
    x = BUMP_X0
    while x < die_width:
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        for strap_x, y0, y1 in straps[net]:
            if abs(strap_x - x) <= BUMP_PAD / 2 and y0 <= y <= y1:
                sources[net].append((strap_x, y))
        column += 1
        x += BUMP_PITCH
    row += 1
    y += BUMP_PITCH

print(f"# written by scripts/power_sources.py from {def_path}")
for net in ("VDD", "VSS"):
    points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
    print(f"sources.{net} = [{points}]")
print(f"# {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points", file=sys.stderr)
