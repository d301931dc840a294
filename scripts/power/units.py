"""Unit of every instance of txe, by hierarchical name, or through its loads for a cell without one."""

import re

# Order matters: the first pattern that matches names the unit
NAME_RULES = [
    (r"^u_aon/u_tx_clock_gate\.", "clock"),
    (r"^u_tx/u_framer\.", "framer"),
    (r"^u_tx/u_fbuf_ctrl\.", "frame buffers"),
    (r"^u_tx/u_fb_bist\.", "frame buffers"),
    (r"^u_tx/u_ldpc_ctrl\.", "LDPC control"),
    (r"^u_tx/g_slice\[\d+\]\.u_slice\.", "LDPC slices"),
    (r"^u_tx/u_mapper\.", "mapper"),
    (r"^u_tx/u_hop\.", "mapper"),
    (r"^u_tx/g_pair\[\d+\]\.u_precoder\.", "precoders"),
    (r"^u_tx/fifo_push\$", "precoders"),
    (r"^u_tx/tx_busy\$", "register port and CSR"),
    (r"^u_aon/g_bank\[\d+\]\.u_bank\.", "generator banks"),
    (r"^u_aon/u_gen_bist\.", "bank BIST"),
    (r"^u_aon/u_regif\.", "register port and CSR"),
    (r"^u_aon/u_csr\.", "register port and CSR"),
    (r"^u_aon/u_outfifo\.", "FIFO"),
    (r"^u_aon/u_outstage\.", "output stage"),
    (r"^u_aon/u_clamp_(port|core)\.", "clamps and resets"),
    (r"^u_aon/u_rstsync_\w+\.", "clamps and resets"),
    (r"^u_aon/u_iso_sync\.", "clamps and resets"),
    (r"^u_aon/u_tx_idle_sync\.", "clamps and resets"),
    (r"^u_aon/pmc_tx_idle\$", "clamps and resets"),
    (r"^scan_(in|out)_buffer_\d+$", "scan and other"),
]

# Ports reached by a cell's loads
PORT_RULES = [
    (r"^(dac_sym|echo_sym)\b", "output stage"),
    (r"^(reg_ack|reg_rdata|pmc_tx_idle)\b", "register port and CSR"),
    (r"^pcs_ready$", "clamps and resets"),
    (r"^scan_out\b", "scan and other"),
]

# Cells that the flow adds or that synthesis leaves unnamed
ANONYMOUS = re.compile(r"^((u_tx|u_aon)/)?(_\d+_|place\d+|wire\d+|input\d+|output\d+|load_slew\d+|rebuffer\d+|split\d+"
                       r"|max_length\d+|max_cap\d+|hold\d+|delaybuf_\d+|port_buffer_\d+|clone\d+|gate_\w+|\w*_ECO_\w+)$")

UNITS = ["framer", "frame buffers", "LDPC control", "LDPC slices", "generator banks", "bank BIST", "mapper",
         "precoders", "register port and CSR", "FIFO", "output stage", "clamps and resets", "clock", "scan and other"]


class UnmappedError(Exception):
    pass


def by_name(name):
    for pattern, unit in NAME_RULES:
        if re.match(pattern, name):
            return unit
    return None


def by_port(port):
    for pattern, unit in PORT_RULES:
        if re.match(pattern, port):
            return unit
    return None


def read_cells(path):
    """{instance: (cell, group, [loads])} from the table that scripts/power/cells.tcl writes."""
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "group", "loads"]:
            raise UnmappedError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise UnmappedError("%s line %d: %d fields, expected 4" % (path, number, len(fields)))
            cells[fields[0]] = (fields[1], fields[2], fields[3].split())
    if not cells:
        raise UnmappedError("%s holds no instance" % path)
    return cells


def assign(cells):
    """{instance: unit}. A cell without a unit's name takes the unit that most of its loads lead to."""
    units = {}
    for name, (cell, group, _) in cells.items():
        if group == "clock":
            units[name] = "clock"
        elif group == "physical":
            units[name] = "scan and other"
        else:
            unit = by_name(name)
            if unit:
                units[name] = unit
            elif not ANONYMOUS.match(name):
                raise UnmappedError("%s (%s) has a name that no unit rule matches" % (name, cell))

    # Shares of each unit among the loads, found depth first with an explicit stack
    shares = {}
    for start in cells:
        if start in units:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in shares:
                continue
            loads = cells[name][2]
            pending = [load for load in loads if not load.startswith("port:") and load not in units
                       and load not in shares]
            if pending and not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in pending if load in cells)
                continue
            total = {}
            for load in loads:
                if load.startswith("port:"):
                    found = by_port(load[5:])
                    part = {found: 1.0} if found else {}
                elif load in units:
                    part = {units[load]: 1.0}
                else:
                    part = shares.get(load, {})
                for unit, share in part.items():
                    total[unit] = total.get(unit, 0.0) + share / len(loads)
            shares[name] = total
        if not shares[start]:
            raise UnmappedError("%s (%s) leads to no unit" % (start, cells[start][0]))
        units[start] = max(sorted(shares[start]), key=lambda unit: shares[start][unit])
    return units
