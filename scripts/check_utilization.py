#!/usr/bin/env python3
"""Utilization of a routed partition against its target band."""

import argparse
import sys

from check_floorplan import CheckError, read_lef_sizes, read_placement, used_area


# Read a DEF up to the end of its components, because the routed nets after them are not needed
def read_components(path):
    lines = []
    try:
        with open(path) as file:
            for line in file:
                lines.append(line)
                if line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    return read_placement("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--band", type=float, required=True)
    args = parser.parse_args()

    print(f"check_utilization: {args.level} from {args.def_file}")
    try:
        masters = read_lef_sizes(args.lef)
        design = read_components(args.def_file)
        used, macro_area = used_area(design["components"], masters)
    except CheckError as error:
        print(f"check_utilization: cannot check: {error}")
        return 2

    # Measure over the core, as the flow's stage report does
    left, bottom, right, top = design["die"]
    width = right - left - 2 * args.core_margin
    height = top - bottom - 2 * args.core_margin
    if width <= 0 or height <= 0 or used <= 0:
        print(f"check_utilization: cannot check: core {width:.3f} x {height:.3f} um, {used:.1f} um2 of cells")
        return 2
    utilization = 100.0 * used / (width * height)
    print(f"  core {width:.3f} x {height:.3f} um, cells and taps {used - macro_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"  utilization {utilization:.2f}%, target {args.target:g}% +- {args.band:g} points")
    low, high = args.target - args.band, args.target + args.band
    if low <= utilization <= high:
        print("check_utilization: PASS")
        return 0
    print(f"check_utilization: FAIL, {utilization:.2f}% is outside {low:g}% to {high:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
