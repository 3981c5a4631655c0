"""Shared parts of the project's own checks."""

import json
import os
import pathlib
import queue
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
DESIGN_BUILD = BUILD / "rossland_esr"
SCRATCH = BUILD / "checks"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = ROOT / "tb/models" / f"{SRAM}.v"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
THREADS = 4


class Check:
    """Failures of one check, its progress lines and its verdict."""

    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []
        self.started = time.time()

    def step(self, text):
        print(f"== {self.name}: {text}", flush=True)

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {self.name}: {text}", flush=True)

    def note(self, text):
        self.notes.append(text)
        print(f"note {self.name}: {text}", flush=True)

    def stop(self, text):
        """Fail and end at once, for a check that can't go on."""
        self.fail(text)
        self.finish()

    def need_tool(self, tool):
        if shutil.which(tool) is None:
            self.stop(f"{tool} is not installed")

    def need_file(self, path, what):
        path = pathlib.Path(path)
        if not path.is_file():
            self.stop(f"{what} {show(path)} does not exist")
        return path

    def finish(self):
        seconds = time.time() - self.started
        extra = "; ".join(self.notes)
        extra = f" ({extra})" if extra else ""
        if self.failures:
            print(f"FAIL {self.name}: {len(self.failures)} failures, {seconds:.0f} s{extra}", flush=True)
            sys.exit(1)
        print(f"PASS {self.name}: {seconds:.0f} s{extra}", flush=True)
        sys.exit(0)

    def run(self, command, log, timeout, env=None, show_lines=None, cwd=ROOT, any_status=False):
        """Run a tool, keep its log, show the lines that show_lines matches, and return its output.

        A time-out ends the check, and so do a non-zero exit and a crash unless any_status is given, when the
        caller judges the output.
        """
        log = pathlib.Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        full_env = dict(os.environ, TMPDIR="/tmp", **(env or {}))
        lines = []
        with open(log, "w") as output:
            process = subprocess.Popen(command, cwd=cwd, env=full_env, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors="replace",
                                       start_new_session=True)
            # Read on a thread of its own, so that a silent hang still meets the time-out
            arrived = queue.Queue()

            def read():
                for text in process.stdout:
                    arrived.put(text)

            reader = threading.Thread(target=read, daemon=True)
            reader.start()
            deadline = time.time() + timeout
            while reader.is_alive() or not arrived.empty():
                try:
                    line = arrived.get(timeout=max(0.1, min(5.0, deadline - time.time())))
                except queue.Empty:
                    line = None
                if line is not None:
                    output.write(line)
                    lines.append(line)
                    if show_lines and re.search(show_lines, line):
                        print(f"  {line.rstrip()}", flush=True)
                if time.time() > deadline:
                    os.killpg(process.pid, 9)
                    process.wait()
                    self.stop(f"{command[0]} timed out after {timeout} s; see {show(log)}")
            process.wait()
        if process.returncode != 0 and not any_status:
            tail = "".join(lines[-5:]).strip().replace("\n", " | ")
            self.stop(f"{command[0]} ended with status {process.returncode}: {tail}; see {show(log)}")
        return "".join(lines)


def show(path):
    """A path as the reader knows it, relative to the project where it can be."""
    path = pathlib.Path(path)
    for base, name in ((BUILD.resolve(), "build"), (ROOT, "")):
        try:
            relative = path.resolve().relative_to(base)
            return str(pathlib.Path(name) / relative) if name else str(relative)
        except ValueError:
            continue
    return str(path)


def project_path(text):
    path = pathlib.Path(text)
    return path if path.is_absolute() else ROOT / path


def pick_database(check, given, stages):
    """The database given, or the newest stage of the list that exists."""
    if given:
        return check.need_file(project_path(given), "database")
    for stage in stages:
        path = DESIGN_BUILD / f"{stage}.odb"
        if path.is_file():
            return path
    check.stop("no database of " + ", ".join(stages) + " exists yet")


