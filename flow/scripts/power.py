#!/usr/bin/env python3
# ===========================================================================
# power.py  Workload power, ratios and IR drop sums
# ===========================================================================

# Each netlist is simulated at gate level in Verilator inside its own bench,
# because only the netlist's own nets give OpenSTA activity on every pin. The
# partition bench gives a port at line rate and idle and the top bench the
# top's own cells with the partitions in RTL, which compose the workloads as
# the power section of the specification writes them.

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PARTITION = "d2d_port"
TOP = "albireo_d2d"
LEVELS = (PARTITION, TOP)
PORTS = 6
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
OUTPUT = Path("build/power")
THREADS = 4
SUPPLY_V = 0.7

LIBERTY = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")
FLAVOURS = ("LVT", "RVT", "SLVT")

# Macro power in mW, enabled and disabled
MACRO_MW = {
    "fakeram7_64x256":   (5.0, 0.2),
    "fakeregfile_64x64": (2.0, 0.1),
}

# Workloads as the partitions at line rate, the others idle, and the top's
# runs with the mesh holding and toggling. The top bench's partial run
# drives ports 0 and 1.
WORKLOADS = {
    "full":    {"line_rate": (0, 1, 2, 3, 4, 5), "holds": "workload", "toggles": "workload"},
    "partial": {"line_rate": (0, 1),             "holds": "partial",  "toggles": "partial_mesh"},
    "idle":    {"line_rate": (),                 "holds": "idle",     "toggles": "idle_mesh"},
}
MESH = ("holds", "toggles")
PARTITION_INSTANCE = "u_port{}"
RATIO_BOUND = {"partial": 0.45, "idle": 0.15}
PORT_BOUND = {"partial": 0.7, "idle": 0.9}

# Static drop at full load, top and partition together, and no higher in
# the other workloads
IR_LIMIT_PCT = 2.4

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A window opens a number of link cycles after its run's marker in the
# wrapper bench and lasts a number of cycles. The idle windows hold whole
# keep-alive intervals of 256 cycles.

RUNS = {
    PARTITION: {
        "workload": ("+test=workload", 300, 2000),
        "idle":     ("+test=idle", 0, 1280),
    },
    TOP: {
        "workload":     ("+test=workload", 0, 2048),
        "partial":      ("+test=partial", 400, 2000),
        "idle":         ("+test=idle", 96, 768),
        "partial_mesh": ("+test=partial +power_mesh", 400, 2000),
        "idle_mesh":    ("+test=idle +power_mesh", 96, 768),
    },
}

BENCH_FILES = {
    PARTITION: ["tb/models/mem_fault_pkg.sv", "tb/bench_pkg.sv", "tb/port_channel.sv", "tb/port_fabric_source.sv",
                "tb/port_fabric_sink.sv", "tb/port_scoreboard.sv", "tb/d2d_port_tb.sv"],
    TOP: ["tb/models/mem_fault_pkg.sv", "tb/bench_pkg.sv", "tb/top_channel.sv", "tb/top_fabric_source.sv",
          "tb/top_fabric_sink.sv", "tb/top_ahb_manager.sv", "tb/albireo_d2d_tb.sv"],
}
WRAPPER = {PARTITION: "power_port_tb", TOP: "power_top_tb"}
PARTITION_VIEW = Path(f"build/{PARTITION}/{PARTITION}_typical.lib")
SCRIPTS = ["flow/scripts/power.py", "flow/scripts/power_netlist.tcl", "flow/scripts/power_report.tcl"]
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_64x64.sv"]


class PowerError(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=None if env is None else {**os.environ, **env})
    except subprocess.TimeoutExpired:
        raise PowerError(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise PowerError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise PowerError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def openroad(script, log, env, timeout=1200):
    return run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script], log, timeout, env)


def parallel(jobs, workers):
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(job) for job in jobs]
        return [future.result() for future in futures]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, timeout=30)
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True,
                                 text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    return (head.stdout.strip() or "unknown") + (" with local changes" if changes.stdout.strip() else "")


# ---------------------------------------------------------------------------
# Databases and netlists
# ---------------------------------------------------------------------------

