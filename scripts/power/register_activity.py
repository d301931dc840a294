#!/usr/bin/env python3
"""Share of workload cycles in which each register group of the RTL changes, and the read buses' use."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units as unit_map  # noqa: E402
import vcd  # noqa: E402

TOP = "txe_tb.dut"
CLOCKS = ["clk_core", "clk_dac", "clk_reg"]
FLOP = re.compile(r"^(DFF|SDF)")
REGISTER = re.compile(r"^(?P<path>.+)\.(?P<signal>[A-Za-z_]\w*)(\[\d+\])*(\$\w+)?$")

# Read buses: name, data signals and the enable of a read
BUSES = [
    ("generator read bus (9 x 256 bits)",
     ["u_aon.g_bank[%d].u_bank.u_sram.read_data" % bank for bank in range(9)],
     "u_tx.gen_rd_en"),
    ("frame buffer 0 read data", ["u_tx.u_fbuf_ctrl.u_buffer0.read_data"], "u_tx.u_fbuf_ctrl.u_buffer0.read_enable"),
    ("frame buffer 1 read data", ["u_tx.u_fbuf_ctrl.u_buffer1.read_data"], "u_tx.u_fbuf_ctrl.u_buffer1.read_enable"),
]


def fail(message):
    sys.exit("POWER FAIL register_activity: " + message)


def register_groups(path):
    """{(module path, signal): flip-flops}, from the flip-flops of a database's cell table."""
    groups = {}
    try:
        cells = unit_map.read_cells(path)
    except unit_map.UnmappedError as error:
        fail(str(error))
    for name, (cell, group, _) in cells.items():
        if group != "sequential" or not FLOP.match(cell):
            continue
        match = REGISTER.match(name.replace("/", "."))
        if not match:
            fail("the flip-flop %s has no signal name" % name)
        key = (match.group("path"), match.group("signal"))
        groups[key] = groups.get(key, 0) + 1
    if not groups:
        fail("%s holds no flip-flop" % path)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="window VCD of the RTL workload, every level of txe_tb.dut")
    parser.add_argument("cells", help="cells.tsv of a database, for the flip-flops of each group")
    parser.add_argument("out")
    args = parser.parse_args()

    groups = register_groups(args.cells)
    with open(args.vcd, "rb") as handle:
        try:
            names, step_ns = vcd.read_header(handle)
        except vcd.VcdError as error:
            fail(str(error))

        # Each group's signal by its codes (an unpacked array has one a word), the clocks and the
        # buses' signals
        elements = {}
        for full in names:
            match = re.match(r"^(.*)\[\d+\]$", full)
            if match:
                elements.setdefault(match.group(1), []).append(full)
        signals = {}
        missing = []
        for key in groups:
            full = "%s.%s.%s" % (TOP, *key)
            signals[key] = [full] if full in names else sorted(elements.get(full, []))
            if not signals[key]:
                missing.append(full)
        if missing:
            fail("%d register groups are not in the RTL trace, first %s" % (len(missing), missing[0]))
        watched = {names[full][0].encode() for words in signals.values() for full in words}
        extra = {}
        for signal in CLOCKS + [name for _, data, enable in BUSES for name in data + [enable]]:
            full = "%s.%s" % (TOP, signal)
            if full not in names:
                fail("%s is not in the RTL trace" % full)
            extra[signal] = names[full][0].encode()
        codes = watched | set(extra.values())

        value = {}
        initial = {}
        edges = {clock: [] for clock in CLOCKS}
        events = {code: [] for code in codes}
        start = None
        for time, code, new in vcd.changes(handle, codes):
            if start is None:
                start = time
            if code is None:
                end = time
                continue
            old = value.get(code)
            value[code] = new
            if old is None:
                initial[code] = new
                continue
            if old != new:
                toggled = bin(old ^ new).count("1") if old >= 0 and new >= 0 else 1
                events[code].append((time, toggled, new))
        if start is None:
            fail("the trace holds no time")

    clock_codes = {extra[clock]: clock for clock in CLOCKS}
    for code, clock in clock_codes.items():
        edges[clock] = [time for time, _, new in events[code] if new == 1]
        if not edges[clock]:
            fail("%s has no rising edge in the window" % clock)
    edge_sets = {clock: set(times) for clock, times in edges.items()}
    window_ns = (end - start) * step_ns

    rows = []
    for key, words in signals.items():
        found = [event for full in words for event in events[names[full][0].encode()]]
        times = [time for time, _, _ in found]
        votes = {clock: sum(time in edge_sets[clock] for time in times) for clock in CLOCKS}
        clock = max(CLOCKS, key=lambda name: votes[name]) if times else "clk_core"
        cycles = len(edges[clock])
        width = sum(names[full][1] for full in words)
        path, signal = key
        unit = unit_map.by_name(path.replace(".", "/", 1) + "." + signal + "$" if "." in path else
                                path + "/" + signal + "$") or "scan and other"
        rows.append([path + " " + signal, unit, clock, groups[key], width, 100.0 * len(set(times)) / cycles,
                     100.0 * sum(toggled for _, toggled, _ in found) / (width * cycles)])
    rows.sort(key=lambda row: (-row[3], row[0]))

    # Buses: the clk_core cycles in which any bit toggles, and those that follow a read, whose
    # data the consumer takes. The enable is sampled just before each edge.
    core = edges["clk_core"]
    bus_rows = []
    for name, data, enable in BUSES:
        code = extra[enable]
        level = initial[code]
        position = 0
        reads = 0
        for edge in core:
            while position < len(events[code]) and events[code][position][0] < edge:
                level = events[code][position][2]
                position += 1
            reads += level == 1
        toggle_cycles = set()
        toggles = 0
        bits = 0
        for signal in data:
            bits += names["%s.%s" % (TOP, signal)][1]
            for time, toggled, _ in events[extra[signal]]:
                toggle_cycles.add(time)
                toggles += toggled
        bus_rows.append([name, bits, 100.0 * len(toggle_cycles) / len(core), 100.0 * toggles / (bits * len(core)),
                         100.0 * reads / len(core)])

    os.makedirs(args.out, exist_ok=True)
    header = ["group", "unit", "clock", "flops", "rtl_bits", "change_pct", "bit_toggle_pct"]
    write(os.path.join(args.out, "register_activity.tsv"), header, rows)
    bus_header = ["bus", "bits", "toggle_cycles_pct", "bit_toggle_pct", "read_cycles_pct"]
    write(os.path.join(args.out, "read_buses.tsv"), bus_header, bus_rows)
    flops = sum(row[3] for row in rows)
    weighted = sum(row[3] * row[5] for row in rows) / flops
    lines = ["Register activity of the RTL workload, %g ns of steady state (%d clk_core, %d clk_dac, %d clk_reg cycles)"
             % (window_ns, len(edges["clk_core"]), len(edges["clk_dac"]), len(edges["clk_reg"])), "",
             "%d groups, %d flip-flops; a flip-flop's group changes in %.1f%% of its clock's cycles on average."
             % (len(rows), flops, weighted), "",
             "change_pct: cycles of the group's clock in which its value changes (any bit toggles).",
             "bit_toggle_pct: bit toggles per bit and cycle.", "",
             text(header, rows[:30]), "", "Read buses (clk_core cycles)", text(bus_header, bus_rows)]
    with open(os.path.join(args.out, "register_activity.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def write(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join("%.2f" % value if isinstance(value, float) else str(value) for value in row) + "\n")


def text(header, rows):
    cells = [[("%.2f" % value) if isinstance(value, float) else str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    return "\n".join("  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))) for row in cells)


if __name__ == "__main__":
    main()
