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

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    print(f"[ERROR ECO] changed nets not in the DEF: {missing}")
    sys.exit(1)
print(f"[INFO ECO] {held} nets held as special wiring ({held_shapes} shapes), {len(changed)} nets to route")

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


def copy_wire(source, target_net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    wire_type = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if decoder.getColor() or decoder.getViaColor():
            raise RuntimeError("mask colours in routed wiring are not copied")
        if opcode == odb.dbWireDecoder.PATH:
            wire_type = decoder.getWireType()
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), wire_type)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            wire_type = decoder.getWireType()
            encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"block via {decoder.getVia().getName()} is not in {edit_db}")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*decoder.getRect())
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise RuntimeError(f"wire opcode {opcode} on {target_net.getName()} is not copied")
    encoder.end()
    return wire


copied = 0
for name in sorted(changed):
    source_net = block.findNet(name)
    target_net = target_block.findNet(name)
    if target_net is None:
        print(f"[ERROR ECO] {name} is not in {edit_db}")
        sys.exit(1)
    if target_net.getWire() is not None:
        print(f"[ERROR ECO] {name} still has wires in {edit_db}")
        sys.exit(1)
    if source_net.getWire() is None:
        continue
    target_wire = copy_wire(source_net.getWire(), target_net)
    if shapes(target_wire) != shapes(source_net.getWire()):
        print(f"[ERROR ECO] the wiring of {name} differs after the copy")
        sys.exit(1)
    copied += 1
print(f"[INFO ECO] wiring of {copied} nets copied into the edited database, shape for shape")
odb.write_db(target_db, output_db)
