import pathlib
import subprocess
import sys

import klayout.db

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "handoff_gds.py"
CASES = ROOT / "tests" / "cases" / "handoff_gds"


def write_block(path, name="block", width=10.0):
    layout = klayout.db.Layout()
    layout.dbu = 0.00025
    block = layout.create_cell(name)
    shape = layout.create_cell("shape")
    shape.shapes(layout.layer(19, 0)).insert(klayout.db.DBox(0, 0, width, 5.0))
    block.insert(klayout.db.DCellInstArray(shape.cell_index(), klayout.db.DTrans()))
    layout.write(str(path))


def write_top(path, places=((2.0, 1.5), (16.0, 1.5)), width=30.0):
    layout = klayout.db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    top.shapes(layout.layer(235, 0)).insert(klayout.db.DBox(0, 0, width, 8.0))
    block = layout.create_cell("block")
    shape = layout.create_cell("shape")
    shape.shapes(layout.layer(19, 0)).insert(klayout.db.DBox(0, 0, 10.0, 5.0))
    block.insert(klayout.db.DCellInstArray(shape.cell_index(), klayout.db.DTrans()))
    for x, y in places:
        top.insert(klayout.db.DCellInstArray(block.cell_index(), klayout.db.DTrans(x, y)))
    layout.write(str(path))


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_a_block_on_its_outline_passes(tmp_path):
    write_block(tmp_path / "block.gds")
    code, output = run("--gds", tmp_path / "block.gds", "--def", CASES / "block.def", "--top", "block")
    assert code == 0, output
    assert "top cell block, 10.000 x 5.000 um" in output


def test_another_top_cell_fails(tmp_path):
    write_block(tmp_path / "block.gds", name="other")
    code, output = run("--gds", tmp_path / "block.gds", "--def", CASES / "block.def", "--top", "block")
    assert code == 1
    assert "FAIL  top cells ['other'], expected block" in output


def test_a_block_off_its_outline_fails(tmp_path):
    write_block(tmp_path / "block.gds", width=9.0)
    code, output = run("--gds", tmp_path / "block.gds", "--def", CASES / "block.def", "--top", "block")
    assert code == 1
    assert "FAIL  block spans" in output


def test_a_top_with_its_blocks_in_place_passes(tmp_path):
    write_block(tmp_path / "block.gds")
    write_top(tmp_path / "top.gds")
    code, output = run("--gds", tmp_path / "top.gds", "--def", CASES / "top.def", "--top", "top",
                       "--block", "block", "--block-gds", tmp_path / "block.gds")
    assert code == 0, output
    assert "block: 2 instances at the DEF's places" in output


def test_a_block_moved_from_its_place_fails(tmp_path):
    write_block(tmp_path / "block.gds")
    write_top(tmp_path / "top.gds", places=((2.0, 1.5), (17.0, 1.5)))
    code, output = run("--gds", tmp_path / "top.gds", "--def", CASES / "top.def", "--top", "top",
                       "--block", "block", "--block-gds", tmp_path / "block.gds")
    assert code == 1
    assert "FAIL  block placed at" in output


def test_a_block_that_differs_from_its_own_gds_fails(tmp_path):
    write_block(tmp_path / "block.gds", width=10.0)
    write_top(tmp_path / "top.gds")
    wider = tmp_path / "wider.gds"
    write_block(wider, width=12.0)
    code, output = run("--gds", tmp_path / "top.gds", "--def", CASES / "top.def", "--top", "top",
                       "--block", "block", "--block-gds", wider)
    assert code == 1
    assert "FAIL  block spans" in output


def test_a_def_without_outline_fails(tmp_path):
    write_block(tmp_path / "block.gds")
    code, output = run("--gds", tmp_path / "block.gds", "--def", CASES / "no_outline.def", "--top", "block")
    assert code == 1
    assert "FAIL  no UNITS or DIEAREA" in output


def test_a_missing_gds_fails(tmp_path):
    code, output = run("--gds", tmp_path / "missing.gds", "--def", CASES / "block.def", "--top", "block")
    assert code == 1
    assert "FAIL  can't read" in output
