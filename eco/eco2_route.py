"""ECO 2 routing: the changed nets routed among held wires, then copied into the edited database."""

import os
import sys
import time

import odb
from openroad import Design, Tech

steps = []
counts = []
run_start = time.time()


def step(name, start):
    seconds = time.time() - start
    steps.append((name, seconds))
    print(f"eco2: {name} {seconds:.1f} s", flush=True)


def count(name, value):
    counts.append((name, value))
    print(f"eco2: {name} {value}", flush=True)


def fail(message):
    print("eco2: " + message, flush=True)
    sys.exit(1)


env = os.environ
with open(env["TXE_ECO2_CHANGED"]) as file:
    changed = [line.strip() for line in file if line.strip()]

# Scratch database from the edited DEF
start = time.time()
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split() + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["TXE_ECO2_DEF"])
scratch = design.getBlock()
step("read scratch", start)

# Neighbours that the plan names as released are routed again with the
# changed nets: their wires are destroyed, not held
with open(env["TXE_ECO2_RELEASE"]) as file:
    released = [line.split()[0] for line in file if line.strip() and not line.startswith("#")]
for name in released:
    net = scratch.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is None or name in changed:
        fail(f"released neighbour {name} is not a routed net outside the change")
    odb.dbWire_destroy(net.getWire())
    changed.append(name)
count("neighbours released", len(released))

# Held nets: every routed signal net that the edit did not change keeps its
# shapes as obstructions of the same rectangles (wire segments, each via's
# boxes on its three layers, and the patches), and the net is marked special
# with no wiring, so that neither router routes it. Obstructions, not special
# wires: the router's checker applies corner spacing and end-of-line rules
# against obstructions, but not against the shapes of a net that has no
# routed shape of its own (a held special net), which let new wires break
# those rules beside held ones in earlier runs.
start = time.time()
changed_set = set(changed)
held = 0
held_segments = 0
held_vias = 0
held_patches = 0


def obstruct(layer, x1, y1, x2, y2):
    odb.dbObstruction_create(scratch, layer, x1, y1, x2, y2)


