#!/usr/bin/env python3
"""DRC markers on the pins of memories nested in partitions"""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_lef_pins(paths, layer):
    macros = {}
    for path in paths:
        name = None
        in_pin = False
        layer_now = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "rects": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                in_pin = True
            elif name and words[0] == "OBS":
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer_now = words[1]
            elif in_pin and words[0] == "RECT" and layer_now == layer:
                macros[name]["rects"].append(tuple(float(value) for value in words[1:5]))
    return macros


# Place a box given in a child's own frame into its parent, by DEF orientation
def place(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    else:
        raise CheckError(f"orientation {orient} is not handled")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def read_components(path, masters):
    dbu = None
    placed = []
    die = None
    for line in open(path):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = float(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match and match.group(2) in masters:
            placed.append((match.group(1), match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5)))
    if dbu is None or die is None:
        raise CheckError(f"{path} has no units or die area")
    size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    return [(name, master, (x / dbu, y / dbu), orient) for name, master, (x, y), orient in placed], size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", nargs=2, action="append", metavar=("MASTER", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        macros = read_lef_pins(args.lef, args.layer)
        shapes = []
        partitions = dict(args.partition)
        placements, _ = read_components(args.top_def, partitions)
        if not placements:
            raise CheckError("the top places none of the partitions named")
        for master, def_path in partitions.items():
            memories, size = read_components(def_path, macros)
            for instance, part_master, origin, orient in placements:
                if part_master != master:
                    continue
                for _, memory, memory_origin, memory_orient in memories:
                    for rect in macros[memory]["rects"]:
                        inside = place(rect, memory_origin, memory_orient, macros[memory]["size"])
                        shapes.append(place(inside, origin, orient, size))
        print(f"marker pins: {len(shapes)} {args.layer} pin shapes of nested memories")

        markers = []
        for line in open(args.violations):
            words = line.split()
            if not words or words[0] != args.rule:
                continue
            if len(words) != 5:
                raise CheckError(f"cannot read marker line: {line.strip()}")
            markers.append(tuple(float(value) for value in words[1:]))
        if not markers:
            raise CheckError(f"no {args.rule} markers in {args.violations}")
        tolerance = 0.001
        off = [marker for marker in markers
               if not any(box[0] - tolerance <= min(marker[0], marker[2]) and max(marker[0], marker[2]) <= box[2] + tolerance
                          and box[1] - tolerance <= min(marker[1], marker[3]) and max(marker[1], marker[3]) <= box[3] + tolerance
                          for box in shapes)]
        print(f"marker pins: {len(markers) - len(off)} of {len(markers)} {args.rule} markers lie on those pins")
        for marker in off[:10]:
            print(f"  off a pin: {marker}")
        if off:
            print("marker pins: FAIL")
            return 1
        print("marker pins: PASS")
        return 0
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"marker pins: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
