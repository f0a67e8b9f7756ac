#!/usr/bin/env python3
# ===========================================================================
# reset_sim.py  Four-state reset simulation of one level
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PARTITION = "d2d_port"
LEVELS = (PARTITION, "albireo_d2d")
CASES = {PARTITION: ("auto", "off_auto"), "albireo_d2d": ("resets",)}
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_MODELS = [KIT / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "OA", "SIMPLE", "INVBUF")]
KIT_MODELS.append(KIT / "asap7sc7p5t_SEQ_RVT_TT_220101.v")
MACRO_MODELS = [Path("tb/models") / name for name in ("mem_fault_pkg.sv", "fakeram7_64x256.sv",
                                                      "fakeregfile_64x64.sv")]
BENCH = Path("tb/reset")
OUTPUT = Path("build/reset_sim")

# Outputs by treatment after reset, from Albireo-D2D Interface, sections 2
# to 6. A data bus is checked only while its valid is high.
CONTROL = ("phy_tx_valid", "phy_tx_sof", "fab_tx_ready", "fab_rx_valid", "fab_rx_vc", "fab_rx_last",
           "fab_rx_abort", "cfg_ack", "sts_link_up", "sts_crc_err_gray", "sts_nak_gray", "sts_replay_gray",
           "bist_done", "bist_pass", "ahb_hreadyout", "ahb_hresp")
DATA = {"phy_tx_data": "phy_tx_valid", "fab_rx_data": "fab_rx_valid"}
EXCLUDED = {
    "scan_out":   "used in shift only, and once chains are stitched it is the last flop of a chain",
    "mesh_out":   "data without a valid bit, passed on with no reset",
    "ahb_hrdata": "read data phase only, and the bench issues no transfer",
}

OUTPUT_PORT = re.compile(r"^\s*output\s+logic\s*(?:\[[^\]]+\]\s*)?(\w+)", re.M)
CHECKED = re.compile(r'expect_known\((?:\$sformatf\()?"([^"]+)"')
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b")
ASSERTION = re.compile(r"^ERROR: (\S+)\s*\n\s+Time: (\d+)\s+Scope: (\S+)", re.M)
CHECK_START = re.compile(r"^checking from (\d+) ps$", re.M)


class ToolError(Exception):
    pass


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ToolError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise ToolError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

def rtl_sources(level):
    package = Path("rtl/port/d2d_pkg.sv")
    files = [package, *sorted(Path("rtl/common").glob("*.sv"))]
    files += sorted(path for path in Path("rtl/port").glob("*.sv") if path != package)
    if level != PARTITION:
        files += sorted(Path("rtl/top").glob("*.sv"))
    return files


# The kit ships Verilog for its RVT cells only, and the other flavours have
# the same function, so the netlist copy names the RVT model throughout.
def netlist_sources(netlist, folder):
    if not netlist.is_file():
        raise ToolError(f"{netlist} is missing")
    copy = folder / f"{PARTITION}_sim.v"
    text, count = CELL.subn(r"\1_ASAP7_75t_R", netlist.read_text())
    copy.write_text(text)
    print(f"{netlist}: {count} cells mapped to RVT models")
    return [Path("rtl/port/d2d_pkg.sv"), copy]


def replace_sources(files, replacements):
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1:
            raise ToolError(f"{replacement.name} matches {len(matches)} design files")
        files[matches[0]] = replacement
    return files


# Every output of the level must be classified, and the bench must check
# every control output and data bus that the level has.
def check_output_list(level):
    design = Path("rtl/port/d2d_port.sv" if level == PARTITION else f"rtl/top/{level}.sv")
    outputs = {re.sub(r"^(phy|fab)\d_", r"\1_", name) for name in OUTPUT_PORT.findall(design.read_text())}
    unclassified = outputs - set(CONTROL) - set(DATA) - set(EXCLUDED)
    if unclassified:
        raise ToolError(f"{level} outputs not classified: {' '.join(sorted(unclassified))}")
    checked = {name.replace("%0d", "") for name in CHECKED.findall((BENCH / f"{level}_reset_tb.sv").read_text())}
    unchecked = (outputs & (set(CONTROL) | set(DATA))) - checked
    if unchecked:
        raise ToolError(f"{level} bench does not check {' '.join(sorted(unchecked))}")
    print(f"{level}: {len(outputs & set(CONTROL))} control outputs, {len(outputs & set(DATA))} data buses, "
          f"{len(outputs & set(EXCLUDED))} excluded ({' '.join(sorted(outputs & set(EXCLUDED)))})")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def judge(level, case, log):
    """Failure lines of one case, and the count of assertions before its checks."""
    start = CHECK_START.search(log)
    if not start:
        return [f"{level} {case}: the bench never started its checks"], 0
    failures = [line for line in log.splitlines() if re.match(r"\d+ ps  ", line)]
    early = 0
    matched = ASSERTION.findall(log)
    messages = len(re.findall(r"^(?:ERROR|FATAL|WARNING)", log, re.M))
    if messages != len(matched):
        failures.append(f"{messages - len(matched)} simulator messages of unknown form")
    for source, stamp, scope in matched:
        if int(stamp) < int(start.group(1)):
            early += 1
        else:
            failures.append(f"assertion {source} at {stamp} ps in {scope}")
    verdicts = [line for line in log.splitlines() if line.startswith("RESET ")]
    if len(verdicts) != 1 or not verdicts[0].startswith("RESET PASS"):
        failures.append(verdicts[0] if verdicts else f"{level} {case}: no verdict")
    return failures, early


