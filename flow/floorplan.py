#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_LENGTH = 0.3
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def on_track(layer, position):
    offset, pitch = TRACKS[layer]
    return round(offset + round((position - offset) / pitch) * pitch, 4)


def read_ports(netlist, top):
    text = open(netlist).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body.group(1), re.M
    ):
        for name in names.split(","):
            name = name.strip()
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports[name] = (direction, width)
    return ports


def bits(ports, name):
    direction, width = ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def netlist_area(netlist, top, sizes):
    text = open(netlist).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S).group(1)
    area = 0.0
    scan_area = 0.0
    count = 0
    for master in re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", body, re.M):
        count += 1
        area += sizes[master]
        stem, vt = master.split("_ASAP7_75t_")
        twin = SCAN_TWIN.get(stem)
        scan_area += sizes[f"{twin}_ASAP7_75t_{vt}"] if twin else sizes[master]
    return count, area, scan_area


class Pins:
    def __init__(self):
        self.lines = []

    def place(self, name, layer, x, y, vertical):
        width = PIN_WIDTH[layer]
        size = f"{width} {PIN_LENGTH}" if vertical else f"{PIN_LENGTH} {width}"
        self.lines.append(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary"
        )

    def edge_row(self, names, layer, center, pitch, y):
        start = center - pitch * (len(names) - 1) / 2
        for i, name in enumerate(names):
            self.place(name, layer, on_track(layer, start + i * pitch), y, True)

    def edge_column(self, names, layer, positions, x):
        for name, y in zip(names, positions):
            self.place(name, layer, x, on_track(layer, y), False)


def free_positions(count, low, high, blocked):
    span = (high - low) / count
    positions = []
    for i in range(count):
        y = low + span * (i + 0.5)
        for strap_low, strap_high in blocked:
            if strap_low - 0.1 <= y <= strap_high + 0.1:
                y = strap_high + 0.2 if y - strap_low > strap_high - y else strap_low - 0.2
        positions.append(y)
    return positions


def m6_straps(grid):
    straps = []
    pair = 2 * grid["width"] + grid["spacing"]
    for offset, pitch, count in grid["stripes"]:
        for k in range(count):
            y = grid["core_y0"] + offset + k * pitch
            straps.append((y, y + pair))
    return straps


