#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PIXELS_PER_UM = 4
GAP = 12
BAR = 16
HOT_SPOTS = 10
OVER = (255, 0, 255)
PASSIVE = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class InputError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"missing voltage file {path}")
    points = []
    with open(path) as source:
        header = [field.strip() for field in source.readline().split(",")]
        if header != HEADER:
            raise InputError(f"{path}:1: unparsed line: {','.join(header)}")
        for number, line in enumerate(source, 2):
            fields = [field.strip() for field in line.split(",")]
            if fields == [""]:
                continue
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            points.append((fields[0], fields[1], x, y, volts))
    if not points:
        raise InputError(f"{path}: no points")
    return points


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    units = None
    die = None
    masters = {}
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words[0] == "-":
                    masters[words[1].replace("\\", "")] = words[2]
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                die = [value / units for value in numbers]
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    return die, masters


def colour(fraction):
    if fraction > 1.0:
        return OVER
    stops = [(0.0, (20, 30, 120)), (0.35, (20, 160, 200)), (0.6, (60, 200, 60)), (0.8, (250, 220, 0)),
             (1.0, (230, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def drop_grid(drops, die, width, height, pixels_per_um=PIXELS_PER_UM):
    x0, y0, _, _ = die
    cells = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, max(0, int((x - x0) * pixels_per_um)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * pixels_per_um)))
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop

    # Cells are a few pixels apart, so each empty pixel takes the worst of its neighbours within two
    # pixels, found along the rows and then along the columns.
    across = []
    for row in cells:
        across.append([max((value for value in row[max(0, column - 2):column + 3] if value is not None), default=None)
                       for column in range(width)])
    filled = [row[:] for row in cells]
    for row in range(height):
        near_rows = across[max(0, row - 2):row + 3]
        for column in range(width):
            if cells[row][column] is None:
                filled[row][column] = max((near[column] for near in near_rows if near[column] is not None),
                                          default=None)
    return filled


def raster(drops, die, width, height, limit):
    filled = drop_grid(drops, die, width, height)
    return [[(235, 235, 235) if value is None else colour(value / limit) for value in row] for row in filled]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def tile_map(args, die, masters, tile, voltages, ground, out):
    prefix = f"{tile} " if tile else ""
    rails = []
    for name, path, drop_of in (("VDD", voltages, lambda v: args.supply - v), ("VSS", ground, lambda v: v)):
        points = read_voltages(path)
        rails.append((name, [(instance, terminal, x, y, drop_of(volts)) for instance, terminal, x, y, volts in points]))

    limit = args.supply * args.limit_pct / 100
    width = int((die[2] - die[0]) * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) * PIXELS_PER_UM) + 1
    pixels = []
    lines = []
    worsts = []
    for name, points in rails:
        worst = max(points, key=lambda point: point[4])
        worsts.append((worst[4], tile, name, worst))
        mean = sum(point[4] for point in points) / len(points)
        # the tile's share holds at 1.25 times the virus power
        ok = args.scale * worst[4] <= limit
        print(f"{'PASS' if ok else 'FAIL'}  {prefix}{name} worst drop {1000 * worst[4]:.2f} mV "
              f"({100 * worst[4] / args.supply:.3f}%) at {worst[0]} ({worst[2]:.1f}, {worst[3]:.1f}) um, "
              f"mean {1000 * mean:.2f} mV, {args.scale:g} times the power {1000 * args.scale * worst[4]:.2f} mV "
              f"({100 * args.scale * worst[4] / args.supply:.3f}%), limit {1000 * limit:.2f} mV "
              f"({args.limit_pct:g}%)")
        lines.append(f"{name}: worst {1000 * worst[4]:.3f} mV, mean {1000 * mean:.3f} mV over {len(points)} pins")
        # Fill, decap and tap cells draw no current, so the list names the working cells.
        seen = set()
        for instance, terminal, x, y, drop in sorted(points, key=lambda point: -point[4]):
            if instance in seen or PASSIVE.match(masters.get(instance.replace("\\", ""), "")):
                continue
            seen.add(instance)
            lines.append(f"  {1000 * drop:7.3f} mV  x {x:7.2f} y {y:6.2f}  {instance}")
            if len(seen) == HOT_SPOTS:
                break
        if pixels:
            pixels += [[(255, 255, 255)] * width for _ in range(GAP)]
        pixels += raster([(x, y, drop) for _, _, x, y, drop in points], die, width, height, limit)

    # scale from no drop to the limit, magenta beyond it
    pixels += [[(255, 255, 255)] * width for _ in range(GAP)]
    bar = [colour(column / (0.9 * width)) for column in range(width)]
    pixels += [bar[:] for _ in range(BAR)]

    picture = out + ".png"
    hot_spots = out + "_hot_spots.txt"
    write_png(picture, pixels)
    with open(hot_spots, "w") as listing:
        if tile:
            listing.write(f"{tile} under its own activity\n")
        listing.write(f"drop at the analysed power; colour scale 0 to {1000 * limit:.2f} mV, magenta above\n")
        listing.write("\n".join(lines) + "\n")
    print(f"{prefix}map {picture} (VDD above VSS, north up, scale 0 to {1000 * limit:.2f} mV, magenta above), "
          f"hot spots {hot_spots}")
    return worsts


def main():
    parser = argparse.ArgumentParser(description="drop map and hot spots of a level from its rails' voltage files")
    parser.add_argument("--voltages", required=True, help="voltage file of the supply rail, with {tile} if --tile")
    parser.add_argument("--ground", required=True, help="voltage file of the ground rail, with {tile} if --tile")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile", action="append", default=[],
                        help="tile instance whose own files are read, once for each tile; the verdict is the worst")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on each rail's drop, % of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor at which the drop is also given")
    parser.add_argument("--out", required=True, help="stem of the picture and the hot-spot list, with {tile} if --tile")
    args = parser.parse_args()

    if args.tile and any("{tile}" not in path for path in (args.voltages, args.ground, args.out)):
        parser.error("with --tile, --voltages, --ground and --out must hold {tile}")
    if len(set(args.tile)) != len(args.tile):
        parser.error("a tile is given twice")
    worsts = []
    try:
        die, masters = read_def(args.def_file)
        for tile in args.tile or [None]:
            paths = [path.replace("{tile}", tile) if tile else path for path in (args.voltages, args.ground, args.out)]
            worsts += tile_map(args, die, masters, tile, *paths)
    except InputError as error:
        print(f"FAIL  drop map: {error}")
        print("DROP MAP FAIL")
        return 1

    limit = args.supply * args.limit_pct / 100
    drop, tile, name, worst = max(worsts, key=lambda entry: entry[0])
    failed = args.scale * drop > limit
    if args.tile:
        print(f"{'FAIL' if failed else 'PASS'}  worst of {len(args.tile)} tiles: {tile} {name} {1000 * drop:.2f} mV "
              f"({100 * drop / args.supply:.3f}%) at {worst[0]}, {args.scale:g} times the power "
              f"{1000 * args.scale * drop:.2f} mV, limit {1000 * limit:.2f} mV ({args.limit_pct:g}%)")
    print("DROP MAP FAIL" if failed else "DROP MAP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
