#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import multiprocessing
import os
import re
import shlex
import subprocess
import sys
import threading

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


def run(args, command, log, env=None):
    with open(log, "w") as out, open(log + ".err", "w") as errors, args.slots:
        try:
            result = subprocess.run(command, stdout=out, stderr=errors, timeout=args.timeout, env=env)
        except subprocess.TimeoutExpired:
            raise InputError(f"{command[0]} timed out after {args.timeout} s (see {log})")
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
    return run(args, command, log)


def cell_models(args):
    args.masters = {}
    modules = set()
    for level, path in (("tile", args.tile_netlist), ("strip", args.strip_netlist)):
        args.masters[level] = set()
        for module in read_netlist(path).values():
            modules.add(module.name)
            args.masters[level] |= {instance.master for instance in module.instances}
    masters = args.masters["tile"] | args.masters["strip"]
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


# Counting and splitting run in processes of their own, since a thread of this one would hold the
# others up. Each takes one of the run's slots, as every simulation and power run does.
def heavy(args, function, *values):
    with args.slots:
        return args.workers.submit(function, *values).result()


def count(args, path):
    return heavy(args, toggle_totals, path)


# toggles summed over the cell pins of each part, which pick the windows reported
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
    def_file, lefs, libs, spef, sdc = layout_of(args, level.split("_")[0])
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
    output = run(args, shlex.split(args.timer) + ["-threads", "1", "-exit", script], log, env)
    failure = re.search(r"^FAIL .*$", output, re.M)
    if failure:
        raise InputError(failure.group(0)[6:])
    figures = read_power(results)
    missing = [name for name, _, _ in entries if name not in figures]
    if missing:
        raise InputError(f"no {level} power for {', '.join(missing)} (see {log})")
    return figures


def layout_of(args, level):
    return {
        "tile": (args.tile_def, args.lefs, args.libs, args.tile_spef, args.tile_sdc),
        "strip": (args.strip_def, args.lefs + [args.tile_lef], args.libs + [args.tile_lib], args.strip_spef,
                  args.strip_sdc),
    }[level]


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


def level_of(part):
    return "strip" if part == "strip" else "tile"


def split_files(args, name, parts):
    return {part: os.path.join(args.out, f"{name}_{part}.saif") for part in parts}


def virus_activity(args):
    virus = whole_run(args, "virus")
    window = virus_run(args, virus)
    whole = os.path.join(args.out, "virus.saif")
    if window["saif"] != whole:
        heavy(args, write_window, window["saif"], None, {"whole": whole})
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


def span_of(found, first, last):
    toggles = {part: found[last]["toggles"][part] - found[first]["toggles"][part] for part in PARTS}
    return {"start_ps": found[first]["ps"], "end_ps": found[last]["ps"], "start_cycle": first, "end_cycle": last,
            "toggles": toggles, "total": sum(toggles.values())}


def write_table(args, found, starts, timed):
    table = os.path.join(args.out, "windows.txt")
    with open(table, "w") as out:
        out.write("start  end    start_ns   end_ns     toggles    " + " ".join(f"{part:>9}" for part in PARTS)
                  + "  power_mw\n")
        for start in starts:
            window = span_of(found, start, start + args.window)
            names = [piece_name(start, start + args.window, part) for part in PARTS]
            total = f"{1000 * sum(timed[name]['total'] for name in names):9.3f}" if all(
                name in timed for name in names) else ""
            out.write(f"{start:5d}  {window['end_cycle']:5d}  {window['start_ps'] / 1000:9.3f}  "
                      f"{window['end_ps'] / 1000:9.3f}  {window['total']:9d}  "
                      + " ".join(f"{window['toggles'][part]:9d}" for part in PARTS) + f"  {total}\n")
    return table


