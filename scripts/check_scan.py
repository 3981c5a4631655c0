#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist."""

import argparse
import re
import shutil

import checklib
from checklib import SCRATCH, show

CHAINS = 12
DOMAINS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"] + ["core_clk"] * 7
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__(sdfxtp|sdfrtp|sdfstp)_\d+$")
SCAN_CELL_PINS = {"sdfxtp": [], "sdfrtp": ["RESET_B"], "sdfstp": ["SET_B"]}

WRITE_NETLIST = """
read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_OUTPUT)
puts "== wrote $::env(CHECK_OUTPUT)"
"""

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--chains", default="build/rossland_esr/reports/scan_chains.rpt")
parser.add_argument("--database", default="build/rossland_esr/final.odb")
parser.add_argument("--constraints", default="constraints/scan_shift.sdc",
                    help="the scan shift mode's SDC, whose exceptions are checked against the chains")
parser.add_argument("--netlist", help="a netlist to check in place of the database's")
parser.add_argument("--fixture", choices=["good", "bad"],
                    help="check a small netlist and chain report made here, sound or with two faults")
parser.add_argument("--fault", choices=["low", "high"],
                    help="simulate a copy of the netlist with the SCE pin of one scan flop tied low or high")
parser.add_argument("--folder", help="scratch folder, emptied first (default: build/checks/scan)")
arguments = parser.parse_args()

check = checklib.Check("scan")
check.need_tool("iverilog")
check.need_tool("vvp")
folder = checklib.project_path(arguments.folder) if arguments.folder else SCRATCH / "scan"
marker = folder / ".scan_check"

# Empty a given folder only if this check made it
if folder.exists():
    if arguments.folder and any(folder.iterdir()) and not marker.is_file():
        check.stop(f"{show(folder)} holds other files, so it is not used as the scratch folder")
    shutil.rmtree(folder)
folder.mkdir(parents=True)
marker.touch()


def name_of(text):
    """A name as the netlist, the database and the report all read, without escapes."""
    return text.replace("\\", "").strip()


# Path exceptions of the timer's constraints, and the other commands that
# write_sdc gives back. Disabled arcs and clock groups are no exceptions here,
# because the hold query at every scan data input sees what they do.
EXCEPTION_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}
OTHER_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_propagated_clock",
                  "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_clock_sense",
                  "set_sense", "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition",
                  "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_timing_derate",
                  "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_units",
                  "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_max_area",
                  "set_disable_timing", "set_clock_groups", "set_max_dynamic_power", "set_max_leakage_power",
                  "group_path"}
SIDES = {"-from": "from", "-rise_from": "from", "-fall_from": "from", "-to": "to", "-rise_to": "to",
         "-fall_to": "to", "-through": "through", "-rise_through": "through", "-fall_through": "through"}
FLAGS = {"-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-start", "-end", "-reset_path"}
TOKEN = re.compile(r"\s*(?:(?P<objects>\[get_(?P<kind>cells|pins|ports|clocks|nets)\s+"
                   r"(?P<names>\{[^{}]*\}|[^\s\[\]{}]+)\s*\])|(?P<open>\[list\b)|(?P<close>\])|"
                   r"(?P<option>-[a-z_]+)|(?P<number>[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)|(?P<text>\{[^{}]*\}))")
SCAN_INPUTS = {"SCD", "SCE"}

# A hold check whose required time lies this far from the capture edge has
# been moved by a multicycle path, as a scan_shift period is 50 ns
HOLD_MOVED_NS = 5.0

# Flops of the fixture that carry the design's names, so that the scan shift
# constraints put their exceptions on them: across domains, or at a
# synchronizer's D pin
NAMED = {(0, 1): "g_lane[0].u_lane/u_idle_level_sync/stage1[0]$_DFF_P_",
         (1, 2): "g_lane[1].u_lane/g_entry[3].stored[0]$_DFF_P_",
         (8, 2): "g_lane[1].u_lane/head_word[0]$_DFFE_PP_",
         (4, 1): "u_ring/ring_cfg[0]$_DFFE_PP_",
         (5, 1): "u_ring/copy[0]$_DFFE_PP_",
         (9, 4): "u_ring/snapshot[1]$_DFFE_PP_",
         (4, 3): "u_ring/shadow[1]$_DFFE_PP_"}
