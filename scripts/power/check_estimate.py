#!/usr/bin/env python3
"""Holds the estimate's log to a complete run: annotated pins, parasitics and a power report."""

import re
import sys

ANNOTATED_PCT = 95.0


def fail(message):
    sys.exit("POWER FAIL estimate: " + message)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_estimate.py ESTIMATE_LOG")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    if failed := re.search(r"^POWER FAIL .*$", text, re.M):
        fail(failed.group(0))
    if error := re.search(r"^\[ERROR .*$|^Error: .*$", text, re.M):
        fail(error.group(0))
    pins = re.search(r"^POWER pins (\d+)$", text, re.M)
    left = re.search(r"^POWER unannotated (\d+)$", text, re.M)
    parasitics = re.search(r"^POWER parasitics (.+)$", text, re.M)
    if not (pins and left and parasitics):
        fail("the log has no pin count or parasitics line, so the script did not finish")
    if not re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+\S+", text, re.M):
        fail("the log has no power report")
    count, unannotated = int(pins.group(1)), int(left.group(1))
    if count == 0:
        fail("no pin was counted")
    share = 100.0 * (count - unannotated) / count
    print("estimate: %.2f%% of %d pins annotated from the workload, parasitics: %s" % (share, count, parasitics.group(1)))
    if share < ANNOTATED_PCT:
        examples = re.findall(r"^POWER unannotated pin (\S+)$", text, re.M)
        fail("only %.2f%% of the pins have the workload's activity (at least %g%%), for example %s"
             % (share, ANNOTATED_PCT, " ".join(examples[:3])))


if __name__ == "__main__":
    main()
