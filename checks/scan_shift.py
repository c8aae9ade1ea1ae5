#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: scan shift simulation on a database netlist
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHAINS        = 16
RANDOM_BITS   = 64
FLUSH_BITS    = 64
MAX_CYCLES    = 16384
TOOLS         = ("openroad", "yosys", "iverilog", "vvp")
LIB_FAMILIES  = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIB_VTS       = ("LVT", "RVT", "SLVT")
MACRO_MODELS  = ("rtl/mem/fakeram7_64x256.sv", "rtl/mem/fakeram_256x128.sv",
                 "rtl/mem/fakeram7_256x32.sv", "rtl/mem/fakeregfile_32x46.sv",
                 "rtl/mem/ICGx1_ASAP7_75t_R.sv")
TESTBENCH     = "tests/scan/scan_shift_tb.sv"


class CheckError(Exception):
    pass


# ==============================================================================
# Steps
# ==============================================================================

def run(command, log, timeout, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with status {result.returncode} (log {log})")
    return time.monotonic() - start


def add_header(path, line):
    text = path.read_text()
    path.write_text(f"// {line}\n{text}")


def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for family in LIB_FAMILIES:
        for vt in LIB_VTS:
            found = sorted(platform.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path.name]
            if len(found) != 1:
                raise CheckError(f"expected one {family} {vt} Liberty file in {platform}, found {len(found)}")
            files.extend(found)
    return files


def parse_chains(path):
    chains = {}
    unchained = None
    ended = False
    good = re.compile(r"chain (\d+) clock (\S+) flops (\d+) inverters (\d+) buffers (\d+)")
    bad = re.compile(r"chain (\d+) error (.+)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            raise CheckError(f"{path}:{number}: line after end")
        if line.startswith("# "):
            continue
        if match := good.fullmatch(line):
            chain = int(match[1])
            entry = {"clock": match[2], "flops": int(match[3]), "inverters": int(match[4]),
                     "buffers": int(match[5]), "error": None}
        elif match := bad.fullmatch(line):
            chain = int(match[1])
            entry = {"clock": None, "flops": None, "error": match[2]}
        elif match := re.fullmatch(r"unchained (\d+)", line):
            unchained = int(match[1])
            continue
        elif line == "end":
            ended = True
            continue
        else:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        if chain >= CHAINS or chain in chains:
            raise CheckError(f"{path}:{number}: unexpected or repeated chain {chain}")
        chains[chain] = entry
    if not ended or unchained is None or len(chains) != CHAINS:
        raise CheckError(f"{path} is incomplete ({len(chains)} chains, end {'found' if ended else 'missing'})")
    return chains, unchained


def parse_streams(path, cycles):
    streams = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(in|out) (\d+) ([01xz]+)", line)
        if ended:
            raise CheckError(f"{path}:{number}: line after end")
        if line == f"end {cycles}":
            ended = True
            continue
        if not match or int(match[2]) >= CHAINS or len(match[3]) != cycles:
            raise CheckError(f"{path}:{number}: cannot parse '{line[:60]}'")
        key = (match[1], int(match[2]))
        if key in streams:
            raise CheckError(f"{path}:{number}: repeated stream {key[0]} {key[1]}")
        if key[0] == "in" and not set(match[3]) <= {"0", "1"}:
            raise CheckError(f"{path}:{number}: unknown bits in the driven stream")
        streams[key] = match[3]
    if not ended or len(streams) != 2 * CHAINS:
        raise CheckError(f"{path} is incomplete ({len(streams)} streams, end {'found' if ended else 'missing'})")
    return streams


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Bit in[n] is applied before rising edge n and reaches scan_out after edge n + length - 1,
# so out[c] must equal in[c - length + 1] for every c from length - 1 on.
def compare(driven, observed, length, inverting):
    expected = driven[:len(driven) - length + 1]
    if inverting:
        expected = invert(expected)
    seen = observed[length - 1:]
    if seen == expected:
        return None

    differ = sum(1 for a, b in zip(seen, expected) if a != b)
    unknown = sum(1 for bit in seen if bit not in "01")
    detail = f"{differ} of {len(seen)} bits differ"
    if unknown:
        detail += f", {unknown} unknown"
    if set(seen) <= {"0"} or set(seen) <= {"1"}:
        detail += f", scan_out stuck at {seen[0]}"
    for delay in range(1, len(driven) - RANDOM_BITS + 1):
        for polarity in (False, True):
            reference = driven[:len(driven) - delay + 1]
            if (invert(reference) if polarity else reference) == observed[delay - 1:]:
                kind = "inverted" if polarity else "true"
                return f"{detail}, data appears {kind} after {delay} cycles"
    return detail


# ==============================================================================
# Check
# ==============================================================================

def check(arguments):
    output = Path(arguments.out).resolve()
    database = Path(arguments.odb).resolve()
    output.mkdir(parents=True, exist_ok=True)

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise CheckError(f"tool not found: {' '.join(missing)}")
    if not database.is_file():
        raise CheckError(f"database {database} not found")
    edit = None
    if arguments.edit:
        edit = Path(arguments.edit).resolve()
        if not edit.is_file():
            raise CheckError(f"edit script {edit} not found")
    for source in (*MACRO_MODELS, TESTBENCH, "checks/scan_shift.tcl"):
        if not (ROOT / source).is_file():
            raise CheckError(f"{source} not found")
    timings = {}

    # Trace and netlist
    chains_file = output / "chains.txt"
    netlist = output / "vsu_netlist.v"
    for stale in (chains_file, netlist):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_CHAINS=str(chains_file),
               SCAN_NETLIST=str(netlist), SCAN_EDIT=str(edit) if edit else "")
    timings["trace"] = run(["openroad", "-no_init", "-no_splash", "-exit", "checks/scan_shift.tcl"],
                           output / "trace.log", 600, env)
    if not chains_file.is_file() or not netlist.is_file():
        raise CheckError(f"trace wrote no chain list or netlist (log {output / 'trace.log'})")
    # Every ICG size and flavour gates the clock alike, so the one behavioural model of
    # rtl/mem stands for all of them.
    text = netlist.read_text()
    netlist.write_text(re.sub(r"\bICG\w*_ASAP7_75t_(SL|L|R)\b", "ICGx1_ASAP7_75t_R", text))
    add_header(netlist, f"Generated by checks/scan_shift.tcl from {database}")
    chains, unchained = parse_chains(chains_file)

    # Cell models
    # Yosys leaves out the clock gate, whose Liberty cell has no output function, so the
    # behavioural model of rtl/mem takes its place.
    models = output / "cell_models.v"
    models.unlink(missing_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    script += f"opt -full; opt_clean -purge; write_verilog -noattr {models}"
    timings["models"] = run(["yosys", "-q", "-p", script], output / "models.log", 300)
    add_header(models, "Generated by checks/scan_shift.py from the ASAP7 Liberty files")

    # Simulation
    traced = [entry["flops"] for entry in chains.values() if entry["error"] is None]
    cycles = max(traced + [1]) + RANDOM_BITS + FLUSH_BITS
    if cycles > MAX_CYCLES:
        raise CheckError(f"a chain of {cycles - RANDOM_BITS - FLUSH_BITS} flops exceeds the testbench")
    cfg_chains = 0
    for chain, entry in chains.items():
        clock = entry["clock"] or ("cfg_clk" if chain == CHAINS - 1 else "core_clk")
        if clock == "cfg_clk":
            cfg_chains |= 1 << chain

    program = output / "scan_shift.vvp"
    program.unlink(missing_ok=True)
    compile_log = output / "compile.log"
    timings["compile"] = run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb",
                              str(models), *MACRO_MODELS, str(netlist), TESTBENCH],
                             compile_log, 900)
    messages = compile_log.read_text().splitlines()
    if messages:
        raise CheckError(f"iverilog reported '{messages[0]}' (log {compile_log})")

    streams_file = output / "streams.txt"
    streams_file.unlink(missing_ok=True)
    simulation_log = output / "simulation.log"
    timings["simulation"] = run(["vvp", "-n", str(program), f"+cycles={cycles}",
                                 f"+random_cycles={RANDOM_BITS}", f"+flush_cycles={FLUSH_BITS}",
                                 f"+cfg_chains={cfg_chains:04x}",
                                 f"+streams={streams_file}"],
                                simulation_log, arguments.timeout)
    for number, line in enumerate(simulation_log.read_text().splitlines(), 1):
        if not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+[a-z]?s\)", line):
            raise CheckError(f"{simulation_log}:{number}: unexpected '{line[:80]}'")
    if not streams_file.is_file():
        raise CheckError(f"simulation wrote no streams (log {simulation_log})")
    streams = parse_streams(streams_file, cycles)

    # Results
    failed = []
    for chain in range(CHAINS):
        entry = chains[chain]
        if entry["error"]:
            result = f"FAIL trace: chain {entry['error']}"
            clock, length, polarity = "-", "-", "-"
        else:
            clock, length = entry["clock"], entry["flops"]
            inverting = (entry["flops"] + entry["inverters"]) % 2 == 1
            polarity = "inverted" if inverting else "true"
            if length == 0:
                result = "FAIL length 0"
            else:
                problem = compare(streams[("in", chain)], streams[("out", chain)], length, inverting)
                result = f"FAIL {problem}" if problem else "PASS"
        if result != "PASS":
            failed.append(chain)
        print(f"chain {chain:>2}  {clock:<8}  length {length:>5}  {polarity:<8}  {result}")

    print(f"scan_shift: {cycles} shift cycles, " +
          ", ".join(f"{step} {seconds:.0f} s" for step, seconds in timings.items()))
    problems = []
    if failed:
        problems.append("chains " + " ".join(str(chain) for chain in failed))
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")
    if problems:
        print("SCAN FAIL " + ", ".join(problems))
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation on the netlist of a database")
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--edit", help="OpenROAD script that edits the database before the trace")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1
    except Exception as error:
        print(f"SCAN FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
