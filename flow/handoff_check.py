#!/usr/bin/env python3
"""Hand-off views read back by their tools."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "handoff_check.tcl"
DESIGN = "rossland_esr"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CLOCKS = {"func": ["core_clk", "ring_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"], "scan_shift": ["core_clk"]}
VIEWS = ("abstract", "netlist", "parasitics", "constraints", "models")
FAULTS = {"lef": "abstract", "netlist": "netlist", "spef": "parasitics", "sdc": "constraints", "liberty": "models"}
TIMEOUT = 1800

# Ports whose model arcs are compared with the flat block, one or more of each interface
PORTS = [("rx_data0[0]", "input"), ("rx_data3[31]", "input"), ("rx_ctrl1[2]", "input"), ("ring_in", "input"),
         ("ring_update", "input"), ("rec_ready", "input"), ("scan_in[7]", "input"), ("rec_valid", "output"),
         ("rec_data[0]", "output"), ("rec_data[63]", "output"), ("ring_out", "output"), ("scan_out[7]", "output")]

# Largest difference in ns between a model arc and the flat block's figure.
# A clock-to-output arc drives the net's lumped capacitance, where the flat
# block drives its RC network, so it reads up to some 0.08 ns later.
TOLERANCE = {"setup": 0.010, "hold": 0.010, "clock_tree_earliest": 0.010, "clock_tree_latest": 0.010,
             "clock_to_output_latest": 0.100}

# The model has one clock-to-output arc, the latest, so its earliest is shown and not held
NOT_HELD = {"clock_to_output_earliest"}


class Unreadable(Exception):
    """A session that could not run to its end."""


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("views", nargs="*", help=f"any of {', '.join(VIEWS)}; default all, or the view of --fault")
parser.add_argument("--folder", default="build/rossland_esr/handoff", help="hand-off folder")
parser.add_argument("--database", default="build/rossland_esr/final.odb", help="database that the views came from")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--fault", choices=sorted(FAULTS), help="check a damaged copy of this view instead")
arguments = parser.parse_args()

folder = ROOT / arguments.folder
database = ROOT / arguments.database
scratch = folder.parent / "handoff_check"
scratch.mkdir(parents=True, exist_ok=True)
views = arguments.views or ([FAULTS[arguments.fault]] if arguments.fault else list(VIEWS))
unknown = [view for view in views if view not in VIEWS]
if unknown:
    parser.error(f"unknown view {', '.join(unknown)}")
settings = {"FLOW_DIR": "flow", "BUILD_DIR": str(database.parent), "FLOW_HOME": "/opt/orfs/flow",
            "PDK_ROOT": "/opt/pdk", "CONSTRAINTS_DIR": "constraints"}
environment = dict(os.environ, TMPDIR="/tmp")
for key, value in settings.items():
    environment.setdefault(key, value)


def say(text):
    print(text, flush=True)


def view_file(name):
    return folder / f"{DESIGN}{name}"


def session(tool, view, log, extra):
    """Run a view's session, keep its log, and return its output lines up to DONE."""
    if shutil.which(tool) is None:
        raise Unreadable(f"{tool} is not installed")
    command = [tool, "-no_init", "-threads", str(arguments.threads), "-exit", str(SCRIPT)]
    env = dict(environment, CHECK_VIEW=view, **{key: str(value) for key, value in extra.items()})
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{tool} timed out after {TIMEOUT} s; see {log}")
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    reasons = "; ".join(failures_of(lines)[:3]) or "no reason given"
    if "DONE" not in lines:
        raise Unreadable(f"{tool} stopped before the end ({reasons}); see {log}")
    if result.returncode != 0:
        raise Unreadable(f"{tool} ended with status {result.returncode} ({reasons}); see {log}")
    say(f"== handoff {view}: {tool} {time.time() - started:.0f} s")
    return lines


def failures_of(lines):
    return [line[5:] for line in lines if line.startswith("FAIL ")]


def field(lines, key):
    """The words after KEY on its one line."""
    found = [line.split()[1:] for line in lines if line.split()[:1] == [key]]
    if len(found) != 1:
        raise Unreadable(f"the session printed {len(found)} {key} lines")
    return found[0]


def need(path, what):
    if not path.is_file():
        raise Unreadable(f"{what} {path} does not exist")
    return path


# Damaged copies

def damaged(source, name, change):
    need(source, "view")
    target = scratch / "fault" / name
    target.parent.mkdir(exist_ok=True)
    original = source.read_text(errors="replace")
    text = change(original)
    if text == original:
        raise Unreadable(f"the damage found nothing to change in {source}")
    target.write_text(text)
    say(f"== handoff: checking a damaged copy, {target}")
    return target


def drop_pin(text):
    return re.sub(r"\n  PIN rec_data\[17\]\n.*?\n  END rec_data\[17\]", "", text, count=1, flags=re.S)


def drop_instance(text):
    return re.sub(r"\n sky130_fd_sc_hd__\w+ [^;]*;", "", text, count=1)


