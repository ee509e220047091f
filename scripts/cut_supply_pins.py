import argparse
import math
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
PIECE = 5.4                            # um, two straps of the slices grid
ENCLOSURE = 0.011                      # um, M6 past a V6 cut (VIARULE M7_M6)
SPACING = 0.032                        # um, M6 minimum spacing
SUPPLY_USES = {"POWER", "GROUND"}


class CutError(Exception):
    pass


def um(value, dbu):
    return ("%.3f" % (value / dbu)).rstrip("0").rstrip(".") or "0"


# TOP GRID
def tcl_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        if line and not line.startswith("#"):
            yield line.split()


def options(words):
    found = {}
    for index, word in enumerate(words[:-1]):
        if word.startswith("-"):
            found[word] = words[index + 1]
    return found


def strap_layout(pdn, macro, dbu):
    grids = [options(words).get("-name") for words in tcl_commands(pdn)
             if words[0] == "define_pdn_grid" and "-macro" in words and macro in words]
    stripes = []
    for words in tcl_commands(pdn):
        given = options(words)
        if words[0] == "add_pdn_stripe" and given.get("-grid") in grids and given.get("-layer") == STRAP_LAYER:
            stripes.append(given)
    if len(stripes) != 1:
        raise CutError("%s: expected one %s stripe in the macro grid of %s, found %d"
                       % (pdn, STRAP_LAYER, macro, len(stripes)))
    try:
        return [round(float(stripes[0][key]) * dbu) for key in ("-width", "-spacing", "-pitch", "-offset")]
    except (KeyError, ValueError):
        raise CutError("%s: the %s stripe needs literal -width, -spacing, -pitch and -offset" % (pdn, STRAP_LAYER))