def tile_grid(core_y0, core_height, args):
    north = core_y0 + core_height * (1 - args.north_band)
    south = core_y0 + core_height * args.south_band
    grid = {"width": 0.288, "spacing": 0.096, "core_y0": core_y0, "north": north, "south": south}
    pair = 2 * grid["width"] + grid["spacing"]
    grid["stripes"] = []
    bands = [
        (core_y0, south, args.strap_pitch_south),
        (south, north, args.strap_pitch_middle),
        (north, core_y0 + core_height, args.strap_pitch_north),
    ]
    for low, high, pitch in bands:
        offset = round(low - core_y0 + pitch / 2 - pair / 2, 4)
        count = int((high - core_y0 - offset - pair) // pitch) + 1
        grid["stripes"].append((offset, pitch, count))
    return grid


def tile(args):
    ports = read_ports(args.netlist, args.top)
    die_width, die_height = args.die
    margin = args.margin
    core = (margin, margin, die_width - margin, die_height - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    sizes = read_macro_sizes(args.lef)
    count, area, scan_area = netlist_area(args.netlist, args.top, sizes)
    report = [
        f"cells {count}",
        f"netlist area {area:.1f} um2, with scan flops {scan_area:.1f} um2",
        f"core {core_width:.3f} x {core_height:.3f} um, {core_width * core_height:.1f} um2",
        f"utilization {100 * scan_area / (core_width * core_height):.1f}% with scan flops",
    ]
    proposed_height = math.sqrt(scan_area / args.utilization / args.aspect)
    report.append(
        f"outline at {100 * args.utilization:.0f}% and {args.aspect:.0f}:1 would be "
        f"{snap(proposed_height * args.aspect, SITE_WIDTH):.3f} x {snap(proposed_height, ROW_HEIGHT):.2f} um core"
    )

    grid = tile_grid(core[1], core_height, args)
    pins = Pins()

    # bond pins in column order, control group between groups 3 and 4
    groups = 8
    bonds = ports["bond_tx_data"][1] // groups
    columns = [list(range(g * bonds, (g + 1) * bonds)) for g in range(groups)]
    columns.insert(groups // 2, None)
    slots = []
    widths = []
    for column in columns:
        if column is None:
            tx, rx = bits(ports, "bond_tx_ctrl"), bits(ports, "bond_rx_ctrl")
        else:
            tx = [f"bond_tx_data[{b}]" for b in column]
            rx = [f"bond_rx_data[{b}]" for b in column]
        for pair in zip(tx, rx):
            slots.extend(pair)
        widths.append(len(tx) + len(rx))
    slot_pitch = core_width / len(slots)
    column_edges = [core[0]]
    for width in widths:
        column_edges.append(column_edges[-1] + slot_pitch * width)
    for i, name in enumerate(slots):
        x = on_track("M5", core[0] + slot_pitch * (i + 0.5))
        pins.place(name, "M5", x, die_height, True)

    # flit ports and clocks at the middle of the south edge
    south = (
        bits(ports, "flit_tx_valid")[:1] + bits(ports, "flit_tx_data")[:64]
        + bits(ports, "flit_tx_valid")[1:] + bits(ports, "flit_tx_data")[64:]
        + bits(ports, "flit_tx_credit") + bits(ports, "flit_tx_ready")
        + ["rst_n", "ring_rst_n", "clk", "ring_clk"]
        + bits(ports, "flit_rx_valid")[:1] + bits(ports, "flit_rx_data")[:64]
        + bits(ports, "flit_rx_valid")[1:] + bits(ports, "flit_rx_data")[64:]
    )
    pins.edge_row(south, "M5", die_width / 2, args.flit_pitch, 0.0)

    # ring on M4 in the south band, west in and east out at the same heights
    ring_in = bits(ports, "ring_in_valid") + bits(ports, "ring_in_data")
    ring_out = bits(ports, "ring_out_valid") + bits(ports, "ring_out_data")
    ring_y = [core[1] + 1.0 + 0.48 * i for i in range(len(ring_in))]
    pins.edge_column(ring_in, "M4", ring_y, 0.0)
    pins.edge_column(ring_out, "M4", ring_y, die_width)

    # scan on M6 between the supply straps, chain 0 at the north
    straps = m6_straps(grid)
    chains = ports["scan_in"][1]
    scan_y = list(reversed(free_positions(chains, core[1], core[3], straps)))
    pins.edge_column(bits(ports, "scan_in"), "M6", scan_y, 0.0)
    pins.edge_column(bits(ports, "scan_out"), "M6", scan_y, die_width)
    controls_y = free_positions(1, ring_y[-1] + 1.0, scan_y[-1] - 0.5, straps)[0]
    pins.edge_column(["scan_en", "test_mode"], "M6", [controls_y, controls_y + 0.64], 0.0)

    placed = {line.split("{")[1].split("}")[0] for line in pins.lines}
    missing = [b for p in ports for b in bits(ports, p) if b not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a place: {' '.join(missing[:8])}")

    with open(args.out, "w") as out:
        out.write(f"# made by flow/floorplan.py from {args.netlist}\n")
        out.write(f"set floorplan_core {{{' '.join(f'{v:.4f}' for v in core)}}}\n")
        out.write(f"set floorplan_columns {{{' '.join(f'{v:.4f}' for v in column_edges)}}}\n")
        out.write(f"set floorplan_south {grid['south']:.4f}\n")
        out.write(f"set floorplan_m6_stripes {{{' '.join('{' + ' '.join(str(v) for v in band) + '}' for band in grid['stripes'])}}}\n")
        out.write("proc floorplan_place_pins {} {\n")
        for line in pins.lines:
            out.write(f"  {line}\n")
        out.write("}\n")
    print("\n".join(report))


def read_lef_pins(lef, macro):
    pins = {}
    size = None
    inside = False
    pin = None
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and pin and words[:1] == ["RECT"] and pin not in pins:
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        elif inside and words[:2] == ["END", macro]:
            break
    return size, pins


def strip(args):
    ports = read_ports(args.netlist, args.top)
    (tile_width, tile_height), tile_pins = read_lef_pins(args.tile_lef, "lrf_tile")
    tiles = 8
    die_width, die_height = args.die
    margin = args.margin
    # Tiles stand on whole M5 pitches, so that their pins stay on the strip's tracks, and the
    # west end on whole sites as well.
    pitch = TRACKS["M5"][1]
    common = math.lcm(round(pitch * 1000), round(SITE_WIDTH * 1000)) / 1000
    channel = snap_down(args.channel, pitch)
    edge = snap_down((die_width - tiles * tile_width - (tiles - 1) * channel) / 2, common)
    tile_y = snap_down(die_height - margin - args.north - tile_height, ROW_HEIGHT)
    south_band = tile_y - margin
    if edge < args.edge or die_height < args.height or south_band < args.south_min:
        sys.exit(f"floorplan: strip {die_width} x {die_height} leaves an edge of {edge:.3f} um "
                 f"and a south band of {south_band:.2f} um")
    tile_x = [snap_down(edge + t * (tile_width + channel), pitch) for t in range(tiles)]

    pins = Pins()

    # bond ports straight above the tile bond pins, flit ports straight below the flit pins
    for name, (direction, width) in ports.items():
        if not (name.startswith("bond_") or name.startswith("flit_")):
            continue
        per_tile = width // tiles
        for t in range(tiles):
            for i in range(per_tile):
                tile_pin = f"{name}[{i}]" if per_tile > 1 else name
                layer, x, y = tile_pins[tile_pin]
                strip_pin = f"{name}[{per_tile * t + i}]"
                edge_y = die_height if name.startswith("bond_") else 0.0
                pins.place(strip_pin, layer, tile_x[t] + x, edge_y, True)

    # Clocks and resets enter at the middle of the south edge, between tiles 3 and 4. At the
    # west end the resets would have to cross the whole strip to tile 7 within their bound.
    pins.edge_row(["rst_n", "clk", "ring_clk", "ring_rst_n"], "M5", die_width / 2, 0.48, 0.0)

    # host port on M4 at the west end of the south band
    host = (
        bits(ports, "ring_in_valid") + bits(ports, "ring_in_data") + bits(ports, "ring_in_ready")
        + bits(ports, "ring_out_valid") + bits(ports, "ring_out_data")
    )
    pins.edge_column(host, "M4", [margin + 1.0 + 0.48 * i for i in range(len(host))], 0.0)

    # scan chains 0 to 7 level with the tiles' chains, 8 and 9 in the south band
    scan_y = [tile_y + tile_pins[f"scan_in[{k}]"][2] for k in range(8)]
    scan_y += [tile_y / 2 - 0.64, tile_y / 2 + 0.64]
    pins.edge_column(bits(ports, "scan_in"), "M6", scan_y, 0.0)
    pins.edge_column(bits(ports, "scan_out"), "M6", scan_y, die_width)
    controls = [tile_y + tile_pins["scan_en"][2], tile_y + tile_pins["test_mode"][2]]
    pins.edge_column(["scan_en", "test_mode"], "M6", controls, 0.0)

    placed = {line.split("{")[1].split("}")[0] for line in pins.lines}
    missing = [b for p in ports for b in bits(ports, p) if b not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a place: {' '.join(missing[:8])}")

    bumps = []
    rows = [die_height / 2 - args.bump_pitch / 2, die_height / 2 + args.bump_pitch / 2]
    x = args.bump_pitch / 2
    column = 0
    while x < die_width:
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, x, y))
        x += args.bump_pitch
        column += 1

    with open(args.out, "w") as out:
        out.write(f"# made by flow/floorplan.py from {args.netlist} and {args.tile_lef}\n")
        out.write(f"set floorplan_core {{{margin} {margin} {die_width - margin:.4f} {die_height - margin:.4f}}}\n")
        out.write(f"set floorplan_tile_y {tile_y:.4f}\n")
        out.write(f"set floorplan_tile_x {{{' '.join(f'{x:.4f}' for x in tile_x)}}}\n")
        out.write(f"set floorplan_tile_size {{{tile_width} {tile_height}}}\n")
        out.write(f"set floorplan_bumps {{{' '.join('{' + f'{n} {x:.2f} {y:.2f}' + '}' for n, x, y in bumps)}}}\n")
        out.write("proc floorplan_place_pins {} {\n")
        for line in pins.lines:
            out.write(f"  {line}\n")
        out.write("}\n")
    print(f"strip {die_width:.3f} x {die_height:.3f} um, tiles at y {tile_y:.3f}, channel {channel:.3f} um, "
          f"edge {edge:.3f} um, south band {south_band:.2f} um, north band {args.north:.2f} um")
    print(f"bumps {len(bumps)} in two rows at y {rows[0]:.1f} and {rows[1]:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "strip"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--die", nargs=2, type=float)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--north-band", type=float, default=0.3)
    parser.add_argument("--south-band", type=float, default=0.2)
    parser.add_argument("--strap-pitch-north", type=float, default=2.7)
    parser.add_argument("--strap-pitch-middle", type=float, default=8.1)
    parser.add_argument("--strap-pitch-south", type=float, default=5.4)
    parser.add_argument("--flit-pitch", type=float, default=0.144)
    parser.add_argument("--tile-lef")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--edge", type=float, default=4.0)
    parser.add_argument("--height", type=float, default=70.0)
    parser.add_argument("--north", type=float, default=4.32)
    parser.add_argument("--south-min", type=float, default=6.0)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    args = parser.parse_args()
    if args.level == "tile":
        tile(args)
    else:
        strip(args)


if __name__ == "__main__":
    main()
