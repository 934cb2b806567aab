#!/usr/bin/env python3
# Pin order from DEF

import argparse
import sys

EDGES = ("south", "east", "north", "west")


class PinError(Exception):
    pass


def read_pin_section(path):
    design = None
    units = None
    die = None
    declared = None
    statements = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = die_box(words)
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                if current is not None:
                    raise PinError(f"pin {current[1]} has no closing ';'")
                current = []
            if current is None:
                raise PinError(f"unexpected line in PINS: {line.strip()}")
            current.extend(words)
            if current[-1] == ";":
                statements.append(current[:-1])
                current = None
        else:
            if declared is not None:
                raise PinError("PINS section has no END PINS")

    if units is None:
        raise PinError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise PinError("no DIEAREA line")
    if declared is None:
        raise PinError("no PINS section")
    if declared == 0 or not statements:
        raise PinError("PINS section is empty")
    if declared != len(statements):
        raise PinError(f"PINS declares {declared} pins, {len(statements)} were read")
    return design, units, die, statements


def points_of(words):
    values = [word for word in words if word not in ("(", ")")]
    coordinates = [int(value) for value in values]
    return list(zip(coordinates[0::2], coordinates[1::2]))


def die_box(words):
    points = points_of(words[1:-1])
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise PinError("DIEAREA is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


# Turn a point of a pin shape by the pin's orientation
def orient_point(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise PinError(f"unknown orientation {orientation}")
    return turns[orientation]


def parse_pin(words):
    name = words[1]
    use = "SIGNAL"
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise PinError(f"pin {name}: cannot read '{words[index]}'")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        arguments = words[index + 2:end]
        index = end

        if keyword == "USE":
            use = arguments[0]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            points = points_of(arguments[arguments.index("("):])
            port["shapes"].append((arguments[0], points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise PinError(f"pin {name}: placed before any shape")
            (x, y), = points_of(arguments[:4])
            port["place"] = (x, y, arguments[4])
        elif keyword == "VIA":
            raise PinError(f"pin {name}: a VIA shape has no extent without the LEF")
    return name, use, ports


# Find the one die edge that a port's shapes touch, and the port's centre along it
def place_port(name, port, die):
    if not port["shapes"]:
        raise PinError(f"pin {name}: port has no shape")
    if port["place"] is None:
        raise PinError(f"pin {name}: port is not placed")
    origin_x, origin_y, orientation = port["place"]
    xs = []
    ys = []
    layers = []
    for layer, points in port["shapes"]:
        for x, y in points:
            x, y = orient_point(x, y, orientation)
            xs.append(origin_x + x)
            ys.append(origin_y + y)
        if layer not in layers:
            layers.append(layer)
    left, bottom, right, top = die
    touched = []
    if min(ys) <= bottom:
        touched.append("south")
    if max(xs) >= right:
        touched.append("east")
    if max(ys) >= top:
        touched.append("north")
    if min(xs) <= left:
        touched.append("west")
    if len(touched) != 1:
        where = " and ".join(touched) if touched else "no edge"
        raise PinError(f"pin {name} at ({min(xs)} {min(ys)}) ({max(xs)} {max(ys)}) touches {where}")
    edge = touched[0]
    if edge in ("south", "north"):
        position = (min(xs) + max(xs)) / 2 - left
    else:
        position = (min(ys) + max(ys)) / 2 - bottom
    return edge, "/".join(layers), position


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a level from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design, units, die, statements = read_pin_section(args.def_file)
        rows = []
        supplies = []
        for words in statements:
            name, use, ports = parse_pin(words)
            if use in ("POWER", "GROUND"):
                supplies.append(name)
                continue
            if not ports:
                raise PinError(f"pin {name} has no port")
            for port in ports:
                edge, layer, position = place_port(name, port, die)
                rows.append((EDGES.index(edge), position, name, edge, layer))
        if not rows:
            raise PinError("no signal pins")
    except (PinError, ValueError, IndexError) as error:
        print(f"pin_order: {args.def_file}: FAIL: {error}", file=sys.stderr)
        return 1

    # Sort by edge, then along the edge from the die's lower left corner
    rows.sort()
    with open(args.out, "w") as handle:
        handle.write("port,edge,layer,position_um\n")
        for _, position, name, edge, layer in rows:
            handle.write(f"{name},{edge},{layer},{position / units:.3f}\n")

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[3] == edge)}" for edge in EDGES)
    print(f"pin_order: {design}: {len(rows)} pins ({counts}), supply pins left out: {' '.join(supplies) or 'none'}")
    print(f"pin_order: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
