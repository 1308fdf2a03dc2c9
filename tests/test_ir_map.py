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


def test_a_drop_within_the_share_at_the_virus_power_but_over_it_at_1_25_times_fails(tmp_path):
    code, output = run(tmp_path, supply_rail="warm_VDD.csv")
    assert code == 1
    assert "FAIL  VDD worst drop 3.60 mV (0.514%)" in output
    assert "1.25 times the power 4.50 mV" in output
    assert output.rstrip().endswith("DROP MAP FAIL")


def test_a_short_line_fails(tmp_path):
    code, output = run(tmp_path, ground_rail="short_line_VSS.csv")
    assert code == 1
    assert "short_line_VSS.csv:8: unparsed line" in output


def test_a_missing_voltage_file_fails(tmp_path):
    code, output = run(tmp_path, supply_rail="absent.csv")
    assert code == 1
    assert "missing voltage file" in output


def test_each_tile_is_judged_on_its_own_map_and_the_worst_decides(tmp_path):
    folder = tmp_path / "tiles"
    folder.mkdir()
    for index in range(8):
        supply = "hot_VDD.csv" if index == 6 else "quiet_VDD.csv"
        (folder / f"u_tile_{index}_VDD.csv").write_text((CASES / supply).read_text())
        (folder / f"u_tile_{index}_VSS.csv").write_text((CASES / "quiet_VSS.csv").read_text())
    command = [sys.executable, str(SCRIPT), "--voltages", str(folder / "{tile}_VDD.csv"),
               "--ground", str(folder / "{tile}_VSS.csv"), "--def", str(CASES / "tile.def"), "--supply", "0.7",
               "--limit-pct", "0.6", "--out", str(tmp_path / "{tile}")]
    for index in range(8):
        command += ["--tile", f"u_tile_{index}"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "PASS  u_tile_5 VDD worst drop 2.00 mV (0.286%) at cell_20" in result.stdout
    assert "FAIL  u_tile_6 VDD worst drop 6.00 mV (0.857%) at cell_20" in result.stdout
    assert "FAIL  worst of 8 tiles: u_tile_6 VDD 6.00 mV (0.857%) at cell_20" in result.stdout
    assert result.stdout.rstrip().endswith("DROP MAP FAIL")
    assert (tmp_path / "u_tile_7.png").read_bytes().startswith(b"\x89PNG")
    assert (tmp_path / "u_tile_3_hot_spots.txt").read_text().startswith("u_tile_3 under its own activity")


def test_a_tile_whose_files_are_missing_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--voltages", str(CASES / "{tile}_VDD.csv"),
               "--ground", str(CASES / "{tile}_VSS.csv"), "--def", str(CASES / "tile.def"), "--supply", "0.7",
               "--limit-pct", "0.6", "--out", str(tmp_path / "{tile}"), "--tile", "u_tile_0"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "missing voltage file" in result.stdout