FAULTY_NAMED = {(6, 1): "u_ring/snapshot[0]$_DFFE_PP_", (6, 2): "u_ring/shadow[0]$_DFFE_PP_"}


# Write twelve short chains through the kinds of cell that the design uses.
# The faulty fixture ties the clock gate's test enable low, so that chain 0
# stops shifting, overstates chain 7 in its report, and names two linked
# flops of chain 6 as a status snapshot bit and its shadow.
def write_fixture(faulty):
    lengths = [3 + chain % 5 for chain in range(CHAINS)]
    lines = ["// Scan fixture", "", "module rossland_esr (core_clk, core_rst_n, rx_clk0, rx_clk1, rx_clk2, rx_clk3,",
             "  rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3, rx_data0, rx_data1, rx_data2, rx_data3, rx_ctrl0,",
             "  rx_ctrl1, rx_ctrl2, rx_ctrl3, rec_valid, rec_data, rec_ready, ring_clk, ring_rst_n, ring_in,",
             "  ring_shift, ring_capture, ring_update, ring_out, test_mode, scan_en, scan_in, scan_out);",
             "  input core_clk, core_rst_n, rx_clk0, rx_clk1, rx_clk2, rx_clk3;",
             "  input rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3;",
             "  input [31:0] rx_data0, rx_data1, rx_data2, rx_data3;",
             "  input [3:0] rx_ctrl0, rx_ctrl1, rx_ctrl2, rx_ctrl3;",
             "  output rec_valid;", "  output [63:0] rec_data;",
             "  input rec_ready, ring_clk, ring_rst_n, ring_in, ring_shift, ring_capture, ring_update;",
             "  output ring_out;", "  input test_mode, scan_en;", "  input [11:0] scan_in;", "  output [11:0] scan_out;",
             "", "  sky130_fd_sc_hd__conb_1 tie (.HI(one), .LO(zero));"]
    gate_enable = "zero" if faulty else "scan_en"
    report = [f"{'chain':<5} {'domain':<9} {'length':>6} {'wire (mm)':>10}  first and last flop"]
    for chain, length in enumerate(lengths):
        domain = DOMAINS[chain]
        pin = {"rx_clk0": ("rx_clk0", "rx_rst_n0"), "rx_clk1": ("rx_clk1", "rx_rst_n1"),
               "rx_clk2": ("rx_clk2", "rx_rst_n2"), "rx_clk3": ("rx_clk3", "rx_rst_n3"),
               "ring_clk": ("ring_clk", "ring_rst_n"), "core_clk": ("core_clk", "core_rst_n")}[domain]
        clock = f"clock_{chain}"
        if domain == "core_clk":
            lines.append(f"  sky130_fd_sc_hd__clkbuf_4 clock_buffer_{chain} (.A(core_clk), .X({clock}));")
        else:
            lines.append(f"  sky130_fd_sc_hd__mux2_1 clock_mux_{chain} (.A0({pin[0]}), .A1(core_clk), "
                         f".S(test_mode), .X({clock}));")
        lines.append(f"  sky130_fd_sc_hd__dfrtp_1 reset_sync_{chain} (.CLK({clock}), .D(one), "
                     f".RESET_B({pin[1]}), .Q(reset_synced_{chain}));")
        lines.append(f"  sky130_fd_sc_hd__mux2_1 reset_mux_{chain} (.A0(reset_synced_{chain}), .A1({pin[1]}), "
                     f".S(test_mode), .X(reset_{chain}));")
        # Drive the gate's enable from rec_ready, which the testbench holds
        # low, because the timer takes a tied enable as a stopped clock
        # whatever SCE is
        if chain == 0:
            lines.append(f"  sky130_fd_sc_hd__sdlclkp_1 clock_gate_0 (.CLK({clock}), .GATE(rec_ready), "
                         f".SCE({gate_enable}), .GCLK(gated_0));")
        lines.append(f"  sky130_fd_sc_hd__buf_2 scan_in_buffer_{chain} (.A(scan_in[{chain}]), .X(shift_{chain}_0));")
        for position in range(length):
            flop = f"chain{chain}_flop{position}"
            named = {**NAMED, **FAULTY_NAMED} if faulty else NAMED
            if (chain, position) in named:
                flop = f"\\{named[chain, position]} "
            kind = ("sdfxtp", "sdfrtp", "sdfstp")[(chain + position) % 3]
            reset = {"sdfxtp": "", "sdfrtp": f".RESET_B(reset_{chain}), ", "sdfstp": f".SET_B(reset_{chain}), "}[kind]
            flop_clock = "gated_0" if chain == 0 and position in (1, 2) else clock
            data_in = f"shift_{chain}_{position}"
            data_out = f"q_{chain}_{position}"
            lines.append(f"  sky130_fd_sc_hd__{kind}_1 {flop} (.CLK({flop_clock}), .D(zero), {reset}"
                         f".SCD({data_in}), .SCE(scan_en), .Q({data_out}));")
            if chain == 9 and position == 1:
                lines.append(f"  sky130_fd_sc_hd__inv_1 pair_a (.A({data_out}), .Y(between_9));")
                lines.append(f"  sky130_fd_sc_hd__clkinv_1 pair_b (.A(between_9), .Y(shift_{chain}_{position + 1}));")
            else:
                lines.append(f"  sky130_fd_sc_hd__buf_1 link_{chain}_{position} (.A({data_out}), "
                             f".X(shift_{chain}_{position + 1}));")
        last = f"shift_{chain}_{length}"
        if chain == 10:
            lines.append(f"  sky130_fd_sc_hd__inv_2 scan_out_inverter_{chain} (.A({last}), .Y(scan_out[{chain}]));")
        else:
            lines.append(f"  sky130_fd_sc_hd__buf_2 scan_out_buffer_{chain} (.A({last}), .X(scan_out[{chain}]));")
        stated = length + 1 if faulty and chain == 7 else length
        report.append(f"{chain:<5} {domain:<9} {stated:>6} {0.1:>10.1f}  chain{chain}_flop0 "
                      f"chain{chain}_flop{length - 1}")
    lines += ["", "endmodule", ""]
    netlist = folder / "fixture.v"
    netlist.write_text("\n".join(lines))
    chains = folder / "fixture_chains.rpt"
    chains.write_text("\n".join(report) + "\n")
    return netlist, chains


