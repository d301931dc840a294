#!/usr/bin/env python3
"""Writes a copy of a flat netlist with one planted fault, to see a netlist simulation fail.

Faults:
  clamp:BANK:N     clamp bit N of u_aon/u_clamp_BANK (port or core) bypassed (its AND gate made a buffer)
  chain:INSTANCE   the scan flip-flop INSTANCE left out of its chain (its successor takes its SI)
  reset:INSTANCE   the flip-flop INSTANCE keeps its value (D from its QN through an inverter), so it never resets
"""

import re
import sys


def cell(text, name):
    """Span and body of the instance named name."""
    match = re.search(r"\n (\w+) \\%s \s*\((.*?)\);" % re.escape(name), text, re.S)
    if not match:
        sys.exit("plant_fault: no instance %s" % name)
    return match


def pin(body, name):
    match = re.search(r"\.%s\(([^()]*?)\)" % name, body)
    if not match:
        sys.exit("plant_fault: no pin %s" % name)
    return match.group(1).strip()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, output, fault = sys.argv[1:]
    kind, _, target = fault.partition(":")
    with open(source) as handle:
        text = handle.read()

    if kind == "clamp":
        bank, _, bit = target.partition(":")
        name = "u_aon/u_clamp_%s.g_bit[%s].u_and" % (bank, bit)
        match = cell(text, name)
        body = match.group(2)
        replacement = "\n BUFx2_ASAP7_75t_R \\%s  (.A(%s ),\n    .Y(%s ));" % (
            name, pin(body, "A"), pin(body, "Y"))
        text = text[:match.start()] + replacement + text[match.end():]
    elif kind == "chain":
        match = cell(text, target)
        scan_in = pin(match.group(2), "SI")
        scan_out = pin(match.group(2), "QN")
        followers = [m for m in re.finditer(r"\.SI\(%s \)" % re.escape(scan_out), text)]
        if len(followers) != 1:
            sys.exit("plant_fault: %s feeds %d scan inputs" % (target, len(followers)))
        follower = followers[0]
        text = text[:follower.start()] + ".SI(%s )" % scan_in + text[follower.end():]
    elif kind == "reset":
        match = cell(text, target)
        body = match.group(2)
        data = re.search(r"\.D\(([^()]*?)\)", body)
        start = match.start(2) + data.start()
        end = match.start(2) + data.end()
        text = text[:start] + ".D(fault_hold)" + text[end:]
        hold = " INVx1_ASAP7_75t_R fault_inverter (.A(%s ),\n    .Y(fault_hold));\nendmodule" % pin(body, "QN")
        at = text.rindex("endmodule")
        text = text[:at] + hold + text[at + len("endmodule"):]
        at = text.index("\n wire ")
        text = text[:at] + "\n wire fault_hold;" + text[at:]
    else:
        sys.exit(__doc__)

    with open(output, "w") as handle:
        handle.write(text)
    print("plant_fault: %s written with %s" % (output, fault))


if __name__ == "__main__":
    main()