for net in scratch.getNets():
    if net.isSpecial() or net.getName() in changed_set:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    obstruct(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                held_vias += 1
            else:
                obstruct(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                held_segments += 1
    # the path iterator leaves out patches (RECT, as the router adds for
    # minimum area), so they are read from the wire's stream: each is a
    # rectangle relative to the point before it, on the path's layer
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.RECT:
            if point is None:
                fail(f"a patch of {net.getName()} follows no point")
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            obstruct(decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            held_patches += 1
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        else:
            point = None
        opcode = decoder.next()
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
count("nets held as obstructions", held)
count("wire segments held", held_segments)
count("vias held", held_vias)
count("patches held", held_patches)
count("obstructions", len(scratch.getObstructions()))
for name in changed:
    net = scratch.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if net.getWire() is not None or net.isSpecial():
        fail(f"changed net {name} is still routed or held")
step("hold", start)


# Route the changed nets. The held wires cannot move, so a marker that the
# first passes leave stays: the router stops after eight passes, and a
# marker fails the stage with the held nets that it names.
vias_before = len(scratch.getVias())
drc_report = os.path.join(env["REPORTS_DIR"], "eco2_drc.rpt")
route_args = ["-output_drc", drc_report, "-verbose", "1", "-droute_end_iter", "8"]
for variable, flag in (("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if env.get(variable):
        route_args += [flag, env[variable]]
design.evalTclString(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
start = time.time()
design.evalTclString("global_route -congestion_report_file " + os.path.join(env["REPORTS_DIR"], "congestion_eco2.rpt"))
step("global route", start)
start = time.time()
design.evalTclString("detailed_route " + " ".join(route_args))
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
step("detailed route", start)
count("route violations", violations)
if violations:
    supplies = {"VDD", "VDD_TX", "VSS"}
    blocking = set()
    with open(drc_report) as file:
        for line in file:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] not in changed_set and source[4:] not in supplies:
                        blocking.add(source[4:])
    count("held nets in the markers", " ".join(sorted(blocking)) or "none")
unrouted = [name for name in changed
            if scratch.findNet(name).getWire() is None and scratch.findNet(name).getITermCount()
            + len(scratch.findNet(name).getBTerms()) > 1]
count("changed nets unrouted", len(unrouted))
count("vias made by the router", len(scratch.getVias()) - vias_before)
if violations or unrouted:
    fail(f"{violations} routing violations, unrouted: {' '.join(unrouted)}")

# Copy the new wires into the edited database, shape for shape
start = time.time()
edited_db = odb.dbDatabase.create()
odb.read_db(edited_db, env["TXE_ECO2_EDITED"])
block = edited_db.getChip().getBlock()
edited_tech = edited_db.getTech()


def stream_of(wire):
    """The wire's encoded opcodes and data, with object references left out."""
    out = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            out.append(("p", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            out.append(("e", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            out.append(("r",) + tuple(wire.getData(index + k) for k in range(4)))
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
            out.append(("path", opcode, decoder.getLayer().getName(), str(decoder.getWireType())))
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            out.append(("via", via.getName()))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            out.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            out.append(("bterm", decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            out.append(("rule",))
        opcode = decoder.next()
    return out


def copy_wire(source_net, target_net, block, tech, fail):
    def layer_of(layer):
        return tech.findLayer(layer.getName())

    def rule_of(rule):
        ndr = rule.getNonDefaultRule()
        target = block.findNonDefaultRule(ndr.getName()) if ndr else None
        if target is None:
            fail("no non-default rule for a layer rule of " + source_net.getName())
        return target.getLayerRule(layer_of(rule.getLayer()))

    source_wire = source_net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}

    # a non-default rule follows its path as an opcode of its own
    def rule():
        if decoder.peek() == odb.dbWireDecoder.RULE:
            decoder.next()
            return rule_of(decoder.getRule())
        return None

    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            layer_rule = rule()
            if layer_rule:
                encoder.newPath(layer, wire_type, layer_rule)
            else:
                encoder.newPath(layer, wire_type)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction = ids[decoder.getJunctionValue()]
            wire_type = decoder.getWireType()
            layer_rule = rule()
            if layer_rule:
                encoder.newPath(junction, wire_type, layer_rule)
            else:
                encoder.newPath(junction, wire_type)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(ids[decoder.getJunctionValue()], layer_of(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], layer_of(decoder.getLayer()),
                                       decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail("no via " + decoder.getVia().getName())
            ids[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ids[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            # the decoder gives no deltas here, so they are read from the wire's data
            index = decoder.getJunctionId()
            encoder.addRect(*(source_wire.getData(index + k) for k in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"wire opcode {opcode} of {source_net.getName()} is not copied")
        opcode = decoder.next()
    encoder.end()


copied = 0
for name in changed:
    source = scratch.findNet(name)
    target = block.findNet(name)
    if target is None:
        fail(f"net {name} is not in the edited database")
    if target.getWire() is not None and name in released:
        odb.dbWire_destroy(target.getWire())
    if target.getWire() is not None:
        fail(f"net {name} is routed in the edited database")
    if source.getWire() is None:
        continue
    copy_wire(source, target, block, edited_tech, fail)
    if stream_of(target.getWire()) != stream_of(source.getWire()):
        fail(f"the copy of {name} differs from the routed wire")
    copied += 1
count("nets rerouted", copied)
step("copy", start)

start = time.time()
odb.write_db(edited_db, env["TXE_ECO2_ROUTED"])
step("write", start)

with open(env["TXE_ECO2_REPORT"], "a") as out:
    out.write("\n# ECO 2 routing, written by eco/eco2_route.py\n")
    for name, value in counts:
        out.write(f"{name:34s} {value}\n")
    for name in released:
        out.write(f"released {name}\n")
    out.write(f"\n{'step':34s} {'seconds':>10s}\n")
    for name, seconds in steps:
        out.write(f"{name:34s} {seconds:10.1f}\n")
    out.write(f"{'total':34s} {time.time() - run_start:10.1f}\n")
