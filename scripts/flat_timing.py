#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

CORNERS = ("SS", "TT", "FF")
SETUP_CORNERS = ("SS", "TT")
BOUNDARY_PATHS = 10
# In functional mode the two clocks (1122 and 2500 ps) have no common period.
# Their crossings are bounded by set_max_delay alone, so the warning is expected.
EXPECTED = {"func": ("Warning 1010: No common period was found between clocks clk_core and clk_fabric.",)}
BANNER = re.compile(r"OpenSTA \S+ |License GPLv3|This is free software|under certain conditions|This program comes with|$")
NUMBER = r"(-?\d+\.\d)"
SUMMARY = re.compile(r"flat: (max|min) wns %s tns %s failing (\d+)$" % (NUMBER, NUMBER))
PATH = re.compile(r"flat: (worst|boundary) (max|min) %s (\S+) (\S+)$" % NUMBER)
REFERENCE = re.compile(r"flat: (clk_core|clk_fabric) reference (\S+), mean %s ps over (\d+) top registers$" % NUMBER)
UNANNOTATED = re.compile(r"flat: unannotated (\d+) drivers, (\d+) with loads(.*)$")
OTHER = re.compile(r"flat: (linked \d+ slices, \d+ tap cells without timing|\d+ boundary pins|done \w+ \w+)$")
SLACK = re.compile(r"^\s*%s\s+slack \((MET|VIOLATED)\)" % NUMBER)


class Failed(Exception):
    pass


def slice_of(pin):
    match = re.match(r"(u_slice\d+)/", pin)
    return match.group(1) if match else "top"


