import argparse
import struct
import zlib

import odb

CELL = (150, 150, 150)
TAP = (200, 200, 200)
MACRO = (60, 100, 190)
MACRO_PINS = (240, 170, 40)
PIN = (210, 30, 30)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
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
    pixels = bytearray(b"\xff" * (width * height * 3))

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

    # Standard cells, then memories with their pin edge marked, then ports.
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            fill(inst.getBBox(), TAP if master.getName().startswith("TAPCELL") else CELL)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box, MACRO)
            edge = int(0.6 / scale * 2) if scale < 2 else 2
            pin_side = odb.Rect(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax())
            if inst.getOrient() in ("MY", "R180"):
                pin_side = odb.Rect(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax())
            fill(pin_side, MACRO_PINS)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(2 / scale))
                fill(grown, PIN)
    fill(block.getCoreArea(), OUTLINE, frame=True)
    fill(die, OUTLINE, frame=True)
    write_png(args.png, width, height, pixels)


main()
