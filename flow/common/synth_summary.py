import re
import sys

cells = {}
chip_area = None
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)\s*$", line)
    if match:
        cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    match = re.match(r"\s+Chip area for module .*: ([\d.]+)", line)
    if match:
        chip_area = float(match.group(1))

macros = {name: value for name, value in cells.items() if name.startswith("fakeram")}
standard = {name: value for name, value in cells.items() if name.endswith(("_R", "_L", "_SL"))}
count = sum(number for number, _ in standard.values())
flops = sum(number for name, (number, _) in standard.items() if re.match(r"(DFF|SDF)", name))
gates = sum(number for name, (number, _) in standard.items() if name.startswith("ICG"))
buffers = sum(number for name, (number, _) in standard.items() if re.match(r"(BUF|TIE)", name))
area = sum(value for _, value in standard.values())
by_vt = {vt: sum(number for name, (number, _) in standard.items() if name.endswith("_" + vt)) for vt in ("R", "L", "SL")}

print("standard cells  %d (%d without buffers and ties)" % (count, count - buffers))
print("flops           %d" % flops)
print("clock gates     %d" % gates)
print("cell area       %.1f um2" % area)
print("macros          %s" % ", ".join("%d %s" % (number, name) for name, (number, _) in sorted(macros.items())))
print("vt share        RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" % tuple(100.0 * by_vt[vt] / max(count, 1) for vt in ("R", "L", "SL")))
if chip_area is not None:
    print("yosys chip area %.1f um2 (macros at their Liberty area)" % chip_area)
