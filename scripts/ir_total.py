#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import InputError, colour, drop_grid, read_def, read_voltages, write_png  # noqa: E402
from pixel_font import HEIGHT, draw_text, text_width  # noqa: E402

WIDTH = 760
MARGIN = 12
LINE = 2 * HEIGHT + 4
BAR = 16
BAR_SPAN = 1.2
TICK_MV = 5
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (235, 235, 235)


def strip_drops(path, rail_drop, tiles):
    counts = {tile: 0 for tile in tiles}
    drops = {}
    for instance, _, _, _, volts in read_voltages(path):
        if instance in counts:
            counts[instance] += 1
            drops[instance] = rail_drop(volts)
    for tile, count in counts.items():
        if count != 1:
            raise InputError(f"{path}: {tile} appears {count} times, not once")
    return drops


def line(pixels, text, top, scale=2):
    # a long instance name drops to the small font rather than leave the picture
    if text_width(text, scale) > WIDTH - 2 * MARGIN:
        scale = 1
    draw_text(pixels, text, MARGIN, top + (LINE - HEIGHT * scale) // 2, BLACK, scale)


def blank(rows):
    return [[WHITE] * WIDTH for _ in range(rows)]


def outline(pixels, left, top, width, height):
    for x in range(left - 1, left + width + 1):
        pixels[top - 1][x] = BLACK
        pixels[top + height][x] = BLACK
    for y in range(top - 1, top + height + 1):
        pixels[y][left - 1] = BLACK
        pixels[y][left + width] = BLACK


def mark(pixels, x, y):
    for offset in range(-5, 6):
        for dx, dy in ((offset, 0), (0, offset)):
            if 0 <= y + dy < len(pixels) and 0 <= x + dx < WIDTH:
                pixels[y + dy][x + dx] = BLACK


def picture(path, tile, verdict, rails, grids, die, pixels_per_um, args, limit):
    map_width = len(grids[0][0])
    map_height = len(grids[0])
    left = (WIDTH - map_width) // 2
    pixels = blank(MARGIN + LINE)
    line(pixels, f"{tile}  {verdict}  at {args.scale:g} times the virus power", MARGIN)

    for (name, strip, worst), grid in zip(rails, grids):
        instance, x, y, own = worst
        total = args.scale * (strip + own)
        top = len(pixels) + 2
        pixels += blank(map_height + 4)
        for row in range(map_height):
            for column in range(map_width):
                value = grid[row][column]
                pixels[top + row][left + column] = EMPTY if value is None else \
                    colour(args.scale * (strip + value) / limit)
        outline(pixels, left, top, map_width, map_height)
        mark(pixels, left + int((x - die[0]) * pixels_per_um), top + map_height - 1 - int((y - die[1]) * pixels_per_um))
        rows = len(pixels)
        pixels += blank(2 * LINE)
        line(pixels, f"{name} worst {1000 * total:.2f} mV ({100 * total / args.supply:.3f}%), "
                     f"strip {1000 * strip:.2f} + tile {1000 * own:.2f} mV", rows)
        line(pixels, f"at {tile}/{instance} ({x:.1f}, {y:.1f}) um", rows + LINE)

    # scale from no drop to past the limit, magenta beyond it
    top = len(pixels) + LINE + 4
    pixels += blank(LINE + 4 + BAR + 2 * LINE + 8)
    span = BAR_SPAN * limit
    bar_width = WIDTH - 2 * MARGIN - 24
    for column in range(bar_width):
        for row in range(BAR):
            pixels[top + row][MARGIN + column] = colour(column * span / bar_width / limit)
    outline(pixels, MARGIN, top, bar_width, BAR)
    line(pixels, f"mV and % of {args.supply:g} V", top - LINE - 2)
    limit_x = MARGIN + int(bar_width * limit / span)
    for row in range(top - LINE + 4, top + BAR + 4):
        pixels[row][limit_x] = BLACK
        pixels[row][limit_x + 1] = BLACK
    label = f"{args.limit_pct:g}% limit {1000 * limit:.1f} mV "
    draw_text(pixels, label, limit_x - text_width(label, 2), top - LINE + 2, BLACK, 2)
    millivolts = 0
    while millivolts <= 1000 * span:
        x = MARGIN + int(bar_width * millivolts / (1000 * span))
        for row in range(top + BAR, top + BAR + 6):
            pixels[row][x] = BLACK
        for text, row in ((f"{millivolts} mV", top + BAR + 8),
                          (f"{100 * millivolts / 1000 / args.supply:.2f}%", top + BAR + 8 + LINE)):
            width = text_width(text, 2)
            draw_text(pixels, text, max(0, min(x - width // 2, WIDTH - width)), row, BLACK, 2)
        millivolts += TICK_MV
    pixels += blank(MARGIN)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description="drop of each tile of the strip, the strip's grid and the tile's own added")
    parser.add_argument("--strip-voltages", required=True, help="strip's voltage file of the supply rail")
    parser.add_argument("--strip-ground", required=True, help="strip's voltage file of the ground rail")
    parser.add_argument("--tile-voltages", required=True,
                        help="each tile's own voltage file of the supply rail, {tile} standing for its instance")
    parser.add_argument("--tile-ground", required=True,
                        help="each tile's own voltage file of the ground rail, {tile} standing for its instance")
    parser.add_argument("--def", dest="def_file", required=True, help="tile's DEF")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances u_tile_0 on")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on each rail's drop, % of the supply")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor applied to the sum")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    tiles = [f"u_tile_{index}" for index in range(args.tiles)]
    if any("{tile}" not in path for path in (args.tile_voltages, args.tile_ground)):
        parser.error("--tile-voltages and --tile-ground must hold {tile}")
    try:
        die, _ = read_def(args.def_file)
        rails = []
        for name, strip_path, tile_path, drop_of in (
                ("VDD", args.strip_voltages, args.tile_voltages, lambda v: args.supply - v),
                ("VSS", args.strip_ground, args.tile_ground, lambda v: v)):
            strip = strip_drops(strip_path, drop_of, tiles)
            own = {tile: [(instance, x, y, drop_of(volts))
                          for instance, _, x, y, volts in read_voltages(tile_path.replace("{tile}", tile))]
                   for tile in tiles}
            rails.append((name, strip, own))
    except InputError as error:
        print(f"FAIL  strip drop: {error}")
        print("STRIP DROP FAIL")
        return 1

    limit = args.supply * args.limit_pct / 100
    print(f"tile maps: each tile's own drop under its own activity, {args.tile_voltages} and {args.tile_ground}")

    pixels_per_um = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    map_width = int((die[2] - die[0]) * pixels_per_um)
    map_height = int((die[3] - die[1]) * pixels_per_um)

    os.makedirs(args.out, exist_ok=True)
    failed = False
    worst_total = None
    for tile in tiles:
        tile_failed = False
        tile_rails = []
        grids = []
        for name, strip, own in rails:
            instance, x, y, drop = max(own[tile], key=lambda point: point[3])
            total = args.scale * (strip[tile] + drop)
            ok = total <= limit
            tile_failed |= not ok
            tile_rails.append((name, strip[tile], (instance, x, y, drop)))
            grids.append(drop_grid([(x, y, drop) for _, x, y, drop in own[tile]], die, map_width, map_height,
                                   pixels_per_um))
            if worst_total is None or total > worst_total[0]:
                worst_total = (total, tile, name)
            print(f"{'PASS' if ok else 'FAIL'}  {tile} {name} worst {1000 * total:.2f} mV "
                  f"({100 * total / args.supply:.3f}%) at {tile}/{instance} ({x:.1f}, {y:.1f}) um, "
                  f"{args.scale:g} times strip {1000 * strip[tile]:.2f} mV plus tile {1000 * drop:.2f} mV, "
                  f"limit {1000 * limit:.2f} mV ({args.limit_pct:g}%)")
        failed |= tile_failed
        path = os.path.join(args.out, f"ir_total_{tile}.png")
        picture(path, tile, "FAIL" if tile_failed else "PASS", tile_rails, grids, die, pixels_per_um, args, limit)

    print(f"worst {worst_total[1]} {worst_total[2]} {1000 * worst_total[0]:.2f} mV "
          f"({100 * worst_total[0] / args.supply:.3f}%) against {1000 * limit:.2f} mV")
    print(f"maps {args.out}/ir_total_u_tile_*.png (VDD above VSS, north up, cross at the worst cell)")
    print("STRIP DROP FAIL" if failed else "STRIP DROP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
