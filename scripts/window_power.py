#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import InputError, read_netlist
from kit_cells import write_wrappers

TILE_SCOPE = "lrf_power_tb/tb/dut/u_tile_0"
STRIP_SCOPE = "lrf_power_tb/tb/dut"


def run(command, log, timeout, env=None):
    with open(log, "w") as out, open(log + ".err", "w") as errors:
        try:
            result = subprocess.run(command, stdout=out, stderr=errors, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise InputError(f"{command[0]} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise InputError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise InputError(f"{command[0]} exited with {result.returncode} (see {log} and {log}.err)")
    return open(log).read()


def simulate(args, plusargs, log):
    command = shlex.split(args.simulate)
    for mark, words in (("{sources}", args.sources), ("{plusargs}", plusargs)):
        if mark not in command:
            raise InputError(f"the simulation command has no {mark}")
        at = command.index(mark)
        command[at:at + 1] = words
    return run(command, log, args.timeout)


def cell_models(args):
    masters = set()
    modules = set()
    for path in (args.tile_netlist, args.strip_netlist):
        for module in read_netlist(path).values():
            modules.add(module.name)
            masters |= {instance.master for instance in module.instances}
    return write_wrappers(masters - modules, os.path.join(args.out, "cells.v"))


def whole_run(args, test):
    log = os.path.join(args.out, f"{test}.log")
    output = simulate(args, [f"+test={test}", f"+period_ns={args.period_ns}"], log)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise InputError(f"the {test} run does not pass on the netlist (see {log})")
    cycles = re.search(r"^FIGURE cycles (\d+)$", output, re.M)
    if not cycles:
        raise InputError(f"the {test} run prints no cycle count (see {log})")
    return int(cycles.group(1))


def window_run(args, test, start):
    dump = os.path.join(args.out, f"{test}_{start:05d}.vcd")
    log = os.path.join(args.out, f"{test}_{start:05d}.log")
    output = simulate(args, [f"+test={test}", f"+period_ns={args.period_ns}", f"+window_start={start}",
                             f"+window_cycles={args.window}", f"+dump={dump}"], log)
    if not re.search(rf"^WINDOW {start} {args.window}$", output, re.M) or not os.path.isfile(dump):
        raise InputError(f"window {start} of the {test} run was not written (see {log})")
    return dump


def power(args, level, dumps):
    results = os.path.join(args.out, f"{level}_power.txt")
    env = dict(os.environ)
    def_file, lefs, libs, spef, sdc, scope = {
        "tile": (args.tile_def, args.lefs, args.libs, args.tile_spef, args.tile_sdc, TILE_SCOPE),
        "strip": (args.strip_def, args.lefs + [args.tile_lef], args.libs + [args.tile_lib], args.strip_spef,
                  args.strip_sdc, STRIP_SCOPE),
    }[level]
    for path in [def_file, sdc] + lefs + libs + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
    env.update({
        "OWN_LIBS": " ".join(libs), "OWN_LEFS": " ".join(lefs), "OWN_DEF": def_file, "OWN_SDC": sdc,
        "OWN_RC": args.rc, "OWN_SPEF": spef or "", "OWN_DUMPS": " ".join(dumps), "OWN_SCOPE": scope,
        "OWN_RESULTS": results,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "window_power.tcl")
    log = os.path.join(args.out, f"{level}_power.log")
    output = run(shlex.split(args.timer) + ["-threads", "1", "-exit", script], log, args.timeout, env)
    failure = re.search(r"^FAIL .*$", output, re.M)
    if failure:
        raise InputError(failure.group(0)[6:])
    figures = {}
    for line in open(results):
        words = line.split()
        if len(words) != 8:
            raise InputError(f"{results}: unparsed line: {line.strip()}")
        figures[words[0]] = [float(word) for word in words[1:6]]
    missing = [os.path.basename(d) for d in dumps if os.path.basename(d) not in figures]
    if missing:
        raise InputError(f"no {level} power for {', '.join(missing)} (see {log})")
    return figures


def main():
    parser = argparse.ArgumentParser(description="power of the virus against each 1,000-cycle window of the workload")
    parser.add_argument("--simulate", required=True,
                        help="simulation command of the power bench, with {sources} and {plusargs}")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--strip-netlist", required=True)
    parser.add_argument("--timer", default="openroad", help="OpenROAD command")
    parser.add_argument("--window", type=int, default=1000)
    parser.add_argument("--step", type=int, default=250)
    parser.add_argument("--period-ns", default="0.8888")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--strip-def", required=True)
    parser.add_argument("--tile-spef")
    parser.add_argument("--strip-spef")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--strip-sdc", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        if os.path.exists(os.path.join(args.out, "virus_peak.vcd")):
            os.remove(os.path.join(args.out, "virus_peak.vcd"))
        args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
        windows = {}
        for test in ("workload", "virus"):
            cycles = whole_run(args, test)
            if cycles < args.window:
                raise InputError(f"the {test} run has {cycles} cycles, under one window")
            windows[test] = list(range(0, cycles - args.window + 1, args.step))
            print(f"{test}: {cycles} cycles, passes on the netlist, {len(windows[test])} windows of {args.window}")
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            jobs = {(test, start): pool.submit(window_run, args, test, start)
                    for test in windows for start in windows[test]}
            dumps = {key: job.result() for key, job in jobs.items()}
            levels = {level: pool.submit(power, args, level, list(dumps.values())) for level in ("tile", "strip")}
            figures = {level: job.result() for level, job in levels.items()}
    except InputError as error:
        print(f"FAIL  window power: {error}")
        print("WINDOW POWER FAIL")
        return 1

    table = os.path.join(args.out, "windows.txt")
    failed = False
    with open(table, "w") as out:
        out.write("run       start  tile_mw  strip_own_mw\n")
        for (test, start), dump in sorted(dumps.items()):
            name = os.path.basename(dump)
            out.write(f"{test:<9} {start:5d} {1000 * figures['tile'][name][0]:8.3f} "
                      f"{1000 * figures['strip'][name][0]:8.3f}\n")
    kept = set()
    for level, label in (("tile", "tile 0"), ("strip", "strip's own cells")):
        peak = {}
        for test in windows:
            best = max(windows[test], key=lambda s: figures[level][os.path.basename(dumps[(test, s)])][0])
            peak[test] = (best, figures[level][os.path.basename(dumps[(test, best)])][0])
            kept.add(dumps[(test, best)])
        if level == "tile":
            shutil.copyfile(dumps[("virus", peak["virus"][0])], os.path.join(args.out, "virus_peak.vcd"))
        virus_start, virus = peak["virus"]
        workload_start, workload = peak["workload"]
        ok = virus >= workload
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}: virus {1000 * virus:.3f} mW (cycles {virus_start} to "
              f"{virus_start + args.window}) against the workload's highest window {1000 * workload:.3f} mW "
              f"(cycles {workload_start} to {workload_start + args.window}), ratio {virus / workload:.3f}")
    for dump in set(dumps.values()) - kept:
        os.remove(dump)
    print(f"windows in {table}")
    print("WINDOW POWER FAIL" if failed else "WINDOW POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
