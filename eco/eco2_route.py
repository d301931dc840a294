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

# Held nets: every routed signal net that the edit did not change keeps its
# shapes as special wiring, which the router treats as fixed
start = time.time()
changed_set = set(changed)
held = 0
held_shapes = 0
for net in scratch.getNets():
    if net.isSpecial() or net.getName() in changed_set:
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
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
count("nets held as special wiring", held)
count("shapes held", held_shapes)
for name in changed:
    net = scratch.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"changed net {name} is still routed")
step("hold", start)

# Route the changed nets
vias_before = len(scratch.getVias())
start = time.time()
route_args = ["-output_drc", os.path.join(env["REPORTS_DIR"], "eco2_drc.rpt"), "-verbose", "1"]
for variable, flag in (("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if env.get(variable):
        route_args += [flag, env[variable]]
design.evalTclString(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
design.evalTclString("global_route -congestion_report_file "
                     + os.path.join(env["REPORTS_DIR"], "congestion_eco2.rpt"))
step("global route", start)
start = time.time()
design.evalTclString("detailed_route " + " ".join(route_args))
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
step("detailed route", start)
count("route violations", violations)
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


def layer_of(layer):
    found = edited_tech.findLayer(layer.getName())
    if found is None:
        fail(f"no layer {layer.getName()}")
    return found


def via_of(via):
    found = block.findVia(via.getName())
    if found is None:
        fail(f"no via {via.getName()} in the edited database")
    return found


def tech_via_of(via):
    found = edited_tech.findVia(via.getName())
    if found is None:
        fail(f"no tech via {via.getName()}")
    return found


def rule_of(rule):
    if rule is None:
        return None
    ndr = rule.getNonDefaultRule()
    target = block.findNonDefaultRule(ndr.getName()) if ndr else None
    if target is None:
        fail("no non-default rule for a routed layer rule")
    return target.getLayerRule(layer_of(rule.getLayer()))


def copy_wire(source_net, target_net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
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
            ids[decoder.getJunctionId()] = encoder.addVia(via_of(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ids[decoder.getJunctionId()] = encoder.addTechVia(tech_via_of(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*decoder.getRect())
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
    if target.getWire() is not None:
        fail(f"net {name} is routed in the edited database")
    if source.getWire() is None:
        continue
    copy_wire(source, target)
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
    out.write(f"\n{'step':34s} {'seconds':>10s}\n")
    for name, seconds in steps:
        out.write(f"{name:34s} {seconds:10.1f}\n")
    out.write(f"{'total':34s} {time.time() - run_start:10.1f}\n")
