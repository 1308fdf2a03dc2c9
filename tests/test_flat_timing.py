import os
import pathlib
import shlex
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "timing"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = [KIT / "lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", KIT / "lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
LEFS = [KIT / "lef/asap7_tech_1x_201209.lef", KIT / "lef/asap7sc7p5t_28_L_1x_220121a.lef"]


def run(tmp_path, script, sdc="relaxed.sdc", netlists=("block.v", "top.v"), **settings):
    env = dict(os.environ)
    env.update({
        "OWN_CORNER": "SS", "OWN_MODE": "func", "OWN_REPORT": str(tmp_path / "report.rpt"),
        "OWN_LIBS": " ".join(map(str, LIBS)), "OWN_LEFS": " ".join(map(str, LEFS)),
        "OWN_NETLISTS": " ".join(str(CASES / netlist) for netlist in netlists), "OWN_TOP": "case_top",
        "OWN_BLOCK_PATTERN": "u_tile_*", "OWN_BLOCK_SPEF": "none", "OWN_TOP_SPEF": "none", "OWN_TREE": "1",
        "OWN_SDC": str(CASES / sdc), "OWN_SKEW_LIMIT": "100",
    })
    env.update(settings)
    timer = shlex.split(os.environ.get("OWN_TIMER", "openroad -no_init"))
    result = subprocess.run(timer + ["-exit", str(ROOT / "scripts" / script)], env=env,
                            capture_output=True, text=True, check=False, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_two_tiles_at_a_relaxed_clock_pass(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl")
    assert code == 0, output
    assert "FLAT TIMING PASS func SS" in output
    assert "flat timing of case_top with 2 tiles" in (tmp_path / "report.rpt").read_text()


def test_a_path_between_tiles_too_slow_for_the_clock_fails(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", sdc="tight.sdc")
    assert code == 1
    assert "FLAT TIMING FAIL func SS" in output
    assert "u_tile_" in (tmp_path / "report.rpt").read_text()


def test_setup_is_not_judged_at_the_fast_corner(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", sdc="tight.sdc", OWN_CORNER="FF")
    assert code == 0, output
    assert "FLAT TIMING PASS func FF" in output


def test_a_pattern_that_matches_no_tile_fails(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", OWN_BLOCK_PATTERN="u_block_*")
    assert code != 0
    assert "no instance matches u_block_*" in output


def test_a_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", netlists=("block.v", "absent.v"))
    assert code != 0
    assert "FLAT TIMING PASS" not in output


def test_port_budgets_count_from_the_top_register_nearest_the_top_mean(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", sdc="port_reference.sdc",
                       netlists=("block.v", "top_own_registers.v"))
    assert code == 0, output
    assert "FLAT TIMING PASS func SS" in output
    assert "reference clk own_middle/CLK" in output
    assert "of 3 registers of the top's own" in output
    report = (tmp_path / "report.rpt").read_text()
    assert "reference clk own_middle/CLK" in report
    assert "^ own_middle/CLK" in report


def test_an_output_hold_miss_against_the_top_reference_fails(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", sdc="port_reference_hold.sdc",
                       netlists=("block.v", "top_own_registers.v"))
    assert code == 1, output
    assert "FLAT TIMING FAIL func SS" in output
    report = (tmp_path / "report.rpt").read_text()
    assert "q (output)" in report
    assert "^ own_middle/CLK" in report


def test_a_top_without_registers_of_its_own_keeps_the_clock_alone(tmp_path):
    code, output = run(tmp_path, "flat_timing.tcl", sdc="port_reference.sdc")
    assert code == 0, output
    assert "reference clk none, no register of the top's own" in output
