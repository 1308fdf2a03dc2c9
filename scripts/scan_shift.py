#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import InputError, read_netlist
from kit_cells import VT_SUFFIXES, model_files, read_models, write_wrappers

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_SHIFTS = 96
HALF_PERIOD_NS = 5
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*(altos_\w+)\s*\(([^)]*)\)\s*;", re.M)


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = 0
        self.latches = 0
        self.inversions = 0
        self.blocks = []
        self.output = None


class Level:
    def __init__(self, module, models, blocks):
        self.module = module
        self.models = models
        self.blocks = blocks
        self.flops = set()
        self.sinks = {}
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                if self.direction(instance, pin) == "output":
                    continue
                for position, bit in enumerate(bits):
                    self.sinks.setdefault(bit, []).append((instance, pin, position))
        self.outputs = set(module.port_bits("scan_out"))

    def direction(self, instance, pin):
        if instance.master in self.blocks:
            block = self.blocks[instance.master]["module"]
            if pin not in block.directions:
                raise InputError(f"{instance.name}: {instance.master} has no pin {pin}")
            return block.directions[pin]
        model = self.models.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", instance.master))
        if model is None:
            raise InputError(f"{instance.name}: no model for cell {instance.master}")
        if pin not in model["directions"]:
            raise InputError(f"{instance.name}: {instance.master} has no pin {pin}")
        return model["directions"][pin]

    def output_net(self, instance, pin):
        bits = instance.connections.get(pin, [])
        if len(bits) != 1:
            raise InputError(f"{instance.name}.{pin} is not connected")
        return bits[0]

    def next_element(self, net, chain):
        # follows buffers and inverters to the one chain element that the net feeds
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("port", current, inversions))
            for instance, pin, position in self.sinks.get(current, []):
                master = instance.master
                if master in self.blocks:
                    block = self.blocks[master]["module"]
                    bit = block.port_bits(pin)[position]
                    if bit in self.blocks[master]["chains"]:
                        found.append(("block", (instance, bit), inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((self.output_net(instance, "Y"), inversions + 1))
        if len(found) != 1:
            names = ", ".join(describe(item) for item in found) or "nothing"
            raise InputError(f"chain from {chain.port}: net {net} leads to {names}")
        return found[0]

    def trace(self, port):
        chain = Chain(port)
        net = port
        visited = set()
        while True:
            kind, item, inversions = self.next_element(net, chain)
            chain.inversions += inversions
            if kind == "port":
                chain.output = item
                return chain
            key = (item[0].name, item[1]) if kind == "block" else item.name
            if key in visited:
                raise InputError(f"chain from {port} loops at {key}")
            visited.add(key)
            if kind == "flop":
                chain.flops += 1
                chain.inversions += 1
                net = self.output_net(item, "QN")
                self.flops.add(item.name)
            elif kind == "latch":
                chain.latches += 1
                net = self.output_net(item, "Q")
            else:
                instance, bit = item
                inner = self.blocks[instance.master]["chains"][bit]
                chain.flops += inner.flops
                chain.latches += inner.latches
                chain.inversions += inner.inversions
                chain.blocks.append(instance.name)
                block = self.blocks[instance.master]["module"]
                name, index = re.match(r"^(\w+)\[(\d+)\]$", inner.output).groups()
                bits = instance.connections.get(name, [])
                position = block.port_bits(name).index(inner.output)
                if position >= len(bits):
                    raise InputError(f"{instance.name}.{inner.output} is not connected")
                net = bits[position]


def describe(item):
    kind, thing, _ = item
    if kind == "port":
        return f"port {thing}"
    if kind == "block":
        return f"{thing[0].name}.{thing[1]}"
    return f"{kind} {thing.name}"


def trace_level(module, models, blocks, chain_ports):
    level = Level(module, models, blocks)
    chains = {}
    for port in chain_ports:
        chains[port] = level.trace(port)
    scan_flops = {i.name for i in module.instances if SCAN_FLOP.match(i.master)}
    stray = scan_flops - level.flops
    return chains, stray


def chain_ports(module, name="scan_in"):
    return [bit for bit in reversed(module.port_bits(name))]


# The two-state path keeps the gates of each kit flip-flop, latch and clock gate and gives its
# state element as an always block. Outputs change in the update region, so no wrapper delay is
# needed against clock branches of different depth.
STATE_ELEMENTS = {
    "altos_dff": ("posedge {clk}", "{q} <= {d};"),
    "altos_dff_r": ("posedge {clk} or posedge {r}", "if ({r}) {q} <= 1'b0; else {q} <= {d};"),
    "altos_dff_s": ("posedge {clk} or posedge {s}", "if ({s}) {q} <= 1'b1; else {q} <= {d};"),
    "altos_dff_sr_0": ("posedge {clk} or posedge {s} or posedge {r}",
                       "if ({r}) {q} <= 1'b0; else if ({s}) {q} <= 1'b1; else {q} <= {d};"),
    "altos_dff_sr_1": ("posedge {clk} or posedge {s} or posedge {r}",
                       "if ({s}) {q} <= 1'b1; else if ({r}) {q} <= 1'b0; else {q} <= {d};"),
    "altos_latch": ("*", "if ({clk}) {q} = {d};"),
}
PRIMITIVE_PINS = {
    "altos_dff": ["q", "v", "clk", "d", "xcr"],
    "altos_dff_r": ["q", "v", "clk", "d", "r", "xcr"],
    "altos_dff_s": ["q", "v", "clk", "d", "s", "xcr"],
    "altos_dff_sr_0": ["q", "v", "clk", "d", "s", "r", "xcr"],
    "altos_dff_sr_1": ["q", "v", "clk", "d", "s", "r", "xcr"],
    "altos_latch": ["q", "v", "clk", "d"],
}


def kit_sequential_cells():
    cells = {}
    for path in model_files():
        for name, ports, body in KIT_MODULE.findall(open(path).read()):
            if PRIMITIVE.search(body):
                cells[name] = {"ports": ports, "body": body, "path": path}
    return cells


def two_state_module(master, cell):
    function = re.search(r"//\s*Function(.*?)//\s*Timing", cell["body"], re.S)
    if not function:
        raise InputError(f"{master}: no function part in the kit model")
    header = [line for line in cell["body"].split("// Function")[0].splitlines()
              if re.match(r"^\s*(input|output)\b", line)]
    lines = [f"module {master} ({cell['ports'].strip()});"] + ["  " + line.strip() for line in header]
    count = 0
    for line in function.group(1).splitlines():
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line).strip()
        if not line or re.match(r"^altos_\w+_err\b", line):
            continue
        match = PRIMITIVE.match(line)
        if not match:
            lines.append("  " + line)
            continue
        kind, arguments = match.groups()
        if kind not in STATE_ELEMENTS:
            raise InputError(f"{master}: no two-state model of {kind}")
        pins = dict(zip(PRIMITIVE_PINS[kind], [a.strip() for a in arguments.split(",")]))
        state = f"state_{count}"
        count += 1
        pins["q"], output = state, pins["q"]
        sensitivity, statement = STATE_ELEMENTS[kind]
        lines.append(f"  reg {state};")
        lines.append(f"  assign {output} = {state};")
        lines.append(f"  always @({sensitivity.format(**pins)}) {statement.format(**pins)}")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_two_state_cells(masters, out_path):
    sequential = kit_sequential_cells()
    kit_files = [path for path in model_files() if path not in {cell["path"] for cell in sequential.values()}]
    combinational = set()
    text = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master)
        if not match or match.group(2) not in VT_SUFFIXES + ("R",):
            raise InputError(f"cell {master} is not an ASAP7 7.5-track cell")
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base in sequential:
            text.append(two_state_module(master, sequential[base]))
        else:
            combinational.add(master)
    wrappers = os.path.join(os.path.dirname(out_path), "wrappers.v")
    write_wrappers(combinational, wrappers)
    with open(out_path, "w") as out:
        out.write("\n".join(text))
    return kit_files + [wrappers, out_path]