# The database is copied first, because OpenROAD can write beside what it
# reads.
def prepare(level, stage, folder):
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(f"build/{level}/{stage}.odb")
    if not source.is_file():
        raise PowerError(f"{source} is missing")
    database = folder / f"{level}.odb"
    shutil.copyfile(source, database)
    spef = ""
    if stage == "final":
        source_spef = source.with_suffix(".spef")
        if not source_spef.is_file():
            raise PowerError(f"{source_spef} is missing")
        spef = str(folder / f"{level}.spef")
        # Names with an escaped '/' are renamed as in power_netlist.tcl
        Path(spef).write_text(source_spef.read_text().replace("\\/", "_"))
    netlist = folder / f"{level}.v"
    openroad("flow/scripts/power_netlist.tcl", folder / "netlist.log",
             {"POWER_DB": str(database), "POWER_NETLIST": str(netlist)}, timeout=600)
    return {"level": level, "folder": folder, "database": database, "spef": spef, "netlist": Netlist(netlist)}


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\d+:\d+\])|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, index, constant, width, symbol = match.groups()
        if escaped is not None:
            yield "net", escaped, "\\" + escaped + " "
        elif name is not None:
            yield "net", name + (index or ""), name + (index or "")
        elif constant is not None:
            yield "constant", constant, constant
        elif width is not None:
            yield "range", width, width
        else:
            yield "symbol", symbol, symbol


class Netlist:
    """Ports, instances and pin connections of a flat netlist from OpenROAD."""

    def __init__(self, path):
        self.path = Path(path)
        self.ports = []
        self.instances = []
        self.references = {}
        self.items = list(tokens(self.path.read_text()))
        self.position = 0
        self.parse()
        del self.items

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise PowerError(f"{self.path}: unexpected end")
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item[1] != expected:
            raise PowerError(f"{self.path}: expected '{expected}', found '{item[1]}' at token {self.position}")
        return item

    def net(self, name, reference):
        known = self.references.setdefault(name, reference)
        if known != reference:
            raise PowerError(f"{self.path}: net {name} is named both {known} and {reference}")

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        while self.take()[1] != ";":
            pass
        while True:
            kind, word, _ = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif kind == "net" and word != "assign":
                self.instances.append((self.take()[1], word, self.connections()))
            else:
                raise PowerError(f"{self.path}: unparsed statement at '{word}'")

    def declaration(self, word):
        bits = None
        item = self.take()
        if item[0] == "range":
            high, low = (int(value) for value in item[1][1:-1].split(":"))
            bits = range(min(high, low), max(high, low) + 1)
            item = self.take()
        while True:
            if item[0] != "net":
                raise PowerError(f"{self.path}: unparsed declaration near '{item[1]}'")
            names = [(f"{item[1]}[{bit}]",) * 2 for bit in bits] if bits else [(item[1], item[2])]
            for name, reference in names:
                self.net(name, reference)
                if word != "wire":
                    self.ports.append(name)
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise PowerError(f"{self.path}: unparsed declaration near '{separator}'")
            item = self.take()

    # A bus pin takes a concatenation, most significant bit first
    def connections(self):
        pins = []
        self.take("(")
        while True:
            item = self.take()
            if item[1] == ")":
                break
            if item[1] == ",":
                continue
            if item[1] != ".":
                raise PowerError(f"{self.path}: unparsed connection near '{item[1]}'")
            pin = self.take()[1]
            self.take("(")
            item = self.take()
            if item[1] == "{":
                nets = []
                while item[1] != "}":
                    item = self.take()
                    if item[0] in ("net", "constant"):
                        nets.append(item)
                self.take(")")
                for offset, net in enumerate(nets):
                    if net[0] == "net":
                        pins.append((f"{pin}[{len(nets) - 1 - offset}]", net[1]))
                        self.net(net[1], net[2])
            elif item[1] != ")":
                if item[0] == "net":
                    pins.append((pin, item[1]))
                    self.net(item[1], item[2])
                self.take(")")
        self.take(";")
        return pins

    def nets(self):
        used = set(self.ports)
        for _, _, pins in self.instances:
            used.update(net for _, net in pins)
        return sorted(used)


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The kit's cell models use sequential primitives that Verilator cannot
# read, so models are built from the typical Liberty. Yosys leaves out the
# clock gates, whose function is a latch, and these are written here.
def cell_models(folder, netlists):
    script = folder / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {LIB_DIR / ('asap7sc7p5t_' + name.format(vt=vt))}"
             for vt in FLAVOURS for name in LIBERTY]
    models = folder / "cells.v"
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", str(script)], folder / "cells.log", 300)
    gates = {cell for netlist in netlists for _, cell, _ in netlist.instances if cell.startswith("ICG")}
    gates.add("ICGx2_ASAP7_75t_L")
    text = ""
    for gate in sorted(gates):
        text += (f"module {gate} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                 "  logic enable;\n"
                 "  always_latch if (!CLK) enable = ENA | SE;\n"
                 "  assign GCLK = CLK & enable;\n"
                 "endmodule\n\n")
    (folder / "gates.sv").write_text(text)
    return [models, folder / "gates.sv"]


