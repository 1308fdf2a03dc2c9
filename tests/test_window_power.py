import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "window_power.py"
CASES = ROOT / "tests" / "cases" / "window_power"
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "two_chains.v"
ANY = ROOT / "tests" / "cases" / "timing" / "relaxed.sdc"


def run(tmp_path, tile_def=ANY, **case):
    env = dict(os.environ)
    env.update(case)
    command = [
        sys.executable, str(SCRIPT), "--out", str(tmp_path / "power"), "--jobs", "1", "--step", "500",
        "--simulate", f"{sys.executable} {CASES / 'fake_simulator.py'} {{sources}} {{plusargs}}",
        "--timer", f"{sys.executable} {CASES / 'fake_timer.py'}",
        "--tile-netlist", str(NETLIST), "--strip-netlist", str(NETLIST),
        "--tile-def", str(tile_def), "--strip-def", str(ANY), "--tile-sdc", str(ANY), "--strip-sdc", str(ANY),
        "--tile-lef", str(ANY), "--tile-lib", str(ANY), "--lefs", str(ANY), "--libs", str(ANY), "--rc", str(ANY),
    ]
    result = subprocess.run(command, env=env, capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout


def test_a_virus_above_every_workload_window_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "workload: 3000 cycles, passes on the netlist, 5 windows of 1000" in output
    assert "PASS  tile 0: virus 10.000 mW" in output
    assert (tmp_path / "power" / "virus_peak.vcd").read_text() == "virus 0\n"


def test_a_workload_window_above_the_virus_fails(tmp_path):
    code, output = run(tmp_path, CASE_PEAK="workload_01500.vcd")
    assert code == 1
    assert "against the workload's highest window 12.000 mW (cycles 1500 to 2500), ratio 0.833" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_a_bench_that_fails_on_the_netlist_fails(tmp_path):
    code, output = run(tmp_path, CASE_BENCH="fail")
    assert code == 1
    assert "the workload run does not pass on the netlist" in output


def test_a_missing_def_fails(tmp_path):
    code, output = run(tmp_path, tile_def=CASES / "absent.def")
    assert code == 1
    assert "missing" in output and "absent.def" in output
