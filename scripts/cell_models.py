#!/usr/bin/env python3
# Cell models for each threshold

import argparse
import glob
import os
import re
import sys

UNIT = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)


def units(text):
    for match in UNIT.finditer(text):
        yield match.group(1), match.group(2), match.group(0)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models once for each threshold suffix")
    parser.add_argument("--kit-dir", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--kit-suffix", default="_ASAP7_75t_R")
    parser.add_argument("--suffix", action="append", required=True, help="cell name suffix to write, for example _ASAP7_75t_L")
    parser.add_argument("--skip", nargs="*", default=[], help="Verilog files whose modules replace the kit's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Collect the kit's modules and primitives
    files = sorted(glob.glob(os.path.join(args.kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(args.kit_dir, "empty.v")]
    modules = {}
    primitives = {}
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"cell models: missing {path}")
        with open(path) as handle:
            for kind, name, text in units(handle.read()):
                if kind == "primitive":
                    primitives.setdefault(name, text)
                elif name.endswith(args.kit_suffix):
                    modules.setdefault(name, text)
    if not modules or not primitives:
        sys.exit(f"cell models: no cells found in {args.kit_dir}")

    # Leave out the cells that the project models itself
    replaced = set()
    for path in args.skip:
        with open(path) as handle:
            replaced.update(name for _, name, _ in units(handle.read()))

    # Rename each module for every suffix
    written = 0
    with open(args.output + ".new", "w") as out:
        out.write("// Kit cell models renamed for the thresholds in use\n`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in args.suffix:
            for name, text in sorted(modules.items()):
                new_name = name[: -len(args.kit_suffix)] + suffix
                if new_name in replaced:
                    continue
                out.write(text.replace(args.kit_suffix, suffix) + "\n\n")
                written += 1
    os.replace(args.output + ".new", args.output)
    print(f"cell models: {written} cells and {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
