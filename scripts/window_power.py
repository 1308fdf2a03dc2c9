#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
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


# A resumed run takes a simulation's log, and its activity file where it writes one, as they stand.
def simulate(args, plusargs, log, activity=None, from_ps=0):
    if args.resume and os.path.isfile(log) and (activity is None or os.path.isfile(activity)):
        return open(log).read()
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
    duration, totals = count(args, saif)
    if duration != ps:
        raise InputError(f"{saif} lasts {duration} ps, not the {ps} ps of its run")
    return {"ps": ps, "saif": saif, "toggles": totals}


def virus_run(args, virus):
    saif = os.path.join(args.out, "virus_raw.saif")
    log = os.path.join(args.out, "virus_window.log")
    if args.resume and not os.path.isfile(saif):
        saif = os.path.join(args.out, "virus.saif")
    start_ps, end_ps = 1000 * virus["start_ns"], 1000 * virus["end_ns"]
    output = simulate(args, ["+test=virus", f"+period_ns={args.period_ns}", f"+start_ns={virus['start_ns']}",
                             f"+stop_ns={virus['end_ns']}"], log, saif, start_ps)
    start_cycle, at_start = mark(output, "START", log)
    end_cycle, at_end = mark(output, "STOP", log)
    if (at_start, at_end) != (start_ps, end_ps) or figure(output, "virus_start_ns", log) != virus["start_ns"]:
        raise InputError(f"the virus window run does not repeat the whole run's window (see {log})")
    duration, toggles = count(args, saif)
    if duration != end_ps - start_ps:
        raise InputError(f"{saif} lasts {duration} ps, not the {end_ps - start_ps} ps of the virus window")
    return {"saif": saif, "start_ps": start_ps, "end_ps": end_ps, "start_cycle": start_cycle, "end_cycle": end_cycle,
            "toggles": toggles}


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


# Counting runs in processes of its own, since a thread of this one would hold the others up.
def count(args, path):
    return args.counters.submit(toggle_totals, path).result()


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
    figures = read_power(results)
    missing = [name for name, _, _ in entries if name not in figures]
    if missing:
        raise InputError(f"no {level} power for {', '.join(missing)} (see {log})")
    return figures


def read_power(results):
    figures = {}
    for line in open(results):
        words = line.split()
        if len(words) != 8:
            raise InputError(f"{results}: unparsed line: {line.strip()}")
        try:
            total, leakage, clock = float(words[1]), float(words[4]), float(words[5])
        except ValueError:
            raise InputError(f"{results}: unparsed line: {line.strip()}")
        figures[words[0]] = {"total": total, "leakage": leakage, "clock": clock}
    return figures


def scope_of(part):
    return STRIP_SCOPE if part == "strip" else tile_scope(int(part[4:]))


def split_files(args, name, parts):
    return {part: os.path.join(args.out, f"{name}_{part}.saif") for part in parts}


def virus_activity(args):
    virus = whole_run(args, "virus")
    window = virus_run(args, virus)
    whole = os.path.join(args.out, "virus.saif")
    if window["saif"] != whole:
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


def write_table(args, starts, windows, timed):
    table = os.path.join(args.out, "windows.txt")
    with open(table, "w") as out:
        out.write("start  end    start_ns   end_ns     toggles    " + " ".join(f"{part:>9}" for part in PARTS)
                  + "  power_mw\n")
        for start in starts:
            window = windows[start]
            total = ""
            if all((f"{start}:{part}") in timed for part in PARTS):
                total = f"{1000 * sum(timed[f'{start}:{part}']['total'] for part in PARTS):9.3f}"
            out.write(f"{start:5d}  {window['end_cycle']:5d}  {window['start_ps'] / 1000:9.3f}  "
                      f"{window['end_ps'] / 1000:9.3f}  {window['total']:9d}  "
                      + " ".join(f"{window['toggles'][part]:9d}" for part in PARTS) + f"  {total}\n")
    return table


