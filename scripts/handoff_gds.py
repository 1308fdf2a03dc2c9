import argparse
import re
import sys

import klayout.db


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    blocks = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                blocks.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, [value / units for value in die], [(master, x / units, y / units, side) for master, x, y, side in blocks]


def same(first, second):
    return abs(first - second) < 1e-6


parser = argparse.ArgumentParser(description="check a hand-off GDS against the level's final DEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", help="a hardened block merged into the GDS")
parser.add_argument("--block-gds", help="the block's own GDS")
arguments = parser.parse_args()

units, die, components = read_def(arguments.def_file)
layout = klayout.db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"can't read {arguments.gds}: {error}")

# one top cell on the outline of the level
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, expected {arguments.top}")
top = layout.top_cell()
box = top.dbbox()
if not all(same(found, wanted) for found, wanted in zip((box.left, box.bottom, box.right, box.top), die)):
    fail(f"{arguments.top} spans {box}, the DEF's outline is {die}")
print(f"{arguments.gds}: top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

# the block's full layout at each of its places in the DEF
if arguments.block:
    cell = layout.cell(arguments.block)
    if cell is None:
        fail(f"no cell {arguments.block} in {arguments.gds}")
    block_layout = klayout.db.Layout()
    block_layout.read(arguments.block_gds)
    block_box = block_layout.top_cell().dbbox()
    if cell.dbbox() != block_box:
        fail(f"{arguments.block} spans {cell.dbbox()} in {arguments.gds} and {block_box} in {arguments.block_gds}")
    if cell.child_cells() != block_layout.top_cell().child_cells():
        fail(f"{arguments.block} has {cell.child_cells()} child cells, its own GDS {block_layout.top_cell().child_cells()}")
    wanted = sorted((x, y) for master, x, y, side in components if master == arguments.block)
    found = sorted((instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y)
                   for instance in top.each_inst() if instance.cell.name == arguments.block)
    if len(found) != len(wanted) or not all(same(a[0], b[0]) and same(a[1], b[1]) for a, b in zip(found, wanted)):
        fail(f"{arguments.block} placed at {found}, the DEF has {wanted}")
    print(f"{arguments.block}: {len(found)} instances at the DEF's places, {cell.child_cells()} child cells as in its own GDS")