# The most that a cell leaks in any state: the groups of one condition add up (one for each supply pin),
# unconditional groups add to every condition, and the cell's own figure is taken where it is higher.
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LEAKAGE_GROUP = re.compile(r"^\s*leakage_power\s*\(")
LEAKAGE_UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]?)W"?\s*;')
CELL_LEAKAGE = re.compile(r'^\s*cell_leakage_power\s*:\s*"?([-+0-9.eE]+)"?\s*;')
GROUP_VALUE = re.compile(r'^\s*value\s*:\s*"?([-+0-9.eE]+)"?\s*;')
GROUP_WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;')
PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def leakiest(paths):
    ceilings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        cells = {}
        name = cell = group = None
        with opener(path, "rt") as text:
            for line in text:
                if "cell" not in line and "leakage" not in line and group is None:
                    continue
                found = LEAKAGE_UNIT.match(line)
                if found:
                    unit = float(found.group(1)) * PREFIXES[found.group(2)]
                    continue
                found = LIBERTY_CELL.match(line)
                if found:
                    name = found.group(1)
                    cell = cells.setdefault(name, {"own": 0.0, "always": 0.0, "states": {}})
                    group = None
                    continue
                if cell is None:
                    continue
                found = CELL_LEAKAGE.match(line)
                if found:
                    cell["own"] = max(cell["own"], float(found.group(1)))
                elif LEAKAGE_GROUP.match(line):
                    group = {"value": None, "when": None}
                elif group is not None:
                    value, when = GROUP_VALUE.match(line), GROUP_WHEN.match(line)
                    if value:
                        group["value"] = float(value.group(1))
                    elif when:
                        group["when"] = when.group(1)
                    elif "}" in line:
                        if group["value"] is None:
                            raise InputError(f"{path}: a leakage group of {name} has no value")
                        if group["when"] is None:
                            cell["always"] += group["value"]
                        else:
                            cell["states"][group["when"]] = cell["states"].get(group["when"], 0.0) + group["value"]
                        group = None
        if unit is None and any(cell["own"] or cell["always"] or cell["states"] for cell in cells.values()):
            raise InputError(f"{path} gives leakage without a leakage_power_unit")
        for name, cell in cells.items():
            ceiling = max(cell["own"], cell["always"] + max(cell["states"].values(), default=0.0)) * (unit or 0.0)
            ceilings[name] = max(ceilings.get(name, 0.0), ceiling)
    return ceilings


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def def_masters(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    masters = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    masters[found.group(2)] = masters.get(found.group(2), 0) + 1
    raise InputError(f"{path} has no COMPONENTS section")


# Every cell of a level's DEF at its leakiest, apart from the hardened blocks, which their own level
# counts. A cell without a Liberty view draws nothing in the power analysis, which is right for
# fill, taps and decaps but must not happen to a cell of the netlist.
def leakage_ceiling(def_path, libs, block_libs, netlist_masters):
    ceilings = leakiest(libs)
    blocks = set(leakiest(block_libs))
    total = 0.0
    for master, number in def_masters(def_path).items():
        if master in blocks:
            continue
        if master in ceilings:
            total += number * ceilings[master]
        elif master in netlist_masters:
            raise InputError(f"{master} of {def_path} is in no library")
    return total


def piece_name(first, last, part):
    return f"{first}_{last}:{part}"


# Tiles share one layout, so a tile whose activity file matches another's, but for the tile's own
# instance line, draws the same power, and only one of them is timed.
def activity_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as saif:
        for line in saif:
            digest.update(TILE_LINE.sub(b"(INSTANCE u_tile_", line))
    return digest.hexdigest()


TILE_LINE = re.compile(rb"^\(INSTANCE u_tile_\d+")


class Power:
    def __init__(self, args, pool):
        self.args = args
        self.pool = pool
        self.timed = {}
        self.copies = {}
        self.digests = {}
        self.rounds = max([int(re.match(r"\D+_(\d+)", os.path.basename(listing)).group(1))
                           for listing in glob.glob(os.path.join(args.out, "*_power.list"))], default=0)

    # the figures of an interrupted run whose entry read the same file in the same scope
    def recall(self, entries):
        if not self.args.resume:
            return
        wanted = {f"{name} {scope} {saif}": name for name, scope, saif in entries}
        wanted.update({f"full:{level} {scope} -": f"full:{level}" for level, scope in
                       (("strip", STRIP_SCOPE), ("tile", tile_scope(0)))})
        for listing in glob.glob(os.path.join(self.args.out, "*_power.list")):
            results = listing[:-len(".list")] + ".txt"
            if not os.path.isfile(results):
                continue
            figures = read_power(results)
            for line in open(listing):
                name = wanted.get(line.strip())
                if name and name in figures:
                    self.timed[name] = figures[name]
        copies = os.path.join(self.args.out, "copies.txt")
        if os.path.isfile(copies):
            for line in open(copies):
                entry, source = line.rsplit(" ", 1)
                name = wanted.get(entry)
                if name and source.strip() in self.timed:
                    self.timed[name] = self.timed[source.strip()]

    # One OpenROAD run a level and share, on one thread each. The first run of each level also times
    # the clock network at the full rate of its clocks, before it reads any activity.
    def run(self, entries):
        self.recall(entries)
        todo = []
        copied = []
        for name, scope, saif in entries:
            if name in self.timed and not name.endswith(":strip") and os.path.isfile(saif):
                self.digests.setdefault(activity_digest(saif), name)
        for name, scope, saif in entries:
            if name in self.timed:
                continue
            if not name.endswith(":strip"):
                digest = activity_digest(saif)
                if digest in self.digests:
                    self.copies[name] = self.digests[digest]
                    copied.append(f"{name} {scope} {saif} {self.digests[digest]}\n")
                    continue
                self.digests[digest] = name
            todo.append((name, scope, saif))
        if todo:
            self.rounds += 1
            strip = [entry for entry in todo if entry[0].endswith(":strip")]
            tile = [entry for entry in todo if not entry[0].endswith(":strip")]
            groups = max(1, min(len(tile), self.args.jobs - (1 if strip else 0)))
            jobs = []
            if strip:
                jobs.append(self.pool.submit(power, self.args, f"strip_{self.rounds}", self.full("strip") + strip))
            for group in range(groups):
                share = tile[group::groups]
                if share:
                    jobs.append(self.pool.submit(power, self.args, f"tile_{self.rounds}_{group}",
                                                 (self.full("tile") if group == 0 else []) + share))
            for job in jobs:
                self.timed.update(job.result())
        with open(os.path.join(self.args.out, "copies.txt"), "a") as out:
            out.writelines(copied)
        for name, source in self.copies.items():
            if source in self.timed:
                self.timed[name] = self.timed[source]

    def full(self, level):
        if f"full:{level}" in self.timed:
            return []
        return [(f"full:{level}", STRIP_SCOPE if level == "strip" else tile_scope(0), "-")]


def split(args, pool, found, pieces):
    jobs = []
    for (first, last), files in pieces.items():
        jobs.append(pool.submit(heavy, args, write_window, found[last]["saif"],
                                found[first]["saif"] if first else None, files))
    for job in jobs:
        job.result()


# Power of each piece of the workload, from one cycle to another, for the parts given. The pieces
# of the highest toggle rate go first, so that an interrupted run has timed the ones that matter most.
def time_pieces(args, pool, timer, found, pieces, extra=()):
    def rate(key):
        first, last = key
        return -sum(found[last]["toggles"][part] - found[first]["toggles"][part] for part in PARTS) / max(
            1, found[last]["ps"] - found[first]["ps"])

    files = {(first, last): split_files(args, f"workload_{first:05d}_{last:05d}", sorted(pieces[(first, last)]))
             for first, last in sorted(pieces, key=rate)}
    entries = [(piece_name(first, last, part), scope_of(part), path)
               for (first, last), paths in files.items() for part, path in paths.items()]
    timer.recall(entries)
    todo = {key: {part: path for part, path in paths.items() if piece_name(*key, part) not in timer.timed}
            for key, paths in files.items()}
    todo = {key: paths for key, paths in todo.items() if paths}
    split(args, pool, found, todo)
    timer.run(list(extra) + [entry for entry in entries if entry[0] not in timer.timed])
    for paths in todo.values():
        for path in paths.values():
            os.remove(path)


# The number of equal pieces that a range is cut into: at least the given number, and enough that
# the span of each would clear the virus if its dynamic power stayed at the given span's. It only
# saves simulations, since every piece gets its own span timed.
def pieces_needed(width, window, figures, least=2):
    pieces = least
    for figure, ceiling, virus in figures:
        dynamic = max(0.0, figure["total"] - figure["leakage"] - figure["clock"])
        room = virus - ceiling["clock"] - ceiling["leakage"]
        if dynamic > 0 and room > dynamic:
            step = 0.9 * window * (room / dynamic - 1)
            pieces = max(pieces, -(-width // max(1, int(step))))
    return min(width, pieces)


# Workers are started afresh rather than forked, since a fork while another thread starts a
# simulation would hold that simulation's start-up pipe open and hang the thread.
def workers(number):
    return concurrent.futures.ProcessPoolExecutor(number, mp_context=multiprocessing.get_context("spawn"))


def window_bound(figure, span_ps, window_ps, ceiling):
    dynamic = max(0.0, figure["total"] - figure["leakage"] - figure["clock"])
    return dynamic * span_ps / window_ps + ceiling["clock"] + ceiling["leakage"]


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
    parser.add_argument("--step", type=int, default=1000,
                        help="first grid of window starts; a range is halved where its bound needs it")
    parser.add_argument("--most-ranges", type=int, default=400,
                        help="the check fails where the bound still reaches the virus in more start ranges")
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
    args.slots = threading.BoundedSemaphore(max(1, args.jobs))

    if args.virus_only:
        try:
            os.makedirs(args.out, exist_ok=True)
            for stale in ("virus.saif", "virus_window.txt"):
                if os.path.exists(os.path.join(args.out, stale)):
                    os.remove(os.path.join(args.out, stale))
            args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
            with workers(1) as args.workers:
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
    if args.step < 1 or args.window < 1:
        parser.error("--step and --window must be at least 1")
    try:
        os.makedirs(args.out, exist_ok=True)
        for stale in ("windows.txt", "bounds.txt") if args.resume else \
                ("virus.saif", "virus_window.txt", "windows.txt", "bounds.txt", "copies.txt"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        args.sources = cell_models(args) + [args.tile_netlist, args.strip_netlist]
        workload = whole_run(args, "workload")
        cycles = workload["cycles"]
        if cycles < args.window:
            raise InputError(f"the workload run has {cycles} cycles, under one window")
        last = cycles - args.window
        starts = sorted(set(range(0, last + 1, args.step)) | {last})
        print(f"workload: {cycles} cycles, passes on the netlist, a window of {args.window} cycles from every "
              f"cycle {starts[0]} to {last}, start ranges of {args.step} cycles to begin with")

        with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool, \
                workers(max(1, args.jobs)) as args.workers:
            result = check(args, pool, starts)
            for point in list(result["found"]):
                if result["found"][point]["saif"]:
                    os.remove(result["found"][point]["saif"])
    except InputError as error:
        print(f"FAIL  window power: {error}")
        print("WINDOW POWER FAIL")
        return 1
    return report(args, result)


def check(args, pool, starts):
    found = {0: {"ps": 0, "saif": None, "toggles": dict.fromkeys(PARTS, 0)}}

    def simulate_points(points):
        jobs = {point: pool.submit(point_run, args, point) for point in sorted(set(points) - set(found), reverse=True)}
        for point, job in jobs.items():
            found[point] = job.result()

    virus_job = pool.submit(virus_activity, args)
    leakage_jobs = {"tile": pool.submit(heavy, args, leakage_ceiling, args.tile_def, args.libs, [], args.masters["tile"]),
                    "strip": pool.submit(heavy, args, leakage_ceiling, args.strip_def, args.libs, [args.tile_lib],
                                         args.masters["strip"])}
    simulate_points({start + offset for start in starts for offset in (0, args.window)})
    virus, virus_window, _ = virus_job.result()
    window_ps = min(found[start + args.window]["ps"] - found[start]["ps"] for start in starts)

    virus_files = split_files(args, "virus", PARTS)
    if not (args.resume and all(os.path.isfile(path) for path in virus_files.values())):
        heavy(args, write_window, virus_window["saif"], None, virus_files)
    if virus_window["saif"].endswith("virus_raw.saif"):
        os.remove(virus_window["saif"])
    # Reported for reference: the grid window of most toggles of the whole strip and of each part,
    # timed exactly. The verdict rests on the bounds alone.
    def toggles(start, part):
        return found[start + args.window]["toggles"][part] - found[start]["toggles"][part]

    reference = {}
    busiest = max(starts, key=lambda start: sum(toggles(start, part) for part in PARTS))
    reference[busiest] = set(PARTS)
    for part in PARTS:
        reference.setdefault(max(starts, key=lambda start: toggles(start, part)), set()).add(part)
    timer = Power(args, pool)
    time_pieces(args, pool, timer, found, {(start, start + args.window): set(parts) for start, parts in reference.items()},
                [(f"virus:{part}", scope_of(part), path) for part, path in virus_files.items()])
    virus_power = {part: timer.timed[f"virus:{part}"]["total"] for part in PARTS}
    strip_virus = sum(virus_power.values())
    exact = {}

    def time_windows(windows):
        time_pieces(args, pool, timer, found, {(start, start + args.window): parts for start, parts in windows.items()})
        for start, parts in windows.items():
            for part in parts:
                exact.setdefault(start, {})[part] = timer.timed[piece_name(start, start + args.window, part)]["total"]

    time_windows(reference)
    leakage = {level: job.result() for level, job in leakage_jobs.items()}
    for level in ("tile", "strip"):
        if f"full:{level}" not in timer.timed:
            raise InputError(f"no power of the {level}'s clock network at the full rate")
    ceiling = {part: {"clock": timer.timed[f"full:{level_of(part)}"]["clock"],
                      "leakage": leakage[level_of(part)]} for part in PARTS}

    # The first grid is cut where the span's toggles, at the virus's energy per toggle, already
    # point to a bound above the virus. Toggles only plan the cuts: every range still gets its own
    # span timed.
    virus_ps = virus_window["end_ps"] - virus_window["start_ps"]
    ranges = {}
    for first, following in list(zip(starts, starts[1:])) or [(starts[0], starts[0])]:
        end = following + args.window
        guesses = []
        for part in PARTS:
            virus_figure = timer.timed[f"virus:{part}"]
            per_toggle = (virus_figure["total"] - virus_figure["leakage"] - virus_figure["clock"]) * virus_ps / max(
                1, virus_window["toggles"][part])
            rate = (found[end]["toggles"][part] - found[first]["toggles"][part]) / max(1, found[end]["ps"] - found[first]["ps"])
            guesses.append(({"total": per_toggle * rate, "leakage": 0.0, "clock": 0.0}, ceiling[part], virus_power[part]))
        pieces = pieces_needed(following - first, args.window, guesses, 1) if following - first > 1 else 1
        points = sorted({first + round(k * (following - first) / pieces) for k in range(pieces + 1)})
        for piece in zip(points, points[1:]):
            ranges[piece] = {}
    if len(ranges) > args.most_ranges:
        raise InputError(f"the workload's toggles call for {len(ranges)} start ranges, more than {args.most_ranges}")
    widths = [following - first for first, following in ranges]
    print(f"first cut: {len(ranges)} start ranges of {min(widths)} to {max(widths)} cycles", flush=True)
    simulate_points({point + offset for point in {first for first, _ in ranges} | {following for _, following in ranges}
                     for offset in (0, args.window)})

    # Each start range (first, following) holds the windows that start in it, and each of them lies
    # inside the span from first to following plus one window. A part's figure for the range is the
    # lowest bound of any span timed over it, or the exact power of its windows once the range is a
    # cycle wide.
    pending = {key: set(PARTS) for key in ranges}
    failed_exact = []
    while pending:
        time_pieces(args, pool, timer, found,
                    {(first, following + args.window): parts for (first, following), parts in pending.items()})
        for (first, following), parts in pending.items():
            end = following + args.window
            span_ps = found[end]["ps"] - found[first]["ps"]
            for part in parts:
                name = piece_name(first, end, part)
                value = window_bound(timer.timed[name], span_ps, window_ps, ceiling[part])
                held = ranges[(first, following)].get(part)
                if held is None or value < held["value"]:
                    ranges[(first, following)][part] = {"how": "span", "value": value, "span": (first, end),
                                                        "span_mw": timer.timed[name]["total"]}

        over = {}
        for key, figures in ranges.items():
            parts = {part for part in PARTS[1:] if figures[part]["value"] > virus_power[part]}
            if strip_figure(key, figures, exact) > strip_virus:
                parts = set(PARTS)
            parts = {part for part in parts if figures[part]["how"] == "span"}
            if parts:
                over[key] = parts

        # The windows at both ends of a range are timed once it is a cycle wide, and sooner where the
        # span's own power already reaches the virus, since such a range most likely holds a window
        # that does.
        ends = {}
        for (first, following), parts in over.items():
            for part in parts:
                figure = ranges[(first, following)][part]
                if following - first <= 1 or figure["span_mw"] > virus_power[part]:
                    for start in (first, following):
                        if part not in exact.get(start, {}):
                            ends.setdefault(start, set()).add(part)
        if ends:
            time_windows(ends)
        failed_exact = [(start, part) for start, figures in exact.items() for part, value in figures.items()
                        if part != "strip" and value > virus_power[part]]
        failed_exact += [(start, "whole") for start, figures in exact.items()
                         if len(figures) == len(PARTS) and sum(figures.values()) > strip_virus]
        if failed_exact:
            break

        pending = {}
        cuts = {}
        for (first, following), parts in over.items():
            if following - first <= 1:
                for part in parts:
                    value = max(exact[first][part], exact[following][part])
                    ranges[(first, following)][part] = {"how": "exact", "value": value, "span": None,
                                                        "span_mw": None}
                continue
            pieces = pieces_needed(following - first, args.window, [
                (timer.timed[piece_name(*ranges[(first, following)][part]["span"], part)], ceiling[part],
                 virus_power[part]) for part in parts])
            cuts[(first, following)] = sorted({first + round(k * (following - first) / pieces)
                                               for k in range(pieces + 1)})
        if len(ranges) + sum(len(points) - 2 for points in cuts.values()) > args.most_ranges:
            raise InputError(f"the bound still exceeds the virus in {len(cuts)} start ranges of down to "
                             f"{min(following - first for first, following in cuts)} cycles, and they would "
                             f"take more than {args.most_ranges} ranges in all")
        simulate_points({point + offset for points in cuts.values() for point in points[1:-1]
                         for offset in (0, args.window)})
        for key, points in cuts.items():
            figures = ranges.pop(key)
            for piece in zip(points, points[1:]):
                ranges[piece] = dict(figures)
                pending[piece] = over[key]
    return {"found": found, "starts": sorted({first for first, _ in ranges} | {following for _, following in ranges}),
            "ranges": dict(sorted(ranges.items())), "exact": exact, "reference": reference, "virus_window": virus_window,
            "virus_power": virus_power, "timer": timer, "ceiling": ceiling, "window_ps": window_ps,
            "failed_exact": failed_exact}


# The whole strip's figure of a range is the sum of its parts' figures, but where every part is
# exact it is the higher of its two windows.
def strip_figure(key, figures, exact):
    if all(figures[part]["how"] == "exact" for part in PARTS):
        return max(sum(exact[start][part] for part in PARTS) for start in key)
    return sum(figures[part]["value"] for part in PARTS)


def part_label(part):
    return "strip's own cells" if part == "strip" else f"tile {part[4:]}"


def report(args, result):
    found, ranges, exact, timer = result["found"], result["ranges"], result["exact"], result["timer"]
    virus_power, virus_window, ceiling = result["virus_power"], result["virus_window"], result["ceiling"]
    window = args.window
    table = write_table(args, found, sorted(set(result["starts"]) | set(exact)), timer.timed)
    bounds = os.path.join(args.out, "bounds.txt")
    with open(bounds, "w") as out:
        out.write("first  last   span_end  part     span_mw   bound_mw  virus_mw  from\n")
        for (first, following), figures in ranges.items():
            for part in PARTS:
                figure = figures.get(part)
                if figure is None:
                    continue
                how = "exact" if figure["how"] == "exact" else f"span {figure['span'][0]} to {figure['span'][1]}"
                span_mw = f"{1000 * figure['span_mw']:8.3f}" if figure["span_mw"] is not None else f"{'':8s}"
                out.write(f"{first:5d}  {following:5d}  {following + window:8d}  {part:7s}  {span_mw}  "
                          f"{1000 * figure['value']:8.3f}  {1000 * virus_power[part]:8.3f}  {how}\n")

    failed = False
    widths = [following - first for first, following in ranges]
    print(f"every window start from {min(first for first, _ in ranges)} to {max(b for _, b in ranges)} lies in one "
          f"of {len(ranges)} start ranges of {min(widths)} to {max(widths)} cycles; bounds in {bounds}, windows by "
          f"toggles in {table}")
    print("ceilings: " + ", ".join(
        f"{level} leakage {1000 * ceiling[part]['leakage']:.3f} mW with every cell at its leakiest, clock network "
        f"{1000 * ceiling[part]['clock']:.3f} mW at the full rate of its clocks"
        for level, part in (("tile", "tile0"), ("strip's own cells", "strip"))))

    # the premises of the bound, checked wherever exact figures exist
    for name, figure in timer.timed.items():
        if name.startswith("full:"):
            continue
        part = name.split(":")[1]
        if figure["clock"] > ceiling[part]["clock"] * (1 + 1e-6):
            print(f"FAIL  {name} draws {1000 * figure['clock']:.3f} mW in its clock network, above the full-rate "
                  f"figure {1000 * ceiling[part]['clock']:.3f} mW")
            failed = True
        if figure["leakage"] > ceiling[part]["leakage"] * (1 + 1e-6):
            print(f"FAIL  {name} leaks {1000 * figure['leakage']:.3f} mW, above the ceiling "
                  f"{1000 * ceiling[part]['leakage']:.3f} mW")
            failed = True
    for start, figures in exact.items():
        for (first, following), held in ranges.items():
            if not first <= start <= following:
                continue
            for part, value in figures.items():
                if part in held and held[part]["how"] == "span" and value > held[part]["value"] * (1 + 1e-6):
                    print(f"FAIL  {part_label(part)}: the window from cycle {start} draws {1000 * value:.3f} mW, "
                          f"above the bound {1000 * held[part]['value']:.3f} mW of the span from cycle "
                          f"{held[part]['span'][0]} to {held[part]['span'][1]} that holds it")
                    failed = True

    def highest_exact(parts):
        timed = [start for start, figures in exact.items() if all(part in figures for part in parts)]
        if not timed:
            return None, 0.0
        best = max(timed, key=lambda start: sum(exact[start][part] for part in parts))
        return best, sum(exact[best][part] for part in parts)

    def window_text(start):
        return describe(span_of(found, start, start + window))

    def worst_text(key, figures, parts):
        how = {figures[part]["how"] for part in parts}
        if how == {"exact"}:
            return f"starts {key[0]} to {key[1]}, exact"
        spans = {figures[part]["span"] for part in parts if figures[part]["how"] == "span"}
        return f"starts {key[0]} to {key[1]}, " + ", ".join(
            f"bound of the span from cycle {span[0]} to {span[1]}" for span in sorted(spans))

    lowest = None
    for part in PARTS[1:]:
        key, figures = max(ranges.items(), key=lambda item: item[1][part]["value"])
        bound = figures[part]["value"]
        ok = bound <= virus_power[part] and not any(p == part for _, p in result["failed_exact"])
        failed |= not ok
        best, highest = highest_exact([part])
        ratio = virus_power[part] / bound
        print(f"{'PASS' if ok else 'FAIL'}  tile {part[4:]}: virus {1000 * virus_power[part]:.3f} mW from "
              f"{describe(virus_window)}; every window at most {1000 * bound:.3f} mW ({worst_text(key, figures, [part])}), "
              f"ratio {ratio:.3f}; highest timed window {1000 * highest:.3f} mW from {window_text(best)}")
        if lowest is None or ratio < lowest[0]:
            lowest = (ratio, part)
    strip_virus = sum(virus_power.values())
    key, figures = max(ranges.items(), key=lambda item: strip_figure(item[0], item[1], exact))
    bound = strip_figure(key, figures, exact)
    ok = bound <= strip_virus and not any(p == "whole" for _, p in result["failed_exact"])
    failed |= not ok
    best, highest = highest_exact(PARTS)
    print(f"{'PASS' if ok else 'FAIL'}  whole strip: virus {1000 * strip_virus:.3f} mW from {describe(virus_window)}; "
          f"every window at most {1000 * bound:.3f} mW (starts {key[0]} to {key[1]}), ratio {strip_virus / bound:.3f}; "
          f"highest timed window {1000 * highest:.3f} mW from {window_text(best)}")
    for start, part in result["failed_exact"]:
        figures = exact[start]
        value = sum(figures.values()) if part == "whole" else figures[part]
        limit = strip_virus if part == "whole" else virus_power[part]
        print(f"FAIL  {'whole strip' if part == 'whole' else part_label(part)}: the window from {window_text(start)} "
              f"draws {1000 * value:.3f} mW, exactly, above the virus's {1000 * limit:.3f} mW")
    best, highest = highest_exact(["strip"])
    print(f"info  strip's own cells: virus {1000 * virus_power['strip']:.3f} mW, highest timed window "
          f"{1000 * highest:.3f} mW from {window_text(best)}")
    windows = sum(len(figures) for figures in exact.values())
    pieces = sum(1 for name in timer.timed if not name.startswith(("full:", "virus:")))
    print(f"figures of one part each, besides the virus: {pieces - windows} of spans and {windows} of windows, "
          f"{len(timer.copies)} of them taken from a tile with the same activity")
    print(f"lowest tile ratio {lowest[0]:.3f} at tile {lowest[1][4:]}")
    print(f"virus activity in {os.path.join(args.out, 'virus.saif')}, its window in "
          f"{os.path.join(args.out, 'virus_window.txt')}")
    print("WINDOW POWER FAIL" if failed else "WINDOW POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
