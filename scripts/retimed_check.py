#!/usr/bin/env python3
# ============================================================================
# retimed_check.py  Lockstep of the RTL and synthesized top
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import FAMILIES, KIT_LIB, VT_OF_SUFFIX, ScanError, classify_cell, icg_model, read_liberty_cells

PROJECT = Path(__file__).resolve().parent.parent
DESIGN  = PROJECT / "designs" / "dmp_top.json"
BENCH   = PROJECT / "tb" / "dmp_top_tb.sv"
WRAPPER = PROJECT / "tb" / "dmp_top_lockstep.sv"
MACROS  = [PROJECT / "rtl" / "macros" / "fakeregfile_64x64.sv", PROJECT / "rtl" / "macros" / "fakeregfile_128x64.sv"]

NETLIST_TOP = "dmp_top_netlist"
IDLE_SLOTS  = [1, 2, 3, 4]


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def run(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    if code != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        fail(f"{Path(command[0]).name} exited with {code}, see {log_path}:\n  " + "\n  ".join(tail))
    return time.monotonic() - started


# ============================================================================
# Netlist probes
# ============================================================================

# Wrapper vector, width, and the netlist net of each bit
PROBES = [
    ("gate_bank_enable",  5,   lambda i: f"u_block_buffer.g_bank[{i}].u_ram.wen_in"),
    ("gate_bank_address", 30,  lambda i: f"u_block_buffer.g_bank[{i // 6}].u_ram.waddr_in[{i % 6}]"),
    ("gate_bank_data",    320, lambda i: f"u_block_buffer.g_bank[{i // 64}].u_ram.wdata_in[{i % 64}]"),
    ("gate_bank_header",  10,  lambda i: f"u_block_buffer.write_block[{66 * (i // 2) + 64 + i % 2}]"),
    ("gate_row_index",    10,  lambda i: f"row_index[{i}]"),
    ("gate_row_data",     8,   lambda i: f"row_data[{i}]"),
    ("gate_row_assigned", 8,   lambda i: f"row_assigned[{i}]"),
    ("gate_row_client",   24,  lambda i: f"row_client[{i}]"),
]


def copy_netlist(source, target):
    text = source.read_text()
    header = re.compile(r"^module\s+dmp_top\s*\(", re.M)
    if len(header.findall(text)) != 1:
        fail(f"{source} does not define module dmp_top exactly once")
    text = header.sub(f"module {NETLIST_TOP}(", text)
    target.write_text(text)

    declared = set(re.findall(r"^\s*wire\s+\\(\S+)\s*;", text, re.M))
    missing = [name(i) for _, width, name in PROBES for i in range(width) if name(i) not in declared]
    if missing:
        fail(f"{source} has no net {missing[0]} ({len(missing)} probe nets missing)")
    cells = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", text, re.M))
    return cells


def write_probes(path):
    lines = []
    for vector, width, name in PROBES:
        for i in range(width):
            lines.append(f"assign {vector}[{i}] = netlist.\\{name(i)} ;")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Cell models
# ============================================================================

def write_cell_models(cells, work, timeout):
    vts = sorted({VT_OF_SUFFIX[cell.rsplit("_", 1)[1]] for cell in cells})
    liberty = []
    for vt in vts:
        for family in FAMILIES:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {vt} Liberty in {KIT_LIB}")
            liberty.append(found[0])
    described = read_liberty_cells(liberty, cells)
    missing = sorted(cells - set(described))
    if missing:
        fail(f"cells without Liberty: {' '.join(missing)}")
    kinds = {name: classify_cell(name, cell) for name, cell in described.items()}

    # Yosys cannot read the clock gate's statetable, so its model is written here
    gates = sorted(cell for cell in cells if kinds[cell]["role"] == "clock_gate")
    from_liberty = sorted(cell for cell in cells if cell not in gates)
    models = work / "cell_models.v"
    script = work / "cell_models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    lines.append(f"select {' '.join(from_liberty)}")
    lines.append(f"write_verilog -noattr -selected {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cell_models.log", timeout)
    extra = work / "cell_extra.v"
    extra.write_text("\n".join(icg_model(cell, kinds[cell]) for cell in gates) + "\n")
    return [models, extra]


# ============================================================================
# Result
# ============================================================================

def read_result(log_path):
    text = log_path.read_text(errors="replace")
    result = {"mismatches": [line for line in text.splitlines() if line.startswith("LOCKSTEP MISMATCH ")]}
    patterns = {
        "compared":     (r"^LOCKSTEP COMPARED (\d+)$", 1),
        "mismatch_sum": (r"^LOCKSTEP MISMATCHES (\d+)$", 1),
        "idle_cycles":  (r"^LOCKSTEP IDLE_CYCLES (\d+)$", 1),
        "idle_writes":  (r"^LOCKSTEP IDLE_WRITES" + r" (\d+)" * 5 + "$", 5),
        "stuff_rows":   (r"^LOCKSTEP STUFF_ROWS" + r" (\d+)" * 8 + "$", 8),
    }
    for key, (pattern, count) in patterns.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            fail(f"{log_path}: {len(found)} lines match '{pattern}', expected one")
        values = [int(value) for value in ([found[0]] if count == 1 else found[0])]
        result[key] = values[0] if count == 1 else values
    result["bench_pass"] = re.search(r"^BENCH PASS$", text, re.M) is not None
    result["bench_fail"] = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    result["blocks"] = re.findall(r"^FIGURE blocks_per_cycle (\S+)$", text, re.M)
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the synthesized top beside the RTL on the bench's workload")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of dmp_top")
    parser.add_argument("--work", required=True, help="folder for the models, build and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--test", default="workload")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=300, help="seconds for each seed")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    for path in [netlist, DESIGN, BENCH, WRAPPER] + MACROS:
        if not path.is_file():
            fail(f"{path} does not exist")
    config = json.loads(DESIGN.read_text())
    sources = [PROJECT / path for path in config["files"]]
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")

    # Netlist under its own module name, its probes, and the kit cells of
    # both designs, since the RTL's clock gate and clock mux are kit cells
    netlist_copy = work / f"{NETLIST_TOP}.v"
    cells = copy_netlist(netlist, netlist_copy)
    for path in sources:
        cells.update(re.findall(r"\b([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\b", path.read_text()))
    write_probes(work / "netlist_probes.svh")
    cell_files = write_cell_models(cells, work, arguments.build_timeout)
    print(f"netlist: {netlist.resolve()}, {len(cells)} cell types")

    # The netlist's evaluation is one function of several megabytes, which
    # takes GCC a quarter of an hour at -Os and a few minutes unoptimized
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1fs", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "dmp_top_lockstep", "--Mdir", str(objects), "-o", "lockstep",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-j", str(arguments.threads), f"-I{PROJECT / 'tb'}", f"-I{work}"]
    command += [str(path) for path in cell_files + MACROS + sources]
    command += [str(netlist_copy), str(BENCH), str(WRAPPER)]
    seconds = run(command, work / "build.log", arguments.build_timeout)
    print(f"build: {seconds:.0f} s")

    # One run for each seed, stopped at the first that fails
    failures = []
    compared = 0
    idle_cycles = 0
    idle = [0] * 5
    stuff = [0] * 8
    print(f"{'seed':>4}  {'cycles':>7}  {'blocks/cycle':>12}  {'idle writes':>11}  {'stuffed rows':>12}  {'seconds':>7}  result")
    for seed in arguments.seeds:
        log_path = work / f"lockstep_{arguments.test}_{seed}.log"
        seconds = run([str(objects / "lockstep"), f"+test={arguments.test}", f"+seed={seed}",
                       "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log_path, arguments.run_timeout)
        result = read_result(log_path)
        compared += result["compared"]
        idle_cycles += result["idle_cycles"]
        idle = [total + count for total, count in zip(idle, result["idle_writes"])]
        stuff = [total + count for total, count in zip(stuff, result["stuff_rows"])]

        verdict = "pass"
        if result["mismatches"] or result["mismatch_sum"]:
            first = result["mismatches"][0][len("LOCKSTEP MISMATCH "):] if result["mismatches"] else "none printed"
            verdict = "MISMATCH"
            failures.append(f"seed {seed}: {result['mismatch_sum']} mismatches in the first mismatching cycle, "
                            f"the first {first}")
        elif not result["bench_pass"]:
            verdict = "BENCH FAIL"
            failures.append(f"seed {seed}: the bench did not pass: " + ("; ".join(result["bench_fail"]) or "no verdict"))
        elif result["compared"] == 0:
            verdict = "NOT COMPARED"
            failures.append(f"seed {seed}: no core cycle was compared")
        blocks = result["blocks"][0] if result["blocks"] else "-"
        print(f"{seed:>4}  {result['compared']:>7}  {blocks:>12}  {result['idle_cycles']:>11}  "
              f"{sum(result['stuff_rows']):>12}  {seconds:>7.0f}  {verdict}")
        if failures:
            break

    # Activity behind the replaced registers
    print(f"core cycles compared: {compared}")
    print(f"cycles with a bank writing an inserted idle: {idle_cycles}")
    print("idle writes by pool slot: " + ", ".join(f"slot {slot} {count}" for slot, count in enumerate(idle)))
    print("stuffed rows by stuff lane: " + (", ".join(f"lane {lane} {count}" for lane, count in enumerate(stuff)
                                                       if count) or "none"))
    if not failures:
        unused = [slot for slot in IDLE_SLOTS if idle[slot] == 0]
        if unused:
            failures.append(f"no bank wrote the inserted idle of pool slot {', '.join(map(str, unused))}")
        if sum(1 for count in stuff if count) < 2:
            failures.append("fewer than two different stuff lanes were used")

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print("RETIMED CHECK FAIL")
        return 1
    print(f"RETIMED CHECK PASS {len(arguments.seeds)} seeds, {compared} cycles, {idle_cycles} idle write cycles, "
          f"{sum(stuff)} stuffed rows")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ScanError, OSError, ValueError) as error:
        print(f"retimed_check: {error}", file=sys.stderr)
        print("RETIMED CHECK FAIL", file=sys.stderr)
        sys.exit(1)
