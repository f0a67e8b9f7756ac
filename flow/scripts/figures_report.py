#!/usr/bin/env python3
# ===========================================================================
# figures_report.py  Summary tables of flat timing and layout figures
# ===========================================================================

import re
import sys
from pathlib import Path

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"

# Figure lines of a flat timing report
FLAT_FIGURES = {
    "setup_wns": rf"^setup worst_slack_ps +{NUMBER}$",
    "setup_tns": rf"^setup tns_ps +{NUMBER}$",
    "hold_wns": rf"^hold +worst_slack_ps +{NUMBER}$",
    "hold_tns": rf"^hold +tns_ps +{NUMBER}$",
}
FLAT_SECTIONS = ["Inputs", "Partition instances", "Parasitics", "Constraints", "Slack",
                 "Worst setup paths", "Worst hold paths", "Result"]

# Figure lines of a level's parts, by their first word
CLOCK_LINE = re.compile(
    rf"^clock (\S+) +corner (\S+) +registers +(\d+) latency_min_ps +{NUMBER} latency_mean_ps +{NUMBER} "
    rf"latency_max_ps +{NUMBER} skew_ps +{NUMBER}$")
LAYOUT_FIGURES = {
    "slvt_share_pct": rf"^slvt_share_pct {NUMBER} \(limit 35\)$",
    "flops_not_lvt": r"^flops_not_lvt (\d+) of (\d+)$",
    "clock_cells_not_lvt": r"^clock_cells_not_lvt (\d+) of (\d+) cells driving clock nets$",
    "utilization_pct": rf"^utilization_pct {NUMBER} \(target 52, reported only\)$",
    "macro_utilization_pct": rf"^macro_utilization_pct {NUMBER} ",
    "channel_max_um": rf"^channel_max_um {NUMBER} \(limit 12\)$",
    "aspect_ratio": rf"^aspect_ratio {NUMBER} ",
}
SLEW_LINE = re.compile(rf"^clock_pin_slew_max_ps {NUMBER} at \S+$")
SLEW_VERDICT = re.compile(r"^(slew check not applicable: the SDC sets no clock-path max transition"
                          rf"|clock tree pins \d+, limit {NUMBER} ps, worst {NUMBER} ps, over the limit \d+)$")
LEVEL_FIGURES = {"d2d_port": ["slvt_share_pct", "flops_not_lvt", "clock_cells_not_lvt", "utilization_pct",
                              "macro_utilization_pct"],
                 "albireo_d2d": ["slvt_share_pct", "flops_not_lvt", "clock_cells_not_lvt", "channel_max_um",
                                 "aspect_ratio"]}
CORNERS = ["slow", "fast", "typical"]


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        print(f"ERROR {text}", file=sys.stderr)
        self.items.append(text)


def sections(path, problems):
    """Lines of a report by the '== title' above them."""
    if not path.is_file():
        problems.add(f"missing report {path}")
        return None
    found = {"": []}
    title = ""
    for line in path.read_text().splitlines():
        if line.startswith("== "):
            title = line[3:].strip()
            found[title] = []
        else:
            found[title].append(line)
    return found


def result_of(found, title, path, problems):
    lines = [line for line in found.get(title, []) if line.startswith("result ")]
    if len(lines) != 1:
        problems.add(f"missing section {title} in {path}")
        return None
    match = re.match(r"^result (PASS|FAIL|REPORT-ONLY)\b(.*)$", lines[0])
    if not match:
        problems.add(f"result not parsed in {path}: {lines[0]}")
        return None
    return match.group(1), match.group(2).strip()


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
def flat(summary, reports):
    problems = Problems()
    rows = []
    for path in map(Path, reports):
        found = sections(path, problems)
        run = path.stem
        if found is None:
            rows.append([run] + ["-"] * 5 + ["missing"])
            continue
        result = result_of(found, "Result", path, problems)
        verdict = result[0] if result else "unparsed"
        figures = dict.fromkeys(FLAT_FIGURES, "-")
        if result and result[0] != "FAIL":
            for title in FLAT_SECTIONS:
                if title not in found:
                    problems.add(f"missing section {title} in {path}")
            for key, pattern in FLAT_FIGURES.items():
                values = [m.group(1) for m in (re.match(pattern, line) for line in found.get("Slack", [])) if m]
                if len(values) != 1:
                    problems.add(f"figure {key} not parsed in {path}")
                else:
                    figures[key] = values[0]
        else:
            for key, pattern in FLAT_FIGURES.items():
                for line in found.get("Slack", []):
                    match = re.match(pattern, line)
                    if match:
                        figures[key] = match.group(1)
        parasitics = "none" if any("no SPEF read" in line for line in found.get("Parasitics", [])) else "SPEF"
        if verdict == "FAIL":
            problems.add(f"{run}: {result[1]}")
        rows.append([run] + list(figures.values()) + [parasitics, verdict])

    header = ["Run", "Setup WNS (ps)", "Setup TNS (ps)", "Hold WNS (ps)", "Hold TNS (ps)", "Parasitics", "Result"]
    lines = ["Flat timing of albireo_d2d with its six d2d_port instances", ""]
    lines += table(header, rows)
    lines += ["", "Runs marked REPORT-ONLY read no parasitics or allowed negative slack, and are not a pass."]
    lines += [f"error: {text}" for text in problems.items]
    if problems.items:
        overall = "FAIL"
    elif any(row[-1] != "PASS" for row in rows):
        overall = "REPORT-ONLY"
    else:
        overall = "PASS"
    lines += ["", f"result {overall}"]
    write(summary, lines)
    return 1 if problems.items else 0


