import os
import re
import sys

import odb

ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
KEEPOUT = 25.0
TOP_SIGNAL_LAYER = 7      # M7
TOP_SUPPLY_LAYER = 9      # M9

PIN_EDGES = (
    ("coef_", "west"), ("recon_", "west"), ("clk_core", "west"), ("rst_core_n", "west"),
    ("rate_", "east"),
    ("ahb_", "south"), ("clk_fabric", "south"), ("rst_fabric_n", "south"), ("scan_", "south"),
)

# The chains of S0 and S2 enter and leave on the west edge at the ends of the
# band, next to those slices' scan pins; every other scan pin is on the south.
WEST_SCAN_SLICES = (0, 2)


def package_sizes():
    return dict((name, int(value)) for name, value in
                re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", open(PACKAGE).read()))


def pin_edge(name):
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if match:
        sizes = package_sizes()
        index = int(match.group(2))
        if index < sizes["SLICES"] * sizes["SLICE_CHAINS"] and index // sizes["SLICE_CHAINS"] in WEST_SCAN_SLICES:
            return "west"
    return next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)


SLICES = (("u_slice0", "R0", "above"), ("u_slice1", "R0", "above"),
          ("u_slice2", "MX", "below"), ("u_slice3", "MX", "below"))
MEMORIES = (("cubuf_h", "fakeram7_64x256", "MY"), ("cubuf_v", "fakeram7_64x256", "R0"),
            ("declog", "fakeram_256x64", "R0"))

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "lfnst_pkg.sv")
CHAIN_LIMIT = 700
CHAIN_SPREAD = 4          # flops between the longest and shortest chain of one clock
HOP_LIMIT = 10.0          # um, mean distance between neighbours on a chain
SYNC_FIRST = re.compile(r"\.meta(\$|$)")
PASSING = re.compile(r"(BUF|INV|CKINV|HB)")

failures = []


def um(value):
    return value / 1000.0


def report(ok, text):
    print("%s %s" % ("ok  " if ok else "FAIL", text))
    if not ok:
        failures.append(text)


def layer_number(layer):
    name = layer.getName()
    return int(name[1:]) if name[:1] == "M" and name[1:].isdigit() else 0


def overlaps(box, left, bottom, right, top):
    return box.xMax() > left and box.xMin() < right and box.yMax() > bottom and box.yMin() < top


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def follow(net, seen):
    """Scan inputs, slice pins and scan outputs reached from a net through buffers and inverters."""
    inputs, ends, nets = [], [], [net]
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ends.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    ends.append("%s/%s" % (inst.getName(), pin))
            elif master.startswith("SDFH") and pin == "SI":
                inputs.append(inst)
            elif PASSING.match(master) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return inputs, ends


def trace_chain(block, index):
    bterm = block.findBTerm("scan_in[%d]" % index)
    if bterm is None or bterm.getNet() is None:
        return [], None, "scan_in[%d] is not connected" % index
    seen = set()
    flops, net = [], bterm.getNet()
    while True:
        inputs, ends = follow(net, seen)
        if len(inputs) + len(ends) != 1:
            return flops, None, "after %d flops the chain reaches %d scan inputs and %s" % (
                len(flops), len(inputs), " ".join(ends) or "no end")
        if ends:
            return flops, ends[0], None
        flops.append(inputs[0])
        net = inputs[0].findITerm("QN").getNet()
        if net is None:
            return flops, None, "%s drives nothing" % inputs[0].getName()


