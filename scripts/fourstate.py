#!/usr/bin/env python3
# Four-state reset check of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from netlist import NetlistError, read_netlist

CONTROL = re.compile(r"_(valid|last|ready|start)$")


def top_module(modules, wanted):
    if wanted:
        if wanted not in modules:
            sys.exit(f"fourstate: no module {wanted} in the netlist")
        return modules[wanted]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        sys.exit(f"fourstate: cannot tell the top module among {sorted(m.name for m in tops)}; give --top")
    return tops[0]


def declaration(module, name, kind):
    width = module.width(name)
    bus = f" [{width - 1}:0]" if width > 1 else ""
    return f"    {kind}{bus} {name};"


def write_bench(path, module, args):
    inputs = [name for name in module.ports if module.direction[name] == "input"]
    outputs = [name for name in module.ports if module.direction[name] == "output"]
    for name in (args.clock, args.reset):
        if name not in inputs:
            sys.exit(f"fourstate: {module.name} has no input {name}")
    controls = [name for name in outputs if CONTROL.search(name)]
    if not controls:
        sys.exit(f"fourstate: {module.name} has no control output")

    lines = ["// Reset check testbench, written for one netlist", "", "`timescale 1ns/1ps", "",
             "module fourstate_bench;", ""]
    lines += [declaration(module, name, "reg") for name in inputs]
    lines += [declaration(module, name, "wire") for name in outputs]
    lines += ["", "    integer cycle;", "    integer failures;",
              f"    integer first_unknown [0:{len(controls) - 1}];", ""]

    # Device under test
    connections = ",\n".join(f"        .{name}({name})" for name in module.ports)
    lines += [f"    {module.name} dut (", connections, "    );", ""]

    # Clock
    half = args.period / 2
    lines += [f"    initial {args.clock} = 1'b0;", f"    always #{half} {args.clock} = ~{args.clock};", ""]

    # Stimulus and checks on the falling edge
    lines += ["    initial begin"]
    for name in inputs:
        if name != args.clock:
            lines.append(f"        {name} = '0;")
    lines += ["        failures = 0;"]
    lines += [f"        first_unknown[{index}] = -1;" for index in range(len(controls))]
    total = args.reset_cycles + args.run_cycles
    lines += [
        f"        $display(\"fourstate: reset for {args.reset_cycles} cycles, then {args.run_cycles} cycles, "
        f"{len(controls)} control outputs checked from cycle {args.check_from}\");",
        f"        #{half / 2};",
        "        $display(\"fourstate: %0d of %0d control outputs unknown before the first edge\", "
        + "0 + " + " + ".join(f"$isunknown({name})" for name in controls) + f", {len(controls)});",
        f"        for (cycle = 1; cycle <= {total}; cycle = cycle + 1) begin",
        f"            @(negedge {args.clock});",
        f"            if (cycle == {args.reset_cycles}) {args.reset} = 1'b1;",

        f"            if (cycle >= {args.check_from}) begin",
    ]
    for index, name in enumerate(controls):
        lines += [
            f"                if ($isunknown({name}) && first_unknown[{index}] < 0) begin",
            f"                    first_unknown[{index}] = cycle;",
            "                    failures = failures + 1;",
            f"                    $display(\"fourstate: %0s is %b at cycle %0d\", \"{name}\", {name}, cycle);",
            "                end",
        ]
    lines += [
        "            end",
        "            if (cycle % 10 == 0) $display(\"fourstate: cycle %0d, %0d outputs unknown so far\", cycle, failures);",
        "        end",
        "        if (failures == 0)",
        "            $display(\"FOURSTATE PASS\");",
        "        else",
        "            $display(\"FOURSTATE FAIL: %0d control outputs unknown after reset\", failures);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls


def main():
    parser = argparse.ArgumentParser(description="Simulate a netlist from unknown registers through reset "
                                     "and check that no control output stays unknown")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="top module, else the one module that no other instantiates")
    parser.add_argument("--models", nargs="+", default=[], help="cell, macro and partition sources")
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files} for the top and the file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--period", type=float, default=1.0, help="clock period in ns")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--check-from", type=int, default=10, help="first checked cycle, counted from the start of reset")
    parser.add_argument("--run-cycles", type=int, default=60, help="cycles after the reset is released")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            sys.exit(f"fourstate: missing {path}")
    os.makedirs(args.work, exist_ok=True)

    # Ports of the top module
    print(f"fourstate: reading {args.netlist}", flush=True)
    try:
        module = top_module(read_netlist(args.netlist), args.top)
    except NetlistError as error:
        sys.exit(f"fourstate: {error}")
    bench = os.path.join(args.work, "fourstate_bench.sv")
    controls = write_bench(bench, module, args)
    print(f"fourstate: {module.name}, {len(module.ports)} ports, control outputs: {' '.join(controls)}", flush=True)

    # Simulate
    file_list = os.path.abspath(os.path.join(args.work, "fourstate.f"))
    with open(file_list, "w") as handle:
        for path in args.models + [args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = [part.format(top="fourstate_bench", files=file_list) for part in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, "fourstate.log")
    print(f"fourstate: {' '.join(command)}", flush=True)
    started = time.time()
    passed = False
    failed = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=args.work)
        except OSError as error:
            sys.exit(f"fourstate: cannot run the simulator: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("fourstate:") or "FOURSTATE" in line or "rror" in line:
                print(line.rstrip(), flush=True)
            passed |= line.strip() == "FOURSTATE PASS"
            failed |= "FOURSTATE FAIL" in line
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            sys.exit(f"fourstate: the simulator ran past {args.timeout} s")
    elapsed = time.time() - started
    print(f"fourstate: simulator exit {code} after {elapsed:.0f} s, log {log_path}", flush=True)
    if code != 0 or failed or not passed:
        sys.exit(f"fourstate: FAIL on {args.netlist}")
    print(f"fourstate: PASS on {args.netlist}")


if __name__ == "__main__":
    main()
