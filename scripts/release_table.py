#!/usr/bin/env python3
"""Write the release's figures table from the whole sign-off runs that the release
script's ledger holds for one commit.

Every level and revision must have a ledger entry of the commit in release mode, a
report under build/signoff whose sha256 is the one the ledger kept, the verdict PASS,
the release bars applied and no check left out; any figure below missing from a report
fails the table. The table is written as reStructuredText and says which files made it.

    python3 scripts/release_table.py --commit COMMIT --run sector_acc-base=56 ... --out FILE
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

LEVELS = ["sector_acc", "vertex_ranker", "siwa_pvf"]
REVISIONS = ["base", "final"]

# Figure, column heading, scale and format
FIGURES = [
    ("setup_slack_ns", "Setup (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_ns", "Hold (ps)", 1000.0, "{:+.1f}"),
    ("port_skew_ns", "Port registers from the mean (ps)", 1000.0, "{:.1f}"),
    ("power_mw", "Power (mW)", 1.0, "{:.1f}"),
    ("ir_drop_pct", "Drop, worse rail (%)", 1.0, "{:.3f}"),
    ("drc_violations", "DRC markers", 1.0, "{:.0f}"),
    ("router_violations", "Router violations", 1.0, "{:.0f}"),
    ("placed_cells", "Placed cells", 1.0, "{:,.0f}"),
    ("utilisation_pct", "Utilization (%)", 1.0, "{:.2f}"),
    ("die_area_um2", "Die (um2)", 1.0, "{:,.0f}"),
    ("lines_percent", "Lines (%)", 1.0, "{:.2f}"),
    ("branches_percent", "Branches (%)", 1.0, "{:.2f}"),
    ("mutants_percent", "Mutants (%)", 1.0, "{:.1f}"),
    ("control_mutants_percent", "Control mutants (%)", 1.0, "{:.1f}"),
    ("bench_latency_cycles", "Latency (cycles)", 1.0, "{:.0f}"),
    ("bench_cycles_per_event", "Cycles per event", 1.0, "{:.0f}"),
]


def fail(message):
    print(f"release_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_ledger(path):
    entry = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not value:
            fail(f"{path}: unparsed line '{line}'")
        entry[key] = value
    for key in ("commit", "mode", "ended", "report"):
        if key not in entry:
            fail(f"{path}: no '{key}' line")
    return entry


def level_row(build, ledger_dir, commit, name, run):
    ledger_file = ledger_dir / name
    if not ledger_file.is_file():
        fail(f"no ledger entry {ledger_file}: {name} has not passed at commit {commit}")
    entry = read_ledger(ledger_file)
    if entry["commit"] != commit or entry["mode"] != "release":
        fail(f"{ledger_file} is of commit {entry['commit']} in mode {entry['mode']}")
    report_file = build / "signoff" / name / "report.json"
    if not report_file.is_file():
        fail(f"no report {report_file}")
    if sha256(report_file) != entry["report"]:
        fail(f"{report_file} is not the report that the ledger kept")
    report = json.loads(report_file.read_text())
    if report.get("verdict") != "PASS":
        fail(f"{name}: verdict {report.get('verdict')}")
    if report.get("release") is not True:
        fail(f"{name}: the run did not apply the release bars")
    if report.get("not_run"):
        fail(f"{name}: checks left out: {report['not_run']}")
    statuses = [check["status"] for check in report["checks"].values()]
    unknown = sorted(set(statuses) - {"pass", "n/a"})
    if unknown:
        fail(f"{name}: checks with status {unknown} under a PASS verdict")
    figures = report.get("figures", {})
    cells = []
    for figure, _, scale, form in FIGURES:
        if figure not in figures:
            fail(f"{name}: no figure {figure} in {report_file}")
        cells.append(form.format(float(figures[figure]) * scale))
    return {
        "name": name,
        "run": run,
        "ended": entry["ended"],
        "checks": f"{statuses.count('pass')} pass, {statuses.count('n/a')} n/a",
        "cells": cells,
        "all_levels_cells": figures.get("all_levels_cells"),
    }


def table(headings, rows):
    widths = [max(len(heading), *(len(row[i]) for row in rows)) for i, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL-REV=N",
                        help="the run number under which runs/ records each level's release run")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    runs = {}
    for item in args.run:
        name, _, number = item.partition("=")
        if not number.isdigit():
            fail(f"unparsed --run '{item}'")
        runs[name] = number
    names = [f"{level}-{rev}" for rev in REVISIONS for level in LEVELS]
    missing = [name for name in names if name not in runs]
    if missing:
        fail(f"no --run for {', '.join(missing)}")
    extra = sorted(set(runs) - set(names))
    if extra:
        fail(f"unknown --run names {', '.join(extra)}")

    ledger_dir = args.build / "signoff-all" / "ledger" / f"{args.commit}-release"
    if not ledger_dir.is_dir():
        fail(f"no ledger {ledger_dir}")
    rows = [level_row(args.build, ledger_dir, args.commit, name, runs[name]) for name in names]

    lines = [
        ".. Generated by scripts/release_table.py from the release script's ledger of commit",
        f"   {args.commit} and the reports under build/signoff; do not edit.",
        "",
        "Whole sign-off runs with ``--release`` at commit ``" + args.commit[:7] + "``:",
        "",
    ]
    lines += table(["Level and revision", "Run", "Ended (UTC)", "Checks"],
                   [[row["name"], row["run"], row["ended"], row["checks"]] for row in rows])
    lines += ["", "Figures of those runs, as the reports give them:", ""]
    headings = ["Figure"] + [row["name"] for row in rows]
    body = [[heading] + [row["cells"][i] for row in rows] for i, (_, heading, _, _) in enumerate(FIGURES)]
    lines += table(headings, body)
    tops = [row for row in rows if row["name"].startswith("siwa_pvf-")]
    for row in tops:
        if row["all_levels_cells"] is None:
            fail(f"{row['name']}: no figure all_levels_cells")
        lines += ["", f"``{row['name']}``: all_levels_cells {float(row['all_levels_cells']):,.0f}."]
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
