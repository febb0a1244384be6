#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# keepout_wires.py  Routed signal wire over the keep-out, by layer
# ---------------------------------------------------------------------------
# Usage: scripts/keepout_wires.py DEF. The keep-out is the 20 x 20 um corner at
# the die's southeast (the specification, section 9.2).
import re
import sys
from collections import defaultdict

KEEPOUT = (143.728, 0.0, 163.728, 20.0)


def crosses(ax, ay, bx, by):
    x0, y0, x1, y1 = KEEPOUT
    return max(ax, bx) > x0 and min(ax, bx) < x1 and max(ay, by) > y0 and min(ay, by) < y1


def length_inside(ax, ay, bx, by):
    x0, y0, x1, y1 = KEEPOUT
    if ay == by:
        return max(0.0, min(max(ax, bx), x1) - max(min(ax, bx), x0))
    return max(0.0, min(max(ay, by), y1) - max(min(ay, by), y0))


def main(path):
    units = None
    segments = defaultdict(int)
    nets = defaultdict(set)
    length = defaultdict(float)
    in_nets = False
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                continue
            found = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not found:
                continue
            if units is None:
                sys.exit("keepout_wires: no UNITS line ahead of the nets")
            layer, rest = found.groups()
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if previous is None:
                    point = (float(x) / units, float(y) / units)
                else:
                    point = (previous[0] if x == "*" else float(x) / units,
                             previous[1] if y == "*" else float(y) / units)
                if previous is not None and point != previous and crosses(*previous, *point):
                    segments[layer] += 1
                    nets[layer].add(net)
                    length[layer] += length_inside(*previous, *point)
                previous = point
    if not in_nets:
        sys.exit(f"keepout_wires: {path} has no NETS section")
    for layer in sorted(segments):
        print(f"{layer}: {segments[layer]} segments of {len(nets[layer])} nets, "
              f"{length[layer]:.2f} um inside the keep-out")
    if not segments:
        print("no signal wire crosses the keep-out")


if __name__ == "__main__":
    main(sys.argv[1])
