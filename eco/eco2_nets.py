"""Nets of release 1.3's final database that ECO 2's spares connect to, found by function."""

import argparse
import re
import sys

import cone_patch

MASK = cone_patch.MASK
WIDTH = cone_patch.WIDTH

# register interface leaves that are simulated over every combination
REGISTER_LEAVES = [r"u_aon/u_regif\.access_address\[%d\]\$" % bit for bit in range(10)] + [
    r"u_aon/u_regif\.access_valid\$",
    r"u_aon/u_regif\.access_write\$",
    r"u_aon/u_regif\.access_write_data\[3\]\$",
]


def find_instance(insts, pattern):
    hits = [name for name in insts if re.search(pattern, cone_patch.plain(name))]
    if len(hits) != 1:
        sys.exit(f"eco2_nets: {len(hits)} instances match {pattern}")
    return hits[0]


class Netlist(cone_patch.Netlist):
    """The database's netlist, with chosen registers driven through every combination."""

    def __init__(self, ports, insts, cells, exhaustive):
        super().__init__(ports, insts, cells)
        self.patterns = {}
        for index, name in enumerate(exhaustive):
            pattern = 0
            for column in range(WIDTH):
                if (column >> index) & 1:
                    pattern |= 1 << column
            self.patterns["state " + cone_patch.plain(name) + "/QN"] = ~pattern & MASK

    def leaf_value(self, key):
        if key in self.patterns:
            return self.patterns[key]
        return super().leaf_value(key)

    def register(self, name):
        return ~self.value(self.insts[name]["pins"]["QN"][1]) & MASK

    def register_leaf(self, name):
        return "state " + cone_patch.plain(name) + "/QN"


def centre(inst):
    box = inst["box"]
    return ((box[0] + box[2]) / 2000.0, (box[1] + box[3]) / 2000.0)


