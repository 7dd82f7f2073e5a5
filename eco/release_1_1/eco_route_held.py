# Route only an ECO's changed nets, with every other net held as special wiring
#
# The router moves wires of nets beside the ones it routes, clock trunks too, and neither FIXED wiring
# nor dont_touch stops it. So this scratch session reads the patched DEF, turns every net that is not
# listed into a special net whose shapes are special wires, and routes what is left. Only the listed
# nets' wiring is taken from it, copied shape by shape into the edited database, which keeps the 1.0
# hierarchy and names that a DEF round trip would lose.
import os
import sys

import odb
from openroad import Design, Tech

platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
edit_def = os.environ["ECO_DEF"]
edit_db = os.environ["ECO_EDIT_DB"]
output_db = os.environ["ECO_OUTPUT_DB"]
reports = os.environ["STAGE_REPORTS"]
changed = set(line.strip() for line in open(os.environ["ECO_NETS"]) if line.strip())

# Neighbours that an earlier round left too close to a changed net are routed again with it.
extra = set()
if os.environ.get("ECO_EXTRA_NETS"):
    extra = set(line.strip() for line in open(os.environ["ECO_EXTRA_NETS"]) if line.strip())
changed |= extra
changed_plain = set(name.replace("\\", "") for name in changed)

tech = Tech()
tech.readLef(os.path.join(platform_lef, "asap7_tech_1x_201209.lef"))
for name in os.environ["ECO_LEFS"].split():
    tech.readLef(os.path.join(platform_lef, name))
design = Design(tech)
design.readDef(edit_def)
block = design.getBlock()


def unescape(name):
    return name.replace("\\", "")


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getName(), tuple(shape.getViaXY())))
            else:
                box = shape.getBox()
                found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# free region
# The router checks corner spacing against regular wires only, not against special wiring (the held
# nets of the first partition trial came out 2 to 12 markers short of it). So signal nets whose pins
# all lie within a margin of the changed cells stay regular: the router may move them, and any that
# it moves are copied with the changed nets.
def inst_box(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


margin = int(float(os.environ.get("ECO_FREE_MARGIN", "0")) * block.getDbUnitsPerMicron())
region = None
for name in changed_plain - extra:
    net = block.findNet(name)
    if net is None or len(net.getITerms()) > 40:
        continue
    for iterm in net.getITerms():
        x0, y0, x1, y1 = inst_box(iterm.getInst())
        if region is None:
            region = [x0, y0, x1, y1]
        region = [min(region[0], x0), min(region[1], y0), max(region[2], x1), max(region[3], y1)]
region = [region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin]


def local(net):
    if margin == 0:
        return False
    if net.getSigType() in ("CLOCK", "POWER", "GROUND") or len(net.getBTerms()) > 0 or not net.getITerms():
        return False
    for iterm in net.getITerms():
        x0, y0, x1, y1 = inst_box(iterm.getInst())
        if x0 < region[0] or y0 < region[1] or x1 > region[2] or y1 > region[3]:
            return False
    return True



# held nets
held = 0
held_shapes = 0
free = {}
for net in block.getNets():
    if unescape(net.getName()) in changed_plain or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if local(net):
        free[net.getName()] = shapes(wire)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                point = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            else:
                rect = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(),
                                  "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

for name in extra:
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"[ERROR ECO] changed nets not in the DEF: {missing}")
    sys.exit(1)

# scratch window
# The router finds access points on every cell of the block before it routes, which took 10 to 30
# minutes a round on the partition. Cells wholly outside a margin round every pin of the nets to
# route are taken out of this scratch session: the changed nets cannot reach them, and the held
# wiring stays as it is. The edited database keeps every cell.
window_margin = int(float(os.environ.get("ECO_WINDOW_MARGIN", "10")) * block.getDbUnitsPerMicron())
window = None
for name in changed:
    net = block.findNet(name)
    boxes = [inst_box(iterm.getInst()) for iterm in net.getITerms()]
    boxes += [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for bterm in net.getBTerms() for box in [bterm.getBBox()]]
    for x0, y0, x1, y1 in boxes:
        if window is None:
            window = [x0, y0, x1, y1]
        window = [min(window[0], x0), min(window[1], y0), max(window[2], x1), max(window[3], y1)]
window = [window[0] - window_margin, window[1] - window_margin, window[2] + window_margin,
          window[3] + window_margin]
