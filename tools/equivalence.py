#!/usr/bin/env python3
# Netlist against RTL equivalence

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time


def say(text):
    print(f"equivalence: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser(description="Prove the latest netlist of a level equal to its RTL with eqcheck.")
parser.add_argument("--top", required=True, help="top module of the level")
parser.add_argument("--work", required=True, help="folder of the check, created if missing")
parser.add_argument("--netlist", nargs="+", required=True,
                    help="netlists of the stages, latest first; the first that exists is checked")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, in order")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
parser.add_argument("--blackbox", nargs="*", default=[], help="modules compared at their pins")
parser.add_argument("--box-lib", nargs="*", default=[],
                    help="Liberty models of the black boxes, which then stand for them in the check")
parser.add_argument("--clock", nargs="+", required=True, help="every clock input")
parser.add_argument("--hints", help="folder of synthesis stages that guides the search")
parser.add_argument("--scan-cell", default="SDFH", help="name prefix of the scan flip-flops")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=300, help="seconds for eqcheck")
args = parser.parse_args()
started = time.time()

# take the libraries by absolute path, because eqcheck runs in the check's folder
args.lib = [os.path.abspath(lib) for lib in args.lib]
args.box_lib = [os.path.abspath(lib) for lib in args.box_lib]

# check the libraries
for lib in args.lib + args.box_lib:
    if not os.path.isfile(lib):
        fail(f"no library {lib}")

# pick the netlist of the latest stage
netlist = None
for path in args.netlist:
    if os.path.isfile(path):
        netlist = path
        break
    say(f"no netlist at {path}")
if netlist is None:
    fail(f"no netlist of {args.top} exists")

# refuse a layout netlist left from an older run of its stage
# A stage writes its database and netlist together, so a netlist well behind the database was not
# written by the last run.
database = os.path.splitext(netlist)[0] + ".odb"
if os.path.isfile(database) and os.path.getmtime(database) - os.path.getmtime(netlist) > 60:
    fail(f"{netlist} is older than {database}, so the stage no longer writes it")
with open(netlist, "rb") as handle:
    data = handle.read()
text = data.decode()
say(f"netlist {netlist} (sha256 {hashlib.sha256(data).hexdigest()[:12]})")
if not re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.M):
    fail(f"{netlist} holds no module {args.top}")

# set up the real folder, with the inputs one below
# eqcheck refuses paths through symbolic links, so the folder is taken by its real path.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

# take the scan outputs off a copy of a netlist with scan flip-flops
scan_cells = len(re.findall(rf"^\s*{re.escape(args.scan_cell)}\w*\s", text, re.M))
if scan_cells:
    say(f"{scan_cells} scan flip-flops, so {args.scan_enable} is held at 0 and {args.scan_out} is not compared")
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.scan_out not in ports:
        fail(f"{args.top} has no port {args.scan_out} in {netlist}")
    ports.remove(args.scan_out)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(args.scan_out)}\s*;",
                          rf"\1wire\2 {args.scan_out};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {args.scan_out} in {netlist}")
else:
    say("no scan flip-flops, so every port is compared")
with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(text)

# write the reference from the RTL
say(f"reference of {args.top} from {len(args.rtl)} RTL files"
    + (f", black boxes {' '.join(args.blackbox)}" if args.blackbox else ""))
command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
           "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(args.threads)]
for lib in args.lib:
    command += ["--lib", lib]
for box in args.blackbox:
    command += ["--blackbox", box]
if scan_cells:
    command += ["--remove-port", args.scan_out]
reference = subprocess.run(command + args.rtl, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(inputs, "ref.log"), "w") as handle:
    handle.write(reference.stdout)
if reference.returncode != 0:
    print(reference.stdout[-3000:])
    fail(f"gatesyn ref ended with {reference.returncode}")

# note what the reference leaves open
kinds = {}
with open(os.path.join(inputs, "findings.txt")) as handle:
    for line in handle:
        kind = line.split(" ", 1)[0]
        if kind not in ("wire", "memory", "module", "file", "box", ""):
            kinds[kind] = kinds.get(kind, 0) + 1
if "stop" in kinds:
    fail("gatesyn ref wrote no reference, see in/findings.txt")
if kinds:
    say("reference findings: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

# write the job
# A Liberty model of the black boxes stands in for the port list from gatesyn ref, because eqcheck
# reads the synthesis stages, which instantiate the boxes, only where a model defines them.
boxes = [] if args.box_lib else ["in/ref.v.boxes"]
job = [
    "input_paths:",
    f"  - {quoted(['in/ref.v'] + boxes)}",
    f"  - {quoted(['in/net.v'] + boxes)}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib + args.box_lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]

# turn the control rule off, which asynchronous clocks break, so crossings go unchecked
if len(args.clock) > 1:
    job.append("control_rule: off")

# hold the scan enable low and guide the search with the synthesis stages
if scan_cells:
    job.append(f"constants: {{{args.scan_enable}: 0}}")
if args.hints:
    hints = os.path.realpath(args.hints)
    if not os.path.isdir(hints):
        fail(f"no stages in {args.hints}")
    job.append(f"hints: {quoted([os.path.relpath(hints, work)])}")

# bound the run and name its outputs
job += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")

# run eqcheck, stopping it well past its own budget
say(f"eqcheck in {work}, {args.threads} threads, budget {args.budget} s")
process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
timed_out = threading.Event()


def stop():
    timed_out.set()
    os.killpg(process.pid, signal.SIGKILL)


watchdog = threading.Timer(args.budget + 120, stop)
watchdog.start()
with open(os.path.join(work, "eqcheck.out"), "w") as log:
    for line in process.stdout:
        log.write(line)
        if re.search(r"at work|Verdict|Found difference|diagnosis", line):
            print("  " + re.sub(r"^\[[^\]]*\] \[\w+\] \[eqcheck\] ", "", line.rstrip()), flush=True)
code = process.wait()
watchdog.cancel()
if timed_out.is_set():
    fail(f"eqcheck ran past {args.budget + 120} s and was stopped")

# say what was compared
report_path = os.path.join(work, "report.json")
report = {}
if os.path.isfile(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
counted = report.get("counted", {})
if counted:
    stores = counted.get("stores", [0, 0])
    say(f"compared {counted.get('outputs_compared', 0)} output bits, "
        f"{counted.get('box_pins_compared', 0)} black-box pins and "
        f"{report.get('comparison', {}).get('compare_points_compared', 0)} compare points, "
        f"{stores[0]} RTL against {stores[1]} netlist register bits")
for assumption in report.get("assumes", []):
    say(f"  assumes {assumption}")

# allow dropped instances only where the netlist has cells without pins, such as taps
dropped = counted.get("instances_dropped", [0, 0])[1]
pinless = len(re.findall(r"^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\)\s*;", text, re.M))
if dropped:
    say(f"eqcheck dropped {dropped} netlist instances, and the netlist has {pinless} without pins")
elapsed = time.time() - started
verdict = report.get("verdict", "none")
if dropped > pinless:
    fail(f"eqcheck dropped {dropped - pinless} netlist instances that have pins")
if code != 0 or verdict != "EQUIVALENT":
    fail(f"{netlist} against the RTL of {args.top}: {verdict}, eqcheck exit {code}, {elapsed:.0f} s "
         f"(see {work}/eqcheck.out)")
say(f"PASS, {netlist} equals the RTL of {args.top} ({elapsed:.0f} s)")
