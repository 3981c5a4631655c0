#!/usr/bin/env python3
"""Lane resets that assert at a lane clock edge, in the final netlist."""

import argparse
import re
import shutil

import checklib
from checklib import SCRATCH, show

LANES = 4
TEST_MODE = "test_mode"
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
MUX = re.compile(r"__mux2(i?)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"__s?e?df\w+_\d+$")
TIE = re.compile(r"__conb_\d+$")
DIODE = re.compile(r"__diode_\d+$")
LITERAL = re.compile(r"^\d*'[bh]([01])$")
CLOCK_PINS = ("CLK", "CLK_N")
ASYNC_PINS = ("RESET_B", "SET_B")

WRITE_NETLIST = """
read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_OUTPUT)
puts "== wrote $::env(CHECK_OUTPUT)"
"""

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--database", default="build/rossland_esr/final.odb")
parser.add_argument("--netlist", help="a flat netlist to check in place of the database's")
parser.add_argument("--folder", help="scratch folder, emptied first (default: build/checks/lane_reset)")
arguments = parser.parse_args()

check = checklib.Check("lane-reset")
folder = checklib.project_path(arguments.folder) if arguments.folder else SCRATCH / "lane_reset"
marker = folder / ".lane_reset_check"

# Empty a given folder only if this check made it
if folder.exists():
    if arguments.folder and any(folder.iterdir()) and not marker.is_file():
        check.stop(f"{show(folder)} holds other files, so it is not used as the scratch folder")
    shutil.rmtree(folder)
folder.mkdir(parents=True)
marker.touch()


def name_of(text):
    return text.replace("\\", "").strip()


def short(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


# Read the pin directions of every cell model
def read_models(paths):
    directions = {}
    declared = re.compile(r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?"
                          r"(\w+(?:\s*,\s*\w+)*)\s*(?=[;)]|,\s*(?:input|output|inout)\b)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = directions.setdefault(found.group(1), {})
            for port in declared.finditer(found.group(2)):
                for name in port.group(2).split(","):
                    pins[name.strip()] = port.group(1)
    return directions


# Read the top module's instances, drivers and loads
def read_netlist(path, directions):
    text = path.read_text(errors="replace")
    modules = [name_of(name) for name in re.findall(r"^\s*module\s+(\S+)", text, re.M)]
    if modules != ["rossland_esr"]:
        check.stop(f"{show(path)} holds modules {', '.join(modules[:4]) or 'none'}, not one flat rossland_esr")
    body = re.search(r"^\s*module\s+rossland_esr\b.*?\);(.*?)^\s*endmodule", text, re.M | re.S).group(1)
    body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", body, flags=re.S)
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    alias = {}

    def net_of(name):
        name = name_of(name)
        while name in alias:
            name = alias[name]
        return name

    for statement in statements:
        found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if found:
            left, right = net_of(found.group(1)), net_of(found.group(2))
            if left != right:
                alias[left] = right

    try:
        ports = checklib.top_ports(path)
    except ValueError as error:
        check.stop(str(error))
    inputs = set()
    for direction, base, width, _ in ports:
        if direction != "input":
            continue
        if width > 1:
            inputs.update(net_of(f"{base}[{bit}]") for bit in range(width))
        else:
            inputs.add(net_of(base))

    # Fail on any statement that is neither a declaration nor an instance
    # with named connections, so that nothing is skipped unread
    cells = {}
    drivers = {}
    loads = {}
    missing = set()
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    for statement in statements:
        if re.match(r"(input|output|inout|wire|reg|assign)\b", statement):
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not found or connection.sub("", found.group(3)).replace(",", "").strip():
            check.stop(f"{show(path)}: unreadable statement '{' '.join(statement.split())[:160]}'")
        cell, instance = found.group(1), name_of(found.group(2))
        if cell not in directions:
            missing.add(cell)
            continue
        pins = {}
        for pin, net in connection.findall(found.group(3)):
            if not net:
                continue
            if net.startswith("{"):
                bits = [item for item in net[1:-1].split(",") if item.strip()]
                for index, item in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_of(item)
            else:
                pins[pin] = net_of(net)
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            direction = directions[cell].get(pin.split("[")[0])
            if direction is None:
                check.stop(f"{instance} connects pin {pin}, which the model of {cell} does not have")
            if direction == "output":
                if net in drivers:
                    check.stop(f"net {net} has two drivers, {drivers[net][0]} and {instance}")
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if missing:
        check.stop(f"{len(missing)} cell types have no model, so their pins can't be read: "
                   f"{', '.join(sorted(missing)[:5])}")
    return cells, drivers, loads, inputs, net_of


# Find the inputs
models = [check.need_file(path, "cell model") for path in checklib.cell_models()]
models.append(check.need_file(checklib.SRAM_MODEL, "SRAM model"))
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

check.step("read the cell models")
directions = read_models(models)
check.say(f"{len(directions)} cell models")
check.step(f"read {show(netlist)}")
cells, drivers, loads, inputs, net_of = read_netlist(netlist, directions)
check.say(f"{len(cells)} cells, {len(drivers)} driven nets, {len(inputs)} input port bits")
for port in [TEST_MODE] + [f"rx_clk{lane}" for lane in range(LANES)]:
    if net_of(port) not in inputs:
        check.stop(f"{show(netlist)} has no input port {port}")
test_mode = net_of(TEST_MODE)

# Evaluate a net with test_mode low, through ties, buffers, inverters and
# muxes, or None where it is not constant
values = {}


def constant(net):
    if net is None:
        return None
    if net in values:
        return values[net]
    values[net] = None
    literal = LITERAL.match(net)
    value = None
    if literal:
        value = int(literal.group(1))
    elif net == test_mode:
        value = 0
    elif net in drivers:
        instance, pin = drivers[net]
        cell, pins = cells[instance]
        if TIE.search(cell):
            value = 1 if pin == "HI" else 0
        elif BUFFER.search(cell):
            value = constant(pins.get("A"))
        elif INVERTER.search(cell):
            value = constant(pins.get("A"))
            value = None if value is None else 1 - value
        elif MUX.search(cell):
            select = constant(pins.get("S"))
            value = None if select is None else constant(pins.get(f"A{select}"))
            if value is not None and MUX.search(cell).group(1):
                value = 1 - value
    values[net] = value
    return value


# Follow a lane clock to the clock pins of its registers. Diodes load the
# clock nets and are passed over.
def clock_registers(port):
    registers = set()
    problems = []
    waiting = [net_of(port)]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell, pins = cells[instance]
            if DIODE.search(cell):
                continue
            if FLOP.search(cell) and pin in CLOCK_PINS:
                registers.add(instance)
            elif BUFFER.search(cell) and pin == "A":
                waiting.append(pins.get("X"))
            elif INVERTER.search(cell) and pin == "A":
                waiting.append(pins.get("Y"))
            elif CLOCK_GATE.search(cell) and pin == "CLK":
                waiting.append(pins.get("GCLK"))
            elif MUX.search(cell) and pin in ("A0", "A1"):
                select = constant(pins.get("S"))
                if select is None:
                    problems.append(f"{instance} ({short(cell)}), whose select is not constant")
                elif pin == f"A{select}":
                    waiting.append(pins.get("Y" if MUX.search(cell).group(1) else "X"))
            else:
                problems.append(f"pin {pin} of {instance} ({short(cell)})")
    return registers, problems


# Follow a net back through buffers, inverters and muxes of constant select
# to what drives it
def sources(net):
    found = set()
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net is None:
            found.add(("open", "an unconnected input"))
        elif constant(net) is not None:
            found.add(("constant", str(constant(net))))
        elif net in inputs:
            found.add(("port", net))
        elif net not in drivers:
            found.add(("undriven", net))
        else:
            instance, _ = drivers[net]
            cell, pins = cells[instance]
            if BUFFER.search(cell) or INVERTER.search(cell):
                waiting.append(pins.get("A"))
            elif MUX.search(cell):
                select = constant(pins.get("S"))
                if select is None:
                    found.add(("mux", instance))
                else:
                    waiting.append(pins.get(f"A{select}"))
            elif FLOP.search(cell):
                found.add(("register", instance))
            else:
                found.add(("cell", f"{instance} ({short(cell)})"))
    return found


# List the asynchronous pins of a register that a non-constant net drives.
# An open pin counts as live.
def live_pins(instance):
    cell, pins = cells[instance]
    return [pin for pin in ASYNC_PINS if pin in directions[cell] and constant(pins.get(pin)) is None]


# Find the registers of each lane clock with test_mode low
check.step(f"trace rx_clk0 to rx_clk{LANES - 1} with {TEST_MODE} low")
lanes_of = {}
clocked = []
for lane in range(LANES):
    registers, problems = clock_registers(f"rx_clk{lane}")
    for problem in problems:
        check.fail(f"rx_clk{lane} reaches {problem}")
    if not registers:
        check.fail(f"rx_clk{lane} reaches no register")
    for register in registers:
        lanes_of.setdefault(register, set()).add(lane)
    clocked.append(registers)
shared = sorted(register for register, lanes in lanes_of.items() if len(lanes) > 1)
for register in shared:
    check.fail(f"{register} is clocked from rx_clk{' and rx_clk'.join(map(str, sorted(lanes_of[register])))}")


def describe(kind, name, lane):
    if kind == "port":
        return f"port {name}"
    if kind == "register":
        if lanes_of.get(name) != {lane}:
            return f"register {name} of another clock"
        return f"register {name}, whose {' and '.join(live_pins(name))} is live"
    if kind == "mux":
        return f"mux {name}, whose select is not constant"
    if kind == "cell":
        return f"cell {name}, which is not a buffer, inverter or mux"
    if kind == "constant":
        return f"constant {name}"
    if kind == "undriven":
        return f"undriven net {name}"
    return name


# Check the driver cone of every live asynchronous pin
check.step("check the asynchronous pins of every lane register")
rows = []
for lane in range(LANES):
    registers = sorted(clocked[lane])
    live = 0
    good = {}
    bad = {}
    for register in registers:
        pins = live_pins(register)
        if pins:
            live += 1
        for pin in pins:
            for kind, name in sorted(sources(cells[register][1].get(pin))):
                if kind == "register" and lanes_of.get(name) == {lane} and not live_pins(name):
                    good[name] = good.get(name, 0) + 1
                else:
                    text = describe(kind, name, lane)
                    bad[text] = bad.get(text, 0) + 1
                    check.fail(f"lane {lane}: {register} {pin} is driven from {text}")
    rows.append((lane, len(registers), live, good, bad))
    if not live:
        check.fail(f"lane {lane}: no register of rx_clk{lane} has a live asynchronous pin, so nothing is checked")

# Report the counts
check.say(f"{'lane':<4} {'registers':>9} {'async':>5}  sources")
for lane, count, live, good, bad in rows:
    listed = [f"{name} ({number})" for name, number in sorted(good.items())]
    listed += [f"{text} ({number}, failing)" for text, number in sorted(bad.items())]
    check.say(f"{lane:<4} {count:>9} {live:>5}  {'; '.join(listed) or '-'}")
check.note(f"{sum(row[1] for row in rows)} lane registers, {sum(row[2] for row in rows)} with a live asynchronous pin")
check.finish()
