#!/usr/bin/env python3
"""Cuts a VCD to one time window and one scope, with every value stated at the window's start, and
writes each net's toggle density and duty within the window."""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit("POWER FAIL vcd_window: " + message)


def read_header(source):
    """Header lines, the timescale in ns and the scopes of each variable."""
    lines = []
    text = ""
    for raw in source:
        line = raw.decode("utf-8", "replace")
        lines.append(line)
        text += line
        if "$enddefinitions" in line:
            break
    else:
        fail("no $enddefinitions, so the file is empty or cut short")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        fail("no $timescale in the header")
    return lines, int(match.group(1)) * UNITS[match.group(2)]


def kept_header(lines, scope):
    """The header restricted to the scope, and {identifier: [(name below the scope, width)]}."""
    target = scope.split(".")
    stack = []
    kept = []
    codes = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            if stack[:len(target)] == target[:len(stack)]:
                kept.append(line)
        elif words[0] == "$upscope":
            if stack[:len(target)] == target[:len(stack)]:
                kept.append(line)
            stack.pop()
        elif words[0] == "$var":
            if stack[:len(target)] == target:
                kept.append(line)
                name = ".".join(stack[len(target):] + [words[4]])
                codes.setdefault(words[3], []).append((name, int(words[2])))
        elif words[0] in ("$enddefinitions", "$timescale", "$version", "$date") or not stack:
            kept.append(line)
    if not codes:
        fail("no variable under the scope %s" % scope)
    return kept, codes


def code_of(line):
    if line[:1] in b"bBrR":
        return line.split()[1]
    return line[1:].strip()


def value_of(line):
    """Bits of a value line as text, MSB first."""
    if line[:1] in b"bB":
        return line[1:].split()[0].decode()
    return chr(line[0])


def account(state, toggles, high, code, bits, time):
    old, since = state[code]
    if len(bits) < len(old):
        bits = bits.rjust(len(old), "0" if bits[0] in "01" else bits[0])
    for index, (before, after) in enumerate(zip(old, bits)):
        if before == "1":
            high[code][index] += time - since
        if before != after:
            toggles[code][index] += 1
    state[code] = (bits, time)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--activity", required=True, help="TSV of net, transitions per second, duty")
    args = parser.parse_args()
    if not args.to_ns > args.from_ns:
        fail("the window %g to %g ns is empty" % (args.from_ns, args.to_ns))

    with open(args.vcd, "rb") as source, open(args.output, "wb") as output:
        header, step_ns = read_header(source)
        kept, codes = kept_header(header, args.scope)
        names = {code.encode(): found for code, found in codes.items()}
        codes = set(names)
        start = round(args.from_ns / step_ns)
        end = round(args.to_ns / step_ns)
        output.write("".join(kept).encode())

        values = {}
        time = -1
        inside = False
        changes = 0
        last = -1
        scalar = {}
        state = {}
        toggles = {}
        high = {}
        for line in source:
            if line[:1] == b"#":
                time = int(line[1:])
                if time < last:
                    fail("time runs backwards at #%d" % time)
                last = time
                if not inside and time >= start:
                    output.write(b"#%d\n$dumpvars\n" % start)
                    output.writelines(values.values())
                    output.write(b"$end\n")
                    inside = True
                    for code, line in values.items():
                        if line[:1] in b"bB":
                            state[code] = (value_of(line), start)
                            toggles[code] = [0] * len(state[code][0])
                            high[code] = [0] * len(state[code][0])
                        else:
                            scalar[code] = [line[:1], start, 0, 0]
                if inside and time > end:
                    break
                if inside and time > start:
                    output.write(line)
                continue
            if line[:1] == b"$" or not line.strip():
                continue
            # Scalars are most of the lines, so they are counted here without a call
            if line[:1] in b"01xz":
                code = line[1:-1]
                if code not in codes:
                    continue
                if inside:
                    output.write(line)
                    changes += 1
                    found = scalar.get(code)
                    if found is None:
                        if time == start:
                            values[code] = line
                            scalar[code] = [line[:1], start, 0, 0]
                        continue
                    if found[0] != line[:1]:
                        if found[0] == b"1":
                            found[3] += time - found[1]
                        found[0] = line[:1]
                        found[1] = time
                        found[2] += 1
                else:
                    values[code] = line
                continue
            code = code_of(line)
            if code not in codes:
                continue
            if inside:
                output.write(line)
                changes += 1
                if code in state:
                    account(state, toggles, high, code, value_of(line), min(time, end))
                elif time == start:
                    values[code] = line
                    state[code] = (value_of(line), start)
                    toggles[code] = [0] * len(state[code][0])
                    high[code] = [0] * len(state[code][0])
            else:
                values[code] = line
        else:
            if time < end:
                fail("the dump ends at %g ns, before the window's end at %g ns" % (time * step_ns, args.to_ns))
        output.write(b"#%d\n" % end)
        if len(values) < len(codes):
            fail("%d of %d variables have no value at the window's start" % (len(codes) - len(values), len(codes)))
        if changes == 0:
            fail("no value changes within the window")

    # Transitions per second and the share of time at 1, per bit; the MSB comes first in a vector
    seconds = (end - start) * step_ns * 1e-9
    with open(args.activity, "w") as table:
        table.write("net\tdensity\tduty\n")
        for code, bit, since, count, time_high in ((code, *found) for code, found in scalar.items()):
            state[code] = (bit.decode(), since)
            toggles[code] = [count]
            high[code] = [time_high]
        for code, found in names.items():
            bits, since = state[code]
            for index, bit in enumerate(bits):
                if bit == "1":
                    high[code][index] += end - since
            for name, width in found:
                base = name.split(" ")[0]
                for index in range(width):
                    net = base if width == 1 else "%s[%d]" % (base, width - 1 - index)
                    table.write("%s\t%.6g\t%.6g\n" % (net, toggles[code][index] / seconds,
                                                       high[code][index] / (end - start)))
    print("vcd_window: %d variables, %d changes from %g to %g ns" % (len(codes), changes, args.from_ns, args.to_ns))


if __name__ == "__main__":
    main()
