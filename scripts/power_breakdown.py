#!/usr/bin/env python3
import csv
import sys
from collections import defaultdict
from pathlib import Path

WORKLOADS = ["workload", "frozen", "write", "idle"]
TITLES = {"workload": "full-load read", "frozen": "frozen read", "write": "write", "idle": "idle"}
BUDGETS = {"idle": 15.0, "write": 35.0, "frozen": 75.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ROLES = ["tree buffer", "skew cell", "clock gate", "clock logic", "register", "logic"]
COLUMNS = ["instance", "master", "group", "role", "unit", "internal_w", "switching_w", "leakage_w"]


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


# READING
# A row is kept as (role, unit, master, dynamic mW, leakage mW, group).
def read_table(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(f"{path} does not start with the expected header")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                internal, switching, leakage = (float(row[key]) * 1e3 for key in COLUMNS[5:])
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            rows.append((row["role"], row["unit"], row["master"], internal + switching, leakage, row["group"]))
    if not rows:
        fail(f"{path} lists no cells")
    return rows


def cell_rows(rows):
    return [row for row in rows if row[5] in CELL_GROUPS]


def total(rows):
    return sum(row[3] + row[4] for row in rows)


def ratio(frozen, full):
    return f"{100.0 * frozen / full:.0f}%" if full > 0 else "-"


def list_table(header, lines):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + lines:
        out.append(f"   * - {line[0]}")
        out.extend(f"     - {cell}" for cell in line[1:])
    return out


def main():
    work = Path(sys.argv[1])
    tables = {name: read_table(work / f"{name}.instances.tsv") for name in WORKLOADS}
    full = total(cell_rows(tables["workload"]))
    if full <= 0:
        fail("full-load read draws no standard-cell power")

    # WORKLOADS
    # Dynamic power of clock cells, registers and logic, and the leakage of all
    # three. SRAM power rests on the typical Liberty of the macros.
    workload_lines = []
    for name in WORKLOADS:
        rows = cell_rows(tables[name])
        dynamic = defaultdict(float)
        for row in rows:
            dynamic[row[5]] += row[3]
        cells = total(rows)
        budget = f"{BUDGETS[name]:.0f}%" if name in BUDGETS else "-"
        workload_lines.append([TITLES[name], f"{cells:.3f}", f"{100.0 * cells / full:.1f}%", budget,
                               f"{dynamic['Clock']:.3f}", f"{dynamic['Sequential']:.3f}",
                               f"{dynamic['Combinational']:.3f}", f"{sum(row[4] for row in rows):.4f}",
                               f"{total([row for row in tables[name] if row[5] == 'Macro']):.4f}"])

    # UNITS
    # Units that draw under 1% of full-load read in every workload are summed
    # in one row.
    unit_power = {name: defaultdict(float) for name in WORKLOADS}
    for name in WORKLOADS:
        for row in cell_rows(tables[name]):
            unit_power[name][row[1]] += row[3] + row[4]
    units = sorted(unit_power["workload"], key=lambda unit: -unit_power["workload"][unit])
    large = [unit for unit in units if max(unit_power[name][unit] for name in WORKLOADS) >= 0.01 * full]
    small = [unit for unit in units if unit not in large]
    unit_lines = []
    for label, members in [(unit, [unit]) for unit in large] + [(f"{len(small)} smaller units", small)]:
        figures = [sum(unit_power[name][unit] for unit in members) for name in WORKLOADS]
        unit_lines.append([label] + [f"{value:.3f}" for value in figures] + [ratio(figures[1], figures[0])])

    # BY KIND OF CELL
    def sum_by(key):
        sums = {name: defaultdict(float) for name in WORKLOADS}
        counts = defaultdict(int)
        for name in WORKLOADS:
            for row in cell_rows(tables[name]):
                sums[name][key(row)] += row[3] + row[4]
                if name == "workload":
                    counts[key(row)] += 1
        return sums, counts

    roles, role_counts = sum_by(lambda row: row[0])
    for role in sorted(set(roles["workload"]) - set(ROLES)):
        fail(f"unknown role {role}")
    role_lines = [[role, str(role_counts[role]), f"{roles['workload'][role]:.3f}", f"{roles['frozen'][role]:.3f}",
                   ratio(roles["frozen"][role], roles["workload"][role])]
                  for role in ROLES if role in roles["workload"]]
    pairs, pair_counts = sum_by(lambda row: (row[1], row[0]))
    masters, master_counts = sum_by(lambda row: (row[0], row[2]))

    def detail_line(label, count, sums, key):
        figures = " ".join(f"{sums[name][key]:8.3f}" for name in WORKLOADS)
        return f"{label:37} {count:6d} {figures} {ratio(sums['frozen'][key], sums['workload'][key]):>7}"

    # FILES
    summary = ["Standard-cell power by workload at the typical corner, in mW.",
               "SRAM power rests on the macros' typical Liberty and is an estimate.", ""]
    summary += list_table(["Workload", "Standard cells", "Share", "Budget", "Clock", "Registers", "Logic",
                           "Leakage", "SRAM (estimate)"], workload_lines)
    summary += ["", "Standard-cell power by unit of ``rdc_core``, in mW.",
                "Cells that synthesis left unnamed are counted with the unit that they drive, and as shared",
                "when they drive several (the clock trunk and the gate fields among them).", ""]
    summary += list_table(["Unit", "Full-load read", "Frozen read", "Write", "Idle", "Frozen / full"], unit_lines)
    summary += ["", "Frozen read against full-load read by kind of cell, in mW.", ""]
    summary += list_table(["Cells", "Count", "Full-load read", "Frozen read", "Frozen / full"], role_lines)
    (work / "summary.rst").write_text("\n".join(summary) + "\n")

    header = f"{'count':>6} {'full':>8} {'frozen':>8} {'write':>8} {'idle':>8} {'frozen/full':>7}"
    detail = ["# standard cells by unit and kind, in mW, largest in frozen read first",
              f"{'unit and kind':37} {header}"]
    for unit, role in sorted(pair_counts, key=lambda pair: -pairs["frozen"][pair]):
        detail.append(detail_line(f"{unit} {role}", pair_counts[(unit, role)], pairs, (unit, role)))
    detail += ["", "# clock cells by master, in mW", f"{'kind and master':37} {header}"]
    for role, master in sorted(key for key in master_counts if key[0] not in ("register", "logic")):
        detail.append(detail_line(f"{role} {master}", master_counts[(role, master)], masters, (role, master)))
    (work / "breakdown.txt").write_text("\n".join(detail) + "\n")

    print("frozen read against full-load read, mW")
    for line in role_lines:
        print(f"  {line[0]:12} {line[1]:>6} {line[2]:>8} {line[3]:>8} {line[4]:>6}")
    print(f"tables in {work}/summary.rst and {work}/breakdown.txt")


if __name__ == "__main__":
    main()