def drop_net(text):
    return re.sub(r"\n\*D_NET .*?\n\*END\n", "\n", text, count=1, flags=re.S)


def rename_pin(text):
    return text.replace("get_pins {u_ring/", "get_pins {u_ring_gone/", 1)


def truncate(text):
    return text[:len(text) // 2]


def lef():
    path = view_file(".lef")
    return damaged(path, path.name, drop_pin) if arguments.fault == "lef" else need(path, "LEF")


def netlist():
    path = view_file(".v")
    return damaged(path, path.name, drop_instance) if arguments.fault == "netlist" else need(path, "netlist")


def spef(corner):
    path = view_file(f"_{corner}.spef")
    if arguments.fault == "spef" and corner == CORNERS[0]:
        return damaged(path, path.name, drop_net)
    return need(path, "SPEF")


def sdc(mode):
    path = view_file(f"_{mode}.sdc")
    if arguments.fault == "sdc" and mode == "func":
        return damaged(path, path.name, rename_pin)
    return need(path, "SDC")


def liberty(corner):
    path = view_file(f"_{corner}.lib")
    if arguments.fault == "liberty" and corner == CORNERS[0]:
        return damaged(path, path.name, truncate)
    return need(path, "Liberty")


# Views

def check_abstract():
    lines = session("openroad", "abstract", scratch / "abstract.log", {"CHECK_DATABASE": need(database, "database"),
                                                                        "CHECK_LEF": lef()})
    counts = {line.split()[1]: line.split()[2] for line in lines if line.startswith("COUNT ")}
    return failures_of(lines), (f"{counts.get('signal_pins', 0)} signal pins match the database, VPWR and VGND "
                                f"have {counts.get('VPWR_straps', 0)} and {counts.get('VGND_straps', 0)} met5 "
                                f"straps, met1 to met4 obstructed and met5 open")


def database_instances():
    lines = session("openroad", "database", scratch / "database.log", {"CHECK_DATABASE": need(database, "database")})
    return int(field(lines, "INSTANCES")[0])


def check_netlist():
    expected = database_instances()
    lines = session("sta", "netlist", scratch / "netlist.log", {"CHECK_NETLIST": netlist()})
    failures = failures_of(lines)
    found = int(field(lines, "INSTANCES")[0])
    if found != expected:
        failures.append(f"the netlist has {found} instances, the database {expected}")
    return failures, f"links with {found} instances, as the database"


def check_parasitics():
    failures = []
    summary = []
    for corner in CORNERS:
        say(f"== handoff parasitics: {corner}")
        lines = session("sta", "parasitics", scratch / f"parasitics_{corner}.log",
                        {"CHECK_NETLIST": netlist(), "CHECK_SPEF": spef(corner), "CHECK_CORNER": corner})
        failures += [f"{corner}: {text}" for text in failures_of(lines)]
        counts = {line.split()[1]: line.split()[2] for line in lines if line.startswith("COUNT ")}
        summary.append(f"{corner} {counts.get('unannotated_drivers', '?')} drivers without parasitics, "
                       f"all ties or unloaded")
    return failures, "; ".join(summary)


def check_constraints():
    failures = []
    for mode, clocks in CLOCKS.items():
        say(f"== handoff constraints: {mode}")
        lines = session("sta", "constraints", scratch / f"constraints_{mode}.log",
                        {"CHECK_NETLIST": netlist(), "CHECK_SDC": sdc(mode)})
        failures += [f"{mode}: {text}" for text in failures_of(lines)]
        found = field(lines, "CLOCKS")
        if sorted(found) != sorted(clocks):
            failures.append(f"{mode} defines the clocks {' '.join(found)}, not {' '.join(clocks)}")
    return failures, "both modes read on the netlist with every name matched"


def wrapper():
    """A top level that holds the model as one instance, with the block's ports."""
    header = need(netlist(), "netlist").read_text(errors="replace")
    declarations = re.findall(r"^ (input|output) (\[\d+:\d+\] )?(\w+);$", header[:header.find("\n wire ")], re.M)
    if not declarations:
        raise Unreadable("no port declarations found in the netlist")
    names = [name for _, _, name in declarations]
    lines = [f"module {DESIGN}_top ({', '.join(names)});"]
    lines += [f" {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f" {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path = scratch / f"{DESIGN}_top.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def values(lines):
    """{(port, check): (clock, ns)} of the VALUE lines."""
    found = {}
    for line in lines:
        if line.startswith("VALUE "):
            words = line.split()
            if len(words) != 5:
                raise Unreadable(f"unreadable line '{line}'")
            found[(words[1], words[2])] = (words[3], None if words[4] == "none" else float(words[4]))
    return found


def tree_arcs(path):
    """{(clock, check): ns} of the model's clock tree arcs, rising edges."""
    text = path.read_text(errors="replace")
    found = {}
    for clock in CLOCKS["func"]:
        block = re.search(rf'pin\("{clock}"\) \{{\n(.*?)\n    \}}\n', text, re.S)
        if not block:
            raise Unreadable(f"the model has no pin {clock}")
        for kind, check in (("min", "clock_tree_earliest"), ("max", "clock_tree_latest")):
            pattern = rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([-\d.]+)"\)'
            arc = re.search(pattern, block.group(1))
            if not arc:
                raise Unreadable(f"the model has no {kind}_clock_tree_path on {clock}")
            found[(clock, check)] = (clock, float(arc.group(1)))
    return found


def check_models():
    failures = []
    rows = []
    top = wrapper()
    ports = " ".join(f"{{{port}}} {direction}" for port, direction in PORTS)
    for corner in CORNERS:
        say(f"== handoff models: {corner}, the flat block")
        model = liberty(corner)
        lines = session("openroad", "flat", scratch / f"flat_{corner}.log",
                        {"CHECK_DATABASE": need(database, "database"), "CHECK_SPEF": spef(corner),
                         "CHECK_CORNER": corner, "CHECK_PORTS": ports})
        failures += [f"{corner} flat: {text}" for text in failures_of(lines)]
        flat = values(lines)
        wanted = [(clock, check) for clock in CLOCKS["func"]
                  for check in ("clock_tree_earliest", "clock_tree_latest")]
        wanted += [(port, check) for port, direction in PORTS
                   for check in (("setup", "hold") if direction == "input"
                                 else ("clock_to_output_latest", "clock_to_output_earliest"))]
        failures += [f"{corner}: the flat block gave no {check} at {name}"
                     for name, check in wanted if (name, check) not in flat]

        say(f"== handoff models: {corner}, the model")
        related = " ".join(f"{{{port}}} {direction} {flat[(port, check)][0]}" for port, direction in PORTS
                           for check in (("setup",) if direction == "input" else ("clock_to_output_latest",))
                           if flat.get((port, check), (None, None))[1] is not None)
        lines = session("sta", "model", scratch / f"model_{corner}.log",
                        {"CHECK_LIBERTY": model, "CHECK_WRAPPER": top, "CHECK_PORTS": related})
        failures += [f"{corner} model: {text}" for text in failures_of(lines)]
        modelled = values(lines)
        modelled.update(tree_arcs(model))

        for key in sorted(flat, key=lambda item: (item[0] not in CLOCKS["func"], item)):
            clock, expected = flat[key]
            if expected is None:
                failures.append(f"{corner}: the flat block has no {key[1]} path at {key[0]}")
                continue
            found = modelled.get(key, (clock, None))[1]
            held = key[1] not in NOT_HELD
            if found is None:
                failures.append(f"{corner}: the model has no {key[1]} arc for {key[0]}")
                rows.append((corner, *key, clock, None, expected, None, held))
                continue
            difference = found - expected
            if held and abs(difference) > TOLERANCE[key[1]]:
                failures.append(f"{corner}: {key[0]} {key[1]} is {found:.3f} ns in the model, "
                                f"{expected:.3f} ns on the flat block")
            rows.append((corner, *key, clock, found, expected, difference, held))

    # Write the comparison beside the views, or beside the damaged copy
    output = (scratch / "fault" if arguments.fault else folder) / f"{DESIGN}_model_check.txt"
    with open(output, "w") as table:
        table.write(f"Timing models against the flat block ({arguments.database}) with the hand-off SPEF and the\n"
                    f"func constraints without driving cells or derates, in ns. Setup and hold are the arc\n"
                    f"margins from the pin, and clock to output is the delay from the clock pin into 20 fF.\n"
                    f"A difference over 0.010 ns fails, or over 0.100 ns for the latest clock to output.\n"
                    f"The model has one clock-to-output arc, from the latest path, so its earliest is not held.\n\n")
        table.write(f"{'corner':<13} {'port':<13} {'check':<25} {'clock':<9} {'model':>8} {'flat':>8} "
                    f"{'difference':>10}  held\n")
        for corner, port, check, clock, found, expected, difference, held in rows:
            shown = [f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in (found, expected)]
            gap = f"{difference:10.3f}" if difference is not None else f"{'-':>10}"
            table.write(f"{corner:<13} {port:<13} {check:<25} {clock:<9} {shown[0]} {shown[1]} {gap}  "
                        f"{'yes' if held else 'no'}\n")
    say(f"Wrote {output}")
    return failures, f"{sum(1 for row in rows if row[7])} arcs within their tolerance of the flat block"


CHECKS = {"abstract": check_abstract, "netlist": check_netlist, "parasitics": check_parasitics,
          "constraints": check_constraints, "models": check_models}

failed = []
for view in views:
    say(f"== handoff {view}")
    started = time.time()
    try:
        failures, summary = CHECKS[view]()
    except Unreadable as error:
        failures, summary = [str(error)], ""
    if failures:
        failed.append(view)
        for text in failures[:10]:
            say(f"FAIL {view}: {text}")
        if len(failures) > 10:
            say(f"FAIL {view}: and {len(failures) - 10} more")
        say(f"FAIL {view}: {len(failures)} failures, {time.time() - started:.0f} s")
    else:
        say(f"PASS {view}: {summary}, {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
