#!/usr/bin/env python3
# ===========================================================================
# own_bench.py  A level's bench outside the sign-off bench
# ===========================================================================

import argparse
import json
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


# Kit cells instantiated in the RTL
CELL_MODELS = [Path("tb/models/clock_gate_cell.sv")]
JOBS = 4
RUN_SECONDS = 300
FAILURES = ("BENCH FAIL", "Assertion failed", "%Error", "$error", "$fatal")


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

def sources(level, copy, swapped, added):
    design = json.loads(Path(f"designs/{level}.json").read_text())
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    bench = design["bench"]
    files = []
    for name in design["files"]:
        for path in sorted(Path().glob(name)) if "*" in name else [Path(name)]:
            if path not in files:
                files.append(path)
    if copy is not None:
        files = [copy if path == swapped else path for path in files]
        if copy not in files:
            raise SystemExit(f"{swapped} is not among the files of designs/{level}.json")

    # Macro models go after the packages, once each
    models = []
    for macro in config.get("macro", []):
        for name in macro.get("model", []):
            if Path(name) not in models:
                models.append(Path(name))
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    ordered = packages + [path for path in models if path.name.endswith("_pkg.sv")]
    ordered += [path for path in bench["files"] if Path(path).name.endswith("_pkg.sv")]
    ordered += [path for path in models if not path.name.endswith("_pkg.sv")] + CELL_MODELS
    ordered += [path for path in files if path not in packages]
    ordered += [path for path in bench["files"] if not Path(path).name.endswith("_pkg.sv")] + added
    unique = []
    for path in map(Path, ordered):
        if path not in unique:
            unique.append(path)
    return design, unique


# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------

def build(design, files, output, top):
    bench = design["bench"]
    includes = sorted({str(path.parent) for path in files} | set(bench["inc"]) | set(design["inc"]))
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--build-jobs", str(JOBS),
               "--top-module", top or bench["top"], "--Mdir", str(output / "obj"), "-o", "bench"]
    command += [f"-I{path}" for path in includes] + [str(path) for path in files]
    with open(output / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"bench build failed, see {output / 'build.log'}")
    return output / "obj" / "bench"


def run(binary, plusargs, period_ns, output):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = output / f"run.{name}.log"
    command = [str(binary.resolve())] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace"), "timeout"
    log.write_text(text)
    # Verilator ends with its own report, each line starting with "- "
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    problems = [line for line in lines if any(word in line for word in FAILURES)]
    passed = status == 0 and not problems and lines and lines[-1].strip() == "BENCH PASS"
    reason = problems[0] if problems else f"exit {status}" if status != 0 else lines[-1] if lines else "no output"
    return name, passed, reason, log


def main():
    parser = argparse.ArgumentParser(description="Build a level's bench, on an edited copy of one file or with a wrapper, and run it.")
    parser.add_argument("level")
    parser.add_argument("output", type=Path)
    parser.add_argument("--copy", type=Path, help="edited copy of one file of the design")
    parser.add_argument("--swap", type=Path, help="the design's file that the copy replaces")
    parser.add_argument("--add", type=Path, action="append", default=[], help="a further bench file")
    parser.add_argument("--top", help="bench top, if not the design's")
    parser.add_argument("--runs", action="append", default=[], help="plusargs of a run, in place of the design's")
    parser.add_argument("--test", action="append", default=[], help="only the runs that hold this test")
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    design, files = sources(arguments.level, arguments.copy, arguments.swap, arguments.add)
    runs = arguments.runs or design["bench"]["plusargs"]
    if arguments.test:
        runs = [entry for entry in runs
                if any(test in entry.split("test=", 1)[-1].split()[0].split(",") for test in arguments.test)]
        if not runs:
            raise SystemExit(f"no run of designs/{arguments.level}.json holds {', '.join(arguments.test)}")
    binary = build(design, files, arguments.output, arguments.top)
    period_ns = design["clocks"][0]["period_ns"]

    with ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(lambda entry: run(binary, entry, period_ns, arguments.output), runs))
    failed = 0
    for name, passed, reason, log in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}" + ("" if passed else f": {reason} (see {log})"))
        failed += not passed
    print(f"{len(results) - failed} of {len(results)} runs passed" + (f" on {arguments.copy}" if arguments.copy else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
