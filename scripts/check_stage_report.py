#!/usr/bin/env python3
# Stage report check

"""Hold a routed level's final report to the flow's bars.

The report (reports/6_final.rpt of a build folder) gives one "key value" line per
figure. The level fails on any router violation, unrouted net or negative setup
or hold slack at either corner, unless signoff/pending lists the miss under the
project's own key, LEVEL-REV-KEY (for example sector_acc-base-router_violations).
A missing report, a missing figure or an unparsed line fails too.
"""

import re
import sys

BARS = [
    ("router_violations", "max", 0),
    ("unrouted_nets", "max", 0),
    ("setup_wns_slow_ps", "min", 0.0),
    ("hold_wns_slow_ps", "min", 0.0),
    ("setup_wns_fast_ps", "min", 0.0),
    ("hold_wns_fast_ps", "min", 0.0),
]


# Read the figures of a report, failing on any line that is not "key value"
def read_report(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"check_stage_report: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\S+)", line.strip())
        if not match:
            raise SystemExit(f"check_stage_report: {path}:{number}: unparsed line: {line}")
        figures[match.group(1)] = match.group(2)
    return figures


# Read the keys of the pending list, without their reasons
def read_pending(path):
    keys = set()
    lines = open(path).read().splitlines()
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        print("usage: check_stage_report.py REPORT LEVEL-REV PENDING")
        return 2
    report, name, pending_path = sys.argv[1:]
    figures = read_report(report)
    pending = read_pending(pending_path)
    misses = 0

    for key, kind, bar in BARS:
        if key not in figures:
            print(f"FAIL {name}: {key} is missing from {report}")
            misses += 1
            continue
        value = float(figures[key])
        broken = value > bar if kind == "max" else value < bar
        listed = f"{name}-{key}" in pending
        if broken and listed:
            print(f"open {name}: {key} = {figures[key]} (listed in signoff/pending)")
        elif broken:
            print(f"FAIL {name}: {key} = {figures[key]}, bar {kind} {bar}")
            misses += 1
        else:
            print(f"pass {name}: {key} = {figures[key]}")

    print(f"check_stage_report: {name}: {'FAIL' if misses else 'PASS'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
