import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
CONFIG = CASES / "tile_config.mk"
BAD = CASES / "tile_bond_south.def"


def run(def_file, config=CONFIG):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "tile", "--def", str(def_file), "--config", str(config)],
        capture_output=True, text=True, check=False,
    )
    return result.returncode, result.stdout


def test_bond_port_on_the_wrong_edge_fails():
    code, output = run(BAD)
    assert code == 1
    assert "FAIL  pins" in output
    assert "bond_tx_data[0] on south, not north" in output


def test_the_same_tile_with_the_port_moved_north_passes(tmp_path):
    fixed = tmp_path / "tile.def"
    fixed.write_text(BAD.read_text().replace("+ FIXED ( 2100 0 ) N", "+ FIXED ( 2100 2160 ) N"))
    code, output = run(fixed)
    assert code == 0, output
    assert "8 chains from scan_in[k] to scan_out[k]" in output


def test_a_broken_chain_fails(tmp_path):
    broken = tmp_path / "tile.def"
    broken.write_text(BAD.read_text().replace("( scan_in_buffer_3 Y ) ( flop_3 SI )", "( scan_in_buffer_3 Y )"))
    code, output = run(broken)
    assert code == 1
    assert "chain 3 splits or stops" in output


def test_an_unparsed_line_fails(tmp_path):
    unparsed = tmp_path / "tile.def"
    unparsed.write_text(BAD.read_text().replace("END COMPONENTS", "    bogus statement ;\nEND COMPONENTS"))
    code, output = run(unparsed)
    assert code == 1
    assert "unparsed line" in output


def test_a_missing_input_fails(tmp_path):
    code, output = run(tmp_path / "absent.def")
    assert code == 1
    assert "missing DEF" in output
    code, output = run(BAD, tmp_path / "absent.mk")
    assert code == 1
    assert "missing flow configuration" in output
