#!/usr/bin/env python3
# Revision pin and macro comparison

"""Compare the pins and the macro placements of two placed DEF files.

The final revision must keep every pin (name, layer, shape and place) and every
macro (name, master, place and orientation) of the base revision. Exit 0 when
both files agree, 1 on any difference, 2 when a file cannot be read.
"""

import re
import sys


# Read the die units, pins and fixed or placed macros of a DEF
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"compare_revisions: cannot read {path}: {error}")
        sys.exit(2)

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        print(f"compare_revisions: {path} has no UNITS line")
        sys.exit(2)

    pins = {}
    pin_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not pin_section:
        print(f"compare_revisions: {path} has no PINS section")
        sys.exit(2)
    for entry in pin_section.group(2).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        shape = " ".join(re.findall(r"\+ (?:LAYER|PLACED|FIXED|PORT)[^+]*", entry))
        pins[name.group(1)] = " ".join(shape.split())
    declared = int(pin_section.group(1))
    if declared != len(pins):
        print(f"compare_revisions: {path} declares {declared} pins and holds {len(pins)}")
        sys.exit(2)

    macros = {}
    component_section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not component_section:
        print(f"compare_revisions: {path} has no COMPONENTS section")
        sys.exit(2)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             component_section.group(1)):
        instance, master, x, y, orientation = match.groups()
        if master.startswith(("fakeram", "fakeregfile", "sector_acc", "vertex_ranker")):
            macros[instance] = (master, int(x), int(y), orientation)

    return pins, macros


# Report each difference between the two revisions
def compare(base_path, final_path):
    base_pins, base_macros = read_def(base_path)
    final_pins, final_macros = read_def(final_path)
    misses = []

    for name in sorted(set(base_pins) | set(final_pins)):
        if name not in final_pins:
            misses.append(f"pin {name} is missing from the final revision")
        elif name not in base_pins:
            misses.append(f"pin {name} is missing from the base revision")
        elif base_pins[name] != final_pins[name]:
            misses.append(f"pin {name} differs: {base_pins[name]} against {final_pins[name]}")

    for name in sorted(set(base_macros) | set(final_macros)):
        if base_macros.get(name) != final_macros.get(name):
            misses.append(f"macro {name} differs: {base_macros.get(name)} against {final_macros.get(name)}")

    print(f"compare_revisions: {len(base_pins)} pins and {len(base_macros)} macros in the base revision")
    for miss in misses:
        print(f"FAIL {miss}")
    if not base_pins:
        print("FAIL no pins to compare")
        return 1
    if misses:
        print(f"compare_revisions: FAIL, {len(misses)} differences")
        return 1
    print("compare_revisions: PASS, pins and macros identical")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: compare_revisions.py BASE.def FINAL.def")
        sys.exit(2)
    sys.exit(compare(sys.argv[1], sys.argv[2]))
