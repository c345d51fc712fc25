#!/usr/bin/env python3
# Generates signoff/andradite_tmu.bumps.toml: the top's bumps as power.sources on its M9 straps
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEF = "build/flow/andradite_tmu/results/asap7/andradite_tmu/base/6_final.def"
OUT = "signoff/andradite_tmu.bumps.toml"
IR_SCRIPT = "checks/ir.tcl"
LAYER = "M9"
NETS = ("VDD", "VSS")


def bump_settings():
    """Bump pitch and pad size, as the summed IR check uses them."""
    text = open(os.path.join(ROOT, IR_SCRIPT)).read()
    found = dict(re.findall(r"check_env (IR_BUMP_PITCH|IR_BUMP_SIZE) ([\d.]+)", text))
    if len(found) != 2:
        sys.exit("FAIL: %s gives no default IR_BUMP_PITCH and IR_BUMP_SIZE" % IR_SCRIPT)
    return float(found["IR_BUMP_PITCH"]), float(found["IR_BUMP_SIZE"])


def read_def(path):
    """Die box and the straps of each supply net on LAYER, all in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("FAIL: %s has no SPECIALNETS" % path)
    straps = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in straps:
            continue
        net = tokens[1]
        position = 2
        while position < len(tokens):
            # One path: LAYER WIDTH [+ SHAPE ...] ( x y ) ( x y ) ..., after ROUTED, FIXED or NEW
            if tokens[position] in ("ROUTED", "FIXED", "COVER", "NEW") and tokens[position + 1] == LAYER:
                width = float(tokens[position + 2]) / units
                position += 3
                points = []
                while position < len(tokens) and tokens[position] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                    if tokens[position] == "(":
                        x, y = tokens[position + 1:position + 3]
                        last = points[-1] if points else (None, None)
                        points.append((last[0] if x == "*" else float(x) / units,
                                       last[1] if y == "*" else float(y) / units))
                        position = tokens.index(")", position)
                    position += 1
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    straps[net].append((min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                                        max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2)))
            else:
                position += 1
    for net in NETS:
        if not straps[net]:
            sys.exit("FAIL: %s has no %s strap of %s" % (path, LAYER, net))
    return die, straps


def feed_points(strap, pad):
    """Points along the strap's center line under the pad, one strap width apart, so that the
    square sign-off makes of each point tiles the overlap."""
    left, low, right, high = max(strap[0], pad[0]), max(strap[1], pad[1]), min(strap[2], pad[2]), min(strap[3], pad[3])
    if left >= right or low >= high:
        return []
    vertical = strap[3] - strap[1] > strap[2] - strap[0]
    width = strap[2] - strap[0] if vertical else strap[3] - strap[1]
    start, end = (low, high) if vertical else (left, right)
    center = (left + right) / 2 if vertical else (low + high) / 2
    count = max(1, math.floor((end - start) / width))
    along = [start + (index + 0.5) * (end - start) / count for index in range(count)]
    return [(center, value) if vertical else (value, center) for value in along]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=DEF)
    parser.add_argument("--out", default=OUT)
    args = parser.parse_args()
    pitch, size = bump_settings()
    die, straps = read_def(os.path.join(ROOT, args.def_file))

    # Bumps from (pitch/2, pitch/2), VDD where the row and column numbers add up to an even number
    bumps = {net: [] for net in NETS}
    column = 0
    while die[0] + (column + 0.5) * pitch < die[2]:
        row = 0
        while die[1] + (row + 0.5) * pitch < die[3]:
            net = NETS[(column + row) % 2]
            x, y = die[0] + (column + 0.5) * pitch, die[1] + (row + 0.5) * pitch
            pad = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
            points = [point for strap in straps[net] for point in feed_points(strap, pad)]
            if not points:
                sys.exit("FAIL: no %s strap of %s under the bump at (%g, %g)" % (LAYER, net, x, y))
            bumps[net].append(((x, y), points))
            row += 1
        column += 1

    lines = ["# Generated by scripts/bump_sources.py from %s; do not edit." % args.def_file,
             "# Bumps on a %g um grid from VDD at (%g, %g) um, VDD and VSS alternating, with pads of"
             % (pitch, pitch / 2, pitch / 2),
             "# %g um (IR_BUMP_SIZE in %s). Each bump is fed at points on the %s straps of its own"
             % (size, IR_SCRIPT, LAYER),
             "# net under its pad.",
             "",
             "[power.sources]"]
    for net in NETS:
        lines.append("%s = [" % net)
        for (x, y), points in bumps[net]:
            lines.append("  # bump at (%g, %g)" % (x, y))
            for px, py in points:
                lines.append('  ["%s", %.3f, %.3f],' % (LAYER, px, py))
        lines.append("]")
    with open(os.path.join(ROOT, args.out), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for net in NETS:
        print("%s: %d bumps, %d feed points" % (net, len(bumps[net]), sum(len(points) for _, points in bumps[net])))
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
