import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cell_mix.py"
CASES = ROOT / "tests" / "cases" / "cell_mix"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_a_tile_at_52_percent_with_one_cell_in_seven_slvt_passes():
    code, output = run("--tile-def", CASES / "tile.def")
    assert code == 0, output
    assert "PASS  tile utilization 52.0%" in output
    assert "PASS  tile SLVT 14.3% of 14 cells" in output


def test_too_many_slvt_cells_fail():
    code, output = run("--tile-def", CASES / "tile_slvt_heavy.def")
    assert code == 1
    assert "FAIL  tile SLVT 35.7% of 14 cells" in output
    assert output.rstrip().endswith("CELL MIX FAIL")


def test_a_crowded_tile_fails():
    code, output = run("--tile-def", CASES / "tile_crowded.def")
    assert code == 1
    assert "FAIL  tile utilization 77.0%" in output


def test_the_strip_counts_each_tile_with_its_own_cells():
    code, output = run("--tile-def", CASES / "tile.def", "--strip-def", CASES / "strip.def",
                       "--lef", CASES / "lrf_tile.lef")
    assert code == 0, output
    assert "NOTE  strip's own SLVT 100.0% of 3 cells" in output
    assert "PASS  strip with 2 tiles SLVT 22.6% of 31 cells" in output


def test_an_unparsed_component_fails():
    code, output = run("--tile-def", CASES / "tile_unparsed.def")
    assert code == 1
    assert "tile_unparsed.def:13: unparsed line in COMPONENTS" in output


def test_a_missing_def_fails():
    code, output = run("--tile-def", CASES / "absent.def")
    assert code == 1
    assert "missing DEF" in output
