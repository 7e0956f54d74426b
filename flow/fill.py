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
activ_pattern = (activ_cell, db.DBox(0, 0, 5.0, 4.8), 5.8, 6.0, 0.0, 0.0)


# METAL PATTERNS
# A pattern repeats one box from an origin in die coordinates, where the rows
# and the routing tracks start as well. The boxes of one pattern are at least
# 0.6 um apart.
metal_cells = {}


def pattern(number, width, height, step_x, step_y, origin_x=0.0, origin_y=0.0):
    name = "RDC_M%d_FILL_%dX%d" % (number, round(width * 1000), round(height * 1000))
    if name not in metal_cells:
        metal_cells[name] = fill_cell(name, [(number, 0, 0, width, height)])
    return (metal_cells[name], db.DBox(0, 0, width, height), step_x, step_y, origin_x, origin_y)


# Wires 0.2 um wide on tracks n pitches apart leave n * pitch - 1.04 um once
# the keep-out is taken off both sides. Bars of exactly that width are
# stepped by n tracks and tried at every track offset.
def channels(number, pitch, vertical, length, step):
    bars = []
    for tracks in (7, 6, 5):
        width = tracks * pitch - 1.04
        for offset in range(tracks):
            start = 0.52 + offset * pitch
            if vertical:
                bars.append(pattern(number, width, length, tracks * pitch, step, start, 0.0))
            else:
                bars.append(pattern(number, length, width, step, tracks * pitch, 0.0, start))
    return bars


# Large squares go first, for open areas. Their step is 3.6 um on every layer,
# because the pad ring and the space around it already take Metal1 to Metal5
# close to the global maximum of 60% (M1.k, Mn.k).
metal_patterns = {number: [pattern(number, 2.6, 2.6, 3.6, 3.6)] for number in (8, 10, 30, 50, 67)}

# The cell rails (0.44 um wide, 3.78 um apart) leave 2.5 um between their
# keep-outs, too little for a large square, so bars of that height run along
# the rows.
metal_patterns[8] += [pattern(8, 4.4, 2.5, 5.0, 3.78, 0.0, 0.64),
                      pattern(8, 1.0, 2.5, 1.6, 3.78, 0.0, 0.64),
                      pattern(8, 1.0, 2.5, 1.6, 3.78, 0.8, 0.64)]

# Metal2 routes vertically on a 0.48 um pitch, Metal3 horizontally on 0.42 um
metal_patterns[10] += channels(10, 0.48, True, 4.4, 5.0) + channels(10, 0.48, True, 1.6, 2.2)
metal_patterns[30] += channels(30, 0.42, False, 4.4, 5.0)

# Small squares on two grids half a step apart
for number in metal_patterns:
    metal_patterns[number] += [pattern(number, 1.0, 1.0, 1.6, 1.6),
                               pattern(number, 1.0, 1.0, 1.6, 1.6, 0.8, 0.8)]


# TILES
# Tile edges fall in the middle of the gaps of the first pattern, so that no
# fill cell crosses a tile edge. Later patterns keep half a space from the
# edge, because they are not aligned with the first.
def tiles(pattern):
    (cell, box, step_x, step_y, origin_x, origin_y) = pattern
    span_x = step_x * round(TILE / step_x)
    span_y = step_y * round(TILE / step_y)
    edge_x = origin_x + box.right + (step_x - box.width()) / 2 - step_x
    edge_y = origin_y + box.top + (step_y - box.height()) / 2 - step_y
    extent = inside.bbox().to_dtype(dbu)
    x = edge_x + span_x * ((extent.left - edge_x) // span_x)
    while x < extent.right:
        y = edge_y + span_y * ((extent.bottom - edge_y) // span_y)
        while y < extent.top:
            yield db.DBox(x, y, x + span_x, y + span_y).to_itype(dbu)
            y += span_y
        x += span_x


# fill_region returns the polygons that got no cell at all apart from the rest
# of the area, and both must go on to the next pattern.
def place(region, pattern, margin=0.0):
    (cell, box, step_x, step_y, origin_x, origin_y) = pattern
    remaining = db.Region()
    untouched = db.Region()
    top.fill_region(region, cell.cell_index(), box.to_itype(dbu), db.Vector(um(step_x), 0),
                    db.Vector(0, um(step_y)), db.Point(um(origin_x), um(origin_y)), remaining,
                    db.Vector(um(margin), um(margin)), untouched)
    return remaining + untouched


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
# Fill keeps 0.42 um from wiring (MFil.c), 1 um from TRANS (MFil.d) and 0.6 um
# from other fill. The SRAMs own Metal1 to Metal4 over their area, so fill
# there stays out.
for number, patterns in metal_patterns.items():
    for tile in tiles(patterns[0]):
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
        free = place(free, patterns[0], 0.6)
        free &= db.Region(tile.enlarged(-um(0.3), -um(0.3)))
        for later in patterns[1:]:
            if free.is_empty():
                break
            free = place(free, later, 0.6)

layout.write(output)
