#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# deck_die.py  Markers of the flow's KLayout deck over the whole die, by rule
# ---------------------------------------------------------------------------
# Usage: scripts/deck_die.py GDS WORK_FOLDER
#
# A probe, not a check: it judges nothing and prints the number of markers of
# each rule. Sign-off's drc runs the same deck on a sample of the die's 10 um
# windows (signoff help decks); this script runs it, unchanged from
# $FLOW_HOME, on the whole GDS, with the block's pin shapes (datatype 251)
# copied onto their metal (datatype 0), and writes the markers to
# WORK_FOLDER/drc.lyrdb. It exits 1 when the deck does not finish or its
# report cannot be read.
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN_DATATYPE = 251


def main(gds, work):
    deck = os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc")
    os.makedirs(work, exist_ok=True)
    staged = os.path.join(work, "input.gds")
    report = os.path.join(work, "drc.lyrdb")
    log = os.path.join(work, "drc.log")
    if os.path.exists(report):
        os.remove(report)

    layout = db.Layout()
    layout.read(gds)
    copied = 0
    for number in METAL:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, 0)
        for cell in layout.each_cell():
            for shape in cell.shapes(pins).each():
                cell.shapes(metal).insert(shape)
                copied += 1
    layout.write(staged)
    print(f"deck_die: {gds}, top cell {layout.top_cell().name}, {copied} pin shapes copied onto their metal")

    started = time.time()
    with open(log, "w") as out:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={staged}", "-rd", f"report_file={report}"],
                             stdout=out, stderr=subprocess.STDOUT)
    print(f"deck_die: {deck} exit {run.returncode} after {time.time() - started:.0f} s; log {log}")
    if run.returncode != 0 or not os.path.exists(report):
        print("deck_die: the deck did not finish")
        return 1

    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    counts, first = {}, {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        if rule not in first:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value") or "")]
            first[rule] = (sum(numbers[0::2]) / len(numbers[0::2]), sum(numbers[1::2]) / len(numbers[1::2])) \
                if len(numbers) >= 2 else None
    if set(counts) - set(rules):
        print(f"deck_die: markers of rules that the report does not list: {sorted(set(counts) - set(rules))}")
        return 1
    print(f"deck_die: {len(rules)} rules ran, {len(counts)} with markers, {sum(counts.values())} markers")
    for rule in sorted(counts):
        place = f" first at ({first[rule][0]:.3f}, {first[rule][1]:.3f}) um" if first[rule] else ""
        # The deck writes its M1.S.2 markers under a blank name.
        print(f"{rule.strip() or '(blank name)':20s} {counts[rule]:8d}{place}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: deck_die.py GDS WORK_FOLDER")
    sys.exit(main(sys.argv[1], sys.argv[2]))
