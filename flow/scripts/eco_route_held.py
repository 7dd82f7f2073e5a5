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

tech = Tech()
tech.readLef(os.path.join(platform_lef, "asap7_tech_1x_201209.lef"))
for name in os.environ["ECO_LEFS"].split():
    tech.readLef(os.path.join(platform_lef, name))
design = Design(tech)
design.readDef(edit_def)
block = design.getBlock()


def unescape(name):
    return name.replace("\\", "")


# held nets
held = 0
held_shapes = 0
for net in block.getNets():
    if unescape(net.getName()) in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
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
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"[ERROR ECO] changed nets not in the DEF: {missing}")
    sys.exit(1)
print(f"[INFO ECO] {held} nets held as special wiring ({held_shapes} shapes), {len(changed)} nets to route, "
      f"{len(extra)} of them neighbours")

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
            if unescape(net.getName()) in changed and net.getWire() is None and len(net.getITerms()) > 1]
if unrouted:
    print(f"[ERROR ECO] changed nets left without wires: {unrouted}")
    sys.exit(1)

# wiring of the changed nets into the edited database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, edit_db)
target_block = target_db.getChip().getBlock()
target_tech = target_db.getTech()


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


# The wire's opcodes go over as they are, since both databases read the same technology LEF, and the
# shapes are compared by layer and via name afterwards.
def copy_wire(source, target_net):
    wire = odb.dbWire_create(target_net)
    wire.append(source)
    return wire


copied = 0
for name in sorted(changed):
    source_net = block.findNet(name)
    target_net = target_block.findNet(name)
    if target_net is None:
        print(f"[ERROR ECO] {name} is not in {edit_db}")
        sys.exit(1)
    if target_net.getWire() is not None:
        if name not in extra:
            print(f"[ERROR ECO] {name} still has wires in {edit_db}")
            sys.exit(1)
        odb.dbWire_destroy(target_net.getWire())
    if source_net.getWire() is None:
        continue
    target_wire = copy_wire(source_net.getWire(), target_net)
    if shapes(target_wire) != shapes(source_net.getWire()):
        print(f"[ERROR ECO] the wiring of {name} differs after the copy")
        sys.exit(1)
    copied += 1
print(f"[INFO ECO] wiring of {copied} nets copied into the edited database, shape for shape")
odb.write_db(target_db, output_db)