def net_place(netlist, net):
    name, _ = netlist.driver[net]
    return centre(netlist.insts[name]) if name in netlist.insts else (0.0, 0.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def matching(netlist, value, leaves):
    """Nets whose support lies in leaves and whose value is value."""
    found = []
    for net in sorted(netlist.driver):
        support = netlist.support(net)
        if support and support <= leaves and netlist.value(net) == value:
            found.append(net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="dump of the start database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--groups", required=True, help="spare map of the start database (csv)")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    ports, insts = cone_patch.read_dump(args.database)
    cells = cone_patch.read_liberty(args.platform)
    exhaustive = [find_instance(insts, pattern) for pattern in REGISTER_LEAVES]
    netlist = Netlist(ports, insts, cells, exhaustive)

    groups = {}
    with open(args.groups) as file:
        for line in file:
            fields = line.strip().split(",")
            if len(fields) == 6 and fields[0].startswith("spare_"):
                groups.setdefault(fields[3], []).append((float(fields[4]), float(fields[5])))
    home = {name: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            for name, places in groups.items()}

    address = [netlist.register(name) for name in exhaustive[0:10]]
    valid, write, data3 = (netlist.register(name) for name in exhaustive[10:13])
    address_leaves = [netlist.register_leaf(name) for name in exhaustive[0:10]]
    interface_leaves = set(netlist.register_leaf(name) for name in exhaustive)

    upper_zero = MASK
    for bit in range(4, 10):
        upper_zero &= ~address[bit]
    lower_one = address[0] & ~address[1] & ~address[2] & ~address[3] & MASK
    select_ctrl = upper_zero & lower_one
    strobe = valid & write & select_ctrl

    reset_flop = find_instance(insts, r"u_aon/u_rstsync_core\.second_stage\$")
    reset = netlist.register(reset_flop)
    valid_flop = find_instance(insts, r"u_tx/u_framer\.block_valid\$")
    tail_flop = find_instance(insts, r"u_tx/u_framer\.block_tail\$")
    crc_flop = find_instance(insts, r"u_tx/u_framer\.crc\[7\]\$")
    aux_flop = find_instance(insts, r"u_aon/u_csr\.aux_bit\$")
    block_flop = find_instance(insts, r"u_tx/u_framer\.block\[8\]\$")
    read_flop = find_instance(insts, r"u_aon/u_csr\.status_read\[3\]\$")
    tail = netlist.register(tail_flop)
    tail_term = netlist.register(crc_flop) ^ netlist.register(aux_flop)
    tail_bit = ((tail & tail_term) | (~tail & netlist.register(block_flop))) & MASK
    inserted = netlist.register(valid_flop) & tail

    chosen = {}

    def choose(key, candidates, near, what):
        if not candidates:
            sys.exit(f"eco2_nets: no net carries {what}")
        candidates = sorted(candidates, key=lambda net: (distance(net_place(netlist, net), near), net))
        chosen[key] = (candidates[0], what, len(candidates))

    csr = home["aon9"]
    choose("strobe_n", matching(netlist, ~strobe & MASK, interface_leaves), csr,
           "the CTRL write strobe (write_access and select_ctrl), inverted")
    choose("data3_n", matching(netlist, ~data3 & MASK, interface_leaves), csr,
           "access_write_data[3], inverted")
    choose("upper_zero", matching(netlist, upper_zero & MASK, set(address_leaves[4:10])), csr,
           "access_address[9:4] == 0")
    choose("lower_one", matching(netlist, lower_one, set(address_leaves[0:4])), csr,
           "access_address[3:0] == 1")
    choose("reset", matching(netlist, reset, {netlist.register_leaf(reset_flop)}), csr,
           "the core reset rst_core_n, not inverted")
    chosen["read_next"] = (insts[read_flop]["pins"]["D"][1], "the next value of status_read[3]", 1)
    chosen["read_flop"] = (read_flop, "the first read stage of bit 3, status_read[3]", 1)

    framer_leaves = {netlist.register_leaf(name) for name in (crc_flop, aux_flop)}
    choose("tail_term", matching(netlist, tail_term, framer_leaves), home["tx1"], "crc[7] XOR aux_bit")
    tail_net = chosen["tail_term"][0]
    selects = []
    for load, pin in netlist.loads.get(tail_net, []):
        outputs = [net for direction, net, _ in insts[load]["pins"].values() if direction == "OUTPUT"]
        if outputs and netlist.value(outputs[0]) == tail_bit:
            selects.append((load, pin))
    if len(selects) != 1:
        sys.exit(f"eco2_nets: {len(selects)} loads of {tail_net} give frame bit 3,258")
    chosen["tail_select"] = (selects[0][0], "the cell that selects frame bit 3,258 at the tail", 1)
    chosen["tail_select_pin"] = (selects[0][1], "its pin on the CRC and AUX term", 1)

    choose("inserted", [net for net in matching(netlist, inserted, {netlist.register_leaf(valid_flop),
                                                                     netlist.register_leaf(tail_flop)})
                        if netlist.driver[net][0].startswith("u_tx/")],
           home["aon1"], "block_valid and block_tail of the framer")

    clamps = [name for name in insts if re.search(r"u_aon/u_clamp\.g_bit\[\d+\]\.u_and", cone_patch.plain(name))]
    clamps.sort(key=lambda name: (distance(centre(insts[name]), home["aon1"]), name))
    enable = insts[clamps[0]]["pins"]["B"][1]
    if netlist.support(enable) != {"port pmc_iso"} or netlist.value(enable) != ~netlist.leaf_value("port pmc_iso") & MASK:
        sys.exit(f"eco2_nets: the clamp enable {enable} is not pmc_iso inverted")
    chosen["clamp_enable"] = (enable, "the clamp enable of " + cone_patch.plain(clamps[0]) + ", the nearest clamp", 1)

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/eco2_nets.py from the start database, not to be edited by hand\n")
        for key in ("strobe_n", "data3_n", "upper_zero", "lower_one", "reset", "read_next", "read_flop", "tail_term",
                    "tail_select", "tail_select_pin", "inserted", "clamp_enable"):
            net, what, candidates = chosen[key]
            out.write(f"# {what} ({candidates} candidates)\n")
            out.write("set eco2_net(%s) {%s}\n" % (key, net))
    for key, (net, what, candidates) in chosen.items():
        print(f"eco2_nets: {key:12s} {net:40s} {what} ({candidates} candidates)")


if __name__ == "__main__":
    main()
