"""A small reader of VCD files: the variables of a header and their value changes."""

import re


class VcdError(Exception):
    pass


UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def normal(name):
    """Generate scopes may come as g_slice(3) or g_slice[3]."""
    return re.sub(r"\((\d+)\)", r"[\1]", name)


def read_header(handle):
    """({full name: (code, width)}, ns per time step); the handle is left at the first change."""
    stack = []
    names = {}
    text = []
    for raw in handle:
        line = raw.decode("utf-8", "replace")
        text.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(normal(words[2]))
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            names[".".join(stack + [normal(words[4])])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            break
    else:
        raise VcdError("no $enddefinitions, so the file is empty or cut short")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(text))
    if not match:
        raise VcdError("no $timescale in the header")
    if not names:
        raise VcdError("the header declares no variable")
    return names, int(match.group(1)) * UNITS[match.group(2)]


def changes(handle, codes):
    """Yields (time, code, value as an integer) for the codes asked for, and (time, None, None) at each time."""
    time = 0
    for line in handle:
        first = line[:1]
        if first == b"#":
            time = int(line[1:])
            yield time, None, None
        elif first in b"bB":
            text, code = line[1:].split()
            if code in codes:
                yield time, code, -1 if text.strip(b"01") else int(text, 2)
        elif first in b"01xXzZ":
            code = line[1:].strip()
            if code in codes:
                yield time, code, int(first) if first in b"01" else -1
