#!/usr/bin/env python3
"""Rossland-ESR equivalence proofs for the mutants that no bench run can catch."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ROOT / "rtl"

# The mutants as sign-off states them: a register that loses its reset and loads its next value in reset too
WRITE_HALF_RESET = ("""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
    end else if (tok_q) begin
      write_valid <= 1'b1;
      write_half <= tok_half_q;
    end
  end
""", """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (tok_q) begin
      write_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_q) begin
      write_half <= tok_half_q;
    end
  end
""")

TAG_MISMATCH_RESET = ("""      tok_valid <= 1'b0;
      tag_mismatch <= 1'b0;
      code_error <= '0;""", """      tok_valid <= 1'b0;
      code_error <= '0;""")

TAG_MISMATCH_LOAD = ("""      tag_mismatch <= |(first_event & ~tag_match);
""", "")

TAG_MISMATCH_ALWAYS = ("""  always_ff @(posedge clk) begin
    ev_word <= merged_word;
  end""", """  always_ff @(posedge clk) begin
    ev_word <= merged_word;
  end

  always_ff @(posedge clk) begin
    tag_mismatch <= |(first_event & ~tag_match);
  end""")

# The lane brings out whether lane_ack's term in its write permission is
# covered by the other four, in which case the permission without it (the
# mutant) equals the RTL's
LANE_PORT = ("""  output logic        overflow
);""", """  output logic        overflow,
  output logic        proof_covered
);""")
LANE_COVERED = ("""  assign write_allowed = !(lane_req || lane_ack || lane_ack_held || core_req_lane || core_ack_lane);""",
                """  assign proof_covered = !lane_ack || lane_req || lane_ack_held || core_req_lane || core_ack_lane;
  assign write_allowed = !(lane_req || lane_ack || lane_ack_held || core_req_lane || core_ack_lane);""")

# Planted differences that must make each proof fail
WRITE_HALF_FAULT = ("write_half <= tok_half_q;", "write_half <= !tok_half_q;")
TAG_MISMATCH_FAULT = ("tag_mismatch <= |(first_event & ~tag_match);", "tag_mismatch <= |(first_event & tag_match);")
# A real difference: the mutant that drops the held acknowledge too, as the
# lane stood before DR17, where lane_ack alone stops the write at the end
# of a flush
LANE_FAULT = ("assign proof_covered = !lane_ack || lane_req || lane_ack_held || core_req_lane || core_ack_lane;",
              "assign proof_covered = !lane_ack || lane_req || core_req_lane || core_ack_lane;")

# The ring brings out its status counters as its snapshot takes them
RING_PORT = ("""  input  logic [3:0]      live
);""", """  input  logic [3:0]      live,
  output logic [139:0]    proof_status
);""")
RING_ASSIGN = ("""  // Count status events""", """  assign proof_status = {lost, tally};

  // Count status events""")


def edit(text, changes, what):
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"prove: {what} no longer holds the text this proof changes; the proof cannot run")
        text = text.replace(old, new)
    return text


def copy_module(source, name, changes, target):
    text = (RTL / source).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text)[1]
    text = edit(text, changes, f"rtl/{source}")
    target.write_text(re.sub(rf"\bmodule\s+{module}\b", f"module {name}", text, count=1))
    return target


def write_half(folder, fault):
    lost = [WRITE_HALF_RESET] + ([WRITE_HALF_FAULT] if fault else [])
    files = [copy_module("esr_readout.sv", "esr_readout_gold", [], folder / "gold.sv"),
             copy_module("esr_readout.sv", "esr_readout_lost", lost, folder / "lost.sv")]
    sources = " ".join(path.name for path in files)
    tops = "--top esr_readout_gold --top esr_readout_lost -G PIPE=1"
    script = f"""read_slang {tops} --single-unit --ignore-assertions {sources}
proc
opt_clean
miter -equiv -flatten -make_assert esr_readout_gold esr_readout_lost miter
hierarchy -top miter
flatten
zinit -all"""
    return files, script


