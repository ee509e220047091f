import argparse
import json
import os
import shutil
import subprocess
import sys
import time

PASS_LINE = "RESET-X PASS"
BENCH = "tb/reset_x_tb.sv"
MODELS = "tb/models/"


def fail(text):
    print("reset_x: FAIL %s" % text)
    sys.exit(1)


def show_tail(path, lines=20):
    with open(path) as log:
        for line in log.readlines()[-lines:]:
            print("  " + line.rstrip())


parser = argparse.ArgumentParser(description="Four-state reset simulation of lfnst_top in Icarus.")
parser.add_argument("--rtl", default="rtl", help="RTL folder laid out as rtl/ (default rtl)")
parser.add_argument("--fault", help="patch applied to a scratch copy of the RTL folder")
parser.add_argument("--build", default="build/checks/reset_x", help="scratch folder, relative to the repository root")
parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for compile and for run")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail("%s is not on PATH" % tool)

version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print("reset_x: " + version.stdout.splitlines()[0])

build = args.build
shutil.rmtree(build, ignore_errors=True)
os.makedirs(build)

# RTL FOLDER
rtl = args.rtl.rstrip("/")
if not os.path.isdir(rtl):
    fail("RTL folder %s not found" % rtl)

if args.fault:
    copy = os.path.join(build, "rtl")
    shutil.copytree(rtl, copy)
    with open(args.fault) as patch:
        result = subprocess.run(["patch", "-p1", "-d", build], stdin=patch,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        fail("%s does not apply to %s" % (args.fault, rtl))
    rtl = copy

# SOURCE LIST
# The top package goes first for the bench's port widths, then the bench, so
# that its timescale covers the RTL files.
with open("design.json") as handle:
    design = json.load(handle)

sources = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        fail("design file %s is outside rtl/" % name)
    sources.append(os.path.join(rtl, name[len("rtl/"):]))
sources = sources[:1] + [BENCH] + sources[1:]
sources += [name for name in design["bench"]["files"] if name.startswith(MODELS)]

missing = [name for name in sources if not os.path.isfile(name)]
if missing:
    fail("missing source %s" % ", ".join(missing))

# COMPILE
image = os.path.join(build, "reset_x.vvp")
compile_log = os.path.join(build, "compile.log")
start = time.monotonic()
try:
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image] + sources,
                                stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail("compile timed out after %.1f s" % args.timeout)
compile_seconds = time.monotonic() - start

if result.returncode != 0 or not os.path.isfile(image):
    show_tail(compile_log)
    fail("iverilog exit code %d, log in %s" % (result.returncode, compile_log))
print("reset_x: compiled %d files in %.1f s (%s)" % (len(sources), compile_seconds, rtl))

# RUN
run_log = os.path.join(build, "run.log")
start = time.monotonic()
try:
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
except subprocess.TimeoutExpired:
    show_tail(run_log)
    fail("run timed out after %.1f s" % args.timeout)
run_seconds = time.monotonic() - start

with open(run_log) as log:
    text = log.read()
print(text.rstrip())
print("reset_x: ran in %.1f s, vvp exit code %d" % (run_seconds, result.returncode))

# VERDICT
# Icarus keeps running after an RTL $error, so those lines are caught here.
errors = [line for line in text.splitlines() if line.startswith("ERROR")]
if errors:
    fail("%d assertion errors during the run" % len(errors))
if result.returncode != 0:
    fail("vvp exit code %d" % result.returncode)
if PASS_LINE not in text:
    fail("no '%s' line in %s" % (PASS_LINE, run_log))
print("reset_x: PASS")
