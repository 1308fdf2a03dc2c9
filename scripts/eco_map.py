#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    die = None
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        else:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                cells[name.replace("\\", "")] = (int(x), int(y))
    if die is None:
        sys.exit(f"FAIL  no DIEAREA in {path}")
    return die, units, cells


def main():
    parser = argparse.ArgumentParser(description="where an ECO added and removed cells")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--summary", required=True, help="the edit's summary (eco_cones.json)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, units, start = read_def(args.start_def)
    _, _, final = read_def(args.final_def)
    summary = json.load(open(args.summary))
    # every cell of the final layout that the start lacks, the repair's buffers too
    added = [place for name, place in final.items() if name not in start and not name.startswith("FILLER")]
    removed = [start[name] for name in summary["cells_removed"] if name in start]
    if len(removed) != len(summary["cells_removed"]):
        sys.exit(f"FAIL  removed cells missing from {args.start_def}")
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    commands = ["fill none", "stroke gray40", f"rectangle 0,0 {args.width - 1},{height - 1}", "stroke none"]
    for colour, points in (("royalblue", removed), ("red", added)):
        commands.append(f"fill {colour}")
        for x, y in points:
            px, py = point(x, y)
            commands.append(f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}")
    subprocess.run(["convert", "-size", f"{args.width}x{height}", "xc:white", "-draw", "\n".join(commands),
                    args.out], check=True)
    print(f"{len(added)} added cells (red) and {len(removed)} removed cells (blue) drawn in {args.out}")


if __name__ == "__main__":
    main()
