#!/usr/bin/env python3
"""Testbench runs of the rejoin sweep, beyond sign-off's twelve."""

import argparse
import pathlib
import shutil
import sys

import checklib
from checklib import ROOT, SCRATCH, show

sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl", help="a folder holding the RTL files of design.json, to run the sweep on other RTL")
parser.add_argument("--folder", help="scratch folder, emptied first (default: build/checks/sweep)")
arguments = parser.parse_args()

check = checklib.Check("sweep")
for tool in ("verilator", "make", "prlimit"):
    check.need_tool(tool)
folder = checklib.project_path(arguments.folder) if arguments.folder else SCRATCH / "sweep"
marker = folder / ".sweep_check"

# Empty a given folder only if this check made it
if folder.exists():
    if arguments.folder and any(folder.iterdir()) and not marker.is_file():
        check.stop(f"{show(folder)} holds other files, so it is not used as the scratch folder")
    shutil.rmtree(folder)
folder.mkdir(parents=True)
marker.touch()

# Case files of the sweep
names = list(gen_cases.SWEEP)
if not names:
    check.stop("tests/gen_cases.py names no sweep run")
for name in names:
    check.need_file(gen_cases.CASES / f"{name}.hex", "case file")
if arguments.rtl:
    check.note(f"RTL from {show(pathlib.Path(arguments.rtl))}")

bench = checklib.Bench(check, arguments.rtl)
binary = bench.build(folder, jobs=4)

# Run each case and keep its verdict
passed = 0
for name in names:
    log = folder / "runs" / f"{name}.log"
    output = check.run(bench.command(binary, f"+test={name}"), log, timeout=600, any_status=True)
    verdicts = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    if verdicts == ["BENCH PASS"]:
        passed += 1
        check.say(f"{name}: pass")
    else:
        check.fail(f"{name}: {verdicts[-1] if verdicts else 'no verdict'}; see {show(log)}")
check.note(f"{passed} of {len(names)} runs passed")
check.finish()
