"""Picture of an ECO's changes: the level's rows, macros and outline, with each
changed instance of the ECO's change list drawn at its new place in the colour
of its reason.

openroad -python -exit flow/eco/change_image.py FINAL.odb eco_changes.csv OUT.png
"""
import argparse
import csv
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
from layout_image import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
ROWS = (235, 235, 235)
MACRO = (150, 170, 200)
OUTLINE = (0, 0, 0)
REASONS = {
    "banned": (150, 150, 150),
    "slew": (40, 160, 40),
    "setup": (30, 90, 220),
    "hold": (200, 0, 160),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("changes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (args.width - 1) / die.dx()
    width = args.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(box, colour, frame=False):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left, int((box.xMax() - die.xMin()) * scale))
        top = height - 1 - int((box.yMax() - die.yMin()) * scale)
        bottom = max(top, height - 1 - int((box.yMin() - die.yMin()) * scale))
        for y in range(max(top, 0), min(bottom, height - 1) + 1):
            for x in range(max(left, 0), min(right, width - 1) + 1):
                if frame and top < y < bottom and left < x < right:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for row in block.getRows():
        fill(row.getBBox(), ROWS)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    # The swaps first, so that the repairs show on top of them.
    with open(args.changes) as handle:
        rows = [row for row in csv.DictReader(handle) if row["new_cell"]]
    if not rows:
        raise SystemExit(f"{args.changes} lists no change")
    order = list(REASONS)
    rows.sort(key=lambda row: order.index(row["reason"]))
    for row in rows:
        inst = block.findInst(row["instance"])
        if inst is None:
            raise SystemExit(f"{row['instance']} of {args.changes} is not in {args.odb}")
        fill(inst.getBBox(), REASONS[row["reason"]])

    fill(block.getCoreArea(), OUTLINE, frame=True)
    fill(die, OUTLINE, frame=True)
    write_png(args.png, width, height, pixels)
    counts = {reason: sum(1 for row in rows if row["reason"] == reason) for reason in REASONS}
    print("change_image: " + ", ".join(f"{reason} {count}" for reason, count in counts.items()))


main()
