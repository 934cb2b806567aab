#!/usr/bin/env python3
"""Cell growth of the final revision"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = [
    ("sector_acc", "``sector_acc``", 4),
    ("vertex_ranker", "``vertex_ranker``", 1),
    ("siwa_pvf", "``siwa_pvf``", 1),
]
REVISIONS = ["base", "final"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SIZE_MARKER = ".. size per level"


class ReportError(Exception):
    pass


def read_stage(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        if words[0] in values:
            raise ReportError(f"{path}:{number}: {words[0]} given twice")
        values[words[0]] = words[1]
    return values


def stage_value(values, key, path, kind=float):
    if key not in values:
        raise ReportError(f"{path}: no {key} line")
    try:
        return kind(values[key])
    except ValueError:
        raise ReportError(f"{path}: {key} is not a number: {values[key]!r}") from None


def read_synthesis(path, level):
    """Standard cells and their area in the synthesis cell report, macros and partitions left out"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    headers = [line for line in lines if line.startswith("=== ")]
    if headers != [f"=== {level} ==="]:
        raise ReportError(f"{path}: expected one module {level}, found {headers}")

    total = None
    listed_count = 0
    other_count = 0
    other_area = 0.0
    for line in lines:
        match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
        if not match:
            continue
        count, area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            if total is not None:
                raise ReportError(f"{path}: two cell totals")
            total = (count, area)
            continue
        listed_count += count
        if not STANDARD_CELL.search(name):
            other_count += count
            other_area += area
    if total is None:
        raise ReportError(f"{path}: no cell total line")
    if listed_count != total[0]:
        raise ReportError(f"{path}: cell lines add up to {listed_count}, the total says {total[0]}")
    return total[0] - other_count, total[1] - other_area


def collect(build):
    figures = {}
    for level, _, _ in LEVELS:
        for revision in REVISIONS:
            reports = build / f"{level}-{revision}" / "reports"
            synthesized, synthesized_area = read_synthesis(reports / "synth_cells.rpt", level)

            floorplan_path = reports / "floorplan.rpt"
            floorplan = read_stage(floorplan_path)
            floorplan_cells = stage_value(floorplan, "cells_standard", floorplan_path, int)
            if floorplan_cells != synthesized:
                raise ReportError(f"{floorplan_path}: {floorplan_cells} standard cells, "
                                  f"synthesis gave {synthesized}")

            place_path = reports / "place.rpt"
            place = read_stage(place_path)
            final_path = reports / "6_final.rpt"
            final = read_stage(final_path)

            figures[level, revision] = {
                "core": stage_value(final, "core_area_um2", final_path),
                "synthesized": synthesized,
                "synthesized_area": synthesized_area,
                "placed": stage_value(place, "cells_standard", place_path, int)
                + stage_value(place, "cells_tap", place_path, int),
                "routed": stage_value(final, "cells_standard", final_path, int)
                + stage_value(final, "cells_tap", final_path, int),
                "routed_area": stage_value(final, "standard_area_um2", final_path)
                + stage_value(final, "tap_area_um2", final_path),
                "utilization": stage_value(final, "utilization_pct", final_path),
            }
            print(f"growth_table: {level} {revision}: {synthesized} synthesized, "
                  f"{figures[level, revision]['placed']} placed, {figures[level, revision]['routed']} routed")

        # Both revisions must stand on one outline
        if figures[level, "base"]["core"] != figures[level, "final"]["core"]:
            raise ReportError(f"{level}: core areas differ between revisions "
                              f"({figures[level, 'base']['core']} and {figures[level, 'final']['core']} um2)")
    return figures


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def growth(base, final):
    if base == 0:
        raise ReportError("growth from zero")
    percent = round(100.0 * (final - base) / base, 1)
    return "0.0%" if percent == 0 else f"{percent:+.1f}%"


def render(figures, run, command):
    lines = [
        f".. Generated by scripts/growth_table.py from the reports of run {run} in",
        ".. build/LEVEL-REVISION/reports. Do not edit; rebuild it with:",
        f".. {command}",
        "",
    ]

    # Growth per level
    header = ["Level", "Synthesized cells", "Synthesized area (um2)", "Placed cells",
              "Routed cells", "Routed area (um2)", "Utilization (%)"]
    rows = []
    for level, label, _ in LEVELS:
        base = figures[level, "base"]
        final = figures[level, "final"]
        for revision, values in (("base", base), ("final", final)):
            rows.append([f"{label}, {revision}", f"{values['synthesized']:,}", f"{values['synthesized_area']:,.1f}",
                         f"{values['placed']:,}", f"{values['routed']:,}", f"{values['routed_area']:,.1f}",
                         f"{values['utilization']:.2f}"])
        rows.append([f"{label}, growth", growth(base["synthesized"], final["synthesized"]),
                     growth(base["synthesized_area"], final["synthesized_area"]),
                     growth(base["placed"], final["placed"]), growth(base["routed"], final["routed"]),
                     growth(base["routed_area"], final["routed_area"]),
                     f"{final['utilization'] - base['utilization']:+.2f} pt"])
    lines += table(header, rows)

    # Placed size of the whole design
    lines += ["", SIZE_MARKER, ""]
    header = ["Level", "Instances", "Placed cells, base", "Placed cells, final",
              "All instances, base", "All instances, final"]
    rows = []
    totals = {"base": 0, "final": 0}
    for level, label, instances in LEVELS:
        for revision in REVISIONS:
            totals[revision] += instances * figures[level, revision]["placed"]
        rows.append([label, str(instances), f"{figures[level, 'base']['placed']:,}",
                     f"{figures[level, 'final']['placed']:,}",
                     f"{instances * figures[level, 'base']['placed']:,}",
                     f"{instances * figures[level, 'final']['placed']:,}"])
    rows.append(["Design", "", "", "", f"{totals['base']:,}", f"{totals['final']:,}"])
    lines += table(header, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the table of cell growth from base to final")
    parser.add_argument("--run", required=True, help="number of the run whose layouts are in the build folder")
    parser.add_argument("--build", default="build", help="folder of the level folders")
    parser.add_argument("--out", default="doc/growth_table.rst")
    args = parser.parse_args()

    command = f"python3 scripts/growth_table.py --run {args.run}"
    if args.build != "build":
        command += f" --build {args.build}"
    if args.out != "doc/growth_table.rst":
        command += f" --out {args.out}"

    try:
        figures = collect(Path(args.build))
    except ReportError as error:
        print(f"growth_table: FAIL, {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(render(figures, args.run, command))
    print(f"growth_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