# The probe is a vector inside the simulated copy of the netlist, one bit a
# net, so that the wrapper reads every net through a single reference.
def build(level, models, jobs):
    folder = level["folder"]
    name = level["level"]
    netlist = level["netlist"]
    nets = netlist.nets()
    text = netlist.path.read_text()
    end = text.rstrip().rfind("endmodule")
    if end < 0:
        raise PowerError(f"{netlist.path}: no endmodule")
    probe = f" wire [{len(nets) - 1}:0] power_probe;\n assign power_probe = {{\n"
    probe += ",\n".join(f"  {netlist.references[net]}" for net in reversed(nets)) + "\n };\n"
    simulated = folder / f"{name}_sim.v"
    simulated.write_text(text[:end] + probe + text[end:])

    sources = [*models, *MACRO_MODELS]
    if name == TOP:
        sources += json.loads(Path(f"designs/{PARTITION}.json").read_text())["files"]
    sources += [simulated, *BENCH_FILES[name], "tb/power/power_pkg.sv", f"tb/power/{WRAPPER[name]}.sv"]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        raise PowerError(f"missing {' '.join(missing)}")
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--top-module", WRAPPER[name],
               "--prefix", "Vpower", "-Mdir", str(objects), "--build-jobs", str(jobs),
               "--output-split-cfuncs", "2000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               f"-DPOWER_NETS={len(nets)}", "-CFLAGS", f"-DPOWER_NETS={len(nets)}",
               "-o", "power_sim", "tb/power/power_main.cpp", *map(str, sources)]
    seconds = run(command, folder / "build.log", 1800)
    return objects / "power_sim", seconds


WINDOW = re.compile(r"^POWER window (\d+) cycles", re.M)
MACRO = re.compile(r"^POWER macro (\S+) (\d+) power\.\w+\.bench\.dut\.(\S+)\.u_power_count$", re.M)


def simulate(level, run_name, binary):
    plusargs, settle, cycles = RUNS[level["level"]][run_name]
    folder = level["folder"]
    activity = folder / f"{run_name}.activity"
    activity.unlink(missing_ok=True)
    log = folder / f"{run_name}.log"
    command = [str(binary), *plusargs.split(), f"+power_settle={settle}", f"+power_cycles={cycles}",
               f"+power_activity={activity}"]
    where = f"{level['level']} {run_name}"
    try:
        seconds = run(command, log, 900)
    except PowerError as error:
        raise PowerError(f"{where}: {error}")
    text = log.read_text()
    if "POWER error" in text:
        raise PowerError(f"{where}: {text[text.index('POWER error'):].splitlines()[0]}")
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise PowerError(f"{where}: the bench did not pass on the netlist, see {log}")
    windows = WINDOW.findall(text)
    if windows != [str(cycles)]:
        raise PowerError(f"{where}: window of {windows} cycles, expected {cycles}")
    return activity, MACRO.findall(text), seconds


# Each macro's average power over the window, from its enabled cycles
def macro_power(level, run_name, counts, cycles):
    expected = {instance: cell for instance, cell, _ in level["netlist"].instances if cell in MACRO_MW}
    found = {instance: (cell, int(enabled)) for cell, enabled, instance in counts}
    if set(found) != set(expected) or any(found[name][0] != expected[name] for name in found):
        raise PowerError(f"{level['level']} {run_name}: enable counts for {sorted(found)}, "
                         f"macros {sorted(expected)}")
    macros = []
    for instance, (cell, enabled) in sorted(found.items()):
        on, off = MACRO_MW[cell]
        macros.append({"instance": instance, "cell": cell, "enabled": enabled, "cycles": cycles,
                       "mw": (enabled * on + (cycles - enabled) * off) / cycles})
    return macros


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

def read_activity(path, count):
    if not path.is_file():
        raise PowerError(f"activity file {path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 4 or header[0] != "window" or header[3] != "1ps":
        raise PowerError(f"{path}: unparsed header '{' '.join(header)}'")
    opened, closed = int(header[1]), int(header[2])
    counts = []
    for number, line in enumerate(lines[1:]):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields) or int(fields[0]) != number:
            raise PowerError(f"{path}: unparsed line '{line}'")
        counts.append((int(fields[1]), int(fields[2])))
    if len(counts) != count:
        raise PowerError(f"{path}: {len(counts)} nets, expected {count}")
    return closed - opened, counts


# The reader takes '.' and '$' as they are and brackets escaped, and no
# other character outside a name.
def saif_name(name):
    if not re.fullmatch(r"[A-Za-z0-9_$.\[\]]+", name):
        raise PowerError(f"name {name} cannot be written to SAIF")
    return re.sub(r"([\[\]])", r"\\\1", name)


