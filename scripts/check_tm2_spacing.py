#!/usr/bin/env python3
import os
import subprocess
import sys

TOPMETAL2_GDS = (134, 0)
INDUCTOR_GDS = (27, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"FAIL tm2 spacing: {message}")
    sys.exit(1)


# The swig binding of dbTransform.apply takes no Rect, so cell shapes are
# turned here, orientation first and offset after.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


# DATABASE DUMP
# Runs inside openroad -python, which has odb but no klayout module. Writes one
# rectangle a line in database units, first line the units per micron.
def dump_database(database, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    layer_name = "TopMetal2"
    boxes = []

    def keep(box):
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # supply straps, rings and their via landings
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None and layer.getName() == layer_name:
                            boxes.append((via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y))
                else:
                    keep(box)

    # top-level pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                keep(box)

    # Pin shapes of pads, bond pads and macros. Obstructions are left out,
    # because the pad library's blockages cover far more than its metal.
    for inst in block.getInsts():
        master = inst.getMaster()
        transform = inst.getTransform()
        turn = ORIENTATIONS[transform.getOrient()]
        offset = transform.getOffset()
        shapes = [g for mterm in master.getMTerms() for mpin in mterm.getMPins() for g in mpin.getGeometry()]
        for shape in shapes:
            layer = shape.getTechLayer()
            if layer is None or layer.getName() != layer_name:
                continue
            corners = [turn(shape.xMin(), shape.yMin()), turn(shape.xMax(), shape.yMax())]
            xs = [x + offset[0] for x, _ in corners]
            ys = [y + offset[1] for _, y in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))

    with open(out_path, "w") as out:
        out.write(f"{block.getDbUnitsPerMicron()}\n")
        for box in boxes:
            out.write("%d %d %d %d\n" % box)


def region_from_database(database, work):
    import klayout.db as kdb

    dump_path = os.path.join(work, "tm2_shapes.txt")
    if os.path.exists(dump_path):
        os.remove(dump_path)
    command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), "--dump", database, dump_path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run ({error})")
    if result.returncode != 0 or not os.path.exists(dump_path):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not read {database}")

    region = kdb.Region()
    with open(dump_path) as dump:
        lines = dump.read().split("\n")
    try:
        dbu = 1.0 / int(lines[0])
        for line in lines[1:]:
            if line:
                x0, y0, x1, y1 = (int(field) for field in line.split())
                region.insert(kdb.Box(x0, y0, x1, y1))
    except ValueError:
        fail(f"unreadable line in {dump_path}")
    print("note: signal wires are not read from a database; the GDS gives the full layer")
    return region, dbu, kdb.Region()


def region_from_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    metal = layout.find_layer(*TOPMETAL2_GDS)
    if metal is None:
        fail(f"{path} has no TopMetal2 layer {TOPMETAL2_GDS}")
    inductor = layout.find_layer(*INDUCTOR_GDS)
    # Shapes are copied, since a region made from an iterator reads the
    # layout lazily and comes out empty once the layout is freed.
    region = kdb.Region()
    region.insert(top.begin_shapes_rec(metal))
    excluded = kdb.Region()
    if inductor is not None:
        excluded.insert(top.begin_shapes_rec(inductor))
    region.flatten()
    excluded.flatten()
    return region, layout.dbu, excluded


# CHECK
# Follows the kit's TM2.bR: every TopMetal2 shape against the parts wider than
# 5 um, flagged below 5 um where they face each other for over 50 um.
def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        fail("usage: check_tm2_spacing.py LAYOUT WORK_FOLDER")
    layout_path, work = sys.argv[1], sys.argv[2]
    if not os.path.isfile(layout_path):
        fail(f"no layout at {layout_path}")
    os.makedirs(work, exist_ok=True)
    try:
        import klayout.db as kdb
    except ImportError:
        fail("python has no klayout module")

    if layout_path.endswith(".odb"):
        region, dbu, excluded = region_from_database(os.path.abspath(layout_path), work)
    else:
        region, dbu, excluded = region_from_gds(layout_path)
    if region.is_empty():
        fail(f"no TopMetal2 shape in {layout_path}")

    def units(microns):
        return int(round(microns / dbu))

    # inductors are left out of the wide parts only, as in the kit's deck
    metal = region.merged()
    wide = (metal - excluded).sized(-units(WIDE_UM / 2)).sized(units(WIDE_UM / 2))
    # Shielding is off, because each wide part lies on its own line and would
    # otherwise hide that line from its neighbour.
    pairs = metal.separation_check(
        wide, units(SPACE_UM), metrics=kdb.Metrics.Projection, min_projection=units(RUN_UM + 0.001), shielded=False
    )
    print(f"TopMetal2 polygons {metal.count()}, wide parts {wide.count()}")

    # A pair of lines is found from each side, once for each wide part.
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        places[(box.left, box.bottom, box.right, box.top)] = pair
    report = os.path.join(work, "tm2_spacing.txt")
    with open(report, "w") as out:
        for (left, bottom, right, top), pair in sorted(places.items()):
            run = max(pair.first.length(), pair.second.length()) * dbu
            out.write(
                f"{pair.distance() * dbu:.3f} um apart over {run:.1f} um "
                f"at ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top * dbu:.2f})\n"
            )
    count = len(places)
    print(f"tm2_spacing_violations {count}")
    if count:
        with open(report) as listing:
            for line in listing.readlines()[:20]:
                print("  " + line.rstrip())
        fail(f"TopMetal2 lines wider than {WIDE_UM} um are closer than {SPACE_UM} um for over {RUN_UM} um, "
             f"count {count}, listed in {report}")
    print("PASS tm2 spacing")


if __name__ == "__main__":
    main()