def write_bench(path, top, module, chains, shifts):
    lines = ["`timescale 1ns/1ps", "module lrf_scan_shift_tb;", ""]
    count = len(chains)
    lines.append("  reg clk;")
    lines.append(f"  reg [{count - 1}:0] scan_in;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("  integer errors;")
    lines.append("  integer shift;")
    lines.append("  integer k;")
    lines.append(f"  reg [30:0] lfsr [0:{count - 1}];")
    lines.append(f"  reg pattern [0:{count - 1}][0:{shifts - 1}];")
    lines.append(f"  integer matched [0:{count - 1}];")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.port_bits(port))
        if port in ("clk", "ring_clk"):
            connections.append(f".{port}(clk)")
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // both clocks from one source, as the tester drives them in shift")
    lines.append("  initial begin")
    lines.append("    clk = 1'b0;")
    lines.append(f"    forever #{HALF_PERIOD_NS} clk = ~clk;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    scan_in = 0;")
    lines.append(f"    for (k = 0; k < {count}; k = k + 1) begin")
    lines.append("      lfsr[k] = 31'h1234567 + 31'h10101 * k;")
    lines.append("      matched[k] = 0;")
    lines.append("    end")
    lines.append(f"    #{HALF_PERIOD_NS - 1};")
    lines.append(f"    for (shift = 0; shift < {shifts}; shift = shift + 1) begin")
    for k, (port, chain) in enumerate(chains.items()):
        expected = "1'b1" if chain.inversions % 2 else "1'b0"
        lines.append(f"      if (shift >= {chain.flops}) begin")
        lines.append(f"        if (scan_out[{k}] === (pattern[{k}][shift - {chain.flops}] ^ {expected}))")
        lines.append(f"          matched[{k}] = matched[{k}] + 1;")
        lines.append("        else begin")
        lines.append("          errors = errors + 1;")
        lines.append("          if (errors <= 10)")
        lines.append(f"            $display(\"MISMATCH chain {k} shift %0d scan_out %b\", shift, scan_out[{k}]);")
        lines.append("        end")
        lines.append("      end")
    lines.append(f"      for (k = 0; k < {count}; k = k + 1) begin")
    lines.append("        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};")
    lines.append("        pattern[k][shift] = lfsr[k][0];")
    lines.append("        scan_in[k] = lfsr[k][0];")
    lines.append("      end")
    lines.append(f"      #{2 * HALF_PERIOD_NS};")
    lines.append("    end")
    lines.append(f"    for (k = 0; k < {count}; k = k + 1)")
    lines.append("      $display(\"CHAIN %0d matched %0d\", k, matched[k]);")
    lines.append("    $display(\"SHIFT DONE errors %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# The compiler's make and its children run in their own process group, so that a time-out
# ends all of them.
def run(command, log, timeout):
    with open(log, "w") as out, open(log + ".err", "w") as errors:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=errors, start_new_session=True)
        except FileNotFoundError:
            raise InputError(f"{command[0]} is not installed")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise InputError(f"{os.path.basename(command[0])} timed out after {timeout:.0f} s (see {log})")
    if process.returncode != 0:
        raise InputError(f"{command[0]} exited with {process.returncode} (see {log} and {log}.err)")


