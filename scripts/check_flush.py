#!/usr/bin/env python3
"""Lane flush length in every run of the testbench."""

import argparse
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

probe = check.need_file(ROOT / "scripts/flush_probe.sv", "flush probe")
folder = SCRATCH / "flush"
if folder.exists():
    shutil.rmtree(folder)
folder.mkdir(parents=True)

# Build the testbench with the probes bound in, as sign-off builds it
bench = checklib.Bench(check)
runs = bench.runs
if not runs:
    check.stop("design.json lists no testbench run")
binary = bench.build(folder, [probe], jobs=JOBS)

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
    output = check.run(bench.command(binary, plusargs), log, timeout=600)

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