# Read the chain report: chain, domain, length, wire, first and last flop
def read_chains(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not re.match(r"^chain\s+domain\s+length\b", lines[0]):
        check.stop(f"{show(path)} does not start with the chain report's heading")
    for line in lines[1:]:
        if not line.strip():
            continue
        found = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)\s*$", line)
        if not found:
            check.stop(f"{show(path)}: unreadable line '{line}'")
        chain = int(found.group(1))
        if chain in rows:
            check.stop(f"{show(path)}: chain {chain} appears twice")
        rows[chain] = (found.group(2), int(found.group(3)), name_of(found.group(5)), name_of(found.group(6)))
    if sorted(rows) != list(range(CHAINS)):
        check.stop(f"{show(path)} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


# Read the top module's instances and nets
def read_netlist(path):
    text = path.read_text(errors="replace")
    module = re.search(r"^\s*module\s+rossland_esr\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        check.stop(f"{show(path)} has no module rossland_esr")
    body = module.group(1)
    alias = {}

    def net_of(name):
        name = name_of(name)
        while name in alias:
            name = alias[name]
        return name

    for found in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        left, right = net_of(found.group(1)), net_of(found.group(2))
        if left != right:
            alias[left] = right
    cells = {}
    loads = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, instance = found.group(1), name_of(found.group(2))
        if cell in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
            if connection.group(2):
                pins[connection.group(1)] = net_of(connection.group(2))
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((instance, pin))
    return cells, loads, net_of


# Follow each chain from its scan_in pin through buffers, inverters and scan
# data inputs to its scan_out pin
def trace(chain, cells, loads, net_of):
    outputs = {net_of(f"scan_out[{index}]"): index for index in range(CHAINS)}
    flops = []
    seen = set()
    parity = 0
    net = net_of(f"scan_in[{chain}]")
    where = f"scan_in[{chain}]"
    while True:
        targets = []
        waiting = [(net, 0)]
        visited = set()
        while waiting:
            current, flipped = waiting.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                targets.append(("port", outputs[current], flipped))
            for instance, pin in loads.get(current, []):
                cell, pins = cells[instance]
                if pin == "SCD":
                    targets.append(("flop", instance, flipped))
                elif pin == "A" and BUFFER.search(cell) and "X" in pins:
                    waiting.append((pins["X"], flipped))
                elif pin == "A" and INVERTER.search(cell) and "Y" in pins:
                    waiting.append((pins["Y"], flipped ^ 1))
        if not targets:
            return flops, parity, f"breaks after {where}, which reaches no scan input or scan_out pin"
        if len(targets) > 1:
            return flops, parity, f"forks after {where} into {len(targets)} scan inputs or pins"
        kind, target, flipped = targets[0]
        parity ^= flipped
        if kind == "port":
            if target != chain:
                return flops, parity, f"ends at scan_out[{target}]"
            return flops, parity, None
        if target in seen:
            return flops, parity, f"loops back to {target}"
        seen.add(target)
        flops.append(target)
        output = cells[target][1].get("Q")
        if output is None:
            return flops, parity, f"stops at {target}, whose Q drives nothing"
        net = output
        where = target


class PathException:
    """One exception as the timer holds it, with its objects by kind on each side."""

    def __init__(self, index, command):
        self.index = index
        self.command = command
        self.flags = []
        self.value = None
        self.sides = {"from": None, "to": None}
        self.through = []

    def text(self):
        words = [self.command] + [f"-{flag}" for flag in self.flags]
        for side in ("from", "through", "to"):
            groups = self.through if side == "through" else [self.sides[side]] if self.sides[side] else []
            words += [f"-{side} {summary(group)}" for group in groups]
        if self.value is not None:
            words.append(self.value)
        return " ".join(words)

    def effect(self):
        if self.command == "set_false_path":
            checks = [flag for flag in ("setup", "hold") if flag in self.flags] or ["setup", "hold"]
            return f"drops the {' and '.join(checks)} check"
        if self.command == "set_min_delay":
            return "puts a minimum delay in place of the hold check"
        if self.command == "set_max_delay":
            return "puts a maximum delay in place of the setup check"
        if "hold" in self.flags:
            return "moves the hold check"
        return "moves the setup check and the hold check with it"

    def instances(self, side, scan_pins_only):
        """Instances named on one side, or None where the side takes every register."""
        group = self.sides[side]
        if group is None or group["clocks"]:
            return None
        names = set(group["cells"])
        for pin in group["pins"]:
            instance, _, port = pin.rpartition("/")
            if not scan_pins_only or port in SCAN_INPUTS:
                names.add(instance)
        return names

    def ends_at_scan_input(self):
        group = self.sides["to"]
        if group is None or group["cells"] or group["clocks"]:
            return True
        return any(pin.rpartition("/")[2] in SCAN_INPUTS for pin in group["pins"])

    # Every -through is taken as met, which can only widen what is covered
    def covers(self, start, end):
        starts = self.instances("from", False)
        ends = self.instances("to", True)
        return (starts is None or start in starts) and (ends is None or end in ends)


def scan_count(count):
    return f"{count} scan flop{'' if count == 1 else 's'}"


# Name a group of objects by its count and its name patterns
def summary(group):
    parts = []
    for kind in ("clocks", "ports", "cells", "pins", "nets"):
        names = group[kind]
        if not names:
            continue
        patterns = []
        for name in sorted(names):
            pattern = re.sub(r"_\d+_", "_*_", re.sub(r"\[\d+\]", "[*]", name))
            if pattern not in patterns:
                patterns.append(pattern)
        more = f" and {len(patterns) - 2} more" if len(patterns) > 2 else ""
        noun = kind if len(names) > 1 else kind[:-1]
        parts.append(f"{len(names)} {noun} ({', '.join(patterns[:2])}{more})")
    return " and ".join(parts) or "nothing"


def parse_exception(index, command, rest):
    exception = PathException(index, command)
    current = None
    rest = rest.strip()
    position = 0
    while position < len(rest):
        found = TOKEN.match(rest, position)
        if not found or found.end() == position:
            return None
        position = found.end()
        if found.group("option"):
            option = found.group("option")
            if option in SIDES:
                side = SIDES[option]
                current = {kind: set() for kind in ("cells", "pins", "ports", "clocks", "nets")}
                if side == "through":
                    exception.through.append(current)
                elif exception.sides[side] is None:
                    exception.sides[side] = current
                else:
                    current = exception.sides[side]
            elif option in FLAGS:
                exception.flags.append(option[1:])
                current = None
            elif option == "-comment":
                current = "comment"
            else:
                return None
        elif found.group("objects"):
            if not isinstance(current, dict):
                return None
            names = found.group("names").strip("{}").split()
            current[found.group("kind")].update(name_of(name) for name in names)
        elif found.group("text"):
            if current != "comment":
                return None
            current = None
        elif found.group("number"):
            if exception.value is not None:
                return None
            exception.value = found.group("number")
            current = None
    return exception


# Read the exceptions from write_sdc's output, and fail on any line not read
def read_exceptions(path):
    exceptions = []
    others = 0
    text = path.read_text(errors="replace").replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in EXCEPTION_COMMANDS:
            exception = parse_exception(len(exceptions) + 1, command, line[len(command):])
            if exception is None:
                check.fail(f"{show(path)}: unparsed exception {line[:160]}")
                continue
            exceptions.append(exception)
        elif command in OTHER_COMMANDS:
            others += 1
        else:
            check.fail(f"{show(path)}: unknown command {line[:160]}")
    return exceptions, others


# Read the worst hold path into each scan data input: start, kind and margin
def read_hold(path):
    counts = {}
    hold = {}
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("unmatched", "scan_data") and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 5 and fields[0] == "hold" and fields[1].endswith("/SCD"):
            start = name_of(fields[2])
            start = start.rpartition("/")[0] if "/" in start else start
            try:
                hold[name_of(fields[1])[:-len("/SCD")]] = (start, fields[3], float(fields[4]))
            except ValueError:
                check.stop(f"{show(path)}: unreadable line '{line}'")
        else:
            check.stop(f"{show(path)}: unreadable line '{line}'")
    if sorted(counts) != ["scan_data", "unmatched"]:
        check.stop(f"{show(path)} lacks its counts of unmatched names and scan data inputs")
    return counts, hold


# Write a copy of the netlist with one flop's SCE tied to a constant
def tie_scan_enable(path, flop, level):
    text = path.read_text(errors="replace")
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if name_of(found.group(2)) != flop:
            continue
        pins, count = re.subn(r"\.SCE\s*\(\s*[^()]*?\s*\)", f".SCE(1'b{level})", found.group(3))
        if count != 1:
            check.stop(f"{flop} has {count} SCE connections in {show(path)}")
        copy = folder / f"sce_tied_{level}.v"
        copy.write_text(text[:found.start(3)] + pins + text[found.end(3):])
        return copy
    check.stop(f"{flop} is not found in {show(path)}")


# Copy the cell models with a capture check inside every scan flop. Icarus
# has no bind, so each scan cell type used is renamed and wrapped instead.
def watch_scan_cells(kinds, library):
    text = library.read_text(errors="replace")
    wrappers = ["// Watched scan cells", ""]
    for kind in sorted(kinds):
        family = SCAN_CELL.match(kind)
        if not family:
            check.stop(f"scan cell type {kind} has no capture check")
        text, count = re.subn(rf"^module {kind} \(", f"module {kind}_model (", text, flags=re.M)
        if count == 0:
            check.stop(f"{show(library)} has no module {kind}")
        pins = ["Q", "CLK", "D", "SCD", "SCE"] + SCAN_CELL_PINS[family.group(1)]
        wrappers += [f"module {kind} ({', '.join(pins)});",
                     "  output Q;",
                     f"  input {', '.join(pins[1:])};",
                     f"  {kind}_model model ({', '.join(f'.{pin}({pin})' for pin in pins)});",
                     "  scan_capture_check watch (.CLK(CLK), .SCD(SCD), .SCE(SCE), .Q(Q));",
                     "endmodule", ""]
    models = folder / library.name
    models.write_text(text)
    watched = folder / "watched_cells.v"
    watched.write_text("\n".join(wrappers))
    return [models, watched]


# Find the inputs
constraints = check.need_file(checklib.project_path(arguments.constraints), "constraints")
database = None
if arguments.fixture:
    check.step(f"write a {arguments.fixture} fixture")
    netlist, chain_report = write_fixture(arguments.fixture == "bad")
    check.note(f"run on the {arguments.fixture} fixture {show(netlist)}")
else:
    chain_report = checklib.project_path(arguments.chains)
    if not chain_report.is_file():
        check.stop(f"no chain report at {show(chain_report)}: the chains are not stitched yet")
    if arguments.netlist:
        netlist = check.need_file(checklib.project_path(arguments.netlist), "netlist")
    else:
        database = check.need_file(checklib.project_path(arguments.database), "database")
        check.step(f"write the netlist of {show(database)}")
        script = folder / "write_netlist.tcl"
        script.write_text(WRITE_NETLIST)
        netlist = folder / f"{database.stem}.v"
        checklib.openroad(check, script, folder / "write_netlist.log",
                          {"CHECK_DATABASE": database, "CHECK_OUTPUT": netlist})

check.step(f"read {show(chain_report)}")
stated = read_chains(chain_report)
check.step(f"read {show(netlist)}")
cells, loads, net_of = read_netlist(netlist)
scan_flops = {instance for instance, (_, pins) in cells.items() if "SCD" in pins}
check.say(f"{len(cells)} cells, {len(scan_flops)} scan flops")

# Compare the traced chains with the report
traced = []
lengths = []
invert = 0
chained = set()
broken_chains = 0
for chain in range(CHAINS):
    domain, length, first, last = stated[chain]
    flops, parity, broken = trace(chain, cells, loads, net_of)
    chained.update(flops)
    traced.append(flops)
    lengths.append(len(flops))
    invert |= parity << chain
    if domain != DOMAINS[chain]:
        check.fail(f"chain {chain} is reported in {domain}, not {DOMAINS[chain]}")
    if broken:
        check.fail(f"chain {chain} {broken} ({len(flops)} flops traced)")
        broken_chains += 1
        continue
    found = (len(flops), flops[0] if flops else "-", flops[-1] if flops else "-")
    if found != (length, first, last):
        check.fail(f"chain {chain} holds {found[0]} flops from {found[1]} to {found[2]}, "
                   f"the report says {length} from {first} to {last}")
    else:
        check.say(f"chain {chain}: {len(flops)} flops in {domain}{', inverting' if parity else ''}")
chain_of = {flop: chain for chain, flops in enumerate(traced) for flop in flops}

# Load the design in OpenSTA with the scan shift constraints, write the
# exceptions back and find the hold path into every scan data input
check.step(f"read the exceptions of {show(constraints)} in OpenSTA")
settings = {"CHECK_CONSTRAINTS": constraints, "CHECK_OUTPUT": folder}
if database:
    settings["CHECK_DATABASE"] = database
else:
    settings["CHECK_NETLIST"] = netlist
checklib.openroad(check, "scan_exceptions.tcl", folder / "scan_exceptions.log", settings)
exceptions, others = read_exceptions(check.need_file(folder / "scan_shift.sdc", "written constraints"))
counts, hold = read_hold(check.need_file(folder / "shift_hold.txt", "hold path list"))
check.say(f"{len(exceptions)} path exceptions and {others} other commands read, "
          f"{len(hold)} hold paths into {counts['scan_data']} scan data inputs")
if counts["unmatched"]:
    message = f"{counts['unmatched']} names of {show(constraints)} match nothing"
    if arguments.fixture:
        check.note(message)
    else:
        check.fail(message)
if counts["scan_data"] != len(scan_flops):
    check.fail(f"the timer sees {counts['scan_data']} scan data inputs, the netlist {len(scan_flops)} scan flops")
if not exceptions:
    check.fail(f"no path exception found in {show(constraints)}")

# Check that no exception touches a chain link and that the timer checks
# the hold of each from the previous flop
check.step("check every chain link's hold in scan_shift")
links = [(chain, here, after) for chain, flops in enumerate(traced) for here, after in zip(flops, flops[1:])]
faults = []
for chain, here, after in links:
    reasons = [f"exception {exception.index} ({exception.text()}) {exception.effect()}"
               for exception in exceptions if exception.covers(here, after)]
    start, kind, margin = hold.get(after, (None, None, 0.0))
    if start is None:
        reasons.append("the timer finds no hold path into its SCD")
    elif start != here:
        reasons.append(f"the timer's hold path into its SCD starts at {start}")
    elif kind != "check":
        reasons.append(f"the timer ends its hold path in a {kind.replace('_', ' ')}, not a hold check")
    elif abs(margin) > HOLD_MOVED_NS:
        reasons.append(f"its hold check lies {margin:.1f} ns from the capture edge")
    if reasons:
        faults.append(f"chain {chain} links {here} to {after}: {'; '.join(reasons)}")
for fault in faults[:20]:
    check.fail(fault)
if len(faults) > 20:
    check.fail(f"{len(faults) - 20} more chain links as above")
check.say(f"{len(links) - len(faults)} of {len(links)} chain links keep a plain hold check")

# Check that no exception ending at a scan input joins two scan flops of one
# domain's chains, which a later chain order could link
check.step("check every exception that can end at a scan input")
tally = {"functional pins": 0, "no scan flop": 0, "across domains": 0, "one domain": 0}
for exception in exceptions:
    name = f"exception {exception.index} ({exception.text()})"
    if not exception.ends_at_scan_input():
        tally["functional pins"] += 1
        pins = exception.sides["to"]["pins"]
        kinds = " and ".join(sorted({pin.rpartition("/")[2] for pin in pins}))
        stages = sum(1 for pin in pins if re.search(r"/stage1\b[^/]*/D$", pin))
        where = f"{kinds} pins only, {stages} of {len(pins)} on synchronizer first stages" if pins else "ports only"
        check.say(f"{name}: ends at {where}, so it covers no chain link")
        continue
    starts = exception.instances("from", False)
    ends = exception.instances("to", True)
    starts = set(chain_of) if starts is None else starts & set(chain_of)
    ends = set(chain_of) if ends is None else ends & set(chain_of)
    if not starts or not ends:
        tally["no scan flop"] += 1
        check.say(f"{name}: starts at {scan_count(len(starts))} and ends at {scan_count(len(ends))}")
        continue
    joined = []
    for domain in dict.fromkeys(DOMAINS):
        these = {flop for flop in starts if DOMAINS[chain_of[flop]] == domain}
        those = {flop for flop in ends if DOMAINS[chain_of[flop]] == domain}
        if these and those and len(these | those) > 1:
            start, end = next((start, end) for start in sorted(these) for end in sorted(those) if start != end)
            joined.append(f"{scan_count(len(these))} to {len(those)} on the {domain} chains, "
                          f"such as {start} (chain {chain_of[start]}) to {end} (chain {chain_of[end]})")
    if joined:
        tally["one domain"] += 1
        check.fail(f"{name} joins {'; '.join(joined)}, which a later chain order could link")
    else:
        start_domains = ", ".join(sorted({DOMAINS[chain_of[flop]] for flop in starts}))
        end_domains = ", ".join(sorted({DOMAINS[chain_of[flop]] for flop in ends}))
        tally["across domains"] += 1
        check.say(f"{name}: from {scan_count(len(starts))} on {start_domains} to {len(ends)} "
                  f"on {end_domains}, across domains only")
check.say(f"{len(exceptions)} exceptions looked at: " +
          ", ".join(f"{count} {what}" for what, count in tally.items()))

left_out = sorted(scan_flops - chained)
if left_out:
    check.fail(f"{len(left_out)} scan flops are on no chain, first {left_out[0]}")
if broken_chains:
    check.stop(f"{broken_chains} chains could not be traced, so nothing is simulated")

# Tie one SCE in a copy, the middle flop of the first core chain
if arguments.fault:
    chain = DOMAINS.index("core_clk")
    flop = traced[chain][len(traced[chain]) // 2]
    check.step(f"tie SCE of {flop} {arguments.fault}")
    netlist = tie_scan_enable(netlist, flop, 0 if arguments.fault == "low" else 1)
    check.note(f"SCE of {flop} tied {arguments.fault} in {show(netlist)}")

# Shift through the netlist in Icarus
check.step("build the shift simulation in Icarus")
bench = check.need_file(checklib.ROOT / "scripts/scan_tb.sv", "testbench")
shim = folder / "ports.v"
try:
    checklib.write_port_shim(netlist, shim)
except ValueError as error:
    check.stop(str(error))
primitives, library = [check.need_file(path, "cell model") for path in checklib.cell_models()]
kinds = {cells[flop][0] for flop in scan_flops}
check.say(f"capture check on {len(scan_flops)} scan flops of {len(kinds)} types: {', '.join(sorted(kinds))}")
models = [primitives, *watch_scan_cells(kinds, library)]
sram = check.need_file(checklib.SRAM_MODEL, "SRAM model")
image = folder / "scan.vvp"
output = check.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "scan_tb", "-o", str(image),
                    str(bench), str(shim), *map(str, models), str(netlist), str(sram)],
                   folder / "build.log", timeout=600)
errors = [line for line in output.splitlines() if "error" in line.lower()]
if errors:
    check.stop(f"the netlist does not build: {errors[0]}")

check.step("shift")
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+invert={invert:03x}"]
output = check.run(["vvp", "-n", str(image), *plusargs], folder / "shift.log", timeout=3600,
                   show_lines=r"^scan:|^SCAN")
verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
watched = re.findall(r"^scan: (\d+) scan flops watched", output, re.M)
if len(watched) != 1:
    check.fail("the simulation did not report how many scan flops it watched")
elif int(watched[0]) != len(scan_flops):
    check.fail(f"the simulation watched {watched[0]} scan flops, the netlist holds {len(scan_flops)}")
if len(verdicts) != 1:
    check.fail(f"the simulation ended without a verdict; see {show(folder / 'shift.log')}")
elif not verdicts[0].startswith("SCAN PASS"):
    check.fail(f"shift: {verdicts[0][len('SCAN FAIL '):]}")
check.finish()
