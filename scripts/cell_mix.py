#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TILE_UTILIZATION = 52.0
TILE_UTILIZATION_TOLERANCE = 4.0
SLVT_LIMIT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class InputError(Exception):
    pass


def kit_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = sorted(glob.glob(os.path.join(flow, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not found:
        raise InputError(f"no ASAP7 cell LEF under {flow}/platforms/asap7/lef")
    return found


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                name = None
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = {"units": None, "rows": [], "components": [], "declared": None}
    section = None
    pending = ""
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                design["rows"].append((words[2], int(words[7]) * int(words[9])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                design["declared"] = int(words[1])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                              "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section != "COMPONENTS":
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        fields = pending.split()
        pending = ""
        if len(fields) < 4 or fields[0] != "-":
            raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {' '.join(fields[:6])}")
        status = None
        for i, word in enumerate(fields):
            if word == "+" and i + 1 < len(fields) and fields[i + 1] in ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"):
                status = fields[i + 1]
        design["components"].append((fields[1], fields[2], status))
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if design["declared"] is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if design["declared"] != len(design["components"]):
        raise InputError(f"{path}: COMPONENTS declares {design['declared']} but lists {len(design['components'])}")
    if not design["rows"]:
        raise InputError(f"{path}: no rows")
    return design


def tally(design, sizes):
    counts = {}
    area = 0.0
    unplaced = 0
    for name, master, status in design["components"]:
        if master not in sizes:
            raise InputError(f"master {master} of {name} is in no LEF")
        if status not in ("PLACED", "FIXED", "FIRM", "COVER"):
            unplaced += 1
        if FILL.match(master):
            continue
        area += sizes[master]
        if PHYSICAL.match(master) or not VT.search(master):
            continue
        vt = VT.search(master).group(1)
        counts[vt] = counts.get(vt, 0) + 1
    rows = 0.0
    for site, sites in design["rows"]:
        if site not in sizes:
            raise InputError(f"site {site} of a row is in no LEF")
        rows += sizes[site] * sites
    return counts, area, rows, unplaced


def main():
    parser = argparse.ArgumentParser(description="utilization of the tile's core and the SLVT share of cells")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--strip-def", help="the strip, whose tiles count as their own cells")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEFs, such as the tile's abstract")
    args = parser.parse_args()

    failed = False
    try:
        sizes = read_sizes(kit_lefs() + args.lef)
        tile = read_def(args.tile_def)
        tile_counts, tile_area, tile_rows, tile_unplaced = tally(tile, sizes)
        levels = [("tile", tile_counts, True)]
        if args.strip_def:
            strip = read_def(args.strip_def)
            tiles = [name for name, master, _ in strip["components"] if master == "lrf_tile"]
            if not tiles:
                raise InputError(f"{args.strip_def} places no lrf_tile")
            strip_counts, _, _, strip_unplaced = tally(strip, sizes)
            if strip_unplaced:
                raise InputError(f"{args.strip_def}: {strip_unplaced} components unplaced")
            levels.append(("strip's own", strip_counts, False))
            whole = {vt: strip_counts.get(vt, 0) + len(tiles) * tile_counts.get(vt, 0)
                     for vt in set(strip_counts) | set(tile_counts)}
            levels.append((f"strip with {len(tiles)} tiles", whole, True))
        if tile_unplaced:
            raise InputError(f"{args.tile_def}: {tile_unplaced} components unplaced")
    except InputError as error:
        print(f"FAIL  cell mix: {error}")
        print("CELL MIX FAIL")
        return 1

    utilization = 100 * tile_area / tile_rows
    ok = abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  tile utilization {utilization:.1f}%: {tile_area:.1f} um2 of cells and taps "
          f"in {tile_rows:.1f} um2 of rows (target {TILE_UTILIZATION:.0f}% within {TILE_UTILIZATION_TOLERANCE:.0f} points)")
    # The limit holds for the design as a whole, and for the tile as its unit, not for the strip's
    # own cells alone.
    for name, counts, judged in levels:
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL  {name}: no standard cells")
            failed = True
            continue
        share = 100 * counts.get("SL", 0) / cells
        ok = share <= SLVT_LIMIT or not judged
        failed |= not ok
        mix = ", ".join(f"{vt} {counts[vt]}" for vt in sorted(counts))
        verdict = ("PASS" if ok else "FAIL") if judged else "NOTE"
        print(f"{verdict}  {name} SLVT {share:.1f}% of {cells} cells ({mix}; limit {SLVT_LIMIT:.0f}%)")
    print("CELL MIX FAIL" if failed else "CELL MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
