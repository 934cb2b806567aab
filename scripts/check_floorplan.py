#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition or of the top."""

import argparse
import math
import re
import sys

# Expected pin sides and layers by prefix, first match wins
PIN_RULES = {
    "sector_acc": [
        (r"^(hist|cand|sum|amb)_", "east", "M4"),
        (r"^(trk|asc|cfg)_", "south", "M5"),
        (r"^(clk|rst_n|scan_en|scan_in|scan_out)\b", "south", "M5"),
    ],
    "vertex_ranker": [
        (r"^(hist|cand|sum|amb)[01]_", "west", "M4"),
        (r"^(hist|cand|sum|amb)[23]_", "east", "M4"),
        (r"^(vtx|cfg)_", "south", "M5"),
        (r"^(clk|rst_n|scan_en|scan_in|scan_out)\b", "south", "M5"),
    ],
    "siwa_pvf": [
        (r"^(trk|asc)[0-3]_", "south", "M5"),
        (r"^vtx_", "south", "M5"),
        (r"^(clk|rst_n|bx0|scan_en|scan_in|scan_out)\b", "north", "M5"),
    ],
}

# Top: partitions with their orientation in DEF terms (MY is FN), in chain order
TOP_PARTITIONS = {"u_acc0": "N", "u_acc1": "N", "u_ranker": "N", "u_acc2": "FN", "u_acc3": "FN"}
TOP_CHAIN_ORDER = ["u_acc0", "u_acc1", "u_ranker", "u_acc2", "u_acc3"]
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.5, 1.7)
TOP_SIGNAL_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"

# Link pin groups in the order they take up an edge from the bottom
LINK_GROUPS = ["amb", "sum", "cand", "hist"]

# Ranker link bands: accumulator, edge, and whether the band sits in the top row
RANKER_BANDS = [("0", "west", False), ("1", "west", True), ("2", "east", True), ("3", "east", False)]

# Macros whose pins lie on the west edge of their own frame
LEFT_PIN_MACROS = ("fakeregfile_", "fakeram7_")

ROTATED = {"W", "E", "FW", "FE"}
TAP_REACH_UM = 30.0
HALO_UM = 2.0
SLVT_LIMIT_PCT = 35.0


class CheckError(Exception):
    pass


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"LEF {path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise CheckError("no LEF macros read")
    return masters


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_placement(text):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            unplaced = re.match(r"-\s+(\S+)", item)
            raise CheckError(f"component {unplaced.group(1) if unplaced else item[:40]} is not placed")
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    design["components"] = components
    return design


