#!/usr/bin/env python3
"""Lane flush length in every run of the testbench."""

import argparse
import json
import re
import shutil

import checklib
from checklib import ROOT, SCRATCH, show

# Flush limits in lane clock edges after the later reset ends
FIRST_EDGE = 4
LAST_EDGE = 16
JOBS = 2
KINDS = {"lane": "the lane reset", "core": "the core reset", "both": "both resets"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--limit", type=int, default=LAST_EDGE,
                    help=f"latest lane edge at which a flush may end (default {LAST_EDGE})")
arguments = parser.parse_args()

check = checklib.Check("flush")
for tool in ("verilator", "make", "prlimit"):
    check.need_tool(tool)
if arguments.limit < FIRST_EDGE:
    check.note(f"upper limit tightened to {arguments.limit} lane edges")
elif arguments.limit != LAST_EDGE:
    check.note(f"upper limit set to {arguments.limit} lane edges")

# Read the design and its testbench
design_file = check.need_file(ROOT / "design.json", "design file")
try:
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    rtl = [check.need_file(ROOT / name, "RTL file") for name in design["files"]]
    bench_files = [check.need_file(ROOT / name, "testbench file") for name in bench["files"]]
    runs = list(bench["plusargs"])
    period = design["clocks"][0]["period_ns"]
except (ValueError, KeyError, IndexError, TypeError) as error:
    check.stop(f"{show(design_file)} does not give the design and its testbench: {error}")
probe = check.need_file(ROOT / "scripts/flush_probe.sv", "flush probe")
sram = check.need_file(checklib.SRAM_MODEL, "SRAM model")
if not runs:
    check.stop(f"{show(design_file)} lists no testbench run")

folder = SCRATCH / "flush"
if folder.exists():
    shutil.rmtree(folder)
folder.mkdir(parents=True)

# Build the testbench with the probes bound in, as sign-off builds it
check.step(f"build {bench['top']} in Verilator with {show(probe)}")
version = check.run(["verilator", "--version"], folder / "version.log", timeout=60).strip()
check.say(version)
defines = [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
includes = [f"-I{ROOT / name}" for name in (design.get("inc") or []) + (bench.get("inc") or [])]
packages = [path for path in bench_files if path.name.endswith("_pkg.sv")]
others = [path for path in bench_files if path not in packages]
command = ["verilator", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
           "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", *defines,
           "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
           "--Mdir", str(folder / "obj"), "--x-initial", "unique", "--x-assign", "unique",
           "--output-groups", str(JOBS), "--output-split-cfuncs", "1000", "--verilate-jobs", str(JOBS),
           f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}", *includes,
           *map(str, packages), str(probe), str(sram), *map(str, rtl), *map(str, others)]
output = check.run(command, folder / "build.log", timeout=900, show_lines=r"%Error")
if "%Error" in output:
    check.stop(f"the testbench does not build; see {show(folder / 'build.log')}")
check.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", "-j", str(JOBS),
           "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], folder / "compile.log", timeout=1800)
binary = check.need_file(folder / "obj/bench", "testbench binary")

# Flush lines of the probes
flush_line = re.compile(r"FLUSH lane (\d) start ([-\d.]+) release ([-\d.]+) after (lane|core|both|none) "
                        r"edges (\d+) clock (running|stopped) (end|open) ([-\d.]+)")
probe_line = re.compile(r"FLUSH probe lane (-?\d+) in (\S+)")


def describe(flush):
    ending = "ended" if flush["state"] == "end" else "still open at the end of the run"
    return (f"lane {flush['lane']}: flush from {flush['start']:.3f} to {flush['at']:.3f} ns {ending} "
            f"{flush['edges']} lane edges after {KINDS[flush['kind']]} ended at {flush['release']:.3f} ns")


def judge(flush):
    """The fault of one flush, or None."""
    if flush["clock"] == "stopped":
        return None
    # The lane reset is sampled at its assertion, so its flush can start at
    # the edge of the time step in which a reset of the minimum length ends
    if flush["kind"] == "none" or flush["release"] < flush["start"]:
        return f"lane {flush['lane']}: flush from {flush['start']:.3f} to {flush['at']:.3f} ns with no reset ending in it"
    if flush["edges"] > arguments.limit:
        return f"{describe(flush)}, over the limit of {arguments.limit}"
    if flush["state"] == "end" and flush["edges"] < FIRST_EDGE:
        return f"{describe(flush)}, before edge {FIRST_EDGE}"
    return None


# Run each case and read its flushes
table = []
for plusargs in runs:
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    check.step(f"run {name}")
    log = folder / "runs" / f"{name}.log"
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(binary),
               "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    output = check.run(command, log, timeout=600)

    flushes = []
    lanes = []
    for line in output.splitlines():
        if not line.startswith("FLUSH"):
            continue
        found = flush_line.fullmatch(line.strip())
        if found:
            flushes.append({"lane": int(found.group(1)), "start": float(found.group(2)),
                            "release": float(found.group(3)), "kind": found.group(4),
                            "edges": int(found.group(5)), "clock": found.group(6),
                            "state": found.group(7), "at": float(found.group(8))})
            continue
        found = probe_line.fullmatch(line.strip())
        if found:
            lanes.append(int(found.group(1)))
            continue
        check.stop(f"{name}: unread probe line in {show(log)}: {line.strip()}")
    if "BENCH PASS" not in output:
        check.fail(f"{name}: the testbench did not pass; see {show(log)}")
    if sorted(lanes) != [0, 1, 2, 3]:
        check.fail(f"{name}: the probes report lanes {sorted(lanes)}, not one for each of lanes 0 to 3")
    if not flushes:
        check.fail(f"{name}: no flush was seen")
        continue

    for flush in flushes:
        fault = judge(flush)
        if fault:
            check.fail(f"{name}: {fault}")

    # Shortest and longest by the reset that ended last
    exempt = sum(flush["clock"] == "stopped" for flush in flushes)
    for kind in KINDS:
        edges = [flush["edges"] for flush in flushes
                 if flush["kind"] == kind and flush["clock"] == "running" and flush["state"] == "end"]
        if edges:
            table.append((name, kind, len(edges), min(edges), max(edges)))
            check.say(f"{name}: {len(edges)} flushes after {KINDS[kind]}, {min(edges)} to {max(edges)} lane edges")
    open_flushes = sum(flush["state"] == "open" for flush in flushes)
    if exempt or open_flushes:
        check.say(f"{name}: {exempt} exempt with the lane clock stopped, {open_flushes} open at the end")

# Summary table
check.step(f"flush length in lane edges, limits {FIRST_EDGE} and {arguments.limit}")
width = max(len(row[0]) for row in table) if table else 4
print(f"  {'run':<{width}}  {'reset':<5}  {'flushes':>7}  {'shortest':>8}  {'longest':>7}", flush=True)
for name, kind, count, shortest, longest in table:
    print(f"  {name:<{width}}  {kind:<5}  {count:>7}  {shortest:>8}  {longest:>7}", flush=True)
if table:
    check.note(f"longest flush {max(row[4] for row in table)} lane edges, "
               f"shortest {min(row[3] for row in table)}")

check.finish()
