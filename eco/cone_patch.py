"""Fan-in cones of the changed registers, copied from the patched synthesis into the database."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
LIBRARY_PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
INVERTER = "INVx1_ASAP7_75t_R"
CLOCK_PIN = re.compile(r"clk$", re.IGNORECASE)


def read_liberty(platform):
    cells = {}
    paths = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for part in LIBRARY_PARTS:
            paths += glob.glob(os.path.join(platform, "lib/NLDM", f"asap7sc7p5t_{part}_{flavor}_TT_*.lib*"))
    if not paths:
        sys.exit("cone_patch: no Liberty files under " + platform)
    for path in sorted(paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    pin["function"] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), text, "eval")


def read_dump(path):
    ports = {}
    insts = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = tcl_list(line.strip())
            if not fields:
                continue
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                name, master, rail, status = fields[1:5]
                box = [int(value) for value in fields[5:9]]
                current = {"name": name, "master": master, "rail": rail, "status": status, "box": box, "pins": {}}
                insts[name] = current
            elif fields[0] == "pin":
                current["pins"][fields[1]] = (fields[2], fields[3], fields[4])
    return ports, insts


def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position] == " ":
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            items.append(text[position + 1:end - 1])
            position = end
        else:
            end = text.find(" ", position)
            end = len(text) if end < 0 else end
            items.append(text[position:end])
            position = end
    return items


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """One flat netlist, simulated bit-parallel from random register, macro and port values."""

    def __init__(self, ports, insts, cells):
        self.ports = ports
        self.insts = insts
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, inst in insts.items():
            for pin, (direction, net, kind) in inst["pins"].items():
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
        self.values = {}

    def is_sequential(self, inst):
        cell = self.cells.get(inst["master"])
        return cell is None or cell["sequential"]

    def leaf_value(self, key):
        generator = random.Random(key)
        return generator.getrandbits(WIDTH)

    def support(self, net):
        """Leaves (register, macro and port values) that a net depends on."""
        memo = self.__dict__.setdefault("supports", {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                memo[top] = frozenset(["undriven " + top])
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                memo[top] = frozenset(["port " + pin])
                stack.pop()
                continue
            inst = self.insts[name]
            if self.is_sequential(inst) or self.cells[inst["master"]]["pins"][pin].get("function") is None:
                memo[top] = frozenset(["state " + plain(name) + "/" + pin])
                stack.pop()
                continue
            inputs = [connection[1] for connection in inst["pins"].values() if connection[0] == "INPUT"]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[top] = frozenset().union(*[memo[input_net] for input_net in inputs])
            stack.pop()
        return memo[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.leaf_value("undriven " + top)
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.values[top] = self.leaf_value("port " + pin)
                stack.pop()
                continue
            inst = self.insts[name]
            if self.is_sequential(inst):
                self.values[top] = self.leaf_value("state " + plain(name) + "/" + pin)
                stack.pop()
                continue
            cell = self.cells[inst["master"]]
            inputs = {}
            waiting = False
            for input_pin, spec in cell["pins"].items():
                if spec.get("direction") != "input":
                    continue
                connection = inst["pins"].get(input_pin)
                if connection is None:
                    inputs[input_pin] = 0
                    continue
                input_net = connection[1]
                if input_net not in self.values:
                    stack.append(input_net)
                    waiting = True
                else:
                    inputs[input_pin] = self.values[input_net]
            if waiting:
                continue
            function = cell["pins"][pin].get("function")
            if function is None:
                self.values[top] = self.leaf_value("opaque " + plain(name) + "/" + pin)
            else:
                code = cell.setdefault("compiled", {}).get(pin)
                if code is None:
                    code = compile_function(function)
                    cell["compiled"][pin] = code
                self.values[top] = eval(code, {"MASK": MASK}, inputs) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="dump of the database")
    parser.add_argument("--synthesis", required=True, help="dump of the patched synthesis")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--changed", required=True, help="file of register name patterns that the patch changes")
    parser.add_argument("--tcl", required=True, help="edit commands written")
    parser.add_argument("--summary", required=True, help="JSON summary written")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.platform)
    database = Netlist(*read_dump(arguments.database), cells)
    synthesis = Netlist(*read_dump(arguments.synthesis), cells)
    for netlist in (database, synthesis):
        for inst in netlist.insts.values():
            if inst["master"] not in cells and not inst["master"].startswith("fake"):
                if inst["pins"]:
                    sys.exit(f"cone_patch: no Liberty function for {inst['master']}")
    with open(arguments.changed) as file:
        patterns = [line.strip() for line in file if line.strip() and not line.startswith("#")]

    database_by_plain = {plain(name): name for name in database.insts}

    # Endpoints: registers, macros and clock gates by their input pins, output ports
    def endpoints(netlist):
        found = {}
        for name, inst in netlist.insts.items():
            if not netlist.is_sequential(inst):
                continue
            for pin, (direction, net, kind) in inst["pins"].items():
                if direction == "INPUT" and pin not in ("SE", "SI") and not CLOCK_PIN.search(pin):
                    found[(plain(name), pin)] = net
        for port, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out"):
                found[("port", port)] = net
        return found

    new_endpoints = endpoints(synthesis)
    old_endpoints = endpoints(database)
    changed = []
    new_registers = []
    listed_unchanged = []
    for key, net in sorted(new_endpoints.items()):
        listed = any(re.fullmatch(pattern, key[0]) for pattern in patterns)
        if key[0] != "port" and key[0] not in database_by_plain:
            if key[0] not in new_registers:
                new_registers.append(key[0])
            changed.append(key)
            continue
        if key not in old_endpoints:
            sys.exit(f"cone_patch: endpoint {key} is missing from the database")
        differs = synthesis.value(net) != database.value(old_endpoints[key])
        if differs and not listed:
            sys.exit(f"cone_patch: endpoint {key} changed but is not among the patch's registers")
        if listed and not differs:
            listed_unchanged.append(key)
        if listed:
            changed.append(key)
    removed = [key for key in old_endpoints if key[0] != "port" and key not in new_endpoints]
    if removed:
        sys.exit(f"cone_patch: endpoints of the database missing from the synthesis: {removed[:5]}")

    # Nets of the database that a copied cone may reuse: always-on signal nets
    # whose value is not near constant, by value
    reusable = {}
    for net, (name, pin) in sorted(database.driver.items()):
        if name != "port":
            inst = database.insts[name]
            if inst["rail"] != "VDD":
                continue
            kind = inst["pins"][pin][2]
        else:
            kind = "SIGNAL"
        if kind != "SIGNAL":
            continue
        value = database.value(net)
        ones = bin(value).count("1")
        if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64:
            continue
        from_port = name == "port"
        buffered = not from_port and re.match(r"(BUF|HB)", database.insts[name]["master"]) is not None
        reusable.setdefault(value, []).append((from_port, buffered, net))
    for value in reusable:
        reusable[value].sort()

    lines = []
    copied = {}
    new_nets = {}
    created_cells = []
    reused = {}
    inverted = {}

    def new_net_name(net):
        return "u_aon/eco1_" + plain(net).replace("u_aon/", "").replace("/", "_")

    def copy(net):
        if net in new_nets:
            return new_nets[net]
        source = synthesis.driver.get(net)
        if source is not None and source[0] != "port" and plain(source[0]) in new_registers:
            name = new_net_name(net)
            new_nets[net] = name
            lines.append(f"eco_net {{{name}}}")
            return name
        # A database net is reused only if it has the same value on every
        # pattern and depends on the same leaves: a change that shows only in
        # a rare state (one register address of 1,024) can leave the values
        # equal, but it adds leaves
        value = synthesis.value(net)
        leaves = synthesis.support(net)
        same = [entry[2] for entry in reusable.get(value, []) if database.support(entry[2]) == leaves]
        if same:
            target = same[0]
            reused[net] = target
            new_nets[net] = target
            return target
        # The complement of a database net costs one inverter
        complement = [entry[2] for entry in reusable.get(value ^ MASK, []) if database.support(entry[2]) == leaves]
        if complement:
            target = complement[0]
            name = new_net_name(net)
            new_nets[net] = name
            cell_name = "u_aon/eco1_invert_" + plain(net).replace("u_aon/", "").replace("/", "_")
            created_cells.append(cell_name)
            inverted[net] = target
            lines.append(f"eco_net {{{name}}}")
            lines.append(f"eco_cell {{{cell_name}}} {INVERTER}")
            lines.append(f"eco_connect {{{cell_name}}} Y {{{name}}}")
            lines.append(f"eco_connect {{{cell_name}}} A {{{target}}}")
            return name
        if source is None or source[0] == "port":
            sys.exit(f"cone_patch: {net} has no copy in the database")
        inst_name, out_pin = source
        inst = synthesis.insts[inst_name]
        if synthesis.is_sequential(inst):
            sys.exit(f"cone_patch: register output {net} ({inst_name}) has no copy in the database")
        name = new_net_name(net)
        new_nets[net] = name
        lines.append(f"eco_net {{{name}}}")
        cell_name = "u_aon/eco1_" + plain(inst_name).replace("u_aon/", "").replace("/", "_")
        created_cells.append(cell_name)
        lines.append(f"eco_cell {{{cell_name}}} {inst['master']}")
        lines.append(f"eco_connect {{{cell_name}}} {out_pin} {{{name}}}")
        for pin, (direction, input_net, kind) in sorted(inst["pins"].items()):
            if direction == "INPUT":
                lines.append(f"eco_connect {{{cell_name}}} {pin} {{{copy(input_net)}}}")
        return name

    # New registers: the scan twin of each synthesised flip-flop
    flops = []
    for name in new_registers:
        synth_name = next(inst for inst in synthesis.insts if plain(inst) == name)
        inst = synthesis.insts[synth_name]
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst["master"])
        if not match:
            sys.exit(f"cone_patch: new register {name} is a {inst['master']}")
        clock = inst["pins"]["CLK"][1]
        if clock not in ("clk_core", "clk_dac", "clk_reg"):
            sys.exit(f"cone_patch: new register {name} is clocked by {clock}, not by a clock port")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        flops.append({"name": synth_name, "master": master, "clock": clock})
        lines.append(f"eco_flop {{{synth_name}}} {master} {clock}")
    for flop in flops:
        inst = synthesis.insts[flop["name"]]
        lines.append(f"eco_connect {{{flop['name']}}} QN {{{copy(inst['pins']['QN'][1])}}}")

    # Each changed endpoint onto its copied cone
    for key in changed:
        name, pin = key
        if name == "port":
            sys.exit(f"cone_patch: output port {pin} changed, which this script does not patch")
        synth_name = next(inst for inst in synthesis.insts if plain(inst) == name)
        net = copy(synthesis.insts[synth_name]["pins"][pin][1])
        target = database_by_plain.get(name, synth_name)
        lines.append(f"eco_connect {{{target}}} {pin} {{{net}}}")

    # Cells of the database left without loads once the endpoints move to
    # their new cones, as the edit's sweep will find them
    loads = {net: len(pins) for net, pins in database.loads.items()}
    for port, (direction, net) in database.ports.items():
        if direction == "OUTPUT":
            loads[net] = loads.get(net, 0) + 1
    for target in list(reused.values()) + list(inverted.values()):
        loads[target] = loads.get(target, 0) + 1
    dead = []
    work = []
    for name, pin in changed:
        if name in database_by_plain:
            net = database.insts[database_by_plain[name]]["pins"][pin][1]
            loads[net] -= 1
            work.append(net)
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or net not in database.driver or database.driver[net][0] == "port":
            continue
        inst = database.insts[database.driver[net][0]]
        if database.is_sequential(inst) or inst["name"] in dead:
            continue
        outputs = [connection[1] for connection in inst["pins"].values() if connection[0] == "OUTPUT"]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        dead.append(inst["name"])
        for pin, (direction, input_net, kind) in inst["pins"].items():
            if direction == "INPUT":
                loads[input_net] -= 1
                work.append(input_net)

    with open(arguments.tcl, "w") as file:
        file.write("# Generated by eco/cone_patch.py from the database and the patched synthesis\n")
        file.write("\n".join(lines) + "\n")
    summary = {
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "listed_but_unchanged": [f"{name}/{pin}" for name, pin in listed_unchanged],
        "new_registers": flops,
        "cells_copied": len(created_cells),
        "cells_copied_by_master": {},
        "nets_created": len([net for net in new_nets.values() if net.startswith("u_aon/eco1_")]),
        "nets_reused": len(reused),
        "nets_reused_inverted": len(inverted),
        "cells_to_remove": len(dead),
        "cells_to_remove_names": sorted(dead),
    }
    masters = {}
    for line in lines:
        fields = line.split()
        if fields[0] in ("eco_cell", "eco_flop"):
            masters[fields[2]] = masters.get(fields[2], 0) + 1
    summary["cells_copied_by_master"] = dict(sorted(masters.items()))
    with open(arguments.summary, "w") as file:
        json.dump(summary, file, indent=1)
    print(f"cone_patch: {len(changed)} endpoints changed, {len(flops)} new registers, "
          f"{len(created_cells)} cells copied, {len(reused) + len(inverted)} nets reused, {len(dead)} cells to remove")


if __name__ == "__main__":
    main()
