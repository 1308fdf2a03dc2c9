#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gate_netlist import InputError, read_netlist
from kit_cells import write_wrappers

TOP = ["lrf_power_tb", "tb", "dut"]
STRIP_SCOPE = "/".join(TOP)
TILES = 8
TILE_NAME = re.compile(r"^u_tile_(\d+)$")
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
PARTS = ["strip"] + [f"tile{t}" for t in range(TILES)]


def tile_scope(tile):
    return f"{STRIP_SCOPE}/u_tile_{tile}"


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


def simulate(args, plusargs, log, activity=None, from_ps=0):
    command = shlex.split(args.simulate)
    words = []
    if activity:
        words = [word.replace("{file}", activity).replace("{from_ps}", str(from_ps))
                 for word in shlex.split(args.activity)]
    for mark, replacement in (("{sources}", args.sources), ("{plusargs}", plusargs), ("{activity}", words)):
        if mark not in command:
            raise InputError(f"the simulation command has no {mark}")
        at = command.index(mark)
        command[at:at + 1] = replacement
    return run(command, log, args.timeout)


def cell_models(args):
    masters = set()
    modules = set()
    for path in (args.tile_netlist, args.strip_netlist):
        for module in read_netlist(path).values():
            modules.add(module.name)
            masters |= {instance.master for instance in module.instances}
    return write_wrappers(masters - modules, os.path.join(args.out, "cells.v"))


def figure(output, name, log):
    found = re.search(rf"^FIGURE {name} (\d+)$", output, re.M)
    if not found:
        raise InputError(f"no FIGURE {name} in {log}")
    return int(found.group(1))


def whole_run(args, test):
    log = os.path.join(args.out, f"{test}.log")
    output = simulate(args, [f"+test={test}", f"+period_ns={args.period_ns}"], log)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise InputError(f"the {test} run does not pass on the netlist (see {log})")
    result = {"cycles": figure(output, "cycles", log)}
    if test == "virus":
        result["start_ns"] = figure(output, "virus_start_ns", log)
        result["end_ns"] = figure(output, "virus_end_ns", log)
        if result["end_ns"] <= result["start_ns"]:
            raise InputError(f"the virus's full traffic ends before it starts (see {log})")
    return result


def mark(output, word, log):
    found = re.search(rf"^{word} cycle (\d+) ps (\d+)$", output, re.M)
    if not found:
        raise InputError(f"the run printed no {word} line (see {log})")
    return int(found.group(1)), int(found.group(2))


# activity from time 0 to the falling edge in cycle point
def point_run(args, point):
    saif = os.path.join(args.out, f"workload_{point:05d}.saif")
    log = os.path.join(args.out, f"workload_{point:05d}.log")
    output = simulate(args, ["+test=workload", f"+period_ns={args.period_ns}", f"+stop_cycle={point}"], log, saif, 0)
    cycle, ps = mark(output, "STOP", log)
    if cycle != point:
        raise InputError(f"the run meant to stop in cycle {point} stopped in cycle {cycle} (see {log})")
    duration, totals = toggle_totals(saif)
    if duration != ps:
        raise InputError(f"{saif} lasts {duration} ps, not the {ps} ps of its run")
    return {"ps": ps, "saif": saif, "toggles": totals}


def virus_run(args, virus):
    saif = os.path.join(args.out, "virus_raw.saif")
    log = os.path.join(args.out, "virus_window.log")
    start_ps, end_ps = 1000 * virus["start_ns"], 1000 * virus["end_ns"]
    output = simulate(args, ["+test=virus", f"+period_ns={args.period_ns}", f"+start_ns={virus['start_ns']}",
                             f"+stop_ns={virus['end_ns']}"], log, saif, start_ps)
    start_cycle, at_start = mark(output, "START", log)
    end_cycle, at_end = mark(output, "STOP", log)
    if (at_start, at_end) != (start_ps, end_ps) or figure(output, "virus_start_ns", log) != virus["start_ns"]:
        raise InputError(f"the virus window run does not repeat the whole run's window (see {log})")
    return {"saif": saif, "start_ps": start_ps, "end_ps": end_ps, "start_cycle": start_cycle, "end_cycle": end_cycle}