def span_of(found, first, last):
    toggles = {part: found[last]["toggles"][part] - found[first]["toggles"][part] for part in PARTS}
    return {"start_ps": found[first]["ps"], "end_ps": found[last]["ps"], "start_cycle": first, "end_cycle": last,
            "toggles": toggles, "total": sum(toggles.values())}


# Every start cycle lies between two neighbouring starts of the grid, first and next, so its window
# lies inside the span from first to next plus one window, and draws at most the span's toggles.
def start_ranges(starts, window):
    pairs = list(zip(starts, starts[1:])) or [(starts[0], starts[0])]
    return [(first, following, following + window) for first, following in pairs]


# Power of a window from its toggles: the highest leakage and clock network power of the timed
# entries of that part, and a dynamic power that rises with the toggle rate along a line from the
# timed entry of fewest toggles, steep enough to pass over every other timed entry. The line
# charges the fixed part of a quiet window's power to every window, which a single energy per
# toggle would not.
def toggle_model(timed, sources, part):
    leakage = clock = 0.0
    points = []
    for name, (toggles, duration) in sources.items():
        if not name.endswith(f":{part}"):
            continue
        figure = timed[name]
        leakage = max(leakage, figure["leakage"])
        clock = max(clock, figure["clock"])
        if toggles <= 0:
            raise InputError(f"{name} has no toggles")
        points.append((toggles / duration, max(0.0, figure["total"] - figure["leakage"] - figure["clock"]),
                       name.split(":")[0]))
    if not points:
        raise InputError(f"no timed entry of {part}")
    rate, dynamic, base = min(points, key=lambda point: (point[0], -point[1]))
    slope = 0.0
    steepest = base
    for other_rate, other_dynamic, label in points:
        if other_rate > rate and (other_dynamic - dynamic) / (other_rate - rate) >= slope:
            slope = (other_dynamic - dynamic) / (other_rate - rate)
            steepest = label
    return {"leakage": leakage, "clock": clock, "rate": rate, "dynamic": dynamic, "slope": slope, "base": base,
            "from": steepest}


def toggle_bound(model, toggles, window_ps):
    rise = max(0.0, toggles / window_ps - model["rate"])
    return model["leakage"] + model["clock"] + model["dynamic"] + model["slope"] * rise


# A span's own power gives its energy, all of which a window inside it can at most draw.
def span_bound(model, figure, span_ps, window_ps):
    dynamic = max(0.0, figure["total"] - figure["leakage"] - figure["clock"])
    return model["leakage"] + model["clock"] + dynamic * span_ps / window_ps


class Power:
    def __init__(self, args, pool):
        self.args = args
        self.pool = pool
        self.timed = {}
        self.rounds = 0

    # the figures of an interrupted run whose entry read the same file in the same scope
    def earlier(self, entries):
        wanted = {f"{name} {scope} {saif}": name for name, scope, saif in entries}
        found = {}
        for listing in glob.glob(os.path.join(self.args.out, "*_power.list")):
            results = listing[:-len(".list")] + ".txt"
            if not os.path.isfile(results):
                continue
            figures = read_power(results)
            for line in open(listing):
                name = wanted.get(line.strip())
                if name and name in figures:
                    found[name] = figures[name]
        return found

    # Each OpenROAD run takes one thread; the strip's entries go first, since they are few and quick.
    def run(self, entries):
        if self.args.resume:
            self.timed.update(self.earlier(entries))
        entries = [entry for entry in entries if entry[0] not in self.timed]
        if not entries:
            return
        self.rounds += 1
        strip = [entry for entry in entries if entry[0].endswith(":strip")]
        tile = [entry for entry in entries if not entry[0].endswith(":strip")]
        groups = max(1, self.args.jobs)
        jobs = []
        if strip:
            jobs.append(self.pool.submit(power, self.args, f"strip_{self.rounds}", strip))
        for group in range(groups):
            share = tile[group::groups]
            if share:
                jobs.append(self.pool.submit(power, self.args, f"tile_{self.rounds}_{group}", share))
        for job in jobs:
            self.timed.update(job.result())


