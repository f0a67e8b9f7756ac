#!/usr/bin/env python3
# ===========================================================================
# pin_order.py  Writes the pin-order files of both levels
# ===========================================================================

import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", re.M)

# Mesh bus on M6: 18 bits on every third track from track 23 of each 84,
# between the M6 pairs of the top's grid (flow/albireo_d2d/pdn.tcl)
MESH_TRACKS = (84, 23, 18, 3)


def ports(rtl):
    """Port names and widths in declaration order."""
    return {name: int(msb) + 1 if msb else 1 for _, msb, name in PORT.findall(Path(rtl).read_text())}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def data_pairs(name, width):
    # A chunk bit and the bit of the other beat that shares its PHY lane
    half = width // 2
    return [f"{name}[{i + k}]" for i in range(half) for k in (0, half)]


def take(table, names):
    out = []
    for name in names:
        out += bits(name, table.pop(name))
    return out


def partition_groups(table, prefix="", reference="die"):
    p = prefix
    groups = [
        ("south", reference, 0.01, 0.49, take(table, [f"phy{p}_tx_sof", f"phy{p}_tx_valid", f"phy{p}_tx_data"])),
        ("south", reference, 0.51, 0.99, take(table, [f"phy{p}_rx_sof", f"phy{p}_rx_valid", f"phy{p}_rx_data"])),
    ]
    table.pop(f"fab{p}_tx_data")
    table.pop(f"fab{p}_rx_data")
    fabric_tx = take(table, [f"fab{p}_tx_valid", f"fab{p}_tx_vc", f"fab{p}_tx_last", f"fab{p}_tx_ready"])
    fabric_rx = take(table, [f"fab{p}_rx_valid", f"fab{p}_rx_vc", f"fab{p}_rx_last", f"fab{p}_rx_abort", f"fab{p}_rx_ready"])
    groups.append(("north", reference, 0.01, 0.46, fabric_tx + data_pairs(f"fab{p}_tx_data", 512)))
    groups.append(("north", reference, 0.54, 0.99, fabric_rx + data_pairs(f"fab{p}_rx_data", 512)))
    return groups


def write(path, groups):
    planned = any(len(group) > 5 for group in groups)
    fields = "FROM TO [tracks PERIOD FIRST COUNT STEP]" if planned else "FROM TO"
    lines = [f"# group EDGE REFERENCE {fields}, then its pins in order (west to east, south to north)"]
    for edge, reference, start, end, pins, *plan in groups:
        tracks = f" tracks {' '.join(map(str, plan[0]))}" if plan else ""
        lines.append(f"group {edge} {reference} {start:.2f} {end:.2f}{tracks}")
        lines += pins
    Path(path).write_text("\n".join(lines) + "\n")


def d2d_port(rtl, path):
    table = ports(rtl)
    groups = partition_groups(table)
    clock = take(table, ["clk_link"])
    rest = [pin for name in list(table) for pin in take(table, [name])]
    middle = len(rest) // 2
    groups.append(("north", "die", 0.46, 0.54, rest[:middle] + clock + rest[middle:]))
    write(path, groups)


def albireo_d2d(rtl, path):
    table = ports(rtl)
    groups = []
    for p in range(6):
        groups += partition_groups(table, str(p), f"u_port{p}")
    scan_in = bits("scan_in", table.pop("scan_in"))
    scan_out = bits("scan_out", table.pop("scan_out"))
    for p in range(6):
        chains = scan_in[8 * p:8 * p + 8] + scan_out[8 * p:8 * p + 8]
        groups.append(("north", f"u_port{p}", 0.47, 0.53, chains))
    groups.append(("west", "die", 0.02, 0.98, bits("mesh_in", table.pop("mesh_in")), MESH_TRACKS))
    groups.append(("east", "die", 0.02, 0.98, bits("mesh_out", table.pop("mesh_out")), MESH_TRACKS))
    clocks = take(table, ["clk_link", "clk_fab"])
    rest = [pin for name in list(table) for pin in take(table, [name])] + scan_in[48:] + scan_out[48:]
    middle = len(rest) // 2
    groups.append(("north", "channel:u_port2:u_port3", 0.0, 1.0, rest[:middle] + clocks + rest[middle:]))
    write(path, groups)


if __name__ == "__main__":
    sources = sys.argv[1:] or ["rtl/port/d2d_port.sv", "rtl/top/albireo_d2d.sv"]
    d2d_port(sources[0], "flow/d2d_port/pins.order")
    albireo_d2d(sources[1], "flow/albireo_d2d/pins.order")
