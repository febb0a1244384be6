#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# die_rules.py  Width multiples and gaps at short edges, over the whole die
# ---------------------------------------------------------------------------
# Usage: scripts/die_rules.py GDS [--markers FILE] [--pending FILE --name NAME]
#
# Sign-off's drc runs the flow's deck on a sample of the die's 10 um windows,
# and that deck does not judge gaps at short edges. This script measures two
# groups of the kit's design rule manual over the whole GDS, with the block's
# pin shapes (datatype 251) counted as their layer's metal.
#
# Widths (section 3.14 for M4 and M5, 3.15 for M6 and M7, rule W.3): a wire's
# width across its routing direction may not be an even multiple of the
# layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7). M4 and M6
# run east-west, M5 and M7 north-south. Each edge across the direction whose
# length is 2, 4, ... 20 times the minimum fails.
#
# Gaps (section 3.12 for M1 to M3, 3.16 for M8 and M9): the spacing of two
# facing edges depends on the lengths of both.
#
#   M1-M3  S.1  both edges > 36 nm                            18 nm
#          S.2  one edge <= 36 nm, the other > 36 nm          25 nm
#          S.3  both edges >= 24 nm and <= 36 nm              27 nm
#          S.4  both edges < 24 nm                            31 nm
#          S.5  one edge >= 24 nm and <= 36 nm, one < 24 nm   31 nm
#   M8-M9  S.1  both edges >= 80 nm                           40 nm
#          S.2  one edge < 80 nm, the other >= 80 nm          43 nm
#          S.3  both edges < 80 nm                            46 nm
#
# The flow's deck drops every marker of these rules that touches an edge of
# the other length class, so a tip (a short edge) facing a side or another tip
# is not judged there. Here every pair of facing edges of the merged layer is
# measured (projection metric: the parts of two parallel edges that face each
# other), and each gap below its rule is sorted by what drew it:
#
#   layout  at least one of the two edges is metal that the layout adds to the
#           kit's cells: routing, vias, pins, the supply grid
#   cells   both edges are the kit's cells' own metal, inside one cell or
#           across the abutment of two; the kit's layouts are taken as drawn
#
# Each rule of each layer is an item, which fails on any width or any gap of
# the layout class below its rule. Gaps of the cells class are counted and
# printed, not judged. The shortest gap of each class is printed as a figure.
# A layer that the GDS lacks, or a GDS that cannot be read, fails.
#
# A failing item that a row of the pending file names (key
# die_rules:NAME:ITEM, where NAME is the design's sign-off name and ITEM may
# hold *) is printed as OPEN with the row's reason, and does not fail the run;
# a row under which nothing fails does. Sign-off takes rows whose first field
# names none of its configurations as the project's own. The run prints its verdict last: PASS, OPEN or FAIL.
import argparse
import fnmatch
import sys

import klayout.db as db

# The block's pin shapes count as their layer's metal.
PIN_DATATYPE = 251

# layer: (GDS layer, minimum width in nm, routing direction)
WIDTH_LAYERS = {"M4": (40, 24, "x"), "M5": (50, 24, "y"), "M6": (60, 32, "x"), "M7": (70, 32, "y")}
GAP_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}

# rule: (first edge class, second edge class, gap in nm)
RULES_M1 = {
    "S.1": ("long", "long", 18),
    "S.2": ("short", "long", 25),
    "S.3": ("mid", "mid", 27),
    "S.4": ("tiny", "tiny", 31),
    "S.5": ("mid", "tiny", 31),
}
RULES_M8 = {
    "S.1": ("long", "long", 40),
    "S.2": ("short", "long", 43),
    "S.3": ("short", "short", 46),
}


def m1_classes(edges, nm):
    """M1 to M3 edge classes. Edges.with_length(a, b, False) keeps a <= length < b."""
    above_36 = nm(36) + 1
    return {
        "long": edges.with_length(above_36, None, False),
        "short": edges.with_length(0, above_36, False),
        "mid": edges.with_length(nm(24), above_36, False),
        "tiny": edges.with_length(0, nm(24), False),
    }


def m8_classes(edges, nm):
    """M8 and M9 edge classes: below 80 nm, and 80 nm or more."""
    return {
        "long": edges.with_length(nm(80), None, False),
        "short": edges.with_length(0, nm(80), False),
    }


def kit_cell(name):
    return "_ASAP7_75t_" in name


class Die:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells, expected one")
        self.top = tops[0]
        self.dbu_nm = self.layout.dbu * 1000.0
        self.kit = [cell.cell_index() for cell in self.layout.each_cell() if kit_cell(cell.name)]

    def nm(self, value):
        return int(round(value / self.dbu_nm))

    def um(self, value):
        return value * self.layout.dbu

    def metal(self, number):
        """The merged layer with its pin shapes, and the part that the kit's cells draw."""
        index = self.layout.find_layer(number, 0)
        if index is None:
            return None, None
        whole = db.Region(self.top.begin_shapes_rec(index))
        pins = self.layout.find_layer(number, PIN_DATATYPE)
        if pins is not None:
            whole += db.Region(self.top.begin_shapes_rec(pins))
        whole.merge()
        cells_only = db.RecursiveShapeIterator(self.layout, self.top, index)
        cells_only.unselect_all_cells()
        cells_only.select_cells(self.kit)
        cell_metal = db.Region(cells_only)
        cell_metal.merge()
        return whole, cell_metal


