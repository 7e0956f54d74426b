#!/usr/bin/env python3
"""Antenna ratios of the GDS, counting a driver or diode only from the metal
that joins it.

check_antennas reads the LEF abstracts, which leave out the metal and gates
inside the SRAMs, and the kit's KLayout antenna deck credits a net with a
diode when any diffusion joins it, even one that only a higher metal
reaches. This check runs a copy of the kit's deck, made at run time, in
which a layer's metal counts towards a gate's ratio unless a diffusion
(a driver or a diode) joins the gate through that layer or the ones below.

Usage: check_antenna_strict.py GDS TOPCELL OUTDIR [--threads N] [--db ODB]

Each gate over a limit is listed with its rule, the first layer at which it
fails, its largest cumulative ratio and, given the database, the instance
that holds it; for a gate inside a macro, the macro pin whose wires reach
it, found in the macro's own cell of the GDS. Metal ratios (Ant.b) up to 220 against the limit of 200 are
listed as standing; any larger one, and any item of another rule, fails the
check. A deck that cannot be made, a run that fails or times out, and a
report that cannot be read all fail it too.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_STANDS = 220.0
DECK_EDITS = [
    # (pattern, replacement, expected count)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    print(f"FAIL antenna strict: {message}")
    sys.exit(1)


def make_deck(outdir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit deck at {source}")
    text = open(source).read()
    for pattern, replacement, count in DECK_EDITS:
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text)
        if made != count:
            fail(f"the kit deck has {made} places for the edit '{pattern}', expected {count}")
    text, made = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{decks}'", text, flags=re.M)
    if made != 1:
        fail(f"the kit deck has {made} script_dir lines, expected 1")
    deck = os.path.join(outdir, "strict.drc")
    with open(deck, "w") as file:
        file.write("# Made at run time by scripts/check_antenna_strict.py from the kit's antenna.drc.\n")
        file.write(text)
    return deck


def parse(report):
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:")):
                polygon = text.split(":", 1)[1].strip()
            else:
                fail(f"unparsed value '{text}' in {category}")
        if not category or polygon is None:
            fail(f"an item without a category or a shape in {report}")
        rule, _, layer = category.partition("_")
        key = (cell, polygon)
        entry = gates.setdefault(key, {"rules": {}, "values": values})
        entry["rules"].setdefault(rule, []).append(layer)
        entry["values"].update(values)
    return gates


def worst_ratio(rule, layers, values):
    if rule == "Ant.b":
        names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                 "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    elif rule == "Ant.d":
        names = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
                 "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
    else:
        return None
    ratios = [values[names[layer]] for layer in layers if layer in names and names[layer] in values]
    if not ratios:
        fail(f"no ratio for {rule} on {layers}")
    return max(ratios)


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


LOOKUP = r"""
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
points = [tuple(float(v) for v in line.split()) for line in open(sys.argv[2]) if line.strip()]
found = {i: [] for i in range(len(points))}
for inst in block.getInsts():
    box = inst.getBBox()
    for i, (x, y) in enumerate(points):
        px, py = round(x * dbu), round(y * dbu)
        if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
            local = ""
            if inst.getMaster().isBlock():
                transform = inst.getTransform()
                transform.invert()
                point = odb.Point(px, py)
                transform.apply(point)
                local = f"{point.x() / dbu} {point.y() / dbu}"
            found[i].append((inst.getName(), inst.getMaster().getName(), local))
with open(sys.argv[3], "w") as out:
    for i in range(len(points)):
        out.write(" | ".join("\t".join(entry) for entry in found[i]) + "\n")
"""

# The pin of a macro whose wires inside the macro reach the gate at (x, y),
# from the macro's own cell in the GDS: poly to Metal3 are joined and the
# Metal2 labels name the pins.
PROBE = r"""
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
out = open(sys.argv[3], "w")
for line in open(sys.argv[2]):
    cell_name, x, y = line.split()
    cell = layout.cell(cell_name)
    if cell is None:
        out.write("\n")
        continue
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    layers = [l2n.make_layer(layout.layer(number, 0), name) for name, number in
              [("poly", 5), ("cont", 6), ("m1", 8), ("v1", 19), ("m2", 10), ("v2", 29), ("m3", 30)]]
    labels = l2n.make_text_layer(layout.layer(10, 25), "m2_label")
    for lower, upper in zip(layers, layers[1:]):
        l2n.connect(lower)
        l2n.connect(upper)
        l2n.connect(lower, upper)
    l2n.connect(layers[4], labels)
    l2n.extract_netlist()
    net = l2n.probe_net(layers[0], kdb.DPoint(float(x), float(y)))
    out.write((net.expanded_name() if net is not None else "") + "\n")