def is_routed(database):
    return database.name in ("final.odb", "routed.odb", "eco.odb")


def openroad(check, script, log, env, timeout=900):
    """Run an OpenROAD script of this folder with the check's settings in its environment."""
    check.need_tool("openroad")
    settings = {"PDK_ROOT": str(PDK_ROOT), "FLOW_HOME": str(FLOW_HOME)}
    settings.update({key: str(value) for key, value in env.items()})
    command = ["openroad", "-no_init", "-exit", "-threads", str(THREADS),
               str(ROOT / "scripts" / script)]
    output = check.run(command, log, timeout, env=settings, show_lines=r"^== |ERROR|Error")
    if re.search(r"^\[ERROR|^Error", output, re.M):
        check.stop(f"{script} reported an error; see {show(log)}")
    return output


def parasitics(check, database, corner, spef_folder):
    """The SPEF of a corner for a database, or "estimate" where nothing is routed yet.

    A routed database takes sign-off's SPEF where that was extracted from this
    very database, else its own extraction with the kit's rules, kept beside
    the other scratch files until the database changes.
    """
    if not is_routed(database):
        return "estimate", "parasitics estimated from placement"
    given = project_path(spef_folder) / f"{corner}.spef" if spef_folder else None
    if given and given.is_file() and database.name == "final.odb" and \
            given.stat().st_mtime > database.stat().st_mtime:
        return given, f"parasitics from {show(given)}"
    rc = "max" if corner.startswith("ss") else "min"
    rules = PDK_ROOT / f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{rc}.calibre"
    check.need_file(rules, "extraction rules")
    spef = SCRATCH / "parasitics" / f"{database.stem}_{corner}.spef"
    if not spef.is_file() or spef.stat().st_mtime < database.stat().st_mtime:
        check.step(f"extract {database.name} at {corner}")
        raw = spef.with_suffix(".raw")
        openroad(check, "extract_parasitics.tcl", spef.with_suffix(".log"),
                 {"CHECK_DATABASE": database, "CHECK_CORNER": corner, "CHECK_RULES": rules,
                  "CHECK_OUTPUT": raw}, timeout=3600)
        text = raw.read_text(errors="replace") if raw.is_file() else ""
        if "*D_NET" not in text:
            check.stop(f"extraction of {database.name} found no routed net; see {show(spef.with_suffix('.log'))}")
        # A flat layout keeps slashes in its names, so the divider must be another character
        head = text[:text.index("*D_NET")]
        if re.search(r"^\*\d+ \S*[^\\\s]/", head, re.M):
            text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
        spef.write_text(text)
        raw.unlink()
    return spef, f"parasitics extracted here from {database.name} with {rules.name}"


# Netlist ports

def top_ports(netlist, top="rossland_esr"):
    """Ports of a netlist's top module in header order: (direction, name, width, bits).

    bits is None where the netlist keeps the bus as one port, else the list of
    bit indices that it splits the bus into.
    """
    text = pathlib.Path(netlist).read_text(errors="replace")
    header = re.search(rf"^\s*module\s+{top}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                       text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {top} in {show(netlist)}")
    body = header.group(3)
    declared = r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?"
    if re.search(r"\b(input|output)\b", header.group(2)):
        # Ports declared in the header, as the RTL does
        return [(found.group(1), found.group(5),
                 abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1, None)
                for found in re.finditer(declared + r"(\w+)", header.group(2))]
    directions = {}
    for found in re.finditer(r"^\s*" + declared + r"([^;]+);", body, re.M):
        for name in found.group(5).split(","):
            name = unescape(name)
            width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
            directions[name] = (found.group(1), width)
    ports = {}
    order = []
    for name in header.group(2).split(","):
        name = unescape(name)
        if not name:
            continue
        if name not in directions:
            raise ValueError(f"port {name} of {top} has no direction in {show(netlist)}")
        direction, width = directions[name]
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        if base not in ports:
            ports[base] = [direction, base, width, [] if bit else None]
            order.append(base)
        if bit:
            ports[base][3].append(int(bit.group(2)))
            ports[base][2] = max(ports[base][3]) + 1
    return [tuple(ports[base]) for base in order]


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def write_port_shim(netlist, path, top="rossland_esr"):
    """Write esr_dut, the top with whole buses, around a netlist that may split them into bits."""
    ports = top_ports(netlist, top)
    lines = ["// Port shim", "", "module esr_dut ("]
    declarations = []
    for direction, base, width, _ in ports:
        vector = f" [{width - 1}:0]" if width > 1 else ""
        declarations.append(f"  {direction} wire{vector} {base}")
    lines.append(",\n".join(declarations))
    lines += [");", "", f"  {top} dut ("]
    connections = []
    for direction, base, width, bits in ports:
        if bits is None:
            connections.append(f"    .{base} ({base})")
        else:
            connections += [f"    .\\{base}[{bit}] ({base}[{bit}])" for bit in sorted(bits)]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return ports


