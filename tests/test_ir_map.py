import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ir_map.py"
CASES = ROOT / "tests" / "cases" / "ir_map"


def run(tmp_path, supply_rail="quiet_VDD.csv", ground_rail="quiet_VSS.csv", def_file="tile.def"):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--voltages", str(CASES / supply_rail), "--ground", str(CASES / ground_rail),
         "--def", str(CASES / def_file), "--supply", "0.7", "--limit-pct", "0.6", "--out", str(tmp_path / "map")],
        capture_output=True, text=True, check=False,
    )
    return result.returncode, result.stdout


def test_a_quiet_tile_passes_and_draws_its_map(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "PASS  VDD worst drop 2.00 mV (0.286%) at cell_20" in output
    assert (tmp_path / "map.png").read_bytes().startswith(b"\x89PNG")
    assert "cell_20" in (tmp_path / "map_hot_spots.txt").read_text()


def test_a_drop_over_the_tile_share_fails(tmp_path):
    code, output = run(tmp_path, supply_rail="hot_VDD.csv")
    assert code == 1
    assert "FAIL  VDD worst drop 6.00 mV (0.857%)" in output
    assert "1.25 times the power 7.50 mV" in output
    assert output.rstrip().endswith("DROP MAP FAIL")


def test_a_short_line_fails(tmp_path):
    code, output = run(tmp_path, ground_rail="short_line_VSS.csv")
    assert code == 1
    assert "short_line_VSS.csv:8: unparsed line" in output


def test_a_missing_voltage_file_fails(tmp_path):
    code, output = run(tmp_path, supply_rail="absent.csv")
    assert code == 1
    assert "missing voltage file" in output