# Area of cells, taps and macros, and of macros alone, with fill and decap left out
def used_area(components, masters):
    used = 0.0
    macro_area = 0.0
    for master, *_ in components.values():
        if master not in masters:
            raise CheckError(f"master {master} is not in the LEF files")
        width, height, kind = masters[master]
        if kind.startswith("CORE SPACER") or "DECAP" in master.upper() or master.startswith("FILLER"):
            continue
        used += width * height
        if kind.startswith("BLOCK"):
            macro_area += width * height
    return used, macro_area


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    design = read_placement(text)
    dbu = design["dbu"]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = rows

    pins = {}
    for item in sections(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        if "USE POWER" in item or "USE GROUND" in item:
            layers = re.findall(r"LAYER\s+(\S+)", item)
            pins[name] = ("supply", layers, None, None)
            continue
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not place:
            raise CheckError(f"pin {name} is not placed")
        pins[name] = ("signal", [layer.group(1)], int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    design["pins"] = pins

    nets = {}
    for item in sections(text, "NETS"):
        head = re.match(r"-\s+(\S+)", item)
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", item.split("+")[0])
        nets[head.group(1)] = connections
        wire_layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)
        for layer in wire_layers:
            design.setdefault("signal_layers", set()).add(layer)
    design["nets"] = nets

    special_layers = set()
    for item in sections(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    design["special_layers"] = special_layers
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def pin_side(x, y, die, tolerance=0.5):
    left, bottom, right, top = die
    if abs(x - left) < tolerance:
        return "west"
    if abs(x - right) < tolerance:
        return "east"
    if abs(y - bottom) < tolerance:
        return "south"
    if abs(y - top) < tolerance:
        return "north"
    return "inside"


class Checker:
    def __init__(self, design, masters, args):
        self.design = design
        self.masters = masters
        self.args = args
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL {message}")

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"master {name} is not in the LEF files")
        return self.masters[name]

    def core(self):
        left, bottom, right, top = self.design["die"]
        margin = self.args.core_margin
        return left + margin, bottom + margin, right - margin, top - margin

    def is_top(self):
        return self.args.level == "siwa_pvf"

    def check_utilization(self):
        print("checking utilization")
        left, bottom, right, top = self.core()
        core_area = (right - left) * (top - bottom)
        used, macro_area = used_area(self.design["components"], self.masters)
        utilization = 100.0 * used / core_area
        print(f"  core {right - left:.3f} x {top - bottom:.3f} um, utilization {utilization:.2f}%")
        if self.is_top():
            # The top's own cells live in its rows only, so its limit is over their area
            row_area = sum((end - x) * self.row_height() for x, _, end in self.design["rows"])
            utilization = 100.0 * (used - macro_area) / row_area
            print(f"  rows {row_area:.1f} um2, own cells and taps {used - macro_area:.1f} um2, utilization {utilization:.2f}%")
        width, height = (float(value) for value in self.args.core)
        if abs((right - left) - width) > 0.06 or abs((top - bottom) - height) > 0.3:
            self.fail(f"core is {right - left:.3f} x {top - bottom:.3f} um, settings give {width} x {height}")
        if utilization > self.args.utilization_max:
            self.fail(f"utilization {utilization:.2f}% is over {self.args.utilization_max}%")

    def row_height(self):
        heights = sorted({round(y, 3) for _, y, _ in self.design["rows"]})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > 0.01]
        if not steps:
            raise CheckError("cannot tell the row height")
        return min(steps)

    def macros(self):
        for name, (master, x, y, orient) in self.design["components"].items():
            width, height, kind = self.master(master)
            if kind.startswith("BLOCK"):
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                yield name, master, (x, y, x + width, y + height), orient

    def check_macros(self):
        print("checking macros")
        left, bottom, right, top = self.core()
        boxes = list(self.macros())
        print(f"  {len(boxes)} macros")
        if len(boxes) != self.args.macro_count:
            self.fail(f"{len(boxes)} macros placed, settings name {self.args.macro_count}")
        for name, master, box, orient in boxes:
            if orient in ROTATED:
                self.fail(f"macro {name} is turned by 90 degrees ({orient})")
            if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3:
                self.fail(f"macro {name} lies outside the core")
            if master.startswith(LEFT_PIN_MACROS):
                pins_west = orient in ("N", "FS")
                edge = box[0] if pins_west else box[2]
                boundary = left if pins_west else right
                if abs(edge - boundary) < HALO_UM:
                    self.fail(f"macro {name} ({orient}) has its pins against the core edge")
        for index, (name, _, box, _) in enumerate(boxes):
            for other, _, other_box, _ in boxes[index + 1:]:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    self.fail(f"macros {name} and {other} overlap")
        if self.is_top():
            self.check_partitions({name: (box, orient) for name, _, box, orient in boxes})

    def check_partitions(self, placed):
        print("checking partitions")
        left, bottom, right, top = self.design["die"]
        aspect = (right - left) / (top - bottom)
        print(f"  die {right - left:.3f} x {top - bottom:.3f} um, aspect {aspect:.3f}:1")
        if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
            self.fail(f"die aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
        for name, orient in TOP_PARTITIONS.items():
            if name not in placed:
                self.fail(f"partition {name} is not placed")
                return
            if placed[name][1] != orient:
                self.fail(f"partition {name} is {placed[name][1]}, not {orient}")
        box = {name: placed[name][0] for name in TOP_PARTITIONS}

        # Where each sits: accumulators 0 and 3 below 1 and 2, west and east of the ranker
        if not (box["u_acc0"][3] <= box["u_acc1"][1] and box["u_acc3"][3] <= box["u_acc2"][1]):
            self.fail("accumulators 1 and 2 are not above 0 and 3")
        if not (box["u_acc0"][2] <= box["u_ranker"][0] and box["u_acc1"][2] <= box["u_ranker"][0]):
            self.fail("accumulators 0 and 1 are not west of the ranker")
        if not (box["u_acc3"][0] >= box["u_ranker"][2] and box["u_acc2"][0] >= box["u_ranker"][2]):
            self.fail("accumulators 2 and 3 are not east of the ranker")
        if not (box["u_ranker"][1] <= box["u_acc0"][1] + 0.1 and box["u_ranker"][3] >= box["u_acc1"][3] - 0.1):
            self.fail("the ranker does not span both rows")

        # Channel widths
        channels = {
            "u_acc0 to u_ranker": box["u_ranker"][0] - box["u_acc0"][2],
            "u_acc1 to u_ranker": box["u_ranker"][0] - box["u_acc1"][2],
            "u_ranker to u_acc3": box["u_acc3"][0] - box["u_ranker"][2],
            "u_ranker to u_acc2": box["u_acc2"][0] - box["u_ranker"][2],
            "u_acc0 to u_acc1": box["u_acc1"][1] - box["u_acc0"][3],
            "u_acc3 to u_acc2": box["u_acc2"][1] - box["u_acc3"][3],
        }
        for name, width in channels.items():
            print(f"  channel {name}: {width:.3f} um")
            if width > CHANNEL_MAX_UM:
                self.fail(f"channel {name} is {width:.3f} um, over {CHANNEL_MAX_UM} um")
        strip = min(item[1] for item in box.values()) - bottom
        north = top - max(item[3] for item in box.values())
        print(f"  south strip {strip:.3f} um and north rows {north:.3f} um from the die edge")

    def check_halos(self):
        print("checking keep-outs")
        halos = [(name, (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01))
                 for name, _, box, _ in self.macros()]
        intruders = 0
        for name, (master, x, y, _) in self.design["components"].items():
            width, height, kind = self.master(master)
            if kind.startswith("BLOCK"):
                continue
            for macro, halo in halos:
                if x < halo[2] and halo[0] < x + width and y < halo[3] and halo[1] < y + height:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"cell {name} lies within {HALO_UM} um of macro {macro}")
        if intruders > 5:
            self.fail(f"{intruders} cells lie inside macro keep-outs in all")

    def check_taps(self):
        print("checking tap reach")
        taps_by_row = {}
        cells_by_row = {}
        for name, (master, x, y, _) in self.design["components"].items():
            width, _, kind = self.master(master)
            if kind.startswith("BLOCK"):
                continue
            key = round(y, 3)
            if kind == "CORE WELLTAP":
                taps_by_row.setdefault(key, []).append(x + width / 2)
            else:
                cells_by_row.setdefault(key, []).append((name, x + width / 2))
        far = []
        for row, cells in cells_by_row.items():
            taps = sorted(taps_by_row.get(row, []))
            for name, centre in cells:
                if not taps or min(abs(centre - tap) for tap in taps) > TAP_REACH_UM:
                    far.append(name)
        print(f"  {sum(len(cells) for cells in cells_by_row.values())} cells in {len(cells_by_row)} rows")
        if far:
            self.fail(f"{len(far)} cells lie over {TAP_REACH_UM} um from a tap in their row, first {far[0]}")

    def check_pins(self):
        print("checking pins")
        die = self.design["die"]
        rules = PIN_RULES[self.args.level]
        signal_pins = {name: pin for name, pin in self.design["pins"].items() if pin[0] == "signal"}
        for name, (_, layers, x, y) in signal_pins.items():
            for pattern, side, layer in rules:
                if re.search(pattern, name):
                    found = pin_side(x, y, die)
                    if found != side:
                        self.fail(f"pin {name} is on the {found} edge, not {side}")
                    if layers[0] != layer:
                        self.fail(f"pin {name} is on {layers[0]}, not {layer}")
                    break
            else:
                self.fail(f"pin {name} matches no pin rule")
        print(f"  {len(signal_pins)} signal pins")
        if self.is_top():
            self.check_south_order(signal_pins)
        elif self.args.level == "sector_acc":
            self.check_link_order(signal_pins, "")
        else:
            for accumulator, _, in_top_row in RANKER_BANDS:
                self.check_link_order(signal_pins, accumulator, in_top_row)

    def check_south_order(self, pins):
        streams = range(4)
        expected = [f"trk{stream}_{field}" for field in ("valid", "last") for stream in streams]
        expected += [f"trk{stream}_data[{bit}]" for bit in range(96) for stream in streams]
        for prefix in [f"asc{stream}" for stream in streams] + ["vtx"]:
            expected += [f"{prefix}_valid", f"{prefix}_last"]
            expected += sorted((name for name in pins if name.startswith(f"{prefix}_data[")), key=dictionary_key)
        missing = [name for name in expected if name not in pins]
        if missing:
            self.fail(f"{len(missing)} south pins are missing, first {missing[0]}")
            return
        placed = [name for name, _ in sorted(((name, pins[name][2]) for name in expected), key=lambda item: item[1])]
        for index, (want, found) in enumerate(zip(expected, placed)):
            if want != found:
                self.fail(f"south pin {index} from the west is {found}, not {want}")
                return
        print(f"  {len(expected)} south pins in order from west to east")

    def link_pins(self, pins, accumulator):
        ordered = []
        for group in LINK_GROUPS:
            prefix = f"{group}{accumulator}_"
            ordered += sorted((name for name in pins if name.startswith(prefix)), key=dictionary_key)
        return ordered

    def check_link_order(self, pins, accumulator, in_top_row=False):
        ordered = self.link_pins(pins, accumulator)
        if not ordered:
            self.fail(f"no link pins for accumulator '{accumulator}'")
            return
        heights = [pins[name][3] for name in ordered]
        for lower, upper, below, above in zip(ordered, ordered[1:], heights, heights[1:]):
            if above <= below:
                self.fail(f"pin {upper} is not above {lower}")
                return
        if self.args.link_band:
            bottom, top = (float(value) for value in self.args.link_band)
            if in_top_row:
                shift = self.design["die"][3] - self.args.accumulator_die_height
                bottom, top = bottom + shift, top + shift
            if heights[0] < bottom - 0.1 or heights[-1] > top + 0.1:
                self.fail(f"link pins of accumulator '{accumulator}' leave their band {bottom:.2f} to {top:.2f} um")
        print(f"  {len(ordered)} link pins of accumulator '{accumulator}' in order")

    def check_layers(self):
        print("checking layers")
        limit = layer_number(self.args.max_layer)
        if self.is_top():
            if self.args.max_layer != TOP_SIGNAL_LAYER:
                self.fail(f"top routes up to {self.args.max_layer}, not {TOP_SIGNAL_LAYER}")
            self.check_top_layers(limit)
            return
        if limit > 6:
            self.fail(f"partition routes up to {self.args.max_layer}, above M6")
        used = set(self.design.get("signal_layers", set()))
        for kind, layers, *_ in self.design["pins"].values():
            used.update(layers)
        for layer in sorted(used | self.design["special_layers"]):
            if layer.startswith("M") and layer_number(layer) > limit:
                self.fail(f"layer {layer} is above {self.args.max_layer}")
        supply = [pin for pin in self.design["pins"].values() if pin[0] == "supply"]
        if not supply or any(self.args.max_layer not in pin[1] for pin in supply):
            self.fail(f"supply pins are not on {self.args.max_layer}")

    def check_top_layers(self, limit):
        used = set(self.design.get("signal_layers", set()))
        for kind, layers, *_ in self.design["pins"].values():
            if kind == "signal":
                used.update(layers)
        for layer in sorted(used):
            if layer.startswith("M") and layer_number(layer) > limit:
                self.fail(f"signal layer {layer} is above {self.args.max_layer}")
        supply_limit = layer_number(TOP_SUPPLY_LAYER)
        for layer in sorted(self.design["special_layers"]):
            if layer.startswith("M") and layer_number(layer) > supply_limit:
                self.fail(f"supply layer {layer} is above {TOP_SUPPLY_LAYER}")
        if TOP_SUPPLY_LAYER not in self.design["special_layers"]:
            self.fail(f"the grid has no {TOP_SUPPLY_LAYER} straps")
        supply = [pin for pin in self.design["pins"].values() if pin[0] == "supply"]
        if not supply or any(TOP_SUPPLY_LAYER not in pin[1] for pin in supply):
            self.fail(f"supply pins are not on {TOP_SUPPLY_LAYER}")
        print(f"  signals up to {self.args.max_layer}, supplies up to {TOP_SUPPLY_LAYER}")

    def check_vt(self):
        print("checking threshold mix")
        cells = slvt = 0
        for master, *_ in self.design["components"].values():
            _, _, kind = self.master(master)
            if kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER"):
                cells += 1
                slvt += master.endswith(self.args.slvt_suffix)
        share = 100.0 * slvt / max(cells, 1)
        print(f"  {slvt} of {cells} cells are SLVT ({share:.1f}%)")
        if share > SLVT_LIMIT_PCT:
            self.fail(f"SLVT share {share:.1f}% is over {SLVT_LIMIT_PCT}%")

    def check_scan(self):
        print("checking scan")
        components = self.design["components"]
        plain = [name for name, (master, *_) in components.items() if master.startswith("DFF")]
        if plain:
            self.fail(f"{len(plain)} flops have no scan, first {plain[0]}")
        scan = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
        loads = {}
        drivers = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                loads.setdefault(net, []).append((instance, pin))
                drivers[(instance, pin)] = net
        chained = set()
        for chain in range(self.args.chains):
            net = drivers.get(("PIN", f"scan_in[{chain}]"))
            if net is None:
                self.fail(f"scan_in[{chain}] has no net")
                continue
            count = 0
            visited = set()
            segments = []
            while True:
                following = self.next_link(net, chain, loads, drivers, scan, visited)
                if following is None:
                    self.fail(f"chain {chain} breaks at net {net} after {count} flops")
                    break
                if following == "end":
                    break
                if isinstance(following, tuple):
                    # A partition's own segment, from its scan_in to its scan_out of the same chain
                    segments.append(following[1])
                    net = drivers.get((following[1], f"scan_out[{chain}]"))
                    if net is None:
                        self.fail(f"partition {following[1]} has no scan_out[{chain}] net")
                        break
                    continue
                chained.add(following)
                count += 1
                net = drivers.get((following, "QN"))
                if net is None:
                    self.fail(f"scan flop {following} has no output net")
                    break
            if self.is_top():
                print(f"  chain {chain}: {' '.join(segments)}, then {count} flops")
                if segments != TOP_CHAIN_ORDER:
                    self.fail(f"chain {chain} passes {segments}, not {TOP_CHAIN_ORDER}")
            else:
                print(f"  chain {chain}: {count} flops")
        missing = scan - chained
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
        enable = drivers.get(("PIN", "scan_en"))
        if enable is None:
            self.fail("scan_en has no net")

    def next_link(self, net, chain, loads, drivers, scan, visited):
        """Follow a net through buffers to the next scan input or the chain's output."""
        frontier = [net]
        while frontier:
            current = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    return "end"
                if instance in scan and pin == "SI":
                    return instance
                if instance in TOP_PARTITIONS and pin == f"scan_in[{chain}]":
                    return ("partition", instance)
            for instance, pin in loads.get(current, []):
                master = self.design["components"].get(instance, ("",))[0]
                if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and (instance, "Y") in drivers:
                    frontier.append(drivers[(instance, "Y")])
        return None

    def run(self):
        for step in (self.check_utilization, self.check_macros, self.check_halos, self.check_taps,
                     self.check_pins, self.check_layers, self.check_vt, self.check_scan):
            step()
        return self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, choices=sorted(PIN_RULES))
    parser.add_argument("--core", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--utilization-max", type=float, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--macro-count", type=int, required=True)
    parser.add_argument("--link-band", nargs=2)
    parser.add_argument("--accumulator-die-height", type=float)
    parser.add_argument("--slvt-suffix", required=True)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    try:
        masters = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        failures = Checker(design, masters, args).run()
    except CheckError as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
