#!/usr/bin/env python3
"""Logic power in the fan-in cones of groups of registers, by workload.

Reads the final netlist and the per-instance power tables that the power
check (scripts/power_workloads) leaves in its folder, and, for each pattern
given, sums the power of the combinational cells that feed the data pins of
the registers whose names match it, up to the registers and ports before
them. It shows which logic still switches in one workload although its
registers hold, such as the equalizer's tap update in frozen read.

    scripts/power_cones.py build/checks/power 'u_equalizer\\.tap\\[' ...
"""
import csv
import re
import sys
from pathlib import Path

WORKLOADS = ["workload", "frozen", "write", "idle"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
DATA_PINS = {"D", "SCD", "SCE"}


def fail(message):
    print(f"FAIL power cones: {message}")
    sys.exit(1)


def read_netlist(path):
    if not path.is_file():
        fail(f"no {path}")
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"\n\s*((?:sg13g2|RM_IHPSG13)\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")


def is_state(master):
    return master.startswith("RM_") or re.match(r"sg13g2_(s?df|dl|s?lgcp)", master) is not None


def read_power(path):
    if not path.is_file():
        fail(f"no {path}")
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power[row["instance"].replace("\\", "")] = 1e3 * sum(
                    float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            except (KeyError, ValueError):
                fail(f"unreadable row in {path}: {row}")
    if not power:
        fail(f"no rows in {path}")
    return power


def cone(cells, drivers, pattern):
    stack = []
    matched = 0
    for name, (master, pins) in cells.items():
        if is_state(master) and re.search(pattern, name):
            matched += 1
            stack.extend(net for pin, net in pins.items() if pin in DATA_PINS)
    if matched == 0:
        fail(f"no register matches {pattern}")
    seen = set()
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver in seen:
            continue
        master, pins = cells[driver]
        if is_state(master):
            continue
        seen.add(driver)
        stack.extend(net for pin, net in pins.items() if not is_output(pin))
    return matched, seen


def main():
    if len(sys.argv) < 3:
        fail("usage: power_cones.py POWER_FOLDER PATTERN...")
    folder = Path(sys.argv[1])
    cells = read_netlist(folder / "netlist.v")
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = name
    powers = {workload: read_power(folder / f"{workload}.instances.tsv") for workload in WORKLOADS}
    print(f"{'registers matching':40s} {'regs':>5s} {'cells':>6s} " + " ".join(f"{w:>9s}" for w in WORKLOADS) + "  (mW)")
    for pattern in sys.argv[2:]:
        matched, logic = cone(cells, drivers, pattern)
        sums = []
        for workload in WORKLOADS:
            missing = [name for name in logic if name not in powers[workload]]
            if missing:
                fail(f"{len(missing)} cells of the cone of {pattern} have no power in {workload}, {missing[0]} first")
            sums.append(sum(powers[workload][name] for name in logic))
        print(f"{pattern:40s} {matched:5d} {len(logic):6d} " + " ".join(f"{value:9.3f}" for value in sums))


if __name__ == "__main__":
    main()