# The simulator writes one SAIF entry a line. OpenROAD finds an instance whose name holds an
# escaped '$' or '.' only without the backslash, while escaped brackets are found either way.
def instance_name(line):
    return re.sub(r"\\([^\[\]])", r"\1", line[len("(INSTANCE "):].strip())


def saif_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as saif:
        header = []
        for line in saif:
            if line.startswith("(INSTANCE "):
                break
            header.append(line.strip())
        else:
            raise InputError(f"{path} holds no instance")
        text = " ".join(header)
        timescale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
        duration = re.search(r"\(DURATION (\d+)\)", text)
        if not timescale or timescale.groups() != ("1", "ps") or not duration:
            raise InputError(f"{path}: no DURATION in 1 ps in its header")
        yield int(duration.group(1))
        yield line.rstrip("\n")
        for line in saif:
            yield line.rstrip("\n")


# The part that an instance path below the strip belongs to, and whether its nets are cell pins.
# Anything below a cell is left out.
def placement(relative):
    if not relative:
        return "strip", False
    tile = TILE_NAME.match(relative[0])
    if tile:
        if len(relative) == 1:
            return f"tile{tile.group(1)}", False
        return (f"tile{tile.group(1)}", True) if len(relative) == 2 else (None, False)
    return ("strip", True) if len(relative) == 1 else (None, False)


def walk(path, lines):
    stack = []
    in_net = False
    ended = False
    for line in lines:
        if ended and line:
            raise InputError(f"{path}: text after the end: {line}")
        if line.startswith("(INSTANCE "):
            stack.append(instance_name(line))
            yield "open", stack, None
        elif line == "(NET":
            if in_net:
                raise InputError(f"{path}: a NET block inside a NET block")
            in_net = True
            yield "net", stack, None
        elif line == ")":
            if in_net:
                in_net = False
                yield "end net", stack, None
            elif stack:
                yield "close", stack, None
                stack.pop()
            else:
                ended = True
        elif in_net:
            entry = ENTRY.match(line)
            if not entry:
                raise InputError(f"{path}: unparsed line: {line}")
            yield "entry", stack, entry
        elif line:
            raise InputError(f"{path}: unparsed line: {line}")
    if stack or in_net or not ended:
        raise InputError(f"{path} ends inside an instance")


def relative_path(path, stack):
    if stack[:len(TOP)] != TOP[:len(stack)]:
        raise InputError(f"{path}: instance {'/'.join(stack)} is outside {STRIP_SCOPE}")
    return stack[len(TOP):] if len(stack) >= len(TOP) else None


# toggles summed over the cell pins of each part, the ranking of windows before their power
def toggle_totals(path):
    lines = saif_lines(path)
    duration = next(lines)
    totals = dict.fromkeys(PARTS, 0)
    pins = dict.fromkeys(PARTS, 0)
    for kind, stack, entry in walk(path, lines):
        if kind != "entry":
            continue
        relative = relative_path(path, stack)
        part, cell = placement(relative) if relative is not None else (None, False)
        times = [int(value) for value in entry.groups()[1:4]]
        if sum(times) != duration:
            raise InputError(f"{path}: {'/'.join(stack)}/{entry.group(1)} covers {sum(times)} ps of {duration}")
        if part and cell:
            totals[part] += int(entry.group(5))
            pins[part] += 1
    empty = [part for part in PARTS if pins[part] == 0]
    if empty:
        raise InputError(f"{path} has no cell pins of {', '.join(empty)}")
    return duration, totals


# The strip's file keeps its own cells and each tile's ports, which are the pins of the tile's
# view. A tile's file keeps that tile's ports and cells.
def kept(part, relative, nets):
    if relative is None:
        return not nets
    home = placement(relative)[0]
    if part == "whole":
        return home is not None
    if part == "strip":
        return home == "strip" or (home is not None and len(relative) == 1)
    if not relative:
        return not nets
    return home == part