def source_of(net):
    """Slice pin or port that drives a net through buffers and inverters."""
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getBTerms()[0].getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
        if not PASSING.match(inst.getMaster().getName()):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def clock_port(net):
    """Clock port behind a clock pin, through clock gates, buffers and inverters."""
    while net is not None and not net.getBTerms():
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASSING.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None if net is None else net.getBTerms()[0].getName()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_scan(block):
    sizes = package_sizes()
    slice_chains = sizes["SLICE_CHAINS"]
    first_own = sizes["SLICES"] * slice_chains
    clocks = ["clk_core"] * sizes["TOP_CORE_CHAINS"] + ["clk_fabric"] * sizes["TOP_FABRIC_CHAINS"]
    ports = sum(1 for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    report(ports == first_own + len(clocks), "%d scan_in ports (%d slice chains, %d core, %d fabric)"
           % (ports, first_own, sizes["TOP_CORE_CHAINS"], sizes["TOP_FABRIC_CHAINS"]))

    # Slice chains go straight from the ports to the slice pins and back.
    wrong = []
    for index in range(first_own):
        slice_name, bit = "u_slice%d" % (index // slice_chains), index % slice_chains
        bterm = block.findBTerm("scan_in[%d]" % index)
        _, ends = follow(bterm.getNet(), set()) if bterm is not None and bterm.getNet() is not None else ([], [])
        out = block.findBTerm("scan_out[%d]" % index)
        source = source_of(out.getNet()) if out is not None else None
        if ends != ["%s/scan_in[%d]" % (slice_name, bit)] or source != "%s/scan_out[%d]" % (slice_name, bit):
            wrong.append(str(index))
    report(not wrong, "%d slice chains pass to their slice pins%s"
           % (first_own - len(wrong), ", not " + " ".join(wrong) if wrong else ""))

    # The top's own chains
    stitched = set()
    lengths = {}
    for offset, clock in enumerate(clocks):
        index = first_own + offset
        flops, end, problem = trace_chain(block, index)
        stitched.update(flops)
        found = sorted(set(str(clock_port(flop.findITerm("CLK").getNet())) for flop in flops))
        if problem is None and end != "scan_out[%d]" % index:
            problem = "ends on %s" % end
        if problem is None and not flops:
            problem = "holds no flops"
        if problem is None and len(flops) > CHAIN_LIMIT:
            problem = "over %d flops" % CHAIN_LIMIT
        if problem is None and found != [clock]:
            problem = "clocked by %s, not %s" % (" ".join(found), clock)
        if problem is None and SYNC_FIRST.search(flops[-1].getName()):
            problem = "ends on the synchronizer stage %s" % flops[-1].getName()
        hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(map(centre, flops), map(centre, flops[1:]))]
        hop = um(sum(hops) / len(hops)) if hops else 0.0
        if problem is None and hop > HOP_LIMIT:
            problem = "neighbours %.1f um apart on average, over %.0f" % (hop, HOP_LIMIT)
        lengths.setdefault(clock, []).append(len(flops))
        report(problem is None, "chain %d: %s, %d flops, %.1f um between neighbours%s"
               % (index, clock, len(flops), hop, "" if problem is None else ", " + problem))
    for clock, counts in lengths.items():
        report(max(counts) - min(counts) <= CHAIN_SPREAD, "%s chains of %d to %d flops (spread at most %d)"
               % (clock, min(counts), max(counts), CHAIN_SPREAD))

    # A flop without a scan twin in the library stays off the chains and is only named.
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    swappable = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    other = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|ASYNC_DFF)", inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("DFFHQN")]
    report(len(stitched) == len(scan_flops) and not swappable,
           "%d of %d scan flops on the top's chains, %d DFFHQN not swapped %s"
           % (len(stitched), len(scan_flops), len(swappable), " ".join(swappable[:5])))
    for name in other:
        print("note %s has no scan twin and is off the chains" % name)


