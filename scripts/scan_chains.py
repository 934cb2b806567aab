#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from netlist import NetlistError, read_netlist, read_pin_directions, plain_name

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Design:
    """Flat view of a netlist hierarchy: leaf cells and nets joined through ports and assigns"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.leaves = []
        self.top = modules[top]
        self.constant = {value: self.new_id() for value in "01x"}
        self.port_ids = {}
        for name in self.top.ports:
            for bit in self.top.bits(name):
                self.port_ids[bit] = self.new_id()
        self.flatten(self.top, "", dict(self.port_ids))

    def new_id(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def flatten(self, module, prefix, bound):
        local = bound

        def net(bit):
            if bit in ("0", "1", "x"):
                return self.constant[bit]
            if bit not in local:
                local[bit] = self.new_id()
            return local[bit]

        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                rhs = (["0"] * max(0, len(lhs) - len(rhs)) + rhs)[-len(lhs):]
            for left, right in zip(lhs, rhs):
                self.union(net(left), net(right))
        for instance in module.instances:
            path = prefix + plain_name(instance.name)
            child = self.modules.get(instance.cell)
            if child is None:
                pins = {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}
                self.leaves.append((path, instance.cell, pins))
                continue
            binding = {}
            for pin, bits in instance.pins.items():
                if pin not in child.direction:
                    raise NetlistError(f"{path}: {instance.cell} has no port {pin}")
                port_bits = child.bits(pin)
                if len(port_bits) != len(bits):
                    raise NetlistError(f"{path}: port {pin} has {len(port_bits)} bits, connection {len(bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    node = net(bit)
                    if port_bit in binding:
                        self.union(binding[port_bit], node)
                    else:
                        binding[port_bit] = node
            self.flatten(child, path + "/", binding)


def trace_chains(design, directions, scan_in, scan_out):
    """Follow each scan output back to a scan input; returns chains and problems"""
    problems = []
    drivers = {}
    for index, (path, cell, pins) in enumerate(design.leaves):
        pin_directions = directions.get(cell)
        if pin_directions is None:
            problems.append(f"no model gives the pins of {cell} ({path})")
            continue
        for pin, nodes in pins.items():
            if pin_directions.get(pin) == "output":
                for node in nodes:
                    drivers[design.find(node)] = (index, pin)
    for bit, node in design.port_ids.items():
        if design.top.direction[re.sub(r"\[\d+\]$", "", bit)] == "input":
            drivers[design.find(node)] = ("port", bit)
    for value, node in design.constant.items():
        drivers[design.find(node)] = ("constant", value)

    scan_flops = {index for index, (_, cell, pins) in enumerate(design.leaves) if "SI" in pins and "SE" in pins}
    owner = {}
    chains = []
    for output in scan_out:
        node = design.find(design.port_ids[output])
        flops = []
        inversions = 0
        start = None
        while start is None:
            driver = drivers.get(node)
            if driver is None:
                problems.append(f"{output}: broken, a net on the chain has no driver after {len(flops)} flops")
                break
            kind, pin = driver
            if kind == "port":
                if pin in scan_in:
                    start = pin
                else:
                    problems.append(f"{output}: broken, reaches input {pin} after {len(flops)} flops")
                    break
                continue
            if kind == "constant":
                problems.append(f"{output}: broken, tied to {pin} after {len(flops)} flops")
                break
            path, cell, pins = design.leaves[kind]
            if kind in scan_flops and pin in ("Q", "QN"):
                if kind in owner:
                    other = owner[kind]
                    what = "loops" if other == output else f"shares a flop with {other}"
                    problems.append(f"{output}: {what} at {path}")
                    break
                owner[kind] = output
                flops.append(kind)
                inversions += pin == "QN"
                node = design.find(pins["SI"][0])
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                node = design.find(pins["A"][0])
            else:
                problems.append(f"{output}: broken, driven by {path}/{pin} ({cell}) after {len(flops)} flops")
                break
        if start is not None:
            chains.append({"in": start, "out": output, "length": len(flops), "invert": inversions % 2})

    # Every scan input feeds one chain, and every scan flop is on one
    starts = [chain["in"] for chain in chains]
    for name in scan_in:
        if starts.count(name) != 1:
            problems.append(f"{name} feeds {starts.count(name)} chains")
    stray = sorted(design.leaves[index][0] for index in scan_flops - set(owner))
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, first: {' '.join(stray[:5])}")
    return chains, problems


def vector(name, bits):
    return f"{name}[{bits}]" if bits is not None else name


def write_bench(path, module, chains, args):
    inputs = [name for name in module.ports if module.direction[name] == "input"]
    outputs = [name for name in module.ports if module.direction[name] == "output"]
    total = max(chain["length"] for chain in chains) + args.extra_cycles
    lines = ["// Scan shift testbench, written for one netlist", "", "`timescale 1ns/1ps", "",
             "module scanshift_bench;", ""]
    for kind, names in (("reg", inputs), ("wire", outputs)):
        for name in names:
            width = module.width(name)
            lines.append(f"    {kind}{f' [{width - 1}:0]' if width > 1 else ''} {name};")
    lines += ["", "    integer cycle;", f"    integer mismatches [0:{len(chains) - 1}];",
              f"    reg [31:0] pattern [0:{len(chains) - 1}];"]
    lines += [f"    reg [{total + 1}:0] sent_{index};" for index in range(len(chains))]
    lines += ["", f"    {module.name} dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for name in module.ports))
    lines += ["    );", "", f"    initial {args.clock} = 1'b0;", f"    always #{args.period / 2} {args.clock} = ~{args.clock};", ""]

    # Drive the next bit of every chain
    lines += ["    task drive(input integer step);", "        begin"]
    for index, chain in enumerate(chains):
        lines += [
            f"            {chain['in']} = pattern[{index}][0];",
            f"            sent_{index}[step] = pattern[{index}][0];",
            f"            pattern[{index}] = {{1'b0, pattern[{index}][31:1]}} ^ (pattern[{index}][0] ? 32'h80200003 : 32'h0);",
        ]
    lines += ["        end", "    endtask", ""]

    # Compare every chain's output with its input from exactly one chain length before
    lines += ["    task compare(input integer step);", "        begin"]
    for index, chain in enumerate(chains):
        length, invert = chain["length"], chain["invert"]
        lines += [
            f"            if (step >= {length} && {chain['out']} !== (sent_{index}[step - {length} + 1] ^ 1'b{invert})) begin",
            f"                mismatches[{index}] = mismatches[{index}] + 1;",
            f"                if (mismatches[{index}] <= 3)",
            f"                    $display(\"scanshift: {chain['out']} is %b at cycle %0d, expected %b\", {chain['out']}, step, "
            f"sent_{index}[step - {length} + 1] ^ 1'b{invert});",
            "            end",
        ]
    lines += ["        end", "    endtask", ""]

    lines += ["    initial begin"]
    for name in inputs:
        if name != args.clock:
            lines.append(f"        {name} = '0;")
    lines.append(f"        {args.enable} = 1'b1;")
    if args.reset:
        lines.append(f"        {args.reset} = 1'b1;")
    for index in range(len(chains)):
        lines += [f"        mismatches[{index}] = 0;", f"        pattern[{index}] = 32'h{0x1234567 + 0x9e3779b1 * (index + 1) & 0xffffffff:08x};"]
    lines += [
        f"        $display(\"scanshift: shifting {len(chains)} chains for {total} cycles\");",
        "        drive(1);",
        f"        for (cycle = 1; cycle <= {total}; cycle = cycle + 1) begin",
        f"            @(negedge {args.clock});",
        "            compare(cycle);",
        "            drive(cycle + 1);",
        "            if (cycle % 2000 == 0) $display(\"scanshift: cycle %0d\", cycle);",
        "        end",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"        $display(\"scanshift: {chain['in']} to {chain['out']}, {chain['length']} flops, "
                     f"{'inverting' if chain['invert'] else 'non-inverting'}, %0d mismatches\", mismatches[{index}]);")
    condition = " + ".join(f"mismatches[{index}]" for index in range(len(chains)))
    lines += [
        f"        if ({condition} == 0)",
        "            $display(\"SCANSHIFT PASS\");",
        "        else",
        "            $display(\"SCANSHIFT FAIL\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partitions", nargs="*", default=[], help="netlists of the partitions that the level instantiates")
    parser.add_argument("--top", help="top module, else the netlist's first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files} for the top and the file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--reset", default="rst_n", help="held at 1 while shifting")
    parser.add_argument("--period", type=float, default=1.0)
    parser.add_argument("--extra-cycles", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist] + args.partitions + args.models:
        if not os.path.isfile(path):
            sys.exit(f"scanshift: missing {path}")
    os.makedirs(args.work, exist_ok=True)

    # Read the netlists and the pins of the cells
    started = time.time()
    modules = {}
    try:
        for path in args.partitions + [args.netlist]:
            print(f"scanshift: reading {path}", flush=True)
            found = read_netlist(path)
            if path == args.netlist and not args.top:
                args.top = next(iter(found))
            modules.update(found)
        directions = {}
        for path in args.models:
            directions.update(read_pin_directions(path))
        for module in modules.values():
            directions[module.name] = dict(module.direction)
        design = Design(modules, args.top)
    except NetlistError as error:
        sys.exit(f"scanshift: {error}")
    print(f"scanshift: {args.top} flattened to {len(design.leaves)} cells in {time.time() - started:.0f} s", flush=True)

    # Trace the chains
    top = design.top
    if "scan_in" not in top.direction or "scan_out" not in top.direction:
        sys.exit(f"scanshift: {args.top} has no scan_in and scan_out ports")
    scan_in, scan_out = top.bits("scan_in")[::-1], top.bits("scan_out")[::-1]
    chains, problems = trace_chains(design, directions, scan_in, scan_out)
    for chain in chains:
        print(f"scanshift: chain {chain['in']} to {chain['out']}: {chain['length']} flops, "
              f"{'inverting' if chain['invert'] else 'non-inverting'}", flush=True)
    for problem in problems:
        print(f"scanshift: {problem}", flush=True)
    if problems:
        sys.exit(f"scanshift: FAIL, {len(problems)} problems in the chains of {args.netlist}")
    print(f"scanshift: {sum(chain['length'] for chain in chains)} scan flops on {len(chains)} chains", flush=True)
    if args.trace_only:
        return

    # Simulate the shift
    bench = os.path.join(args.work, "scanshift_bench.sv")
    write_bench(bench, top, chains, args)
    file_list = os.path.abspath(os.path.join(args.work, "scanshift.f"))
    with open(file_list, "w") as handle:
        for path in args.models + args.partitions + [args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = [part.format(top="scanshift_bench", files=file_list, work=os.path.abspath(args.work))
               for part in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, "scanshift.log")
    print(f"scanshift: {' '.join(command)}", flush=True)
    started = time.time()
    passed = failed = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
        except OSError as error:
            sys.exit(f"scanshift: cannot run the simulator: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("scanshift:") or "SCANSHIFT" in line or "rror" in line:
                print(line.rstrip(), flush=True)
            passed |= line.strip() == "SCANSHIFT PASS"
            failed |= "SCANSHIFT FAIL" in line
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            sys.exit(f"scanshift: the simulator ran past {args.timeout} s")
    print(f"scanshift: simulator exit {code} after {time.time() - started:.0f} s, log {log_path}", flush=True)
    if code != 0 or failed or not passed:
        sys.exit(f"scanshift: FAIL on {args.netlist}")
    print(f"scanshift: PASS on {args.netlist}")


if __name__ == "__main__":
    main()
