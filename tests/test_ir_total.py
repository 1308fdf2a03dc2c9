import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ir_total.py"
CASES = ROOT / "tests" / "cases" / "ir_total"
TILE = ROOT / "tests" / "cases" / "ir_map"


# each tile's own map, the quiet one unless the case names another
def tile_maps(tmp_path, maps):
    folder = tmp_path / "tiles"
    folder.mkdir()
    for index in range(8):
        tile = f"u_tile_{index}"
        for rail, quiet in (("VDD", TILE / "quiet_VDD.csv"), ("VSS", TILE / "quiet_VSS.csv")):
            source = maps.get((tile, rail), quiet)
            if source is not None:
                shutil.copy(source, folder / f"{tile}_{rail}.csv")
    return folder


def run(tmp_path, strip_supply="strip_VDD.csv", strip_ground="strip_VSS.csv", maps=None):
    folder = tile_maps(tmp_path, maps or {})
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--strip-voltages", str(CASES / strip_supply),
         "--strip-ground", str(CASES / strip_ground), "--tile-voltages", str(folder / "{tile}_VDD.csv"),
         "--tile-ground", str(folder / "{tile}_VSS.csv"), "--def", str(TILE / "tile.def"), "--supply", "0.7",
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
    assert "each tile's own drop under its own activity" in output
    assert "worst u_tile_3 VDD 17.50 mV (2.500%) against 21.00 mV" in output
    assert output.rstrip().endswith("STRIP DROP PASS")
    pictures = sorted(path.name for path in (tmp_path / "maps").iterdir())
    assert pictures == [f"ir_total_u_tile_{index}.png" for index in range(8)]
    assert (tmp_path / "maps" / "ir_total_u_tile_0.png").read_bytes().startswith(b"\x89PNG")


def test_a_hot_map_of_one_tile_fails_that_tile_alone(tmp_path):
    code, output = run(tmp_path, maps={("u_tile_3", "VDD"): TILE / "hot_VDD.csv"})
    assert code == 1
    assert "FAIL  u_tile_3 VDD worst 22.50 mV (3.214%) at u_tile_3/cell_20" in output
    assert "plus tile 6.00 mV" in output
    assert "PASS  u_tile_4 VDD worst 16.87 mV" in output and "PASS  u_tile_0 VDD" in output
    assert output.rstrip().endswith("STRIP DROP FAIL")


def test_a_tile_without_its_own_map_fails(tmp_path):
    code, output = run(tmp_path, maps={("u_tile_5", "VSS"): None})
    assert code == 1
    assert "missing voltage file" in output and "u_tile_5_VSS.csv" in output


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
    code, output = run(tmp_path, maps={("u_tile_2", "VSS"): CASES / "empty_VSS.csv"})
    assert code == 1
    assert "u_tile_2_VSS.csv: no points" in output


def test_a_missing_strip_file_fails(tmp_path):
    code, output = run(tmp_path, strip_ground="absent.csv")
    assert code == 1
    assert "missing voltage file" in output
    assert output.rstrip().endswith("STRIP DROP FAIL")
