#!/usr/bin/env python3
# ===========================================================================
# scan_sim.py  Scan shift simulation of a placed netlist
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PARTITION = "d2d_port"
LEVELS = (PARTITION, "albireo_d2d")
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_MODELS = [KIT / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "OA", "SIMPLE", "INVBUF")]
KIT_MODELS.append(KIT / "asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = Path("tb/scan")

CELL = re.compile(r"^ (\w+?)_ASAP7_75t_(?:R|L|SL) ", re.M)
PORT = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", re.M)


class ScanError(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def write_netlist(level, folder, stage):
    database = Path(f"build/{level}/{stage}.odb")
    if not database.is_file():
        raise ScanError(f"{database} is missing")
    netlist = folder / f"{level}.v"
    script = folder / f"{level}_netlist.tcl"
    script.write_text(f"read_db {database}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(script)],
        folder / f"{level}_netlist.log")
    return netlist.read_text()


# Every flavour maps to the kit's RVT model, which is the only one shipped
# as Verilog, and every scan flop to the delayed wrapper.
def map_cells(text):
    def rename(match):
        return " scan_flop " if match.group(1).startswith("SDFH") else f" {match.group(1)}_ASAP7_75t_R "
    return CELL.sub(rename, text)


# A broken chain has the middle scan flop of the netlist with its SI pin
# left open or tied low.
def break_chain(text, fault):
    flops = [match.end() for match in re.finditer(r"^ scan_flop ", text, re.M)]
    if not flops:
        raise ScanError("no scan flop to break")
    start = flops[len(flops) // 2]
    name = text[start:text.index(" (", start)]
    pin = re.compile(r"\.SI\([^()]*\)").search(text, start)
    print(f"SI of {name} {'left open' if fault == 'open' else 'tied low'}")
    return text[:pin.start()] + (".SI()" if fault == "open" else ".SI(1'b0)") + text[pin.end():]


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
# Both clocks take the shift clock, scan_en and test_mode are held high and
# every other input low.

def dut_instance(level, text):
    header = text[:text.index(";\n", text.index(");")) + 2]
    body = text[len(header):text.index("\n wire ")]
    connections = []
    chains = 0
    for direction, high, low, name in PORT.findall(body):
        width = int(high) - int(low) + 1 if high else 1
        if name in ("scan_in", "scan_out"):
            chains = width
            signal = name
        elif direction == "output":
            signal = ""
        elif name.startswith("clk_"):
            signal = "clk"
        elif name in ("scan_en", "test_mode"):
            signal = "1'b1"
        else:
            signal = f"{width}'d0"
        connections.append(f"    .{name}({signal})")
    if not chains:
        raise ScanError(f"{level} has no scan ports")
    return chains, f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a placed or routed level.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--break-si", choices=("open", "low"), help="break one chain at an SI pin")
    parser.add_argument("--stage", default="10_detail_place", help="database of both levels, such as final")
    options = parser.parse_args()
    level = options.level
    folder = Path("build/scan_sim") / (level + (f"_{options.break_si}" if options.break_si else "")
                                       + ("" if options.stage == "10_detail_place" else f"_{options.stage}"))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    started = time.monotonic()

    # Netlists
    texts = {name: map_cells(write_netlist(name, folder, options.stage)) for name in {PARTITION, level}}
    if options.break_si:
        texts[level] = break_chain(texts[level], options.break_si)
    for name, text in texts.items():
        (folder / f"{name}_sim.v").write_text(text)
    flops = texts[level].count("\n scan_flop ")
    if level != PARTITION:
        partitions = len(re.findall(rf"^ {PARTITION} ", texts[level], re.M))
        flops += partitions * texts[PARTITION].count("\n scan_flop ")
    print(f"netlists written in {time.monotonic() - started:.0f} s, {flops} scan flops")

    # Testbench
    chains, instance = dut_instance(level, texts[level])
    (folder / "dut.vh").write_text(instance)

    # Compile and run
    compiled = time.monotonic()
    sources = [BENCH / "scan_bench.sv", BENCH / "scan_models.v", *KIT_MODELS]
    sources += [folder / f"{name}_sim.v" for name in texts]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise ScanError(f"missing {' '.join(missing)}")
    run(["iverilog", "-g2012", "-s", "scan_bench", "-I", str(folder),
         "-P", f"scan_bench.CHAINS={chains}", "-P", f"scan_bench.FLOPS={flops}",
         "-o", str(folder / "scan_bench.vvp"), *map(str, sources)], folder / "compile.log")
    print(f"compiled in {time.monotonic() - compiled:.0f} s")

    simulated = time.monotonic()
    log = folder / "shift.log"
    run(["vvp", "-n", str(folder / "scan_bench.vvp")], log)
    report = log.read_text()
    table = report.find("chain  flops")
    print(report[table:].rstrip() if table >= 0 else report[-2000:].rstrip())
    print(f"simulated in {time.monotonic() - simulated:.0f} s, {time.monotonic() - started:.0f} s in all")
    if "\nscan shift passed\n" not in report:
        raise ScanError(f"{level} scan shift failed, see {log}")


if __name__ == "__main__":
    try:
        main()
    except (ScanError, OSError, ValueError) as error:
        print(f"scan_sim: {error}", file=sys.stderr)
        sys.exit(1)