def write_window(later, earlier, outputs):
    new = saif_lines(later)
    old = saif_lines(earlier) if earlier else None
    duration = next(new) - (next(old) if old else 0)
    if duration <= 0:
        raise InputError(f"{later} ends before {earlier}")
    files = {part: open(path, "w") for part, path in outputs.items()}
    header = ("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
              f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
    for out in files.values():
        out.write(header)
    events = walk(later, new)
    previous = walk(earlier, old) if old else None
    opened = []
    try:
        for kind, stack, entry in events:
            if previous:
                match = next(previous, None)
                if not match or match[0] != kind or match[1] != stack or (
                        entry and match[2].group(1) != entry.group(1)):
                    raise InputError(f"{later} and {earlier} differ at {'/'.join(stack)}")
            if kind == "open":
                relative = relative_path(later, stack)
                parts = [part for part in files if kept(part, relative, False)]
                opened.append(parts)
                for part in parts:
                    files[part].write(f"(INSTANCE {stack[-1]}\n")
            elif kind == "net":
                relative = relative_path(later, stack)
                parts = [part for part in opened[-1] if kept(part, relative, True)]
                opened.append(parts)
                for part in parts:
                    files[part].write("(NET\n")
            elif kind in ("end net", "close"):
                for part in opened.pop():
                    files[part].write(")\n")
            elif opened[-1]:
                values = [int(value) for value in entry.groups()[1:]]
                if previous:
                    values = [value - int(before) for value, before in zip(values, match[2].groups()[1:])]
                if min(values) < 0:
                    raise InputError(f"{later} counts less than {earlier} at {'/'.join(stack)}")
                line = "({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(entry.group(1), *values)
                for part in opened[-1]:
                    files[part].write(line)
        if previous and next(previous, None):
            raise InputError(f"{earlier} holds more than {later}")
    finally:
        for out in files.values():
            out.write(")\n")
            out.close()
    return duration


def power(args, level, entries):
    results = os.path.join(args.out, f"{level}_power.txt")
    listing = os.path.join(args.out, f"{level}_power.list")
    env = dict(os.environ)
    def_file, lefs, libs, spef, sdc = {
        "tile": (args.tile_def, args.lefs, args.libs, args.tile_spef, args.tile_sdc),
        "strip": (args.strip_def, args.lefs + [args.tile_lef], args.libs + [args.tile_lib], args.strip_spef,
                  args.strip_sdc),
    }[level.split("_")[0]]
    for path in [def_file, sdc] + lefs + libs + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
    with open(listing, "w") as out:
        for name, scope, saif in entries:
            out.write(f"{name} {scope} {saif}\n")
    env.update({
        "OWN_LIBS": " ".join(libs), "OWN_LEFS": " ".join(lefs), "OWN_DEF": def_file, "OWN_SDC": sdc,
        "OWN_RC": args.rc, "OWN_SPEF": spef or "", "OWN_ENTRIES": listing, "OWN_RESULTS": results,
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
        figures[words[0]] = float(words[1])
    missing = [name for name, _, _ in entries if name not in figures]
    if missing:
        raise InputError(f"no {level} power for {', '.join(missing)} (see {log})")
    return figures


def scope_of(part):
    return STRIP_SCOPE if part == "strip" else tile_scope(int(part[4:]))


def split_files(args, name, parts):
    return {part: os.path.join(args.out, f"{name}_{part}.saif") for part in parts}


def virus_activity(args):
    virus = whole_run(args, "virus")
    window = virus_run(args, virus)
    whole = os.path.join(args.out, "virus.saif")
    write_window(window["saif"], None, {"whole": whole})
    with open(os.path.join(args.out, "virus_window.txt"), "w") as out:
        out.write("test virus\n")
        out.write(f"start_ns {virus['start_ns']}\nend_ns {virus['end_ns']}\n")
        out.write(f"start_cycle {window['start_cycle']}\nend_cycle {window['end_cycle']}\n")
        out.write(f"strip_scope {STRIP_SCOPE}\n")
        out.write(f"tile_scope {tile_scope(0)} to {tile_scope(TILES - 1)}\n")
    print(f"virus: {virus['cycles']} cycles, passes on the netlist, full traffic from {virus['start_ns']} ns to "
          f"{virus['end_ns']} ns (cycles {window['start_cycle']} to {window['end_cycle']})")
    print(f"activity in {whole}, scopes {STRIP_SCOPE} and {tile_scope(0)} to u_tile_{TILES - 1}")
    return virus, window, whole


def describe(window):
    return (f"{window['start_ps'] / 1000:.3f} to {window['end_ps'] / 1000:.3f} ns "
            f"(cycles {window['start_cycle']} to {window['end_cycle']})")


def write_table(args, starts, windows, wanted, figures):
    table = os.path.join(args.out, "windows.txt")
    with open(table, "w") as out:
        out.write("start  end    start_ns   end_ns     toggles    " + " ".join(f"{part:>9}" for part in PARTS)
                  + "  power_mw\n")
        for start in starts:
            window = windows[start]
            total = ""
            if figures and start in wanted and wanted[start] == set(PARTS):
                total = f"{1000 * sum(figures[f'{start}:{part}'] for part in PARTS):9.3f}"
            out.write(f"{start:5d}  {window['end_cycle']:5d}  {window['start_ps'] / 1000:9.3f}  "
                      f"{window['end_ps'] / 1000:9.3f}  {window['total']:9d}  "
                      + " ".join(f"{window['toggles'][part]:9d}" for part in PARTS) + f"  {total}\n")
    return table


def main():
    parser = argparse.ArgumentParser(description="power of the virus against each 1,000-cycle window of the workload")
    parser.add_argument("--simulate", required=True,
                        help="simulation command of the power bench, with {sources}, {plusargs} and {activity}")
    parser.add_argument("--activity", required=True,
                        help="simulation options that write activity to {file} from {from_ps}")
    parser.add_argument("--virus-only", action="store_true", help="write the virus window's activity alone")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--strip-netlist", required=True)
    parser.add_argument("--timer", default="openroad", help="OpenROAD command")
    parser.add_argument("--window", type=int, default=1000)
    parser.add_argument("--step", type=int, default=250)
    parser.add_argument("--candidates", type=int, default=2,
                        help="windows of most toggles, for the whole strip and for each tile, whose power is found")
    parser.add_argument("--period-ns", default="0.8888")
    parser.add_argument("--tile-def")
    parser.add_argument("--strip-def")
    parser.add_argument("--tile-spef")
    parser.add_argument("--strip-spef")
    parser.add_argument("--tile-sdc")
    parser.add_argument("--strip-sdc")
    parser.add_argument("--tile-lef")
    parser.add_argument("--tile-lib")
    parser.add_argument("--lefs", nargs="+")
    parser.add_argument("--libs", nargs="+")
    parser.add_argument("--rc")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.virus_only:
        try:
            os.makedirs(args.out, exist_ok=True)
            for stale in ("virus.saif", "virus_window.txt"):
                if os.path.exists(os.path.join(args.out, stale)):
                    os.remove(os.path.join(args.out, stale))
            args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
            virus_activity(args)
            os.remove(os.path.join(args.out, "virus_raw.saif"))
        except InputError as error:
            print(f"FAIL  virus activity: {error}")
            return 1
        return 0

    needed = ["tile_def", "strip_def", "tile_sdc", "strip_sdc", "tile_lef", "tile_lib", "lefs", "libs", "rc"]
    absent = [name for name in needed if getattr(args, name) is None]
    if absent:
        parser.error("window power needs " + ", ".join("--" + name.replace("_", "-") for name in absent))
    try:
        os.makedirs(args.out, exist_ok=True)
        for stale in ("virus.saif", "virus_window.txt", "windows.txt"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
        workload = whole_run(args, "workload")
        cycles = workload["cycles"]
        if cycles < args.window:
            raise InputError(f"the workload run has {cycles} cycles, under one window")
        starts = list(range(0, cycles - args.window + 1, args.step))
        points = sorted({start + offset for start in starts for offset in (0, args.window)} - {0}, reverse=True)
        print(f"workload: {cycles} cycles, passes on the netlist, {len(starts)} windows of {args.window} cycles "
              f"every {args.step}")

        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            virus_job = pool.submit(virus_activity, args)
            point_jobs = {point: pool.submit(point_run, args, point) for point in points}
            virus, virus_window, _ = virus_job.result()
            found = {point: job.result() for point, job in point_jobs.items()}
            found[0] = {"ps": 0, "saif": None, "toggles": dict.fromkeys(PARTS, 0)}

            windows = {}
            for start in starts:
                end = start + args.window
                toggles = {part: found[end]["toggles"][part] - found[start]["toggles"][part] for part in PARTS}
                windows[start] = {"start_ps": found[start]["ps"], "end_ps": found[end]["ps"], "start_cycle": start,
                                  "end_cycle": end, "toggles": toggles, "total": sum(toggles.values())}

            write_table(args, starts, windows, {}, {})

            # the windows of most toggles, for the whole strip and for each tile alone
            wanted = {}
            by_total = sorted(starts, key=lambda s: -windows[s]["total"])[:args.candidates]
            for start in by_total:
                wanted[start] = set(PARTS)
            for part in PARTS[1:]:
                for start in sorted(starts, key=lambda s: -windows[s]["toggles"][part])[:args.candidates]:
                    wanted.setdefault(start, set()).add(part)

            virus_files = split_files(args, "virus", PARTS)
            split = {"virus": pool.submit(write_window, virus_window["saif"], None, virus_files)}
            window_files = {}
            for start, parts in wanted.items():
                window_files[start] = split_files(args, f"workload_{start:05d}", sorted(parts))
                split[start] = pool.submit(write_window, found[start + args.window]["saif"], found[start]["saif"],
                                           window_files[start])
            for job in split.values():
                job.result()
            os.remove(virus_window["saif"])
            for point in points:
                os.remove(found[point]["saif"])

            entries = {"tile": [], "strip": []}
            for part, path in virus_files.items():
                entries["tile" if part != "strip" else "strip"].append((f"virus:{part}", scope_of(part), path))
            for start, files in window_files.items():
                for part, path in files.items():
                    entries["tile" if part != "strip" else "strip"].append((f"{start}:{part}", scope_of(part), path))
            groups = max(1, args.jobs - 1)
            levels = {"strip": pool.submit(power, args, "strip", entries["strip"])}
            for group in range(groups):
                share = entries["tile"][group::groups]
                if share:
                    levels[f"tile_{group}"] = pool.submit(power, args, f"tile_{group}", share)
            figures = {}
            for job in levels.values():
                figures.update(job.result())
    except InputError as error:
        print(f"FAIL  window power: {error}")
        print("WINDOW POWER FAIL")
        return 1

    table = write_table(args, starts, windows, wanted, figures)

    failed = False
    virus_power = {part: figures[f"virus:{part}"] for part in PARTS}
    print(f"windows by toggles in {table}; power found for the {args.candidates} windows of most toggles "
          f"of the whole strip and of each tile")
    lowest = None
    for part in PARTS[1:]:
        best = max((start for start in wanted if part in wanted[start]), key=lambda s: figures[f"{s}:{part}"])
        workload_power = figures[f"{best}:{part}"]
        ratio = virus_power[part] / workload_power
        ok = ratio >= 1.0
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  tile {part[4:]}: virus {1000 * virus_power[part]:.3f} mW from "
              f"{describe(virus_window)} against the workload's highest window {1000 * workload_power:.3f} mW from "
              f"{describe(windows[best])}, ratio {ratio:.3f}")
        if lowest is None or ratio < lowest[0]:
            lowest = (ratio, part)
    whole = [start for start in wanted if wanted[start] == set(PARTS)]
    best = max(whole, key=lambda s: sum(figures[f"{s}:{part}"] for part in PARTS))
    workload_power = sum(figures[f"{best}:{part}"] for part in PARTS)
    strip_virus = sum(virus_power.values())
    ok = strip_virus >= workload_power
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  whole strip: virus {1000 * strip_virus:.3f} mW from {describe(virus_window)} "
          f"against the workload's highest window {1000 * workload_power:.3f} mW from {describe(windows[best])}, "
          f"ratio {strip_virus / workload_power:.3f}")
    own = max(whole, key=lambda s: figures[f"{s}:strip"])
    print(f"info  strip's own cells: virus {1000 * virus_power['strip']:.3f} mW, workload {1000 * figures[f'{own}:strip']:.3f} mW "
          f"from {describe(windows[own])}")
    print(f"lowest tile ratio {lowest[0]:.3f} at tile {lowest[1][4:]}")
    print(f"virus activity in {os.path.join(args.out, 'virus.saif')}, its window in "
          f"{os.path.join(args.out, 'virus_window.txt')}")
    print("WINDOW POWER FAIL" if failed else "WINDOW POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
