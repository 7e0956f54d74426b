import klayout.db as db

TILE = 200.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(index, box):
    region = db.Region(top.begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def sized(index, box, distance):
    return shapes(index, box.enlarged(um(distance), um(distance))).sized(um(distance))


# FILL AREA
# Fill stays inside the seal ring. Activ and poly fill stays off every cell,
# since no device layer may lie over a placed cell.
seal = db.Region(top.begin_shapes_rec(layer(39)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in " + top.name)

outlines = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.endswith("FILL_CELL") or name == "sealring":
        continue
    outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
outlines.merge()
macros.merge()


# FILL CELLS
# The Activ tile carries a poly strip across it with 0.2 um end caps (GFil.j),
# as in the kit's Magic fill.
def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (number, left, bottom, right, top_edge) in boxes:
        cell.shapes(layer(number, 22)).insert(db.DBox(left, bottom, right, top_edge))
    return cell


activ_cell = fill_cell("RDC_ACTIV_FILL", [(1, 0.2, 0.0, 4.8, 4.8), (5, 0.0, 0.9, 5.0, 3.9)])
activ_pattern = (activ_cell, db.DBox(0, 0, 5.0, 4.8), 5.8, 6.0)

# Metal4 and Metal5 have wide open areas outside the core, so their large
# squares are spread out to stay under the global maximum of 60% (Mn.k).
metal_patterns = {}
for number, step in ((8, 3.2), (10, 3.2), (30, 3.2), (50, 3.6), (67, 3.6)):
    large = fill_cell("RDC_M%d_FILL_L" % number, [(number, 0, 0, 2.6, 2.6)])
    small = fill_cell("RDC_M%d_FILL_S" % number, [(number, 0, 0, 1.0, 1.0)])
    metal_patterns[number] = [(large, db.DBox(0, 0, 2.6, 2.6), step, step),
                              (small, db.DBox(0, 0, 1.0, 1.0), 1.6, 1.6)]


# TILES
# Tile edges fall in the middle of the gaps of the first pattern, so that no
# fill cell crosses a tile edge. The second pattern keeps half a space from
# the edge, because it is not aligned with the first.
def tiles(pattern):
    (cell, box, step_x, step_y) = pattern
    span_x = step_x * round(TILE / step_x)
    span_y = step_y * round(TILE / step_y)
    edge_x = box.right + (step_x - box.width()) / 2 - step_x
    edge_y = box.top + (step_y - box.height()) / 2 - step_y
    extent = inside.bbox().to_dtype(dbu)
    x = edge_x + span_x * ((extent.left - edge_x) // span_x)
    while x < extent.right:
        y = edge_y + span_y * ((extent.bottom - edge_y) // span_y)
        while y < extent.top:
            yield db.DBox(x, y, x + span_x, y + span_y).to_itype(dbu)
            y += span_y
        x += span_x


def place(region, pattern, margin=0.0, origin=0.0):
    (cell, box, step_x, step_y) = pattern
    remaining = db.Region()
    top.fill_region(region, cell.cell_index(), box.to_itype(dbu), db.Vector(um(step_x), 0),
                    db.Vector(0, um(step_y)), db.Point(um(origin), um(origin)), remaining,
                    db.Vector(um(margin), um(margin)), None)
    return remaining


# ACTIV AND POLY
# Spacings are those of AFil.c, c1, d, e, i and GFil.d, e, f. Wells are kept
# out whole, which costs nothing outside the cells.
for tile in tiles(activ_pattern):
    free = (inside & db.Region(tile)) - outlines
    if free.is_empty():
        continue
    free -= sized(layer(1), tile, 1.1)
    free -= sized(layer(1, 23), tile, 0.0)
    free -= sized(layer(5), tile, 1.1)
    free -= sized(layer(5, 23), tile, 0.0)
    free -= sized(layer(6), tile, 1.1)
    free -= sized(layer(14), tile, 1.1)
    free -= sized(layer(7, 21), tile, 1.1)
    free -= sized(layer(28), tile, 1.1)
    free -= sized(layer(26), tile, 1.1)
    free -= sized(layer(31), tile, 1.1)
    free -= sized(layer(32), tile, 1.1)
    free -= sized(layer(46, 21), tile, 1.5)
    place(free, activ_pattern)


# METAL1 TO METAL5
# Squares keep 0.42 um from wiring (MFil.c) and 0.6 um from other fill. The
# SRAMs own Metal1 to Metal4 over their area, so fill there stays out.
for number, (large, small) in metal_patterns.items():
    for tile in tiles(large):
        free = inside & db.Region(tile)
        if number != 67:
            free -= macros
        if free.is_empty():
            continue
        free -= sized(layer(number), tile, 0.42)
        free -= sized(layer(number, 22), tile, 0.6)
        free -= sized(layer(number, 23), tile, 0.0)
        free -= sized(layer(number, 24), tile, 0.42)
        free -= sized(layer(26), tile, 1.0)
        free -= sized(layer(160), tile, 0.0)
        remaining = place(free, large, 0.6)
        remaining &= db.Region(tile.enlarged(-um(0.3), -um(0.3)))

        # One 1.6 um grid can miss a gap of up to 3.44 um between wires, such
        # as that between the cell rails, so a second grid shifted by half a
        # step follows.
        remaining = place(remaining, small, 0.6)
        place(remaining, small, 0.6, 0.8)

layout.write(output)