# ---------------------------------------------------------------------------
# Layout and clock figures of one level
# ---------------------------------------------------------------------------
def level(name, output, parts):
    problems = Problems()
    if name not in LEVEL_FIGURES:
        problems.add(f"unknown level {name}")
        return 1
    figures = {}
    clocks = []
    slews = []
    texts = []
    for path in map(Path, parts):
        found = sections(path, problems)
        if found is None:
            continue
        texts.append(path.read_text())
        corner = next((c for c in CORNERS if path.stem.endswith("_" + c)), None)
        if corner is None:
            problems.add(f"no corner in the name of {path}")
            continue
        result = result_of(found, f"Result {corner}", path, problems)
        if result and result[0] == "FAIL":
            problems.add(f"{corner}: {result[1]}")
        early_stop = result is not None and result[0] == "FAIL" and f"Clock {corner}" not in found
        if early_stop:
            continue

        for title in (f"Inputs {corner}", f"Clock {corner}", f"Clock slew {corner}"):
            if title not in found:
                problems.add(f"missing section {title} in {path}")
        clock_lines = [line for line in found.get(f"Clock {corner}", []) if line.startswith("clock ")]
        if not clock_lines:
            problems.add(f"no clock figures in {path}")
        for line in clock_lines:
            match = CLOCK_LINE.match(line)
            if not match or match.group(2) != corner:
                problems.add(f"figure not parsed in {path}: {line}")
                continue
            clocks.append(list(match.groups()))
        slew_lines = found.get(f"Clock slew {corner}", [])
        worst = [SLEW_LINE.match(line) for line in slew_lines if line.startswith("clock_pin_slew_max_ps")]
        verdicts = [line for line in slew_lines
                    if line.startswith(("slew check", "clock tree pins"))]
        if len(worst) != 1 or worst[0] is None:
            problems.add(f"worst clock-pin slew not parsed in {path}")
        if len(verdicts) != 1 or not SLEW_VERDICT.match(verdicts[0]):
            problems.add(f"slew check not parsed in {path}")
        if worst and worst[0] and verdicts:
            slews.append([corner, worst[0].group(1), verdicts[0]])

        for title in found:
            if title in ("Vt", "Utilization", "Channels"):
                for line in found[title]:
                    key = line.split(" ", 1)[0]
                    if key in LAYOUT_FIGURES:
                        match = re.match(LAYOUT_FIGURES[key], line)
                        if not match:
                            problems.add(f"figure not parsed in {path}: {line}")
                        else:
                            figures[key] = " of ".join(match.groups())

    for key in LEVEL_FIGURES[name]:
        if key not in figures:
            problems.add(f"missing figure {key}")
    for corner in CORNERS:
        if not any(Path(part).stem.endswith("_" + corner) for part in parts):
            problems.add(f"no session for corner {corner}")

    lines = [f"Layout and clock figures of {name}", ""]
    lines += table(["Figure", "Value"], [[key, figures.get(key, "-")] for key in LEVEL_FIGURES[name]])
    lines += ["", "Clock latency at register clock pins, late rising edge (ps)", ""]
    lines += table(["Clock", "Corner", "Registers", "Min", "Mean", "Max", "Skew"], clocks)
    lines += ["", "Clock slew (ps)", ""]
    lines += table(["Corner", "Worst clock pin", "Check against a limit"], slews)
    lines += [f"error: {text}" for text in problems.items]
    lines += ["", f"result {'FAIL' if problems.items else 'PASS'}"]
    write(output, lines, ["", "Sessions", ""] + texts)
    return 1 if problems.items else 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def write(path, lines, appendix=()):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(list(lines) + list(appendix)) + "\n")
    print("\n".join(lines))


def main(arguments):
    if len(arguments) >= 3 and arguments[0] == "flat":
        return flat(arguments[1], arguments[2:])
    if len(arguments) >= 4 and arguments[0] == "level":
        return level(arguments[1], arguments[2], arguments[3:])
    print("usage: figures_report.py flat SUMMARY REPORT... | level LEVEL OUTPUT PART...", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
