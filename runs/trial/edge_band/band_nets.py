"""Trial H: nets of the routed top's DEF with an M6 or M7 wire, or a via
to M6 or M7, within BAND nm (plus 60 nm) west of the engines' west edge.
The edge (x = 91.02 um) and the engines' rows are those of the fifth route.
Usage: band_nets.py TOP.def BAND_NM M6,M7 > nets.txt (not part of the flow)"""
import re
import sys

deff, band, layers = sys.argv[1], int(sys.argv[2]), set(sys.argv[3].split(","))
x0 = 91020
rows = [(31060, 87760), (98590, 155290), (166080, 222780), (233570, 290270)]


def in_band(xa, xb, ya, yb):
    if xb < x0 - band or xa > x0:
        return False
    return any(not (yb < lo or ya > hi) for lo, hi in rows)


found = set()
net = None
in_nets = False
for line in open(deff):
    if line.startswith("NETS"):
        in_nets = True
        continue
    if not in_nets:
        continue
    if line.startswith("END NETS"):
        break
    m = re.match(r"\s*- (\S+)", line)
    if m:
        net = m.group(1)
        continue
    m = re.search(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \)(?: \( (\S+) (\S+)(?: \d+)? \))?(?: (VIA\d+))?", line)
    if not m:
        continue
    layer, x, y, x2, y2, via = m.groups()
    x, y = int(x), int(y)
    x2 = x if x2 in (None, "*") else int(x2)
    y2 = y if y2 in (None, "*") else int(y2)
    names = {layer}
    if via:
        names.add("M" + via[4])
    if names & layers and in_band(min(x, x2) - 60, max(x, x2) + 60, min(y, y2), max(y, y2)):
        found.add(net)
print("\n".join(sorted(found)))