def simulate(args, sources, bench, out, blocks):
    deadline = time.monotonic() + args.timeout
    if args.simulator == "icarus":
        binary = os.path.join(out, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "lrf_scan_shift_tb", bench] + sources,
            os.path.join(out, "build.log"), remaining(deadline, args.timeout))
        command = ["vvp", "-n", binary]
    else:
        folder = os.path.join(out, "verilator")
        options = []
        if blocks:
            options = ["--hierarchical", write_block_config(blocks, os.path.join(out, "blocks.vlt"))]
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O3",
             "--x-assign", "unique", "--x-initial", "unique", "--verilate-jobs", str(args.threads),
             "--build-jobs", "1", "--threads", "1",
             "-CFLAGS", "-O1", "--top-module", "lrf_scan_shift_tb", "-Mdir", folder, "-o", "scan_shift"]
            + options + [bench] + sources,
            os.path.join(out, "build.log"), remaining(deadline, args.timeout))
        command = [os.path.join(folder, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1"]
    log = os.path.join(out, "shift.log")
    run(command, log, remaining(deadline, args.timeout))
    return open(log).read()


# Each hardened block is compiled once as a model of its own, since the strip's eight tiles
# flattened into one model took the compiler far longer than the tile alone. The build runs
# one job at a time, because the compiler's make file for a block verilates it twice at once
# under parallel make. The lockup latch
# at the end of each tile chain holds the tile's scan output through the rising edge, so the
# order in which the models are evaluated there can't matter. A block chain without one could
# only come out a shift early, which fails.
def write_block_config(blocks, path):
    with open(path, "w") as out:
        out.write("`verilator_config\n")
        for name in sorted(blocks):
            out.write(f"hier_block -module \"{name}\"\n")
    return path


def remaining(deadline, timeout):
    left = deadline - time.monotonic()
    if left <= 0:
        raise InputError(f"no time left of the {timeout} s for the simulation")
    return left


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block the top instantiates")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        models = read_models(model_files())

        # blocks first, so that the top's chains can pass through them
        blocks = {}
        for path in args.block:
            for name, module in read_netlist(path).items():
                chains, stray = trace_level(module, models, {}, chain_ports(module))
                if stray:
                    raise InputError(f"{name}: {len(stray)} scan flip-flops on no chain, such as {sorted(stray)[0]}")
                blocks[name] = {"module": module, "chains": chains, "path": path}
                for port, chain in chains.items():
                    print(f"{name:<10} {port:<12} -> {chain.output:<13} {chain.flops:6d} flops "
                          f"{chain.latches:2d} latches {'inverting' if chain.inversions % 2 else 'non-inverting'}")

        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise InputError(f"{args.netlist} has no module {args.top}")
        top = modules[args.top]
        chains, stray = trace_level(top, models, blocks, chain_ports(top))
        if stray:
            raise InputError(f"{args.top}: {len(stray)} scan flip-flops on no chain, such as {sorted(stray)[0]}")
        for port, chain in chains.items():
            expected = re.sub(r"^scan_in", "scan_out", port)
            if chain.output != expected:
                raise InputError(f"chain from {port} ends at {chain.output}, not {expected}")
            through = f" through {len(chain.blocks)} blocks" if chain.blocks else ""
            print(f"{args.top:<10} {port:<12} -> {chain.output:<13} {chain.flops:6d} flops "
                  f"{chain.latches:2d} latches {'inverting' if chain.inversions % 2 else 'non-inverting'}{through}")

        used = {i.master for i in top.instances if i.master not in blocks}
        for block in blocks.values():
            used |= {i.master for i in block["module"].instances}
        if args.simulator == "icarus":
            sources = write_wrappers(used, os.path.join(args.out, "cells.v"))
        else:
            sources = write_two_state_cells(used, os.path.join(args.out, "cells.v"))
        sources += [block["path"] for block in blocks.values()] + [args.netlist]
        shifts = max(chain.flops for chain in chains.values()) + EXTRA_SHIFTS
        bench = os.path.join(args.out, "lrf_scan_shift_tb.v")
        write_bench(bench, args.top, top, chains, shifts)
        output = simulate(args, sources, bench, args.out, blocks)
    except InputError as error:
        print(f"FAIL  scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    done = re.search(r"^SHIFT DONE errors (\d+)$", output, re.M)
    if not done:
        print(f"FAIL  scan shift: the simulation did not finish (see {args.out}/shift.log)")
        print("SCAN SHIFT FAIL")
        return 1
    failed = int(done.group(1)) > 0
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    for k, (port, chain) in enumerate(chains.items()):
        match = re.search(rf"^CHAIN {k} matched (\d+)$", output, re.M)
        matched = int(match.group(1)) if match else 0
        ok = matched == shifts - chain.flops
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  chain {k}: {matched} of {shifts - chain.flops} bits out at "
              f"{chain.output} after {chain.flops} shifts")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
