import argparse
import re
import sys

import odb

SOUTH_PIN_LAYERS = ("M3", "M5")
UTILIZATION_TOLERANCE = 2.0

failures = []


def report(ok, text):
    print("%s %s" % ("ok  " if ok else "FAIL", text))
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def layer_number(name):
    return int(name[1:]) if name[:1] == "M" and name[1:].isdigit() else 0


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / float(block.getDbUnitsPerMicron())


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def inside(box, outer):
    return (box.xMin() >= outer.xMin() and box.yMin() >= outer.yMin()
            and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax())


def follow(net, seen):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    inputs, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                inputs.append(iterm.getInst())
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return inputs, ports


def trace_chain(block, index):
    bterm = block.findBTerm("scan_in[%d]" % index)
    if bterm is None or bterm.getNet() is None:
        return None, "scan_in[%d] is not connected" % index
    seen = set()
    flops, net = [], bterm.getNet()
    while True:
        inputs, ports = follow(net, seen)
        if len(inputs) + len(ports) != 1:
            return flops, "after %d flops the chain reaches %d scan inputs and ports %s" % (
                len(flops), len(inputs), " ".join(ports))
        if ports:
            expected = "scan_out[%d]" % index
            if ports[0] != expected:
                return flops, "ends on %s, not %s" % (ports[0], expected)
            return flops, None
        flops.append(inputs[0])
        net = inputs[0].findITerm("QN").getNet()
        if net is None:
            return flops, "%s drives nothing" % inputs[0].getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="floorplan database with the synthesized netlist")
    parser.add_argument("--placed", required=True, help="placed and stitched database")
    parser.add_argument("--package", default="rtl/lfnst_pkg.sv")
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # STARTING UTILIZATION
    _, start = open_block(args.start)
    core = start.getCoreArea()
    core_area = microns(start, core.dx()) * microns(start, core.dy())
    cell_area = sum(area(start, inst.getMaster()) for inst in start.getInsts() if not inst.getMaster().isBlock())
    macro_area = sum(area(start, inst.getMaster()) for inst in start.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
           "starting utilization %.1f%% (cells %.0f um2 + macros %.0f um2 over core %.0f um2; target %.0f +- %.0f)"
           % (utilization, cell_area, macro_area, core_area, target, UTILIZATION_TOLERANCE))

    db, block = open_block(args.placed)
    core = block.getCoreArea()
    die = block.getDieArea()
    print("     core %.3f x %.3f um, die %.3f x %.3f um" % (
        microns(block, core.dx()), microns(block, core.dy()), microns(block, die.dx()), microns(block, die.dy())))
    placed_area = sum(area(block, inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
    print("     placed utilization %.1f%% (cells, taps and buffers %.0f um2)" % (
        100.0 * (placed_area + macro_area) / core_area, placed_area))
    print("     the slice has no keep-out")

    # MACROS
    # Memory pins are on the west edge as drawn: R0 faces west, MY faces east.
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    centre = (core.xMin() + core.xMax()) / 2
    orientation = dict(zip(settings["macro_orientation"][0::2], settings["macro_orientation"][1::2]))
    report(len(macros) == len(orientation), "%d macros (%d designed)" % (len(macros), len(orientation)))
    for pattern, expected in sorted(orientation.items()):
        insts = [inst for inst in macros if re.fullmatch(pattern.replace("*", ".*"), inst.getName())]
        if len(insts) != 1:
            report(False, "%d macros match %s" % (len(insts), pattern))
            continue
        inst = insts[0]
        box = inst.getBBox()
        report(inst.getOrient() == expected, "%s orientation %s (designed %s)" % (
            inst.getName(), inst.getOrient(), expected))
        report(inside(box, core), "%s at (%.3f, %.3f) to (%.3f, %.3f) inside the core" % (
            inst.getName(), microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())))
        facing = {"R0": "west", "MY": "east"}.get(inst.getOrient())
        towards = "west" if (box.xMin() + box.xMax()) / 2 > centre else "east"
        report(facing == towards, "%s pins face %s, towards the core centre %s" % (
            inst.getName(), facing, towards))
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
               "%s placement %s" % (inst.getName(), inst.getPlacementStatus()))

    # PINS
    off_edge, off_layer, signal_pins = [], [], 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            off_edge.append(bterm.getName())
            continue
        for box in boxes:
            if box.yMin() != die.yMin():
                off_edge.append(bterm.getName())
            if box.getTechLayer().getName() not in SOUTH_PIN_LAYERS:
                off_layer.append(bterm.getName())
    report(not off_edge, "%d signal pins, %d off the south edge %s" % (
        signal_pins, len(off_edge), " ".join(sorted(set(off_edge))[:5])))
    report(not off_layer, "%d signal pins off %s %s" % (
        len(off_layer), "/".join(SOUTH_PIN_LAYERS), " ".join(sorted(set(off_layer))[:5])))

    # LAYERS
    top = layer_number(settings["top_layer"])
    signal_top = layer_number(settings["signal_layers"].split("-")[1])
    clock_top = layer_number(settings["clock_layers"].split("-")[1])
    report(top <= 6 and signal_top <= top and clock_top <= top,
           "routing layers: signal %s, clock %s, top %s (at most M6)" % (
               settings["signal_layers"], settings["clock_layers"], settings["top_layer"]))
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > top:
                    high.add("%s %s" % (net.getName(), layer.getName()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > top:
                    high.add("%s %s" % (bterm.getName(), box.getTechLayer().getName()))
    report(not high, "%d supply wires or pins above %s %s" % (len(high), settings["top_layer"], " ".join(sorted(high)[:5])))
    supply_pins = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_pins.update(box.getTechLayer().getName() for box in pin.getBoxes())
    report(supply_pins == {settings["top_layer"]}, "supply pins on %s" % " ".join(sorted(supply_pins)))

    # SCAN CHAINS
    chains = int(re.search(r"SLICE_CHAINS\s*=\s*(\d+)", open(args.package).read()).group(1))
    limit = int(settings["scan_chain_limit"])
    ports = sum(1 for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    report(ports == chains, "%d scan_in ports (SLICE_CHAINS %d)" % (ports, chains))
    stitched = set()
    for index in range(chains):
        flops, problem = trace_chain(block, index)
        count = len(flops or [])
        stitched.update(flops or [])
        report(problem is None and 0 < count <= limit, "chain %d: %d flops (at most %d)%s" % (
            index, count, limit, "" if problem is None else ", " + problem))
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    report(len(stitched) == len(scan_flops) and not plain, "%d of %d scan flops on chains, %d flops without scan" % (
        len(stitched), len(scan_flops), len(plain)))

    print("FLOORPLAN %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