# pdngen measures the macro grid from each slice's own origin and puts the
# first strap's centre line at the offset. In 2_2_pdn.odb every copy, R0 or
# MX, in either column, has its straps at 2.0 + 2.7k um.
def strap_edges(layout, size_x, clear):
    width, spacing, pitch, offset = layout
    straps = []
    first = math.floor((-clear - offset) / pitch)
    last = math.ceil((size_x + clear - offset) / pitch)
    for step in range(first, last + 1):
        for centre in (offset + step * pitch, offset + width + spacing + step * pitch):
            straps.append((centre - width // 2, centre + width - width // 2))
    return sorted(straps)


def gap_centres(straps, clear, gap):
    centres = []
    for (_, left), (right, _) in zip(straps, straps[1:]):
        if right - left >= 2 * clear + gap:
            centres.append((left + right) // 2)
    return centres


# CUTTING
# Each gap goes at the free space nearest one piece past the last cut, and a
# shape's last piece takes what is left, up to one and a half pieces.
def cut_rect(rect, centres, piece, gap, dbu):
    x0, y0, x1, y1 = rect
    gaps = []
    start = x0
    while x1 - start >= piece * 3 // 2:
        target = start + piece
        best = min(centres, key=lambda centre: (abs(centre - target), centre), default=None)
        if best is None or abs(best - target) > piece // 2 or best - gap // 2 <= start or best + gap // 2 >= x1:
            raise CutError("no room for a gap near x = %s in the shape at y = %s" % (um(target, dbu), um(y0, dbu)))
        low, high = best - gap // 2, best - gap // 2 + gap
        gaps.append((low, high))
        start = high
    pieces = []
    edge = x0
    for low, high in gaps:
        pieces.append((edge, y0, low, y1))
        edge = high
    pieces.append((edge, y0, x1, y1))
    return pieces, [(low, y0, high, y1) for low, high in gaps]


# LEF
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def cut_lef(lines, pdn, piece_um):
    dbu = 1000
    macro = size_x = None
    definitions = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
            definitions = words[0] != "END"
        elif words[:2] == ["DATABASE", "MICRONS"]:
            dbu = int(float(words[2]))
        elif words[:1] == ["MACRO"] and macro is None and not definitions:
            macro = words[1]
        elif words[:1] == ["SIZE"] and size_x is None:
            size_x = round(float(words[1]) * dbu)
    if macro is None or size_x is None:
        raise CutError("no MACRO with a SIZE")

    # Supply shapes are kept aside as (pin, indent, rect) and cut once the
    # straps are known.
    out = []
    pin = use = layer = None
    in_obs = False
    m6_obs_end = None
    for line in lines:
        words = line.split()
        head = words[0] if words else ""
        if head == "PIN":
            pin, use, layer = words[1], None, None
        elif head == "USE" and pin:
            use = words[1]
        elif head == "LAYER":
            layer = words[1]
        elif head == "END" and pin and words[1:] == [pin]:
            pin = None
        elif head == "OBS":
            in_obs, layer = True, None
        elif head == "END" and in_obs and len(words) == 1:
            in_obs = False
            if m6_obs_end is None:
                out.append("    LAYER %s ;\n" % PIN_LAYER)
                m6_obs_end = len(out)

        if pin and use in SUPPLY_USES and layer == PIN_LAYER and head in ("RECT", "POLYGON"):
            match = RECT.match(line)
            if not match:
                raise CutError("cannot cut %s of %s: %s" % (head, pin, line.strip()))
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.groups()[1:])
            if x1 - x0 <= y1 - y0:
                raise CutError("%s has an %s shape that is not horizontal: %s" % (pin, PIN_LAYER, line.strip()))
            out.append((pin, match.group(1), (x0, y0, x1, y1)))
            continue

        out.append(line)
        if in_obs and layer == PIN_LAYER and head in ("LAYER", "RECT", "POLYGON"):
            m6_obs_end = len(out)

    counts = {}
    for entry in out:
        if isinstance(entry, tuple):
            counts[entry[0]] = counts.get(entry[0], 0) + 1
    if not counts:
        raise CutError("no supply pin shape on %s in %s" % (PIN_LAYER, macro))

    layout = strap_layout(pdn, macro, dbu)
    # A gap keeps the strap width plus the V6 enclosure and the M6 spacing
    # from every strap edge. A cut under or beside a strap makes pdngen fit
    # smaller V6 arrays there (4x5 in place of 4x7).
    gap = round(SPACING * dbu)
    piece = round(piece_um * dbu)
    clear = layout[0] + round(ENCLOSURE * dbu) + gap
    centres = gap_centres(strap_edges(layout, size_x, clear), clear, gap)
    if not centres:
        raise CutError("no space between the %s straps clears %s um on each side" % (STRAP_LAYER, um(clear, dbu)))

    blocks = []
    for index, entry in enumerate(out):
        if isinstance(entry, tuple):
            _, indent, rect = entry
            pieces, gaps = cut_rect(rect, centres, piece, gap, dbu)
            out[index] = "".join("%sRECT  %s ;\n" % (indent, " ".join(um(value, dbu) for value in shape))
                                 for shape in pieces)
            blocks.extend(gaps)
    if not blocks:
        raise CutError("no supply shape on %s is long enough to cut" % PIN_LAYER)

    # The metal under each gap is continuous in the slice, so every gap is
    # blocked on M6 to keep the top's router out of it.
    obstruction = ["     RECT  %s ;\n" % " ".join(um(value, dbu) for value in rect) for rect in blocks]
    if m6_obs_end is not None:
        out[m6_obs_end:m6_obs_end] = obstruction
    else:
        end = max(index for index, line in enumerate(out) if line.split()[:2] == ["END", macro])
        out[end:end] = ["  OBS\n", "    LAYER %s ;\n" % PIN_LAYER] + obstruction + ["  END\n"]

    summary = {
        "pins": counts,
        "gaps": len(blocks),
        "gap_x": sorted({low for low, _, _, _ in blocks}),
        "clear": clear,
        "dbu": dbu,
    }
    return out, summary


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Cut the slice's M6 supply pins into pieces between the top's M7 straps.")
    parser.add_argument("lef", help="slice abstract LEF")
    parser.add_argument("out", help="LEF to write")
    parser.add_argument("--pdn", default=os.path.join(REPO, "flow/top/pdn.tcl"), help="top power grid script")
    parser.add_argument("--piece", type=float, default=PIECE, help="piece length in um")
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lines = handle.readlines()
        out, summary = cut_lef(lines, args.pdn, args.piece)
    except (CutError, OSError) as error:
        print("cut_supply_pins: FAIL: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(out)

    dbu = summary["dbu"]
    shapes = ", ".join("%s %d" % (pin, count) for pin, count in sorted(summary["pins"].items()))
    print("cut_supply_pins: %s shapes cut (%s), %d gaps of %s um, %s um clear of every %s strap"
          % (PIN_LAYER, shapes, summary["gaps"], um(SPACING * dbu, dbu), um(summary["clear"], dbu), STRAP_LAYER))
    starts = summary["gap_x"]
    print("cut_supply_pins: gaps start at x = %s ... %s um" % (", ".join(um(x, dbu) for x in starts[:3]), um(starts[-1], dbu)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
