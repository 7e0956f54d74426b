# ANTENNA ISLANDS AT THE MACROS
# Estimates, on a routed database, the antenna ratio that a check counting a
# driver or diode only from the metal that joins it reads at each macro
# input: for each layer L from Metal2 to Metal5, the wire joined to the pin
# through Metal1 to L alone; where no diode or driver pin lies on it, its
# metal area over the gate area of every input pin on it (the LEF's
# ANTENNAGATEAREA for the highest listed layer up to L), with each macro
# pin's own metal inside the macro (its ANTENNAMAXAREACAR times its gate
# area) added to the metal.
# On run r71's final database it reads 222.7 on Metal3 at u_coef_ram[2]'s
# A_ADDR[7], where the strict check on the GDS read 222.1, and 198.7 on
# Metal4 at the nand3_1 _27014_ (200.1 on the GDS); it reads more than the
# GDS at other pins (245.1 on Metal4 at u_pulse_ram[1]'s A_DIN[2], which the
# GDS passes), and at standard-cell gates far more, so only macro pins are
# listed and the strict check on the GDS stays the judge.
# Run with openroad -python. Environment: ISLANDS_DB (database),
# ISLANDS_OUT (report), ISLANDS_MIN (ratios at or above it are listed).
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ISLANDS_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
level = {}
for layer in db.getTech().getLayers():
    if layer.getType() == "ROUTING":
        level[layer.getName()] = layer.getRoutingLevel()
minimum = float(os.environ.get("ISLANDS_MIN", "150"))


def shapes(net):
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            b = shape.getBox()
            box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                out.append((False, level[via.getBottomLayer().getName()], level[via.getTopLayer().getName()], box))
            else:
                lv = level[shape.getTechLayer().getName()]
                out.append((True, lv, lv, box))
    return out


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def root(parent, i):
    while parent[i] != i:
        parent[i] = parent[parent[i]]
        i = parent[i]
    return i


def groups(sh, top):
    members = [i for i, s in enumerate(sh) if s[2] <= top]
    parent = {i: i for i in members}
    for a, i in enumerate(members):
        si = sh[i]
        for j in members[a + 1:]:
            sj = sh[j]
            if si[1] <= sj[2] and sj[1] <= si[2] and touch(si[3], sj[3]):
                parent[root(parent, i)] = root(parent, j)
    return parent


def pin_box(iterm):
    b = iterm.getBBox()
    return (b.xMin(), b.yMin(), b.xMax(), b.yMax())


def pin_level(mterm):
    levels = [level[g.getTechLayer().getName()] for p in mterm.getMPins() for g in p.getGeometry()
              if g.getTechLayer() is not None and g.getTechLayer().getName() in level]
    return min(levels) if levels else 1


def by_layer(entries, top):
    # The entry of the highest layer up to top, as a value.
    best = None
    for value, layer in entries:
        lv = level.get(layer.getName(), 0) if layer is not None else 0
        if lv <= top and (best is None or lv >= best[1]):
            best = (value, lv)
    return best[0] if best else None


rows = []
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    gates = []
    diffusion = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        if master.getName() == "sg13g2_antennanp" or (iterm.getIoType() == "OUTPUT" and not master.isBlock()):
            diffusion.append((pin_level(mterm), pin_box(iterm)))
        elif iterm.getIoType() == "INPUT":
            model = mterm.getDefaultAntennaModel()
            if model is not None and model.getGateArea():
                gates.append((iterm, model, pin_level(mterm), pin_box(iterm)))
    if not gates:
        continue
    sh = shapes(net)
    if not sh:
        continue
    nets += 1
    worst = {}
    for top in (2, 3, 4, 5):
        parent = groups(sh, top)
        # The gates on each island, an island being the union of the
        # pieces that a gate's pin touches.
        islands = {}
        for index, (iterm, model, plevel, pbox) in enumerate(gates):
            seeds = frozenset(root(parent, i) for i in parent
                              if sh[i][1] <= plevel <= sh[i][2] and touch(sh[i][3], pbox))
            if seeds:
                islands.setdefault(seeds, []).append(index)
        for seeds, members in islands.items():
            island = [i for i in parent if root(parent, i) in seeds]
            if any(sh[i][1] <= dl <= sh[i][2] and touch(sh[i][3], dbox) for i in island for dl, dbox in diffusion):
                continue
            area = sum((sh[i][3][2] - sh[i][3][0]) * (sh[i][3][3] - sh[i][3][1]) for i in island if sh[i][0]) / dbu / dbu
            gate_total = 0.0
            inside = 0.0
            for index in members:
                model = gates[index][1]
                gate = by_layer(model.getGateArea(), top) or 0.0
                gate_total += gate
                inside += gate * (by_layer(model.getMaxAreaCAR(), top) or 0.0)
            if gate_total <= 0.0:
                continue
            ratio = (area + inside) / gate_total
            for index in members:
                if ratio > worst.get(index, (0.0, 0))[0]:
                    worst[index] = (ratio, top)
    for index, (ratio, top) in worst.items():
        if ratio >= minimum and gates[index][0].getInst().getMaster().isBlock():
            iterm = gates[index][0]
            inst = iterm.getInst()
            rows.append((ratio, top, inst.getName() + "/" + iterm.getMTerm().getName(), inst.getMaster().getName(), net.getName()))

rows.sort(reverse=True)
with open(os.environ["ISLANDS_OUT"], "w") as out:
    out.write("antenna islands: %d nets read, %d macro pins at or above %g\n" % (nets, len(rows), minimum))
    for ratio, top, pin, master, net in rows:
        out.write("%.1f Metal%d %s %s %s\n" % (ratio, top, pin, master, net))
print("antenna islands: %d nets read, %d macro pins at or above %g" % (nets, len(rows), minimum))
