#!/usr/bin/env python3
"""Hold cells of a routed tile by the class of path that each one pads."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PORT_CLASSES = [
    ("bond_rx", "bond inputs"), ("flit_tx_valid", "flit inputs"), ("flit_tx_data", "flit inputs"),
    ("ring_in", "ring inputs"), ("scan_in", "chain heads from scan_in"), ("rst_n", "resets"),
    ("ring_rst_n", "resets"),
]
OUTPUT_CLASSES = [
    ("bond_tx", "bond outputs"), ("flit_", "flit outputs"), ("ring_out", "ring outputs"),
    ("scan_out", "scan outputs"),
]
CLASSES = ["bond inputs", "flit inputs", "flit outputs", "ring inputs", "bond outputs", "ring outputs",
           "shift paths within chains", "crossings from ring_clk", "chain heads from scan_in",
           "register to register", "resets", "scan outputs", "unclassified"]


def read(path):
    text = open(path).read()
    ports = set()
    for direction, body in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        for name in body.split(","):
            ports.add(name.strip())
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise ValueError(f"no cell read from {path}")
    return cells, drivers, loads


def base(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def is_hold(name):
    return name.startswith("hold")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


SEQUENTIAL = ("SDF", "DFF", "DLL", "ICG", "DHL")
DEPTH = 8


def source(net, cells, drivers):
    """Ports and registers behind a net, through at most DEPTH combinational cells."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            found.append(("port", base(net)))
            continue
        name, _pin = drivers[net]
        master, pins = cells[name]
        if master.startswith(SEQUENTIAL):
            found.append(("cell", name))
            continue
        if depth >= DEPTH:
            continue
        increment = 0 if is_hold(name) or is_buffer(master) else 1
        frontier.extend((value, depth + increment) for key, value in pins.items() if key not in OUTPUT_PINS)
    return found


def sinks(net, cells, loads, ports):
    """Output ports and register pins ahead of a net, through at most DEPTH combinational cells."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if base(net) in ports:
            found.append(("port", base(net), ""))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(SEQUENTIAL):
                found.append(("cell", name, pin))
                continue
            if depth >= DEPTH:
                continue
            increment = 0 if is_hold(name) or is_buffer(master) else 1
            frontier.extend((value, depth + increment) for key, value in pins.items() if key in OUTPUT_PINS)
    return found


def clock_of(name, cells, drivers, memo):
    """The clock port that reaches a register's clock pin through buffers and clock gates."""
    if name in memo:
        return memo[name]
    master, pins = cells[name]
    net = pins.get("CLK", "")
    for _ in range(100):
        if net not in drivers:
            break
        driver, _pin = drivers[net]
        driver_pins = cells[driver][1]
        net = driver_pins.get("CLK", driver_pins.get("A", ""))
    memo[name] = base(net)
    return memo[name]


def classify(starts, ends, cells, clocks):
    start_ports = [name for kind, name in starts if kind == "port"]
    start_cells = [name for kind, name in starts if kind == "cell"]
    for prefix, label in PORT_CLASSES:
        if any(name.startswith(prefix) for name in start_ports):
            return label
    for prefix, label in OUTPUT_CLASSES:
        if any(kind == "port" and name.startswith(prefix) for kind, name, _pin in ends):
            return label
    if any(clocks(name) == "ring_clk" for name in start_cells) and any(
            kind == "cell" and clocks(name) == "clk" for kind, name, _pin in ends):
        return "crossings from ring_clk"
    if any(pin == "SI" for _kind, _name, pin in ends) or any(
            pin == "D" and cells[name][0].startswith("DLL") for kind, name, pin in ends if kind == "cell"):
        return "shift paths within chains"
    if start_cells and ends:
        return "register to register"
    return "unclassified"


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", re.M)


def bands(def_path, tile_size):
    """The strip's hold cells by band: north of the tiles, south of them, or in a channel."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tiles = []
    holds = []
    for name, master, x, y in COMPONENT.findall(text):
        if master == "lrf_tile":
            tiles.append((int(x), int(y)))
        elif name.startswith(("hold", "port_hold")):
            holds.append((int(x), int(y)))
    if not tiles:
        raise ValueError(f"no tile in {def_path}")
    width, height = (round(value * units) for value in tile_size)
    bottom = min(y for _x, y in tiles)
    top = bottom + height
    counts = collections.Counter()
    for x, y in holds:
        if y >= top:
            counts["north band"] += 1
        elif y < bottom:
            counts["south band"] += 1
        elif any(tile_x <= x < tile_x + width for tile_x, _y in tiles):
            counts["over a tile"] += 1
        else:
            counts["channels"] += 1
    return counts, len(holds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--strip-def", help="count the strip's hold cells by band instead")
    parser.add_argument("--tile-size", nargs=2, type=float, default=[230.256, 59.13])
    args = parser.parse_args()
    if args.strip_def:
        try:
            counts, total = bands(args.strip_def, args.tile_size)
        except (OSError, ValueError, AttributeError) as error:
            print(f"FAIL  {error}")
            return 1
        for band in ["north band", "south band", "channels", "over a tile"]:
            print(f"{band:30s} {counts[band]:6d}")
        print(f"{'hold cells':30s} {total:6d}")
        return 0
    try:
        cells, drivers, loads = read(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    text = open(args.netlist).read()
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
    counts = collections.Counter()
    memo = {}

    def clocks(register):
        return clock_of(register, cells, drivers, memo)

    for name, (master, pins) in cells.items():
        if not is_hold(name):
            continue
        starts = source(pins.get("A", ""), cells, drivers)
        ends = sinks(pins.get("Y", ""), cells, loads, ports)
        counts[classify(starts, ends, cells, clocks)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no hold cell in {args.netlist}")
        return 1
    for label in CLASSES:
        if counts[label]:
            print(f"{label:30s} {counts[label]:6d}")
    print(f"{'hold cells':30s} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