def widths(die, markers, results):
    for name, (number, minimum, direction) in WIDTH_LAYERS.items():
        whole, _ = die.metal(number)
        if whole is None:
            results.append((False, f"{name}/layer", f"the GDS has no layer {number}/0"))
            continue
        # Edges across the routing direction: vertical edges of an east-west
        # layer, horizontal edges of a north-south one.
        across = whole.edges().with_angle(90, False) if direction == "x" else whole.edges().with_angle(0, False)
        bad = db.Edges()
        for multiple in range(2, 21, 2):
            bad += across.with_length(die.nm(multiple * minimum), False)
        item = f"{name}/{name}.W.3"
        detail = (f"{across.count()} edges across the routing direction; "
                  f"{bad.count()} of an even multiple of {minimum} nm")
        for edge in bad.each():
            markers.append(f"{item} layout {edge.length() * die.dbu_nm:.1f} "
                           f"{die.um(edge.p1.x):.4f} {die.um(edge.p1.y):.4f} "
                           f"{die.um(edge.p2.x):.4f} {die.um(edge.p2.y):.4f}\n")
        if bad.count():
            edge = next(bad.each())
            centre = ((edge.p1.x + edge.p2.x) / 2, (edge.p1.y + edge.p2.y) / 2)
            detail += (f"; first {edge.length() * die.dbu_nm:.0f} nm at "
                       f"({die.um(centre[0]):.3f}, {die.um(centre[1]):.3f}) um")
        results.append((not bad.count(), item, detail))


def gaps(die, markers, results):
    for name, number in GAP_LAYERS.items():
        whole, cell_metal = die.metal(number)
        if whole is None:
            results.append((False, f"{name}/layer", f"the GDS has no layer {number}/0"))
            continue
        added = whole - cell_metal
        edges = whole.edges()
        if name in ("M8", "M9"):
            rules, found = RULES_M8, m8_classes(edges, die.nm)
        else:
            rules, found = RULES_M1, m1_classes(edges, die.nm)
        print(f"die_rules: {name}: {whole.count()} polygons, {edges.count()} edges; "
              + ", ".join(f"{key} {value.count()}" for key, value in found.items()))
        for rule, (first, second, limit) in rules.items():
            metric = db.Metrics.Projection
            if first == second:
                pairs = found[first].space_check(die.nm(limit), False, metric)
            else:
                pairs = found[first].separation_check(found[second], die.nm(limit), False, metric)
            pairs.merged_semantics = False
            by_layout = pairs.interacting(added)
            by_cells = pairs.not_interacting(added)
            item = f"{name}/{name}.{rule}"
            counts = []
            for label, group in (("layout", by_layout), ("cells", by_cells)):
                distances = [pair.distance() * die.dbu_nm for pair in group.each()]
                least = f", shortest {min(distances):.1f} nm" if distances else ""
                counts.append(f"{label} {len(distances)}{least}")
                for pair in group.each():
                    box = pair.bbox()
                    markers.append(f"{item} {label} {pair.distance() * die.dbu_nm:.1f} "
                                   f"{die.um(box.left):.4f} {die.um(box.bottom):.4f} "
                                   f"{die.um(box.right):.4f} {die.um(box.top):.4f}\n")
            detail = f"gaps below {limit} nm: " + "; ".join(counts)
            if by_layout.count():
                box = next(by_layout.each()).bbox()
                detail += f"; first at ({die.um(box.center().x):.3f}, {die.um(box.center().y):.3f}) um"
            results.append((not by_layout.count(), item, detail))


def read_pending(path, name):
    """Rows of the pending file that belong to this check: {item pattern: reason}."""
    rows = {}
    prefix = f"die_rules:{name}:"
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith(prefix):
                rows[key[len(prefix):]] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Width multiples and gaps at short edges, over the whole die")
    parser.add_argument("gds")
    parser.add_argument("--markers", help="write each width and gap below its rule here")
    parser.add_argument("--pending", help="the pending file whose die_rules:NAME rows list open items")
    parser.add_argument("--name", help="the design's name in the pending file")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.name):
        parser.error("--pending and --name go together")
    try:
        die = Die(args.gds)
    except (RuntimeError, ValueError) as error:
        print(f"FAIL  gds  cannot read {args.gds}: {error}")
        print("die_rules: FAIL")
        return 1
    box = die.top.dbbox()
    print(f"die_rules: {args.gds}, top cell {die.top.name}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(die.kit)} kit cells, database unit {die.dbu_nm:g} nm")
    markers = []
    results = []
    widths(die, markers, results)
    gaps(die, markers, results)
    if args.markers:
        with open(args.markers, "w") as out:
            out.writelines(markers)

    pending = read_pending(args.pending, args.name) if args.pending else {}
    used = set()
    failed = opened = 0
    for passed, item, detail in results:
        rows = [pattern for pattern in pending if fnmatch.fnmatchcase(item, pattern)]
        if passed:
            print(f"PASS  {item}  {detail}")
        elif rows:
            used.update(rows)
            opened += 1
            print(f"OPEN  {item}  {detail}; pending: {pending[rows[0]]}")
        else:
            failed += 1
            print(f"FAIL  {item}  {detail}")
    for pattern in sorted(set(pending) - used):
        failed += 1
        print(f"FAIL  pending/{pattern}  the pending row die_rules:{args.name}:{pattern} covers no failing item")
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"die_rules: {len(results)} items, {failed} failed, {opened} open; {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