# OpenSTA takes activity on pins, named by instance and pin, and its reader
# takes no '/' inside a name. Each part of a flat name that holds '/' is
# therefore written as its own instance level.
def write_saif(path, netlist, duration, counts):
    activity = dict(zip(netlist.nets(), counts))
    tree = {"": [(port, port) for port in netlist.ports]}
    for instance, _, pins in netlist.instances:
        node = tree
        for part in instance.split("/"):
            node = node.setdefault(part, {})
        node.setdefault("", []).extend(pins)

    def entry(pin, net, indent):
        toggles, high = activity[net]
        return f"{indent}({saif_name(pin)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))\n"

    def write(node, name, indent):
        text = f"{indent}(INSTANCE {saif_name(name)}\n"
        if node.get(""):
            text += f"{indent} (NET\n"
            text += "".join(entry(pin, net, indent + "  ") for pin, net in node[""])
            text += f"{indent} )\n"
        text += "".join(write(child, part, indent + " ") for part, child in sorted(node.items()) if part)
        return text + f"{indent})\n"

    with open(path, "w") as output:
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        output.write(write(tree, "dut", ""))
        output.write(")\n")


# ---------------------------------------------------------------------------
# OpenSTA
# ---------------------------------------------------------------------------

ANNOTATED = re.compile(r"^Annotated (\d+) pin activities", re.M)


def sta_power(level, run_name, saif):
    saif = Path(saif)
    if not saif.is_file():
        raise PowerError(f"activity file {saif} is missing")
    where = f"{level['level']} {run_name}"
    output = level["folder"] / f"{run_name}.power"
    for suffix in (".json", ".annotation"):
        Path(f"{output}{suffix}").unlink(missing_ok=True)
    log = level["folder"] / f"{run_name}.sta.log"
    openroad("flow/scripts/power_report.tcl", log,
             {"POWER_LEVEL": level["level"], "POWER_DB": str(level["database"]), "POWER_SPEF": level["spef"],
              "POWER_SAIF": str(saif), "POWER_OUTPUT": str(output)})
    annotated = [int(count) for count in ANNOTATED.findall(log.read_text())]
    if len(annotated) != 1:
        raise PowerError(f"{where}: no annotation count in {log}")
    if annotated[0] == 0:
        raise PowerError(f"{where}: activity file {saif} names no net of the design")
    missing = unannotated(Path(f"{output}.annotation"), level["netlist"])
    if missing:
        raise PowerError(f"{where}: {len(missing)} connected pins without activity, "
                         f"first {' '.join(sorted(missing)[:5])}")
    return {"annotated": annotated[0], **power_groups(Path(f"{output}.json"))}


# Every pin that the netlist connects must carry activity
def unannotated(path, netlist):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if "Unannotated pins:" not in [line.strip() for line in lines]:
        raise PowerError(f"{path}: no list of unannotated pins")
    expected = set(netlist.ports)
    for instance, _, pins in netlist.instances:
        expected.update(f"{instance}/{pin}" for pin, _ in pins)
    return {line.strip() for line in lines} & expected