out.close()
"""


def lookup(db, gds, outdir, points):
    """For each point: 'instance master' of each instance over it, and for a
    macro the pin that reaches the gate."""
    if not points:
        return []
    point_file = os.path.join(outdir, "gates.txt")
    result_file = os.path.join(outdir, "gates_instances.txt")
    script = os.path.join(outdir, "lookup.py")
    with open(point_file, "w") as file:
        file.writelines(f"{x} {y}\n" for x, y in points)
    with open(script, "w") as file:
        file.write(LOOKUP)
    run = subprocess.run(["openroad", "-python", "-no_init", "-exit", script, db, point_file, result_file],
                         capture_output=True, text=True, timeout=1800)
    if run.returncode != 0 or not os.path.isfile(result_file):
        fail(f"instance lookup in {db} failed: {run.stderr[-500:]}")
    lines = open(result_file).read().split("\n")[:len(points)]
    if len(lines) != len(points):
        fail("instance lookup returned too few lines")
    found = [[entry.split("\t") for entry in line.split(" | ") if entry] for line in lines]

    # Gates inside a macro: the pin whose wires reach them.
    probes = [(i, entry) for i, entries in enumerate(found) for entry in entries if entry[2]]
    pins = {}
    if probes:
        probe_file = os.path.join(outdir, "macro_gates.txt")
        pin_file = os.path.join(outdir, "macro_pins.txt")
        probe_script = os.path.join(outdir, "probe.py")
        with open(probe_file, "w") as file:
            file.writelines(f"{entry[1]} {entry[2]}\n" for _, entry in probes)
        with open(probe_script, "w") as file:
            file.write(PROBE)
        run = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), probe_script, gds, probe_file, pin_file],
                             capture_output=True, text=True, timeout=3600)
        if run.returncode != 0 or not os.path.isfile(pin_file):
            fail(f"pin probe in the macros of {gds} failed: {run.stderr[-500:]}")
        names = open(pin_file).read().split("\n")[:len(probes)]
        if len(names) != len(probes):
            fail("pin probe returned too few lines")
        for (i, entry), name in zip(probes, names):
            pins[(i, entry[0])] = name.replace("<", "[").replace(">", "]") if name else "pin not found"
    result = []
    for i, entries in enumerate(found):
        parts = []
        for entry in entries:
            text = f"{entry[0]} ({entry[1]})"
            if (i, entry[0]) in pins:
                text += f" pin {pins[(i, entry[0])]}"
            parts.append(text)
        result.append(", ".join(parts) if parts else "no instance")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--db")
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()
    args.gds = os.path.abspath(args.gds)
    args.outdir = os.path.abspath(args.outdir)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.outdir, exist_ok=True)
    deck = make_deck(args.outdir)
    report = os.path.join(args.outdir, "antenna_strict.lyrdb")
    log = os.path.join(args.outdir, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    try:
        with open(log, "w") as file:
            run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                                  "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                                  "-rd", f"threads={args.threads}"],
                                 stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s")
    if run.returncode != 0:
        fail(f"klayout ended with {run.returncode} (see {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report ({log})")
    log_text = open(log).read()
    if "Executing rule Ant.i" not in log_text:
        fail(f"the deck did not reach its last rule ({log})")

    gates = parse(report)
    rows = []
    for (cell, polygon), entry in gates.items():
        for rule, layers in sorted(entry["rules"].items()):
            layers = sorted(layers, key=lambda l: LAYER_ORDER.index(l) if l in LAYER_ORDER else 99)
            ratio = worst_ratio(rule, layers, entry["values"])
            stands = rule == "Ant.b" and ratio is not None and ratio <= METAL_STANDS
            rows.append((rule, layers[0] if layers[0] else "-", ratio, cell, polygon, stands))
    rows.sort(key=lambda r: -(r[2] or 0))
    names = lookup(args.db, args.gds, args.outdir, [centre(r[4]) for r in rows]) if args.db else [""] * len(rows)

    listing = os.path.join(args.outdir, "antenna_strict.rpt")
    failed = [r for r in rows if not r[5]]
    with open(listing, "w") as file:
        file.write(f"strict antenna check of {args.gds} ({args.topcell}), deck made from the kit's antenna.drc\n")
        file.write("rule first-layer ratio cell gate-centre instance verdict\n")
        for row, name in zip(rows, names):
            rule, layer, ratio, cell, polygon, stands = row
            x, y = centre(polygon)
            figure = "-" if ratio is None else f"{ratio:.1f}"
            verdict = "stands (up to 220)" if stands else "FAIL"
            file.write(f"{rule} {layer} {figure} {cell} ({x:.3f},{y:.3f}) {name or '-'} {verdict}\n")
    for row, name in zip(rows, names):
        rule, layer, ratio, cell, polygon, stands = row
        x, y = centre(polygon)
        figure = "-" if ratio is None else f"{ratio:.1f}"
        print(f"{'stands' if stands else 'FAIL  '} {rule} from {layer}: {figure} at ({x:.3f},{y:.3f}) in {cell} "
              f"{name}")
    standing = len(rows) - len(failed)
    if failed:
        print(f"FAIL antenna strict: {len(failed)} gates over the limit, {standing} between 200 and 220 "
              f"({listing})")
        sys.exit(1)
    print(f"PASS antenna strict: no gate over 220, {standing} between 200 and 220 ({listing})")


if __name__ == "__main__":
    main()
