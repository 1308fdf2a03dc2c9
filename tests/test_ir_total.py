import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ir_total.py"
CASES = ROOT / "tests" / "cases" / "ir_total"
TILE = ROOT / "tests" / "cases" / "ir_map"


def run(tmp_path, strip_supply="strip_VDD.csv", strip_ground="strip_VSS.csv", tile_ground=TILE / "quiet_VSS.csv"):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--strip-voltages", str(CASES / strip_supply),
         "--strip-ground", str(CASES / strip_ground), "--tile-voltages", str(TILE / "quiet_VDD.csv"),
         "--tile-ground", str(tile_ground), "--def", str(TILE / "tile.def"), "--supply", "0.7",
         "--limit-pct", "3", "--out", str(tmp_path / "maps")],
        capture_output=True, text=True, check=False,
    )
    return result.returncode, result.stdout


def test_strip_and_tile_drops_add_within_the_limit(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "PASS  u_tile_3 VDD worst 17.50 mV (2.500%) at u_tile_3/cell_20" in output
    assert "1.25 times strip 12.00 mV plus tile 2.00 mV, limit 21.00 mV (3%)" in output
    assert "PASS  u_tile_4 VSS worst 16.88 mV (2.411%)" in output
    assert "under the activity of u_tile_0 only, used for all 8 tiles" in output
    assert output.rstrip().endswith("STRIP DROP PASS")
    pictures = sorted(path.name for path in (tmp_path / "maps").iterdir())
    assert pictures == [f"ir_total_u_tile_{index}.png" for index in range(8)]
    assert (tmp_path / "maps" / "ir_total_u_tile_0.png").read_bytes().startswith(b"\x89PNG")


def test_one_tile_over_the_limit_fails(tmp_path):
    code, output = run(tmp_path, strip_supply="hot_VDD.csv")
    assert code == 1
    assert "FAIL  u_tile_5 VDD worst 23.75 mV (3.393%)" in output
    assert "PASS  u_tile_4 VDD" in output
    assert output.rstrip().endswith("STRIP DROP FAIL")


def test_a_tile_missing_from_the_strip_file_fails(tmp_path):
    code, output = run(tmp_path, strip_ground="missing_tile_VSS.csv")
    assert code == 1
    assert "u_tile_6 appears 0 times, not once" in output
    assert not (tmp_path / "maps").exists()


def test_an_unparsed_line_fails(tmp_path):
    code, output = run(tmp_path, strip_supply="bad_number_VDD.csv")
    assert code == 1
    assert "bad_number_VDD.csv:6: unparsed line" in output


def test_an_empty_tile_map_fails(tmp_path):
    code, output = run(tmp_path, tile_ground=CASES / "empty_VSS.csv")
    assert code == 1
    assert "empty_VSS.csv: no points" in output


def test_a_missing_strip_file_fails(tmp_path):
    code, output = run(tmp_path, strip_ground="absent.csv")
    assert code == 1
    assert "missing voltage file" in output
    assert output.rstrip().endswith("STRIP DROP FAIL")