# The report is in watts. The macros' Liberty power is replaced by the fixed
# figures, and at the top the same group holds the partitions, whose views
# carry no power, so cells are the total less that group.
def power_groups(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    try:
        data = json.loads(path.read_text())
        total = float(data["Total"]["total"]) * 1e3
        macro = float(data["Macro"]["total"]) * 1e3
        leakage = (float(data["Total"]["leakage"]) - float(data["Macro"]["leakage"])) * 1e3
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise PowerError(f"{path}: unread power report ({error})")
    return {"cells_mw": total - macro, "leakage_mw": leakage, "liberty_macro_mw": macro}


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

# A measurement stands while none of the files it read has changed
def inputs(stage):
    paths = [Path(f"build/{name}/{stage}.{suffix}") for name in LEVELS for suffix in ("odb", "spef")]
    paths = [path for path in paths if path.suffix == ".odb" or stage == "final"]
    paths += [PARTITION_VIEW, Path(f"designs/{PARTITION}.json"), *map(Path, SCRIPTS)]
    for pattern in ("tb/power/*", "tb/*.sv", "tb/models/*.sv", "rtl/port/*.sv", "rtl/common/*.sv"):
        paths += sorted(Path().glob(pattern))
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise PowerError(f"missing {' '.join(missing)}")
    return {str(path): [path.stat().st_size, path.stat().st_mtime_ns] for path in paths}


def measure(stage):
    started = time.monotonic()
    folder = OUTPUT / stage
    state = inputs(stage)
    try:
        if json.loads((folder / "power.json").read_text())["inputs"] == state:
            print(f"measurement of {stage} is up to date")
            return
    except (OSError, json.JSONDecodeError, KeyError, TypeError):
        pass
    (folder / "power.json").unlink(missing_ok=True)
    levels = {name: prepare(name, stage, folder / name) for name in LEVELS}
    models = cell_models(folder, [level["netlist"] for level in levels.values()])
    print(f"netlists and cell models in {time.monotonic() - started:.0f} s", flush=True)

    # Simulation
    # The two builds run side by side, two jobs each.
    built = parallel([lambda level=level: build(level, models, THREADS // 2) for level in levels.values()], 2)
    for (binary, seconds), name in zip(built, LEVELS):
        levels[name]["binary"] = binary
        print(f"{name}: simulation built in {seconds:.0f} s", flush=True)
    results = {name: {} for name in LEVELS}
    for name, level in levels.items():
        nets = level["netlist"].nets()
        for run_name in RUNS[name]:
            activity, counts, seconds = simulate(level, run_name, level["binary"])
            duration, toggles = read_activity(activity, len(nets))
            saif = level["folder"] / f"{run_name}.saif"
            write_saif(saif, level["netlist"], duration, toggles)
            cycles = RUNS[name][run_name][2]
            results[name][run_name] = {"window_ps": duration, "cycles": cycles, "saif": str(saif),
                                       "macros": macro_power(level, run_name, counts, cycles) if counts else []}
            print(f"{name} {run_name}: {cycles} cycles simulated in {seconds:.0f} s", flush=True)

    # Power
    jobs = [(name, run_name) for name in LEVELS for run_name in RUNS[name]]
    reports = parallel([lambda name=name, run_name=run_name:
                        sta_power(levels[name], run_name, results[name][run_name]["saif"])
                        for name, run_name in jobs], THREADS)
    for (name, run_name), result in zip(jobs, reports):
        results[name][run_name].update(result)
    if any(entry["macros"] for entry in results[TOP].values()):
        raise PowerError("the top has macros of its own, which the composition leaves out")

    if inputs(stage) != state:
        raise PowerError("inputs changed during the measurement")
    record = {"stage": stage, "commit": commit(), "seconds": round(time.monotonic() - started), "inputs": state,
              "databases": {name: {"file": f"build/{name}/{stage}.odb", "copy": str(level["database"]),
                                   "spef": level["spef"],
                                   "partitions": [instance for instance, cell, _ in level["netlist"].instances
                                                  if cell == PARTITION]}
                            for name, level in levels.items()},
              "runs": results}
    (folder / "power.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"measured in {record['seconds']} s", flush=True)


def load(stage):
    path = OUTPUT / stage / "power.json"
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    try:
        record = json.loads(path.read_text())
        for name in LEVELS:
            for run_name in RUNS[name]:
                record["runs"][name][run_name]["cells_mw"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise PowerError(f"{path}: unread ({error})")
    if len(record["databases"][TOP]["partitions"]) != PORTS:
        raise PowerError(f"{path}: {len(record['databases'][TOP]['partitions'])} partitions at the top")
    return record


# ---------------------------------------------------------------------------
# Workloads
# ---------------------------------------------------------------------------

def port_power(runs, run_name):
    entry = runs[PARTITION][run_name]
    return entry["cells_mw"], sum(macro["mw"] for macro in entry["macros"])


def judge(value, bound, failures, message):
    if value > bound:
        failures.append(message)
        return "FAIL"
    return "pass"


def compose(record):
    runs = record["runs"]
    active = port_power(runs, "workload")
    idle = port_power(runs, "idle")
    rows = {}
    for mesh in MESH:
        for workload, entry in WORKLOADS.items():
            line_rate = len(entry["line_rate"])
            idle_ports = PORTS - line_rate
            top = runs[TOP][entry[mesh]]["cells_mw"]
            ports = line_rate * active[0] + idle_ports * idle[0]
            macros = line_rate * active[1] + idle_ports * idle[1]
            rows[(workload, mesh)] = {"line_rate": line_rate, "top": top, "ports": ports, "macros": macros,
                                      "total": top + ports + macros}
    return active, idle, rows


def report(stage):
    record = load(stage)
    runs = record["runs"]
    active, idle, rows = compose(record)
    p_active, p_idle = sum(active), sum(idle)
    failures = []
    lines = [f"Albireo-D2D power at TT (0.7 V, 25 C) on {stage}, commit {record['commit']}",
             "",
             "Activity comes from gate-level simulation of each netlist in Verilator, zero delay, inside",
             "its own bench (tb/power wrappers), one window per run. Cell power is OpenSTA report_power",
             "with every connected pin annotated from the window's SAIF. Macro power is each macro's",
             "enabled cycles in the same window at 5 mW (fakeram7_64x256) or 2 mW (fakeregfile_64x64)",
             "and its other cycles at 0.2 or 0.1 mW. Partition instances at the top take the partition's",
             "own figures.",
             "",
             "Runs",
             f"  {'level':<12}{'run':<14}{'cycles':>7}{'pins':>8}{'cells mW':>10}{'leakage':>9}{'macros mW':>11}"]
    for name in LEVELS:
        for run_name, entry in runs[name].items():
            macros = sum(macro["mw"] for macro in entry["macros"])
            lines.append(f"  {name:<12}{run_name:<14}{entry['cycles']:>7}{entry['annotated']:>8}"
                         f"{entry['cells_mw']:>10.3f}{entry['leakage_mw']:>9.3f}"
                         f"{(f'{macros:.3f}' if entry['macros'] else '-'):>11}")
    lines += ["",
              f"  P_a, a port at line rate: {active[0]:.3f} mW cells + {active[1]:.3f} mW macros = {p_active:.3f} mW",
              f"  P_i, an idle port:        {idle[0]:.3f} mW cells + {idle[1]:.3f} mW macros = {p_idle:.3f} mW"]

    # Workloads
    # Full load has the mesh toggling in both readings. Only the reading with
    # the mesh holding in partial load and idle is judged.
    lines += ["", "Workloads in mW. Ports are the partitions at line rate and idle, top is the top's own cells,",
              "cells and macros are the partitions'.",
              f"  {'workload':<10}{'mesh':<9}{'ports':>6}{'top':>8}{'cells':>9}{'macros':>9}{'total':>9}"
              f"{'ratio':>8}{'bound':>7}  result"]
    full = rows[("full", "toggles")]["total"]
    order = [("full", "toggles")] + [(workload, mesh) for mesh in MESH for workload in RATIO_BOUND]
    for workload, mesh in order:
        row = rows[(workload, mesh)]
        ratio = row["total"] / full
        bound = RATIO_BOUND.get(workload)
        if bound is None:
            result = "reference"
        elif mesh == "toggles":
            result = "shown, not judged"
        else:
            result = judge(ratio, bound, failures, f"{workload} load at {ratio:.1%} of full load, bound {bound:.0%}")
        ports = f"{row['line_rate']}/{PORTS - row['line_rate']}"
        lines.append(f"  {workload:<10}{mesh:<9}{ports:>6}{row['top']:>8.2f}{row['ports']:>9.2f}"
                     f"{row['macros']:>9.2f}{row['total']:>9.2f}{ratio:>8.1%}"
                     f"{(f'{bound:.0%}' if bound else '-'):>7}  {result}")

    lines += ["", "Bounds in units of a port at line rate (T is the top's own logic in that workload)",
              f"  {'workload':<10}{'left side':>28}{'mW':>9}{'bound mW':>10}  result"]
    for workload, factor in PORT_BOUND.items():
        idle_ports = PORTS - len(WORKLOADS[workload]["line_rate"])
        top = runs[TOP][WORKLOADS[workload]["holds"]]["cells_mw"]
        value = idle_ports * p_idle + top
        bound = factor * p_active
        result = judge(value, bound, failures,
                       f"{workload}: {idle_ports} P_i + T = {value:.2f} mW over {factor} P_a = {bound:.2f} mW")
        lines.append(f"  {workload:<10}{f'{idle_ports} P_i + T = {idle_ports} x {p_idle:.2f} + {top:.2f}':>28}"
                     f"{value:>9.2f}{bound:>10.2f}  {result}")

    lines += ["", "Macro enables in the partition runs",
              f"  {'run':<10}{'instance':<44}{'enabled':>9}{'cycles':>8}{'mW':>8}"]
    for run_name in RUNS[PARTITION]:
        for macro in runs[PARTITION][run_name]["macros"]:
            lines.append(f"  {run_name:<10}{macro['instance']:<44}{macro['enabled']:>9}{macro['cycles']:>8}"
                         f"{macro['mw']:>8.3f}")

    lines += ["", "Not covered",
              "  Glitches are not counted, since the simulation has no delays. Partitions at the top are",
              "  simulated in RTL, and their power is the partition bench's, not the top bench's. The",
              "  macros' Liberty power is not used. The partition scoreboard's check that scan_out is",
              "  tied low is held off, because the netlist's scan chains end there.",
              "", "POWER FAIL" if failures else "POWER PASS"]
    (OUTPUT / "power.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise PowerError("; ".join(failures))


# ---------------------------------------------------------------------------
# IR drop
# ---------------------------------------------------------------------------

# A partition's own analysis takes the activity and macro power of its run
# at line rate or idle. The top's takes the activity of a workload's run
# with the mesh holding, and each partition instance the whole power of a
# port in its state.
PARTITION_RUN = {True: "workload", False: "idle"}


def line_rate_instances(workload):
    return [PARTITION_INSTANCE.format(index) for index in WORKLOADS[workload]["line_rate"]]


def analyses(record, workloads):
    runs = record["runs"]
    partitions = record["databases"][TOP]["partitions"]
    found = {}
    for workload in workloads:
        active = line_rate_instances(workload)
        if not set(active) <= set(partitions):
            raise PowerError(f"{workload}: partitions {' '.join(active)} not all among {' '.join(partitions)}")
        for state in {instance in active for instance in partitions}:
            run_name = PARTITION_RUN[state]
            powers = [(re.sub(r"([\[\]])", r"\\\1", macro["instance"]), macro["mw"] / 1e3)
                      for macro in runs[PARTITION][run_name]["macros"]]
            found[(PARTITION, run_name)] = (runs[PARTITION][run_name]["saif"], powers)
        port = {state: sum(port_power(runs, PARTITION_RUN[state])) / 1e3 for state in (True, False)}
        powers = [(instance, port[instance in active]) for instance in partitions]
        found[(TOP, workload)] = (runs[TOP][WORKLOADS[workload]["holds"]]["saif"], powers)
    return found


IR_FEED = re.compile(r"^IR feed (VDD|VSS) (\d+ points, 0 off the grid|straps)$", re.M)
OFF_GRID = re.compile(r"^IR feed (VDD|VSS) (\d+) points, (\d+) off the grid$", re.M)


def ir_level(record, name, saif, powers, folder, shift):
    where = f"{name} {folder.name}"
    folder.mkdir(parents=True, exist_ok=True)
    database = Path(record["databases"][name]["copy"])
    for path in (database, Path(saif)):
        if not path.is_file():
            raise PowerError(f"{path} is missing")
    instances = folder / f"{name}.instances"
    instances.write_text("".join(f"{instance} {watts:.6e}\n" for instance, watts in powers))
    output = folder / name
    for net in ("VDD", "VSS"):
        Path(f"{output}.{net}.csv").unlink(missing_ok=True)
    log = folder / f"{name}.log"
    env = {"IR_LEVEL": name, "IR_DB": str(database), "IR_SPEF": record["databases"][name]["spef"],
           "IR_SAIF": str(saif), "IR_INSTANCE_POWER": str(instances), "IR_OUTPUT": str(output),
           "IR_FEED_SHIFT": str(shift)}
    try:
        openroad("flow/scripts/ir.tcl", log, env, timeout=1800)
    except PowerError as error:
        text = log.read_text() if log.is_file() else ""
        for net, count, missed in OFF_GRID.findall(text):
            if missed == count:
                raise PowerError(f"{where}: no feed point of {net} lies on its grid")
            if int(missed) > 0:
                raise PowerError(f"{where}: {missed} of {count} feed points of {net} lie off its grid")
        raise PowerError(f"{where}: {error}")
    text = log.read_text()
    if len(IR_FEED.findall(text)) != 2 or "IR done" not in text:
        raise PowerError(f"{where}: analysis incomplete, see {log}")
    drops = {}
    for net in ("VDD", "VSS"):
        drops[net] = read_voltages(Path(f"{output}.{net}.csv"), net, record["databases"][TOP]["partitions"])
    return drops


# Worst drop of each rail in mV, over all instances and at each partition
def read_voltages(path, net, partitions):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    worst = None
    at_partition = {}
    count = 0
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise PowerError(f"{path}: unread header {header}")
        for row in rows:
            if len(row) != 6:
                raise PowerError(f"{path}: unread line {row}")
            try:
                volts = float(row[5])
            except ValueError:
                raise PowerError(f"{path}: unread voltage {row}")
            drop = (SUPPLY_V - volts if net == "VDD" else volts) * 1e3
            count += 1
            worst = drop if worst is None else max(worst, drop)
            if row[0] in partitions:
                at_partition[row[0]] = max(drop, at_partition.get(row[0], drop))
    if count == 0:
        raise PowerError(f"{path}: no instance voltages")
    return {"worst_mv": worst, "partitions_mv": at_partition, "instances": count}


# A cell inside a partition sees the top's drop at that partition's supply
# terminal and its own partition's drop, so the sum is taken per partition
# and the worst partition is reported.
def ir_sum(record, drops, workload, net):
    top = drops[(TOP, workload)][net]["partitions_mv"]
    missing = set(record["databases"][TOP]["partitions"]) - set(top)
    if missing:
        raise PowerError(f"{TOP} {workload}: no {net} voltage at {' '.join(sorted(missing))}")
    active = line_rate_instances(workload)
    sums = []
    for instance, drop in top.items():
        own = drops[(PARTITION, PARTITION_RUN[instance in active])][net]["worst_mv"]
        sums.append((drop + own, instance, drop, own))
    return max(sums)


def ir(stage, workloads, limit_pct, shift, folder):
    record = load(stage)
    report_path = None if folder is None else Path(folder) / "ir.rpt"
    folder = OUTPUT / stage / "ir" if folder is None else Path(folder)
    started = time.monotonic()
    jobs = analyses(record, workloads)
    results = parallel([lambda key=key, saif=saif, powers=powers:
                        ir_level(record, key[0], saif, powers, folder / key[0] / key[1], shift)
                        for key, (saif, powers) in jobs.items()], 3)
    drops = dict(zip(jobs, results))
    runs = record["runs"]
    limit_mv = limit_pct / 100 * SUPPLY_V * 1e3
    failures = []
    lines = [f"Albireo-D2D static IR drop on {stage}, commit {record['commit']}",
             "",
             "OpenROAD analyze_power_grid at TT for each workload, with the mesh holding in partial load",
             "and idle. The partition is analysed at line rate and idle, with that run's activity on the",
             "cells and its macros' fixed power. The top takes its own run's activity and a port's whole",
             f"power in each partition instance ({sum(port_power(runs, 'workload')):.3f} mW at line rate, "
             f"{sum(port_power(runs, 'idle')):.3f} mW idle). The top is fed",
             "at its microbumps on the M9 straps, the partition over its M5 straps. M8 and M9 are taken",
             "at 8.4e-3 and 8.9e-3 ohm per square. The top figure is the worst voltage of a partition's",
             "supply terminal. OpenROAD draws a partition's whole current through one node per rail,",
             "joined to the middle of each M5 supply pin, so the current runs along half of each strap",
             "and the figure is pessimistic.",
             "",
             "Drops in mV at the partition with the largest sum (top at its terminal plus its own drop)",
             f"  {'workload':<10}{'rail':<6}{'partition':<11}{'state':<11}{'top':>8}{'own':>8}{'sum':>8}"
             f"{'limit':>8}  result"]
    for workload in workloads:
        for net in ("VDD", "VSS"):
            total, instance, top, own = ir_sum(record, drops, workload, net)
            state = "line rate" if instance in line_rate_instances(workload) else "idle"
            result = judge(total, limit_mv, failures,
                           f"{workload} {net} drop of {total:.2f} mV over the limit of {limit_mv:.2f} mV")
            lines.append(f"  {workload:<10}{net:<6}{instance:<11}{state:<11}{top:>8.2f}{own:>8.2f}{total:>8.2f}"
                         f"{limit_mv:>8.2f}  {result}")
    lines += ["", "Worst drops in mV over all instances of each analysis",
              f"  {'level':<12}{'analysis':<10}{'VDD':>8}{'VSS':>8}{'instances':>11}"]
    for (name, key), entry in sorted(drops.items(), key=lambda item: LEVELS.index(item[0][0])):
        lines.append(f"  {name:<12}{key:<10}{entry['VDD']['worst_mv']:>8.2f}{entry['VSS']['worst_mv']:>8.2f}"
                     f"{entry['VDD']['instances']:>11}")
    lines += ["", f"  Limit: {limit_pct}% of {SUPPLY_V} V in every workload. "
              f"Analysed in {time.monotonic() - started:.0f} s.",
              "", "IR FAIL" if failures else "IR PASS"]
    (OUTPUT / "ir.rpt" if report_path is None else Path(report_path)).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise PowerError("; ".join(failures))


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def write_foreign(path):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                    "(DURATION 1000000)\n(INSTANCE dut\n (NET\n  (uart_rx (T0 500000) (T1 500000) (TC 100))\n )\n"
                    " (INSTANCE u_baud\n  (NET\n   (A (T0 500000) (T1 500000) (TC 200))\n  )\n )\n)\n)\n")


def main():
    parser = argparse.ArgumentParser(description="Workload power, ratios and IR drop from gate-level activity.")
    parser.add_argument("--stage", default="final", help="database stage, build/LEVEL/STAGE.odb")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("measure", help="simulate and report power of every run")
    commands.add_parser("report", help="compose the workloads and judge the bounds")
    ir_command = commands.add_parser("ir", help="static drop of both levels and their sum")
    ir_command.add_argument("--workload", action="append", choices=WORKLOADS,
                            help="analyse only this workload (repeatable)")
    ir_command.add_argument("--limit-pct", type=float, default=IR_LIMIT_PCT)
    ir_command.add_argument("--feed-shift", type=float, default=0.0, help="move every bump feed point (um)")
    ir_command.add_argument("--output", help="folder of the analysis")
    annotate = commands.add_parser("annotate", help="check one activity file against a level")
    annotate.add_argument("level", choices=LEVELS)
    annotate.add_argument("saif")
    foreign = commands.add_parser("foreign", help="write an activity file of another design")
    foreign.add_argument("saif")
    options = parser.parse_args()

    if options.command == "measure":
        measure(options.stage)
    elif options.command == "report":
        report(options.stage)
    elif options.command == "ir":
        ir(options.stage, options.workload or list(WORKLOADS), options.limit_pct, options.feed_shift, options.output)
    elif options.command == "annotate":
        if not Path(options.saif).is_file():
            raise PowerError(f"activity file {options.saif} is missing")
        level = prepare(options.level, options.stage, OUTPUT / "selftest" / options.level)
        result = sta_power(level, "annotate", options.saif)
        print(f"{result['annotated']} pins annotated")
    else:
        write_foreign(Path(options.saif))


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError, ValueError) as error:
        print(f"power: {error}", file=sys.stderr)
        sys.exit(1)
