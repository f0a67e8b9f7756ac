#!/usr/bin/env python3
# ===========================================================================
# bist_sim.py  Memory test simulation of a routed netlist
# ===========================================================================

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

from reset_sim import KIT_MODELS, LEVELS, MACRO_MODELS, PARTITION, ToolError, run

BENCH = Path("tb/bist")
LEVEL_SOURCES = {PARTITION: [], "albireo_d2d": [Path("tb/top_ahb_manager.sv")]}

# March C- writes every word five times and reads it five times
MARCH_READS = 5 * 64
MARCH_WRITES = 5 * 64

# Ports of these names connect to the bench's signals of the same name.
# Every other input is tied low and every other output is left open.
BENCH_PORTS = {
    PARTITION: {"clk_link", "rst_n", "pwr_state", "pwr_epoch", "cfg_req", "cfg_ack", "cfg_keepalive",
                "cfg_replay_timeout", "bist_done", "bist_pass"},
    "albireo_d2d": {"clk_link", "clk_fab", "rst_link_n", "rst_fab_n", "ahb_hsel", "ahb_haddr", "ahb_htrans",
                    "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "ahb_hrdata", "ahb_hreadyout",
                    "ahb_hresp"},
}

CELL = re.compile(r"^ (\w+?)_ASAP7_75t_(?:R|L|SL) ", re.M)
MACRO = re.compile(r"^ (fakeram7_64x256|fakeregfile_64x64) ", re.M)
PORT = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", re.M)
FLOP_WRAPPERS = {"SDFH": "bist_scan_flop", "DFFASRHQN": "bist_reset_flop"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")

PORT_LINE = re.compile(r"^port (\S+) done (\S+) passed (\S+) cycles (\d+)$", re.M)
MACRO_LINE = re.compile(r"^macro (\S+) reads (\d+) writes (\d+) words_read (\d+) words_written (\d+) "
                        r"mismatches (\d+) unknown (\d+) unchecked (\d+) pins_unknown (\d+)$", re.M)
MISS_LINE = re.compile(r"^macro (\S+) first miss: (.*)$", re.M)
PLANTED_LINE = re.compile(r"^fault planted in (\S+): (.*)$", re.M)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Every flavour maps to the kit's RVT model, the only one shipped as
# Verilog, every flop to its delayed wrapper, and every macro to the
# wrapper that holds the project's model with its checker.

def map_cells(path):
    if not path.is_file():
        raise ToolError(f"{path} is missing")
    counts = {"flops": 0, "cells": 0}

    def rename(match):
        cell = match.group(1)
        for prefix, wrapper in FLOP_WRAPPERS.items():
            if cell.startswith(prefix):
                counts["flops"] += 1
                return f" {wrapper} "
        if cell.startswith(SEQUENTIAL):
            raise ToolError(f"{path}: no delayed wrapper for {cell}")
        counts["cells"] += 1
        return f" {cell}_ASAP7_75t_R "

    text = CELL.sub(rename, path.read_text())
    text, macros = MACRO.subn(r" bist_\1 ", text)
    print(f"{path}: {counts['cells']} cells, {counts['flops']} flops, {macros} macros")
    return text, macros


def dut_instance(level, text):
    header = text[:text.index(";\n", text.index(");")) + 2]
    body = text[len(header):text.index("\n wire ")]
    connections = []
    for direction, high, low, name in PORT.findall(body):
        width = int(high) - int(low) + 1 if high else 1
        if name in BENCH_PORTS[level]:
            signal = name
        elif direction == "output":
            signal = ""
        else:
            signal = f"{width}'d0"
        connections.append(f"    .{name}({signal})")
    found = {line.split("(")[0].strip(" .") for line in connections}
    if BENCH_PORTS[level] - found:
        raise ToolError(f"{level} has no port {' '.join(sorted(BENCH_PORTS[level] - found))}")
    return f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n"


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def judge(log, ports, macros, fault):
    failures = [line[5:] for line in log.splitlines() if line.startswith("FAIL ")]
    if "\nBENCH DONE\n" not in log and "\nBENCH FAILED\n" not in log:
        failures.append("the bench did not finish")

    results = PORT_LINE.findall(log)
    if len(results) != ports:
        failures.append(f"{len(results)} port results, expected {ports}")
    for port, done, passed, _ in results:
        if done != "1" or passed != "1":
            failures.append(f"port {port} BIST done {done} passed {passed}")

    rows = MACRO_LINE.findall(log)
    if len(rows) != macros:
        failures.append(f"{len(rows)} macro reports, expected {macros}")
    misses = dict(MISS_LINE.findall(log))
    for name, reads, writes, words_read, words_written, mismatches, unknown, unchecked, pins in rows:
        problems = []
        if int(reads) != MARCH_READS or int(writes) != MARCH_WRITES:
            problems.append(f"{reads} reads and {writes} writes, expected {MARCH_READS} and {MARCH_WRITES}")
        if int(words_read) != 64 or int(words_written) != 64:
            problems.append(f"{words_read} words read and {words_written} written of 64")
        if int(mismatches):
            problems.append(f"{mismatches} reads differ")
        if int(unknown):
            problems.append(f"{unknown} reads unknown")
        if int(unchecked):
            problems.append(f"{unchecked} reads of words never written")
        if int(pins):
            problems.append(f"{pins} edges with unknown control pins")
        if problems:
            first = f", first {misses[name]}" if name in misses else ""
            failures.append(f"macro {name}: {', '.join(problems)}{first}")

    planted = PLANTED_LINE.findall(log)
    if fault and len(planted) != 1:
        failures.append(f"the fault {fault} was planted in {len(planted)} macros")
    return failures, results, rows, planted


def report(path, level, results, rows, planted, failures, seconds):
    lines = [f"Memory test of {level}, routed netlist, zero delay", ""]
    lines += [f"fault planted in {name}: {what}" for name, what in planted]
    lines += ["", "port      done  passed  cycles"]
    lines += [f"{port:9s} {done:5s} {passed:7s} {cycles}" for port, done, passed, cycles in results]
    clean = sum(1 for row in rows if row[1:3] == (str(MARCH_READS), str(MARCH_WRITES)) and set(row[5:]) == {"0"})
    lines += ["", f"macros: {len(rows)} reported, {clean} with the full March C- and no miss", ""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines += [f"simulated in {seconds:.0f} s", f"memory test {'failed' if failures else 'passed'}"]
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def simulate(options, folder):
    level = options.level
    started = time.monotonic()

    # Netlists and the design instance
    netlists = [options.build / name / "final.v" for name in dict.fromkeys((level, PARTITION))]
    texts = {}
    macro_count = {}
    for netlist in netlists:
        name = netlist.parent.name
        texts[name], macro_count[name] = map_cells(netlist)
        (folder / f"{name}_sim.v").write_text(texts[name])
    ports = 1
    if level != PARTITION:
        ports = len(re.findall(rf"^ {PARTITION} ", texts[level], re.M))
    macros = ports * macro_count[PARTITION]
    if not macros:
        raise ToolError("no macro found in the netlists")
    (folder / "dut.vh").write_text(dut_instance(level, texts[level]))

    # Compile
    top = f"{level}_bist_tb"
    sources = [BENCH / "bist_pkg.sv", *MACRO_MODELS, BENCH / "bist_macros.sv", BENCH / "bist_cells.v"]
    sources += [folder / f"{name}_sim.v" for name in texts] + LEVEL_SOURCES[level] + [BENCH / f"{top}.sv"]
    missing = [str(path) for path in sources + KIT_MODELS if not path.is_file()]
    if missing:
        raise ToolError(f"missing {' '.join(missing)}")
    command = ["iverilog", "-g2012", "-s", top, "-I", str(folder), "-o", str(folder / f"{top}.vvp")]
    command += [str(path) for path in sources]
    for library in KIT_MODELS:
        command += ["-l", str(library)]
    run(command, folder / "compile.log")
    print(f"compiled in {time.monotonic() - started:.0f} s")

    # Simulate
    simulated = time.monotonic()
    plusargs = []
    if options.fault:
        plusargs = [f"+fault_macro={options.fault}", f"+fault_word={options.word}", f"+fault_bit={options.bit}",
                    f"+fault_value={options.value}"]
    log = run(["vvp", "-n", str(folder / f"{top}.vvp"), *plusargs], folder / "bist.log")
    seconds = time.monotonic() - simulated
    failures, results, rows, planted = judge(log, ports, macros, options.fault)
    report(folder / "summary.rpt", level, results, rows, planted, failures, seconds)
    print(f"{time.monotonic() - started:.0f} s in all")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Run the memory test on a routed netlist.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--fault", help="macro instance below the design, such as u_port3.u_rx_buf/g_macro[5].u_ram/u_macro")
    parser.add_argument("--word", type=int, default=0)
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--value", choices=("0", "1", "x"), default="1")
    parser.add_argument("--build", type=Path, default=Path("build"), help="folder of the netlists")
    parser.add_argument("--output", type=Path, help="folder, default build/bist/LEVEL")
    options = parser.parse_args()
    folder = options.output or Path("build/bist") / options.level
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    try:
        return simulate(options, folder)
    except (ToolError, OSError, ValueError) as error:
        print(f"bist_sim: FAIL {error}")
        (folder / "summary.rpt").write_text(f"FAIL {error}\nmemory test failed\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
