# Changed-instance CSV, one row per instance whose cell or location the ECO changed, with the header
#   instance,old_cell,new_cell,old_x,old_y,new_x,new_y,reason
# Coordinates are the DEF placement in um; reason is the step that changed the instance: banned
# (the swap), setup, hold or slew (the repairs). A row for an added instance leaves the old_ fields
# empty, one for a removed instance the new_ fields, and a banned row has both.
import argparse
import csv
import gzip
import io
import os
import re
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_share  # noqa: E402

CHANGE_LIMIT = 5.0                     # percent of the level's instances
COLUMNS = ["instance", "old_cell", "new_cell", "old_x", "old_y", "new_x", "new_y", "reason"]
REASONS = {"banned", "setup", "hold", "slew"}
TOLERANCE = 0.0005                     # um
PHYSICAL = {"fill", "tap", "decap"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        return data.decode("ascii")
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))


# DEF COMPONENTS
DEF_WORD = re.compile(r'#[^\n]*|"[^"]*"|[^\s"]+|"')


def read_components(path):
    """Cell and location (um, None when unplaced) of every component."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.M)
    if units is None or start is None:
        raise CheckError("%s: no UNITS or COMPONENTS statement" % path)
    if end is None or end.start() < start.end():
        raise CheckError("%s: file ends inside COMPONENTS (truncated file)" % path)
    if re.search(r"^\s*END\s+DESIGN\b", text[end.end():], re.M) is None:
        raise CheckError("%s: file ends before END DESIGN" % path)
    scale = float(units.group(1))

    components = {}
    statement = []
    for match in DEF_WORD.finditer(text, start.end(), end.start()):
        word = match.group()
        if word[0] == "#":
            continue
        if word != ";":
            statement.append(word)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise CheckError("%s: malformed component: %s" % (path, " ".join(statement)[:160]))
        name = statement[1].replace("\\", "")
        location = None
        for index, item in enumerate(statement):
            if item in ("PLACED", "FIXED", "COVER"):
                try:
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise ValueError
                    location = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale)
                except (IndexError, ValueError):
                    raise CheckError("%s: malformed placement of %s" % (path, name))
        if name in components:
            raise CheckError("%s: component %s defined twice" % (path, name))
        components[name] = (statement[2], location)
        statement = []
    if statement:
        raise CheckError("%s: component without a semicolon: %s" % (path, " ".join(statement)[:160]))
    if len(components) != int(start.group(1)):
        raise CheckError("%s: COMPONENTS declares %s and holds %d" % (path, start.group(1), len(components)))
    return components


# CHANGED-INSTANCE CSV
def read_changes(path):
    text = read_text(path)
    if not text.endswith("\n"):
        raise CheckError("%s: last line is not terminated (truncated file)" % path)
    rows = list(csv.reader(io.StringIO(text)))
    if not rows or rows[0] != COLUMNS:
        raise CheckError("%s: header must be %s" % (path, ",".join(COLUMNS)))
    changes = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise CheckError("%s line %d: %d fields, expected %d" % (path, number, len(row), len(COLUMNS)))
        entry = dict(zip(COLUMNS, (field.strip() for field in row)))
        reason = entry["reason"]
        if reason not in REASONS:
            raise CheckError("%s line %d: unknown reason %r" % (path, number, reason))
        old_side = bool(entry["old_cell"])
        new_side = bool(entry["new_cell"])
        if not (old_side or new_side) or (reason == "banned" and not (old_side and new_side)):
            raise CheckError("%s line %d: cells missing for reason %s" % (path, number, reason))
        try:
            for side, present in (("old", old_side), ("new", new_side)):
                fields = [entry[side + "_cell"], entry[side + "_x"], entry[side + "_y"]]
                if present:
                    if not fields[0]:
                        raise ValueError
                    entry[side] = (fields[0], (float(fields[1]), float(fields[2])))
                else:
                    if any(fields):
                        raise ValueError
                    entry[side] = None
        except ValueError:
            raise CheckError("%s line %d: cell or coordinates missing or malformed for reason %s"
                             % (path, number, reason))
        name = entry["instance"].replace("\\", "")
        if not name or name in changes:
            raise CheckError("%s line %d: instance name empty or listed twice" % (path, number))
        changes[name] = entry
    if not changes:
        raise CheckError("%s: no changed instances listed" % path)
    return changes


def same_place(first, second):
    if first is None or second is None:
        return first is second
    return abs(first[0] - second[0]) <= TOLERANCE and abs(first[1] - second[1]) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description="ECO targets on a level: banned cells, changed share, SLVT share.")
    parser.add_argument("--banned", required=True, help="banned cell list of the kit update, one name a line")
    parser.add_argument("--base", required=True, help="DEF of the level before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the level after the ECO")
    parser.add_argument("--changes", required=True, help="changed-instance CSV of the ECO")
    args = parser.parse_args()

    try:
        banned = set(read_text(args.banned).split())
        if not banned:
            raise CheckError("%s: empty banned list" % args.banned)
        base = read_components(args.base)
        eco = read_components(args.eco)
        changes = read_changes(args.changes)
    except CheckError as error:
        print("FAIL %s" % error)
        print("ECO-CHECK FAIL")
        return 1

    kinds = {}
    for cell in {cell for cell, _ in base.values()} | {cell for cell, _ in eco.values()}:
        kinds[cell] = vt_share.classify(cell)
    unknown = sorted(cell for cell, (kind, _) in kinds.items() if kind == "unknown")

    def counted(components):
        return {name: value for name, value in components.items() if kinds[value[0]][0] not in PHYSICAL}

    base_cells = counted(base)
    eco_cells = counted(eco)
    failures = []

    def report(ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    report(not unknown, "cells of a known flavour%s" % (": unknown " + ", ".join(unknown) if unknown else ""))
    report(len(base_cells) > 0 and len(eco_cells) > 0,
           "instances without fill, taps and decaps: base %d, ECO %d" % (len(base_cells), len(eco_cells)))

    # CSV AGAINST THE DEFS
    actual = {}
    for name in set(base_cells) | set(eco_cells):
        before, after = base_cells.get(name), eco_cells.get(name)
        if before is None or after is None or before[0] != after[0] or not same_place(before[1], after[1]):
            actual[name] = (before, after)
    unlisted = sorted(set(actual) - set(changes))
    wrong = []
    for name, entry in sorted(changes.items()):
        before, after = actual.get(name, (base_cells.get(name), eco_cells.get(name)))
        if name not in actual:
            wrong.append("%s (listed, unchanged)" % name)
        elif (entry["old"] is None) != (before is None) or (entry["new"] is None) != (after is None):
            wrong.append("%s (added or removed does not match the DEFs)" % name)
        elif ((before and (entry["old"][0] != before[0] or not same_place(entry["old"][1], before[1])))
              or (after and (entry["new"][0] != after[0] or not same_place(entry["new"][1], after[1])))):
            wrong.append("%s (cell or location differs from the DEFs)" % name)
        elif entry["reason"] == "banned" and (before is None or before[0] not in banned):
            wrong.append("%s (reason banned on an allowed cell)" % name)
    report(not unlisted, "changes missing from the CSV: %d%s" % (len(unlisted), ": " + ", ".join(unlisted[:10]) if unlisted else ""))
    report(not wrong, "CSV rows that disagree with the DEFs: %d%s" % (len(wrong), ": " + ", ".join(wrong[:10]) if wrong else ""))

    # BANNED CELLS LEFT
    left = sorted(name for name, (cell, _) in eco_cells.items() if cell in banned)
    report(not left, "banned instances left: %d%s" % (
        len(left), " (%s)" % ", ".join("%s %s" % (name, eco_cells[name][0]) for name in left[:10]) if left else ""))

    # CHANGED SHARE
    # A banned instance that kept its place counts as the swap, whatever
    # cell replaced it. Every other change of cell or place counts.
    swaps = 0
    beyond = 0
    for name, (before, after) in actual.items():
        if before is not None and after is not None and before[0] in banned and same_place(before[1], after[1]):
            swaps += 1
        else:
            beyond += 1
    share = 100.0 * beyond / len(base_cells) if base_cells else 100.0
    report(share < CHANGE_LIMIT, "changed beyond the banned swaps: %d of %d instances, %.2f%% (limit under %.0f%%), banned swaps %d"
           % (beyond, len(base_cells), share, CHANGE_LIMIT, swaps))

    # SLVT SHARE
    flavours = [kinds[cell][1] for cell, _ in eco_cells.values() if kinds[cell][0] in ("flop", "gate", "buffer", "logic")]
    slvt = 100.0 * flavours.count("SLVT") / len(flavours) if flavours else 100.0
    report(bool(flavours) and slvt <= vt_share.SLVT_LIMIT,
           "SLVT share %.1f%% of %d cells (limit %.0f%%)" % (slvt, len(flavours), vt_share.SLVT_LIMIT))

    print("ECO-CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