def run_session(corner, mode, inputs, out, timeout):
    """Runs one corner and mode in sta and returns its parsed figures."""
    name = "%s_%s" % (corner, mode)
    log = os.path.join(out, name + ".log")
    environment = {key: value for key, value in os.environ.items() if key != "KIT_UPDATE"}
    environment.update(LIB_CORNER=corner, SDC_MODE=mode, FLAT_OUT=out, **inputs)
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-exit", "-no_init", "scripts/flat_timing.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failed("%s timed out after %.0f s" % (name, timeout))
    seconds = time.time() - started
    lines = open(log).read().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise Failed("%s: sta exited %d, %s" % (name, result.returncode, errors[0] if errors else "no error line"))

    # LOG
    figures = {"seconds": seconds, "paths": {}}
    for line in lines:
        if BANNER.match(line) or OTHER.match(line) or line in EXPECTED.get(mode, ()):
            continue
        summary = SUMMARY.match(line)
        path = PATH.match(line)
        unannotated = UNANNOTATED.match(line)
        reference = REFERENCE.match(line)
        if reference:
            clock, pin, mean, count = reference.groups()
            figures.setdefault("reference", {})[clock] = (pin, float(mean), int(count))
        elif summary:
            side, wns, tns, failing = summary.groups()
            figures[side] = (float(wns), float(tns), int(failing))
        elif path:
            kind, side, slack, start, end = path.groups()
            figures["paths"].setdefault((kind, side), []).append((float(slack), start, end))
        elif unannotated:
            figures["unannotated"] = (int(unannotated.group(1)), int(unannotated.group(2)), unannotated.group(3).strip())
        else:
            raise Failed("%s: unexpected line in %s: %s" % (name, log, line))
    if "flat: done %s %s" % (corner, mode) not in lines:
        raise Failed("%s: no closing line in %s" % (name, log))
    if sorted(figures.get("reference", {})) != ["clk_core", "clk_fabric"]:
        raise Failed("%s: no reference register line for each clock in %s" % (name, log))
    if "unannotated" not in figures:
        raise Failed("%s: no annotation line in %s" % (name, log))
    if figures["unannotated"][1]:
        raise Failed("%s: %d unannotated drivers with loads, such as %s" % ((name,) + figures["unannotated"][1:]))
    sides = ("max", "min") if corner in SETUP_CORNERS else ("min",)
    for side in sides:
        if side not in figures:
            raise Failed("%s: no %s summary in %s" % (name, side, log))
        worst = figures["paths"].get(("worst", side), [])
        boundary = figures["paths"].get(("boundary", side), [])
        if len(worst) != 1 or len(boundary) != BOUNDARY_PATHS:
            raise Failed("%s: %d worst and %d boundary %s paths in %s" % (name, len(worst), len(boundary), side, log))

    # REPORT
    # Every section must hold full paths, and its first slack must be the one in the log.
    report = os.path.join(out, name + ".rpt")
    if not os.path.isfile(report):
        raise Failed("%s: no report %s" % (name, report))
    sections = {}
    current = None
    for line in open(report):
        match = re.match(r"SECTION (worst|boundary) (max|min)$", line.strip())
        if match:
            current = match.groups()
            sections[current] = []
        elif current and SLACK.match(line):
            sections[current].append(float(SLACK.match(line).group(1)))
    for side in sides:
        for kind in ("worst", "boundary"):
            slacks = sections.get((kind, side))
            if not slacks or kind == "boundary" and len(slacks) < BOUNDARY_PATHS:
                raise Failed("%s: %d %s %s paths in %s" % (name, len(slacks or []), kind, side, report))
            if abs(slacks[0] - figures["paths"][(kind, side)][0][0]) > 0.15:
                raise Failed("%s: %s %s slack %.1f in %s, %.1f in the log" % (
                    name, kind, side, slacks[0], report, figures["paths"][(kind, side)][0][0]))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of lfnst_top with every slice from its own netlist and SPEF.")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--kit-update", help="folder of the kit update, whose Liberty (without the banned cells) "
                        "replaces the kit's, for the ECO netlists")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--fault", choices=("missing", "truncated"),
                        help="run on a bad slice SPEF: a missing file or the real one cut before a net halfway")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed for each corner and mode")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    inputs = {"SLICE_NETLIST": args.slice_netlist, "SLICE_SPEF": args.slice_spef,
              "TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef}
    inputs = {key: os.path.abspath(value) for key, value in inputs.items()}
    extra = {}
    if args.kit_update is not None:
        extra["KIT_UPDATE"] = os.path.abspath(args.kit_update)
    out = os.path.abspath(args.out)
    os.chdir(root)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    reasons = []
    try:
        # FAULTS
        if args.fault == "missing":
            inputs["SLICE_SPEF"] = os.path.join(out, "missing.spef")
        elif args.fault == "truncated":
            with open(inputs["SLICE_SPEF"], "rb") as source:
                text = source.read(os.path.getsize(inputs["SLICE_SPEF"]) // 2)
            inputs["SLICE_SPEF"] = os.path.join(out, "truncated.spef")
            with open(inputs["SLICE_SPEF"], "wb") as copy:
                copy.write(text[:text.rfind(b"\n*D_NET") + 1])

        if shutil.which("sta") is None:
            raise Failed("sta is not on PATH")
        for key, path in inputs.items():
            if not os.path.isfile(path):
                raise Failed("%s %s not found" % (key.lower().replace("_", " "), path))
        for key, path in extra.items():
            if not os.path.isdir(path):
                raise Failed("%s %s not found" % (key.lower().replace("_", " "), path))
        inputs.update(extra)
        with open("signoff/lfnst_top.toml", "rb") as handle:
            modes = [mode["vars"]["SDC_MODE"] for mode in tomllib.load(handle).get("mode", [])]
        if not modes:
            raise Failed("signoff/lfnst_top.toml lists no mode")

        # CORNERS AND MODES
        # One sta session each, because several corners in one session mix
        # their clock latencies into the port budgets.
        for corner in CORNERS:
            for mode in modes:
                figures = run_session(corner, mode, inputs, out, args.timeout)
                text = "%s %s:" % (corner, mode)
                if "max" in figures:
                    wns, tns, failing = figures["max"]
                    text += " setup wns %.1f ps, tns %.1f ps, %d failing," % (wns, tns, failing)
                    if wns < 0:
                        reasons.append("%s %s setup %.1f ps" % (corner, mode, wns))
                wns, tns, failing = figures["min"]
                text += " hold wns %.1f ps, %d failing," % (wns, failing)
                if wns < 0:
                    reasons.append("%s %s hold %.1f ps" % (corner, mode, wns))
                for side in ("max", "min"):
                    if ("boundary", side) in figures["paths"]:
                        slack, start, end = figures["paths"][("boundary", side)][0]
                        text += " boundary %s %.1f ps (%s to %s)," % (
                            "setup" if side == "max" else "hold", slack, slice_of(start), slice_of(end))
                for clock, (pin, mean, count) in sorted(figures["reference"].items()):
                    text += " %s from %s (mean %.1f ps, %d registers)," % (clock, pin, mean, count)
                print("%s %.0f s" % (text, figures["seconds"]), flush=True)
    except Failed as failure:
        reasons.insert(0, str(failure))
    except (OSError, KeyError, tomllib.TOMLDecodeError) as failure:
        reasons.insert(0, "%s: %s" % (type(failure).__name__, failure))

    if reasons:
        print("FLAT TIMING FAIL: %s" % "; ".join(reasons))
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
