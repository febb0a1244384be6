#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# die_rules_bad.py  Writes the bad layout for make check-die-rules-bad
# ---------------------------------------------------------------------------
# Usage: tests/cases/die_rules_bad.py OUT.gds
#
# A small GDS, generated here and not committed, for scripts/die_rules.py.
# Each row of PAIRS is one gap between two shapes, at or below one of the
# kit's spacing rules (design rule manual sections 3.12 and 3.16), and each
# row of WIRES one wire whose width is or is not an even multiple of its
# layer's minimum (sections 3.14 and 3.15, rule W.3). Rows named "below" or
# "even" must fail their item; rows named "at" or "odd" must pass. One gap
# below M1.S.4 lies inside a cell named like the kit's cells, where the check
# counts it and does not judge it.
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# name, layer, first box, second box (nm; x0 y0 x1 y1). M2 runs east-west and
# M3 north-south, so the tips of M2 are its vertical edges and those of M3
# its horizontal ones.
PAIRS = [
    # M2.S.4: two 18 nm tips on one track, 30 nm apart (below 31) and 31 apart
    ("below M2.S.4", "M2", (0, 0, 200, 18), (230, 0, 430, 18)),
    ("at M2.S.4", "M2", (0, 400, 200, 418), (231, 400, 431, 418)),
    # M2.S.2: an 18 nm tip 24 nm from a 90 nm tall side (below 25), and 25 away
    ("below M2.S.2", "M2", (0, 800, 200, 818), (224, 760, 424, 850)),
    ("at M2.S.2", "M2", (0, 1200, 200, 1218), (225, 1160, 425, 1250)),
    # M3.S.3: two 30 nm tips 26 nm apart (below 27), and 27 apart
    ("below M3.S.3", "M3", (2000, 0, 2030, 200), (2000, 226, 2030, 426)),
    ("at M3.S.3", "M3", (2400, 0, 2430, 200), (2400, 227, 2430, 427)),
    # M3.S.5: a 30 nm tip and an 18 nm tip 30 nm apart (below 31), and 31 apart
    ("below M3.S.5", "M3", (2800, 0, 2830, 200), (2806, 230, 2824, 430)),
    ("at M3.S.5", "M3", (3200, 0, 3230, 200), (3206, 231, 3224, 431)),
    # M3.S.1: two sides of 200 nm 17 nm apart (below 18), and 18 apart
    ("below M3.S.1", "M3", (3600, 0, 3618, 200), (3635, 0, 3653, 200)),
    ("at M3.S.1", "M3", (4000, 0, 4018, 200), (4036, 0, 4054, 200)),
    # M8.S.3: two 60 nm tips 45 nm apart (below 46), and 46 apart
    ("below M8.S.3", "M8", (0, 3000, 400, 3060), (445, 3000, 845, 3060)),
    ("at M8.S.3", "M8", (0, 3400, 400, 3460), (446, 3400, 846, 3460)),
    # M9 and M1 at the top level, far from anything, so each layer exists
    ("alone M9", "M9", (0, 5000, 2000, 6600), (0, 9000, 2000, 10600)),
    ("alone M1", "M1", (6000, 0, 6018, 400), (6000, 2000, 6018, 2400)),
]

# name, layer, box (nm). M4 and M6 run east-west, M5 and M7 north-south.
WIRES = [
    ("even M4", "M4", (0, 12000, 1000, 12048)),
    ("odd M4", "M4", (0, 12400, 1000, 12472)),
    ("even M5", "M5", (2000, 12000, 2048, 13000)),
    ("odd M5", "M5", (2400, 12000, 2424, 13000)),
    ("even M6", "M6", (0, 14000, 1000, 14064)),
    ("odd M6", "M6", (0, 14400, 1000, 14496)),
    ("odd M7", "M7", (3000, 12000, 3032, 13000)),
    ("odd M7", "M7", (3400, 12000, 3560, 13000)),
]

# Inside the cell: two 18 nm M1 tips 20 nm apart (below M1.S.4)
CELL_PAIR = ((0, 0, 18, 100), (0, 120, 18, 220))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    scale = 4  # database units per nm
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    top = layout.create_cell("die_rules_bad")
    for _, layer, *boxes in PAIRS:
        for box in boxes:
            top.shapes(index[layer]).insert(db.Box(*(scale * value for value in box)))
    for _, layer, box in WIRES:
        top.shapes(index[layer]).insert(db.Box(*(scale * value for value in box)))
    cell = layout.create_cell("FAKE_ASAP7_75t_R")
    for box in CELL_PAIR:
        cell.shapes(index["M1"]).insert(db.Box(*(scale * value for value in box)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(8000 * scale, 0))))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