def main(path):
    if not os.path.isfile(path):
        print("FAIL no database at %s" % path)
        print("FLOORPLAN FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # OUTLINE
    aspect = width / height
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           "die %.3f x %.3f um, aspect %.3f (target %.1f)" % (width, height, aspect, ASPECT))

    # UTILIZATION
    row_area = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
    cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                    for inst in block.getInsts() if not inst.getMaster().isBlock())
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
    report(row_area > 0, "rows %.0f um2, standard cells %.0f um2 (%.1f%% of rows), macros %.0f um2, "
           "die utilization %.1f%%" % (row_area, cell_area, 100 * cell_area / max(row_area, 1),
                                        macro_area, 100 * (cell_area + macro_area) / (width * height)))
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report(not unplaced, "%d unplaced instances %s" % (len(unplaced), " ".join(unplaced[:5])))

    # SLICES
    # S0 and S1 sit above the band with pins south, S2 and S3 below it mirrored
    # with pins north, side by side with channels of at most CHANNEL_MAX.
    found = {}
    for name, orient, side in SLICES:
        insts = [inst for inst in macros if inst.getName() == name]
        report(len(insts) == 1 and insts[0].getMaster().getName() == "lfnst_slice",
               "%s is one lfnst_slice" % name)
        if len(insts) != 1:
            continue
        found[name] = insts[0]
        report(insts[0].getOrient() == orient,
               "%s orientation %s (expected %s)" % (name, insts[0].getOrient(), orient))
    if len(found) == 4:
        boxes = {name: inst.getBBox() for name, inst in found.items()}
        band_bottom = max(boxes["u_slice2"].yMax(), boxes["u_slice3"].yMax())
        band_top = min(boxes["u_slice0"].yMin(), boxes["u_slice1"].yMin())
        report(band_top > band_bottom, "band %.3f to %.3f um between the slice rows"
               % (um(band_bottom), um(band_top)))
        for left, right in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
            gap = um(boxes[right].xMin() - boxes[left].xMax())
            report(0 <= gap <= CHANNEL_MAX, "channel %s to %s %.3f um (at most %.0f)"
                   % (left, right, gap, CHANNEL_MAX))
            report(boxes[left].yMin() == boxes[right].yMin(), "%s and %s on one row" % (left, right))

    # MEMORIES
    for pattern, master, orient in MEMORIES:
        insts = [inst for inst in macros if pattern in inst.getName()]
        report(len(insts) == 1 and insts[0].getMaster().getName() == master,
               "one %s matching %s" % (master, pattern))
        if len(insts) == 1:
            report(insts[0].getOrient() == orient, "%s orientation %s (expected %s)"
                   % (insts[0].getName(), insts[0].getOrient(), orient))
    cubufs = [inst for inst in macros if "cubuf" in inst.getName()]
    if len(found) == 4 and len(cubufs) == 2:
        inside = all(box.yMin() >= band_bottom and box.yMax() <= band_top
                     for box in (inst.getBBox() for inst in cubufs))
        report(inside, "CU buffers inside the band")

    # KEEP-OUT
    left, bottom = die.xMax() - int(KEEPOUT * 1000), die.yMax() - int(KEEPOUT * 1000)
    right, top = die.xMax(), die.yMax()
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), left, bottom, right, top)]
    report(not intruders, "%d instances in the keep-out %s" % (len(intruders), " ".join(intruders[:5])))
    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getBBox().xMin() <= left and blockage.getBBox().yMin() <= bottom
            and blockage.getBBox().xMax() >= right and blockage.getBBox().yMax() >= top]
    report(bool(hard), "hard placement blockage over the keep-out")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= left and box.yMin() <= bottom and box.xMax() >= right and box.yMax() >= top:
            covered.add(box.getTechLayer().getName())
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in covered]
    report(not missing, "routing blockage over the keep-out on every layer%s"
           % ("" if not missing else ", missing " + " ".join(missing)))
    supply_in = 0
    for net in block.getNets():
        for swire in net.getSWires():
            supply_in += sum(1 for box in swire.getWires() if overlaps(box, left, bottom, right, top))
    report(supply_in == 0, "%d supply shapes in the keep-out" % supply_in)

    # PINS
    wrong_edge, wrong_layer, unassigned = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        edge = pin_edge(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if edge is None or not boxes:
            unassigned.append(name)
            continue
        for box in boxes:
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if not on_edge[edge]:
                wrong_edge.append(name)
            if not 1 <= layer_number(box.getTechLayer()) <= TOP_SIGNAL_LAYER:
                wrong_layer.append(name)
            if edge == "east" and um(box.yMax()) > height - KEEPOUT:
                wrong_edge.append(name)
    report(not unassigned, "%d pins without a placed shape or a known edge %s"
           % (len(unassigned), " ".join(unassigned[:5])))
    report(not wrong_edge, "%d pins off their edge %s" % (len(wrong_edge), " ".join(wrong_edge[:5])))
    report(not wrong_layer, "%d pins above M%d %s" % (len(wrong_layer), TOP_SIGNAL_LAYER, " ".join(wrong_layer[:5])))

    # SCAN CHAINS
    check_scan(block)

    # LAYERS
    # Signal wires are walked point by point. The keep-out is a corner of the
    # die, so a Manhattan segment can enter it only by ending inside it.
    high_signal, signal_in = set(), set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer) > TOP_SIGNAL_LAYER:
                high_signal.add(net.getName())
            if kind == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                if left < x < right and bottom < y < top:
                    signal_in.add(net.getName())
    report(not signal_in, "%d signal nets routed into the keep-out %s"
           % (len(signal_in), " ".join(sorted(signal_in)[:5])))
    report(not high_signal, "%d signal nets routed above M%d %s"
           % (len(high_signal), TOP_SIGNAL_LAYER, " ".join(sorted(high_signal)[:5])))
    high_supply = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and layer_number(box.getTechLayer()) > TOP_SUPPLY_LAYER:
                    high_supply.append(net.getName())
    report(not high_supply, "%d supply nets above M%d %s"
           % (len(set(high_supply)), TOP_SUPPLY_LAYER, " ".join(sorted(set(high_supply)))))

    print("FLOORPLAN %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