def simulate(level, folder, netlist=None, defines=(), replacements=()):
    check_output_list(level)
    folder.mkdir(parents=True, exist_ok=True)
    top = f"{level}_reset_tb"
    if netlist:
        design = netlist_sources(netlist, folder)
        libraries = KIT_MODELS
    else:
        design = replace_sources(rtl_sources(level), replacements) + [BENCH / "icg_cell.sv"]
        libraries = []
    sources = [BENCH / "reset_check_pkg.sv", *MACRO_MODELS, *design, BENCH / f"{top}.sv"]
    missing = [str(path) for path in sources + libraries if not path.is_file()]
    if missing:
        raise ToolError(f"missing {' '.join(missing)}")

    # Compile
    started = time.monotonic()
    command = ["iverilog", "-g2012", "-s", top, "-o", str(folder / f"{top}.vvp")]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    for library in libraries:
        command += ["-l", str(library)]
    compile_log = run(command, folder / "compile.log")
    limits = sorted({line for line in compile_log.splitlines() if ": sorry: " in line})
    print(f"{level}: compiled in {time.monotonic() - started:.1f} s, "
          f"{len(limits)} Icarus limitations noted in {folder / 'compile.log'}")

    # Run every case
    failed = 0
    for case in CASES[level]:
        started = time.monotonic()
        log = run(["vvp", "-n", str(folder / f"{top}.vvp"), f"+case={case}"], folder / f"{case}.log")
        failures, early = judge(level, case, log)
        print(f"{level} {case:9s} {'FAIL' if failures else 'PASS'}  {time.monotonic() - started:5.1f} s"
              f"  {len(failures)} failures, {early} assertions before the checks, log {folder / (case + '.log')}")
        for line in failures[:8]:
            print(f"    {line}")
        failed += bool(failures)
    return failed


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each bad input must fail on an unknown output, not on a compile error.

RX_GATE_LINE = "assign enable_rx = ~off & (always_on | rx_busy | link_restart);"
RX_GATE_BAD = "assign enable_rx = ~off & ((state == PWR_ON) | (state == PWR_BIST) | rx_busy | link_restart);"


def expect_unknown(name, level, folder, **options):
    try:
        failed = simulate(level, folder, **options)
    except ToolError as error:
        print(f"{name}: tool error, {error}")
        return False
    logs = [(folder / f"{case}.log").read_text() for case in CASES[level]]
    caught = failed == len(logs) and all(re.search(r"^\d+ ps  \w+ unknown$", log, re.M) for log in logs)
    print(f"{name}: {'caught' if caught else 'MISSED'}")
    return caught


def selftest():
    folder = OUTPUT / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    results = []

    # Reset no longer opens the receive root gate
    gate = folder / "rx_gate"
    gate.mkdir(exist_ok=True)
    text = Path("rtl/port/port_clkgate.sv").read_text()
    if text.count(RX_GATE_LINE) != 1:
        raise ToolError("receive gate enable not found in port_clkgate.sv")
    (gate / "port_clkgate.sv").write_text(text.replace(RX_GATE_LINE, RX_GATE_BAD))
    for level in LEVELS:
        results.append(expect_unknown(f"{level} receive gate closed in reset", level, folder / f"rx_gate_{level}",
                                      replacements=[gate / "port_clkgate.sv"]))

    # One reset cycle, before the gates have opened
    results.append(expect_unknown(f"{PARTITION} reset of one cycle", PARTITION, folder / "short_reset",
                                  defines=["PORT_RESET_CYCLES=1"]))

    # A netlist that is not there must stop the run
    try:
        simulate(PARTITION, folder / "no_netlist", netlist=folder / "no_netlist.v")
        print("missing netlist: MISSED")
        results.append(False)
    except ToolError as error:
        print(f"missing netlist: caught, {error}")
        results.append(True)

    print(f"selftest: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", choices=LEVELS + ("selftest",))
    parser.add_argument("--netlist", type=Path, nargs="?", const=Path(f"build/{PARTITION}/1_synth.v"),
                        help=f"simulate a {PARTITION} netlist with the kit's cell models")
    parser.add_argument("--define", action="append", default=[], help="bench define, NAME=VALUE")
    options = parser.parse_args()
    try:
        if options.level == "selftest":
            return selftest()
        if options.netlist and options.level != PARTITION:
            raise ToolError(f"--netlist applies to {PARTITION} only")
        folder = OUTPUT / (options.level + ("_netlist" if options.netlist else ""))
        failed = simulate(options.level, folder, netlist=options.netlist, defines=options.define)
    except ToolError as error:
        print(f"reset_sim: {error}")
        return 2
    print(f"{options.level}: {len(CASES[options.level]) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
