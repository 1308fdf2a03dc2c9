#!/usr/bin/env python3
import argparse
import re
import sys

BUMP_PITCH = 50.0
ROW_SPACING = 50.0
FIRST_BUMP = 25.0
PAD = 20.0
POINTS_PER_PAD = 5
COLUMN_SPACING = 3.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"SPECIALNETS.*?END SPECIALNETS", text, re.S)
    if not special:
        sys.exit(f"bump_points: {path} has no supply nets")
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"- %s .*?;" % net, special.group(0), re.S)
        if not block:
            sys.exit(f"bump_points: {path} has no {net}")
        straps[net] = []
        for width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block.group(0)
        ):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                sys.exit(f"bump_points: an M9 strap of {net} is not vertical")
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0) / units, int(width) / units, low / units, high / units))
        if not straps[net]:
            sys.exit(f"bump_points: {net} has no M9 straps")
    return [v / units for v in die], straps


def bumps(die):
    x0, y0, x1, y1 = die
    middle = (y0 + y1) / 2
    rows = [middle - ROW_SPACING / 2, middle + ROW_SPACING / 2]
    found = []
    column = 0
    x = x0 + FIRST_BUMP
    while x < x1:
        for row, y in enumerate(rows):
            found.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
        x += BUMP_PITCH
        column += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Feed points of the strip's bumps on its M9 straps, as TOML.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    die, straps = read_def(args.def_file)
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(die):
        under = [s for s in straps[net] if abs(s[0] - x) + s[1] / 2 <= PAD / 2]
        if not under:
            sys.exit(f"bump_points: no {net} strap under the bump at {x:.2f} {y:.2f}")
        # A pad near the strip's edge can reach past the end of its strap, so the points keep to the strap.
        for strap_x, width, low, high in under:
            start = max(low, y - PAD / 2)
            end = min(high, y + PAD / 2)
            if end <= start:
                sys.exit(f"bump_points: the pad at {x:.2f} {y:.2f} misses its {net} strap")
            columns = max(1, round(width / COLUMN_SPACING))
            for column in range(columns):
                point_x = strap_x - width / 2 + width * (column + 0.5) / columns
                for i in range(POINTS_PER_PAD):
                    points[net].append((point_x, start + (end - start) * i / (POINTS_PER_PAD - 1)))
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in points[net]:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
