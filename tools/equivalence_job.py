#!/usr/bin/env python3
# Job file for eqcheck

import argparse
import os
import re
import shutil
import sys


def remove_ports(source, target, ports):
    """Copy a netlist with output ports turned into plain wires"""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"equivalence job: no module header in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equivalence job: {source} has no port {port}")
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equivalence job: no declaration of output {port} in {source}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(2)] + kept + text[header.end(2):]
    with open(target, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the equivalence job of a netlist against its reference")
    parser.add_argument("--folder", required=True, help="folder that eqcheck runs in; inputs go one folder below")
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with its .boxes file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--ignored-cells", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall time budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs, exist_ok=True)

    # Copy the inputs one folder below, the netlist without the scan outputs
    for path in (args.reference, args.reference + ".boxes", args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equivalence job: missing {path}")
    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    remove_ports(args.netlist, os.path.join(inputs, "netlist.v"), args.remove_port)
    libraries = []
    for path in args.lib:
        if not os.path.isfile(path):
            sys.exit(f"equivalence job: missing library {path}")
        libraries.append(os.path.realpath(path))

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equivalence job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.ignored_cells:
        lines.append(f"ignored_cells: {quoted(args.ignored_cells)}")
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"equivalence job: {job}")


if __name__ == "__main__":
    main()