outside = [inst for inst in block.getInsts()
           if inst_box(inst)[2] < window[0] or inst_box(inst)[0] > window[2]
           or inst_box(inst)[3] < window[1] or inst_box(inst)[1] > window[3]]
for inst in outside:
    odb.dbInst_destroy(inst)
print(f"[INFO ECO] window {window}: {len(outside)} cells outside it taken out of the scratch session, "
      f"{len(block.getInsts())} left")
print(f"[INFO ECO] {held} nets held as special wiring ({held_shapes} shapes), {len(changed)} nets to route, "
      f"{len(extra)} of them neighbours, {len(free)} free nets in the region {region}")

# Where an earlier round left a corner-spacing marker, a small routing blockage keeps the changed net
# off that spot.
blockages = 0
if os.environ.get("ECO_BLOCKAGES") and os.path.exists(os.environ["ECO_BLOCKAGES"]):
    for line in open(os.environ["ECO_BLOCKAGES"]):
        if not line.strip() or line.startswith("#"):
            continue
        layer_name, *box = line.split()
        x0, y0, x1, y1 = (int(round(float(value) * block.getDbUnitsPerMicron())) for value in box)
        odb.dbObstruction_create(block, block.getTech().findLayer(layer_name), x0, y0, x1, y1)
        blockages += 1
print(f"[INFO ECO] {blockages} routing blockages from earlier rounds")

# route
layers = os.environ["ECO_ROUTING_LAYERS"]
design.evalTclString(f"set_routing_layers {layers}")
design.evalTclString("global_route -verbose")
drc_report = os.path.join(reports, "eco_route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
markers = 0
if os.path.exists(drc_report):
    markers = sum(1 for line in open(drc_report) if line.strip().startswith("violation type"))
print(f"[INFO ECO] detailed route of the changed nets: {markers} markers")
if markers:
    print(f"[ERROR ECO] {markers} detailed route markers, see {drc_report}")
    sys.exit(1)

unrouted = [net.getName() for net in block.getNets()
            if unescape(net.getName()) in changed_plain and net.getWire() is None and len(net.getITerms()) > 1]
if unrouted:
    print(f"[ERROR ECO] changed nets left without wires: {unrouted}")
    sys.exit(1)

# wiring of the changed nets into the edited database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, edit_db)
target_block = target_db.getChip().getBlock()
target_tech = target_db.getTech()


# The wire's opcodes go over as they are, since both databases read the same technology LEF, and the
# shapes are compared by layer and via name afterwards.
def copy_wire(source, target_net):
    wire = odb.dbWire_create(target_net)
    wire.append(source)
    return wire


def find_net(in_block, name):
    plain = name.replace("\\", "")
    for candidate in (name, plain, plain.replace("[", "\\[").replace("]", "\\]")):
        net = in_block.findNet(candidate)
        if net is not None:
            return net
    return None


moved = sorted(name for name, before in free.items()
               if block.findNet(name).getWire() is None or shapes(block.findNet(name).getWire()) != before)
print(f"[INFO ECO] {len(moved)} of the {len(free)} free nets were moved by the router: {moved}")
extra |= set(moved)
changed |= set(moved)
if os.environ.get("ECO_MOVED_NETS"):
    with open(os.environ["ECO_MOVED_NETS"], "w") as moved_file:
        moved_file.write("".join(name + "\n" for name in moved))

copied = 0
for name in sorted(changed):
    source_net = find_net(block, name)
    target_net = find_net(target_block, name)
    if source_net is None or target_net is None:
        print(f"[ERROR ECO] {name} is not in {edit_db}")
        sys.exit(1)
    if target_net.getWire() is not None:
        if name not in extra:
            print(f"[ERROR ECO] {name} still has wires in {edit_db}")
            sys.exit(1)
        odb.dbWire_destroy(target_net.getWire())
    if source_net.getWire() is None:
        if len(source_net.getITerms()) + len(source_net.getBTerms()) > 1:
            print(f"[ERROR ECO] {name} was not routed")
            sys.exit(1)
        continue
    target_wire = copy_wire(source_net.getWire(), target_net)
    if shapes(target_wire) != shapes(source_net.getWire()):
        print(f"[ERROR ECO] the wiring of {name} differs after the copy")
        sys.exit(1)
    copied += 1
print(f"[INFO ECO] wiring of {copied} nets copied into the edited database, shape for shape")
odb.write_db(target_db, output_db)
