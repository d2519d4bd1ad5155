#!/usr/bin/env python3
"""Scan inputs that the routed ECO left under its hold floor (flow/eco.tcl, reports/eco_scan_hold.rpt).

The report's first line gives the count and the floor; each further line is one scan input with its slack at
the worse of the slow and fast corners, on the flow's own extraction of the routed design in functional mode.
The check passes only on a report that it reads whole, whose count matches its lines, with no scan input in
it. A missing or empty report, a line that it does not read, a count that does not match, or a floor below
0 ps fails: the specification's hold limit is 0 ps, so a report written with a lower floor (ECO_SCAN_FLOOR
set negative) could leave scan inputs under 0 ps unlisted.

usage: check_eco_hold.py REPORT
"""
import re
import sys


def main(argv):
    if len(argv) != 2:
        print("check-eco-hold: usage: check_eco_hold.py REPORT")
        return 2
    path = argv[1]
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"check-eco-hold: FAIL, cannot read {path}: {error.strerror}")
        return 1
    if not lines:
        print(f"check-eco-hold: FAIL, {path} is empty")
        return 1
    head = re.fullmatch(r"eco-scan-hold: (\d+) scan inputs under (-?[0-9.]+) ps", lines[0])
    if not head:
        print(f"check-eco-hold: FAIL, cannot read the first line of {path}: {lines[0]}")
        return 1
    count, floor = int(head.group(1)), head.group(2)
    if float(floor) < 0:
        print(f"check-eco-hold: FAIL, {path} lists scan inputs under {floor} ps, a floor below 0 ps")
        return 1
    misses = []
    for line in lines[1:]:
        miss = re.fullmatch(r"miss (\S+) (-?[0-9.]+) ps", line)
        if not miss:
            print(f"check-eco-hold: FAIL, cannot read the line of {path}: {line}")
            return 1
        misses.append((miss.group(1), float(miss.group(2))))
    if len(misses) != count:
        print(f"check-eco-hold: FAIL, {path} counts {count} scan inputs and lists {len(misses)}")
        return 1
    for pin, slack in misses:
        print(f"check-eco-hold: scan input {pin} at {slack:.1f} ps, under {floor} ps")
    if misses:
        worst = min(slack for _, slack in misses)
        print(f"check-eco-hold: FAIL, {count} scan inputs under {floor} ps after the routed ECO, worst {worst:.1f} ps")
        return 1
    print(f"check-eco-hold: PASS, no scan input under {floor} ps after the routed ECO")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