def tag_mismatch(folder, fault):
    lost = [TAG_MISMATCH_RESET, TAG_MISMATCH_LOAD, TAG_MISMATCH_ALWAYS]
    if fault:
        lost.append(TAG_MISMATCH_FAULT)
    files = [copy_module("esr_deskew.sv", "esr_deskew_gold", [], folder / "deskew_gold.sv"),
             copy_module("esr_deskew.sv", "esr_deskew_lost", lost, folder / "deskew_lost.sv"),
             copy_module("esr_ring.sv", "esr_ring_proof", [RING_PORT, RING_ASSIGN], folder / "ring_proof.sv")]
    for name in ("esr_sync.sv", "esr_reset_sync.sv", "esr_reset_sync_full.sv"):
        files.append(folder / name)
        shutil.copy(RTL / name, files[-1])
    for name in ("status_top.sv", "status_miter.sv"):
        files.append(folder / name)
        shutil.copy(HERE / name, files[-1])
    sources = " ".join(path.name for path in files if path.name != "status_miter.sv")
    script = f"""read_slang --top status_gold --top status_lost --single-unit --ignore-assertions {sources}
read_verilog -formal status_miter.sv
hierarchy -top status_miter
proc
flatten
zinit -all"""
    return files, script


def lane_ack(folder, fault):
    probe = [LANE_PORT, LANE_COVERED] + ([LANE_FAULT] if fault else [])
    files = [copy_module("esr_lane.sv", "esr_lane_probe", probe, folder / "lane_probe.sv")]
    for name in ("esr_sync.sv", "esr_reset_sync.sv", "esr_reset_sync_full.sv", "esr_clock_gate.sv"):
        files.append(folder / name)
        shutil.copy(RTL / name, files[-1])
    for name in ("clock_gate_cell.sv", "lane_top.sv"):
        files.append(folder / name)
        shutil.copy(HERE / name, files[-1])
    sources = " ".join(path.name for path in files if path.name != "lane_top.sv")
    script = f"""read_slang --top esr_lane_probe --top esr_reset_sync --top esr_reset_sync_full --single-unit --ignore-assertions {sources}
read_verilog -formal lane_top.sv
hierarchy -top lane_top
proc
flatten
zinit -all"""
    return files, script


PROOFS = {
    "write_half": (write_half, "readout pipe 1, write_half without its reset"),
    "tag_mismatch": (tag_mismatch, "deskew, tag_mismatch without its reset"),
    "lane_ack": (lane_ack, "lane, write permission without lane_ack, lane_ack covered in every reachable state"),
}

# Proofs across clock domains: every clock is a free input of the solver's step
MULTICLOCK = {"lane_ack"}


def prove(name, out, fault, minutes):
    build, what = PROOFS[name]
    label = f"{name}{'_fault' if fault else ''}"
    folder = out / label
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files, script = build(folder, fault)
    listed = "\n".join(str(path) for path in files)
    options = "mode prove\nmulticlock on\n" if name in MULTICLOCK else "mode prove\n"
    (folder / f"{label}.sby").write_text(f"[options]\n{options}\n[engines]\nabc pdr\n\n[script]\n{script}\n\n"
                                         f"[files]\n{listed}\n")
    print(f"{label}: proving {what}{', with a planted difference' if fault else ''}", flush=True)
    start = time.time()
    try:
        done = subprocess.run(["sby", "-f", f"{label}.sby"], cwd=folder, capture_output=True, text=True,
                              timeout=60 * minutes)
        output = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        output = f"no verdict after {minutes} minutes\n"
    seconds = time.time() - start
    (folder / f"{label}.log").write_text(output)
    verdict = re.search(r"DONE \((\w+)", output)
    verdict = verdict[1] if verdict else "ERROR"
    wanted = "FAIL" if fault else "PASS"
    print(f"{label}: {verdict} in {seconds:.0f} s, {'as expected' if verdict == wanted else f'expected {wanted}'}; "
          f"log {folder / f'{label}.log'}", flush=True)
    return verdict == wanted


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equivalent to the RTL, or plant a difference.")
    parser.add_argument("proofs", nargs="*", help=f"proofs to run: {', '.join(PROOFS)} (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("--fault", action="store_true", help="plant a real difference, which each proof must find")
    parser.add_argument("--minutes", type=int, default=30, help="time-out of each proof")
    arguments = parser.parse_args()
    if not shutil.which("sby"):
        sys.exit("prove: sby is not installed, so no proof ran")
    unknown = [name for name in arguments.proofs if name not in PROOFS]
    if unknown:
        sys.exit(f"prove: no proof named {', '.join(unknown)}")
    results = [prove(name, pathlib.Path(arguments.out), arguments.fault, arguments.minutes)
               for name in arguments.proofs or PROOFS]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