def split(args, pool, found, pieces):
    files = {}
    jobs = []
    for (first, last), parts in pieces.items():
        name = f"workload_{first:05d}_{last:05d}"
        files[(first, last)] = split_files(args, name, sorted(parts))
        if args.resume and all(os.path.isfile(path) for path in files[(first, last)].values()):
            continue
        jobs.append(pool.submit(write_window, found[last]["saif"], found[first]["saif"] if first else None,
                                files[(first, last)]))
    for job in jobs:
        job.result()
    return files


def entries_of(files, label):
    return [(f"{label(key)}:{part}", scope_of(part), path) for key, parts in files.items() for part, path in parts.items()]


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
    parser.add_argument("--finest-step", type=int, default=25,
                        help="the grid is halved where the bound needs it, down to this step")
    parser.add_argument("--candidates", type=int, default=1,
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
    parser.add_argument("--resume", action="store_true",
                        help="resume an interrupted run on the same inputs from the files that it left in --out")
    args = parser.parse_args()

    if args.virus_only:
        try:
            os.makedirs(args.out, exist_ok=True)
            for stale in ("virus.saif", "virus_window.txt"):
                if os.path.exists(os.path.join(args.out, stale)):
                    os.remove(os.path.join(args.out, stale))
            args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
            with concurrent.futures.ProcessPoolExecutor(1) as args.counters:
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
        for stale in ("windows.txt", "bounds.txt") if args.resume else \
                ("virus.saif", "virus_window.txt", "windows.txt", "bounds.txt"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
        workload = whole_run(args, "workload")
        cycles = workload["cycles"]
        if cycles < args.window:
            raise InputError(f"the workload run has {cycles} cycles, under one window")
        last = cycles - args.window
        starts = sorted(set(range(0, last + 1, args.step)) | {last})
        print(f"workload: {cycles} cycles, passes on the netlist, {len(starts)} windows of {args.window} cycles "
              f"every {args.step}")

        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool, \
                concurrent.futures.ProcessPoolExecutor(args.jobs) as args.counters:
            found = {0: {"ps": 0, "saif": None, "toggles": dict.fromkeys(PARTS, 0)}}

            def simulate_points(points):
                jobs = {point: pool.submit(point_run, args, point)
                        for point in sorted(set(points) - set(found), reverse=True)}
                for point, job in jobs.items():
                    found[point] = job.result()

            virus_job = pool.submit(virus_activity, args)
            simulate_points({start + offset for start in starts for offset in (0, args.window)})
            virus, virus_window, _ = virus_job.result()
            virus_ps = virus_window["end_ps"] - virus_window["start_ps"]

            windows = {start: span_of(found, start, start + args.window) for start in starts}
            window_ps = min(window["end_ps"] - window["start_ps"] for window in windows.values())
            write_table(args, starts, windows, {})

            # timed exactly: the virus, and the windows of most and of fewest toggles of each part
            picked = {}
            for start in sorted(starts, key=lambda s: -windows[s]["total"])[:args.candidates]:
                picked.setdefault(start, set()).update(PARTS)
            for part in PARTS:
                ranked = sorted(starts, key=lambda s: -windows[s]["toggles"][part])
                for start in ranked[:args.candidates] + ranked[-1:]:
                    picked.setdefault(start, set()).add(part)
            virus_files = split_files(args, "virus", PARTS)
            if args.resume and all(os.path.isfile(path) for path in virus_files.values()):
                virus_split = None
            else:
                virus_split = pool.submit(write_window, virus_window["saif"], None, virus_files)
            files = split(args, pool, found, {(start, start + args.window): parts for start, parts in picked.items()})
            if virus_split:
                virus_split.result()
            if virus_window["saif"].endswith("virus_raw.saif"):
                os.remove(virus_window["saif"])

            timer = Power(args, pool)
            timer.run([(f"virus:{part}", scope_of(part), path) for part, path in virus_files.items()]
                      + entries_of(files, lambda key: str(key[0])))
            sources = {f"virus:{part}": (virus_window["toggles"][part], virus_ps) for part in PARTS}
            for start, parts in picked.items():
                for part in parts:
                    sources[f"{start}:{part}"] = (windows[start]["toggles"][part], window_ps)
            models = {part: toggle_model(timer.timed, sources, part) for part in PARTS}
            virus_power = {part: timer.timed[f"virus:{part}"]["total"] for part in PARTS}

            # Halve the grid where a start range's bound reaches the virus, then time what is
            # left at the finest step over its whole span.
            def bounds_of(ranges):
                verdicts = {}
                for first, following, end in ranges:
                    span = span_of(found, first, end)
                    figures = {}
                    for part in PARTS:
                        figures[part] = ("toggles", toggle_bound(models[part], span["toggles"][part], window_ps))
                        name = f"span_{first}_{end}:{part}"
                        if name in timer.timed:
                            exact = span_bound(models[part], timer.timed[name], span["end_ps"] - span["start_ps"],
                                               window_ps)
                            if exact < figures[part][1]:
                                figures[part] = ("span power", exact)
                    verdicts[(first, following, end)] = {"span": span, "figures": figures}
                return verdicts

            def over(verdict):
                return set(PARTS) if whole_over(verdict) else {part for part in PARTS[1:] if tile_over(verdict, part)}

            def tile_over(verdict, part):
                return verdict["figures"][part][1] >= virus_power[part]

            def whole_over(verdict):
                return sum(value for _, value in verdict["figures"].values()) >= sum(virus_power.values())

            refined = set()
            while True:
                ranges = start_ranges(starts, args.window)
                verdicts = bounds_of(ranges)
                split_here = [(first, following) for (first, following, _), verdict in verdicts.items()
                              if over(verdict) and following - first > args.finest_step]
                if not split_here:
                    break
                middles = {(first + following) // 2 for first, following in split_here}
                refined |= middles
                simulate_points({middle + offset for middle in middles for offset in (0, args.window)})
                starts = sorted(set(starts) | middles)
                for middle in middles:
                    windows[middle] = span_of(found, middle, middle + args.window)

            pending = {(first, end): over(verdict) for (first, _, end), verdict in verdicts.items() if over(verdict)}
            if pending:
                span_files = split(args, pool, found, pending)
                timer.run(entries_of(span_files, lambda key: f"span_{key[0]}_{key[1]}"))
                verdicts = bounds_of(ranges)
            for point in list(found):
                if found[point]["saif"]:
                    os.remove(found[point]["saif"])
    except InputError as error:
        print(f"FAIL  window power: {error}")
        print("WINDOW POWER FAIL")
        return 1

    return report(args, starts, windows, virus_window, virus_power, picked, timer.timed, models, verdicts, refined,
                  window_ps)


def report(args, starts, windows, virus_window, virus_power, picked, timed, models, verdicts, refined, window_ps):
    table = write_table(args, starts, windows, timed)
    bounds = os.path.join(args.out, "bounds.txt")
    with open(bounds, "w") as out:
        out.write("first  last   span_end  part     toggles    bound_mw  virus_mw  from\n")
        for (first, following, end), verdict in verdicts.items():
            for part in PARTS:
                how, value = verdict["figures"][part]
                out.write(f"{first:5d}  {following:5d}  {end:8d}  {part:7s}  {verdict['span']['toggles'][part]:9d}  "
                          f"{1000 * value:8.3f}  {1000 * virus_power[part]:8.3f}  {how}\n")

    failed = False
    timed_starts = sorted(picked)
    print(f"windows by toggles in {table}; power timed exactly for the virus and for the windows from cycles "
          + ", ".join(str(start) for start in timed_starts)
          + f" ({args.candidates} of most toggles and the one of fewest, of the whole strip and of each tile)")
    step_note = ""
    if refined:
        finest = min(b - a for a, b in zip(starts, starts[1:]) if a in refined or b in refined)
        step_note = f", halved down to {finest} cycles in cycles {min(refined)} to {max(refined)}"
    by_span = sum(1 for verdict in verdicts.values()
                  if any(how == "span power" for how, _ in verdict["figures"].values()))
    print(f"every start cycle from {starts[0]} to {starts[-1]} is covered: its window lies inside the span from "
          f"the grid start before it to one window past the grid start after it (grid every {args.step} cycles"
          f"{step_note}); {len(verdicts) - by_span} of {len(verdicts)} start ranges are bounded by their toggles, "
          f"{by_span} by the exact power of their span; bounds in {bounds}")
    lowest = None
    for part in PARTS[1:]:
        model = models[part]
        best = max((start for start in picked if part in picked[start]), key=lambda s: timed[f"{s}:{part}"]["total"])
        workload_power = timed[f"{best}:{part}"]["total"]
        (first, following, _), (how, bound) = max(((key, verdict["figures"][part]) for key, verdict in verdicts.items()),
                                                  key=lambda item: item[1][1])
        ok = bound < virus_power[part]
        failed |= not ok
        ratio = virus_power[part] / bound
        print(f"{'PASS' if ok else 'FAIL'}  tile {part[4:]}: virus {1000 * virus_power[part]:.3f} mW from "
              f"{describe(virus_window)} against the workload's highest window {1000 * workload_power:.3f} mW from "
              f"{describe(windows[best])}, ratio {virus_power[part] / workload_power:.3f}; any window at most "
              f"{1000 * bound:.3f} mW (starts {first} to {following}, {how} bound), ratio {ratio:.3f}")
        if lowest is None or ratio < lowest[0]:
            lowest = (ratio, part)
    whole = [start for start in picked if picked[start] == set(PARTS)]
    best = max(whole, key=lambda s: sum(timed[f"{s}:{part}"]["total"] for part in PARTS))
    workload_power = sum(timed[f"{best}:{part}"]["total"] for part in PARTS)
    strip_virus = sum(virus_power.values())
    (first, following, _), bound = max(((key, sum(value for _, value in verdict["figures"].values()))
                                        for key, verdict in verdicts.items()), key=lambda item: item[1])
    ok = bound < strip_virus
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  whole strip: virus {1000 * strip_virus:.3f} mW from {describe(virus_window)} "
          f"against the workload's highest window {1000 * workload_power:.3f} mW from {describe(windows[best])}, "
          f"ratio {strip_virus / workload_power:.3f}; any window at most {1000 * bound:.3f} mW "
          f"(starts {first} to {following}), ratio {strip_virus / bound:.3f}")
    own = max(whole, key=lambda s: timed[f"{s}:strip"]["total"])
    print(f"info  strip's own cells: virus {1000 * virus_power['strip']:.3f} mW, workload "
          f"{1000 * timed[f'{own}:strip']['total']:.3f} mW from {describe(windows[own])}")
    print("bound by toggles: leakage and clock network power at their highest timed figures, plus the dynamic "
          "power of the timed window of fewest toggles and, for every toggle beyond its rate, the steepest rise "
          "to any timed entry: "
          + ", ".join(f"{'strip' if part == 'strip' else 'tile ' + part[4:]} {1000 * models[part]['dynamic']:.3f} mW "
                      f"(window {models[part]['base']}) and {1000 * models[part]['slope']:.3f} fJ a toggle "
                      f"(to {models[part]['from']})" for part in PARTS))
    print(f"lowest tile ratio {lowest[0]:.3f} at tile {lowest[1][4:]}")
    print(f"virus activity in {os.path.join(args.out, 'virus.saif')}, its window in "
          f"{os.path.join(args.out, 'virus_window.txt')}")
    print("WINDOW POWER FAIL" if failed else "WINDOW POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