def cell_models():
    return [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]


class Bench:
    """The testbench and RTL that design.json names, built in Verilator as sign-off builds them."""

    def __init__(self, check, rtl_folder=None):
        self.check = check
        design_file = check.need_file(ROOT / "design.json", "design file")
        try:
            design = json.loads(design_file.read_text())
            self.bench = design["bench"]
            rtl_root = pathlib.Path(rtl_folder).resolve() if rtl_folder else ROOT
            self.rtl = [check.need_file(rtl_root / name, "RTL file") for name in design["files"]]
            self.files = [check.need_file(ROOT / name, "testbench file") for name in self.bench["files"]]
            self.runs = list(self.bench["plusargs"])
            self.period = design["clocks"][0]["period_ns"]
            self.defines = (design.get("defines") or []) + (self.bench.get("defines") or [])
            self.includes = (design.get("inc") or []) + (self.bench.get("inc") or [])
        except (ValueError, KeyError, IndexError, TypeError) as error:
            check.stop(f"{show(design_file)} does not give the design and its testbench: {error}")

    def build(self, folder, extra=(), jobs=2):
        """Build the bench with extra sources bound in, and return its binary."""
        check = self.check
        sram = check.need_file(SRAM_MODEL, "SRAM model")
        cells = check.need_file(ROOT / "scripts/bench_cells.sv", "kit cell models")
        check.step(f"build {self.bench['top']} in Verilator" + (f" with {', '.join(map(show, extra))}" if extra else ""))
        version = check.run(["verilator", "--version"], folder / "version.log", timeout=60).strip()
        check.say(version)
        packages = [path for path in self.files if path.name.endswith("_pkg.sv")]
        others = [path for path in self.files if path not in packages]
        command = ["verilator", "--timing", "--timescale", self.bench.get("timescale") or "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", *[f"-D{name}" for name in self.defines],
                   "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", self.bench["top"], "-o", "bench",
                   "--Mdir", str(folder / "obj"), "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", str(jobs), "--output-split-cfuncs", "1000", "--verilate-jobs", str(jobs),
                   f"-I{ROOT / 'tb'}", f"-I{self.rtl[0].parent}", f"-I{ROOT}",
                   *[f"-I{ROOT / name}" for name in self.includes],
                   *map(str, packages), *map(str, extra), str(cells), str(sram), *map(str, self.rtl), *map(str, others)]
        output = check.run(command, folder / "build.log", timeout=900, show_lines=r"%Error")
        if "%Error" in output:
            check.stop(f"the testbench does not build; see {show(folder / 'build.log')}")
        check.run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", "-j", str(jobs),
                   "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], folder / "compile.log", timeout=1800)
        return check.need_file(folder / "obj/bench", "testbench binary")

    def command(self, binary, plusargs):
        return ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(binary),
                "+verilator+seed+1", *plusargs.split(), f"+period_ns={self.period:g}"]
