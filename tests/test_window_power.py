import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "window_power.py"
CASES = ROOT / "tests" / "cases" / "window_power"
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "two_chains.v"
ANY = ROOT / "tests" / "cases" / "timing" / "relaxed.sdc"


def run(tmp_path, tile_def=ANY, virus_only=False, **case):
    env = dict(os.environ)
    env.update(case)
    command = [
        sys.executable, str(SCRIPT), "--out", str(tmp_path / "power"), "--jobs", "2", "--step", "500",
        "--simulate", f"{sys.executable} {CASES / 'fake_simulator.py'} {{sources}} {{plusargs}} {{activity}}",
        "--activity", "--activity {file} --activity-from {from_ps}",
        "--timer", f"{sys.executable} {CASES / 'fake_timer.py'}",
        "--tile-netlist", str(NETLIST), "--strip-netlist", str(NETLIST),
    ]
    if virus_only:
        command.append("--virus-only")
    else:
        command += [
            "--tile-def", str(tile_def), "--strip-def", str(ANY), "--tile-sdc", str(ANY), "--strip-sdc", str(ANY),
            "--tile-lef", str(ANY), "--tile-lib", str(ANY), "--lefs", str(ANY), "--libs", str(ANY), "--rc", str(ANY),
        ]
    result = subprocess.run(command, env=env, capture_output=True, text=True, check=False, timeout=300)
    return result.returncode, result.stdout


def test_a_virus_above_every_workload_window_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "workload: 3000 cycles, passes on the netlist, 5 windows of 1000 cycles every 500" in output
    assert ("PASS  tile 3: virus 8.000 mW from 1000.000 to 2000.000 ns (cycles 1000 to 2000) against the "
            "workload's highest window 4.000 mW") in output
    assert "PASS  whole strip: virus 72.000 mW" in output and "ratio 2.000" in output
    assert output.rstrip().endswith("WINDOW POWER PASS")
    window = (tmp_path / "power" / "virus_window.txt").read_text()
    assert "start_ns 1000\nend_ns 2000\n" in window
    assert "\\$" not in (tmp_path / "power" / "virus.saif").read_text()


def test_a_workload_window_above_the_virus_fails(tmp_path):
    code, output = run(tmp_path, CASE_PEAK="1500")
    assert code == 1
    assert ("FAIL  tile 0: virus 8.000 mW from 1000.000 to 2000.000 ns (cycles 1000 to 2000) against the "
            "workload's highest window 12.000 mW from 1500.000 to 2500.000 ns (cycles 1500 to 2500), "
            "ratio 0.667") in output
    assert "FAIL  whole strip: virus 72.000 mW" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_one_tile_below_its_window_fails_though_the_strip_passes(tmp_path):
    code, output = run(tmp_path, CASE_WEAK_TILE="tile3")
    assert code == 1
    assert "FAIL  tile 3: virus 2.000 mW" in output
    assert "PASS  tile 2:" in output and "PASS  whole strip:" in output


def test_the_whole_strip_below_its_window_fails_though_each_tile_passes(tmp_path):
    code, output = run(tmp_path, CASE_STRIP_WORKLOAD="20")
    assert code == 1
    assert "FAIL  tile" not in output
    assert "FAIL  whole strip: virus 72.000 mW" in output and "against the workload's highest window 112.000 mW" in output


def test_a_bench_that_fails_on_the_netlist_fails(tmp_path):
    code, output = run(tmp_path, CASE_BENCH="fail")
    assert code == 1
    assert "the workload run does not pass on the netlist" in output


def test_a_run_without_activity_fails(tmp_path):
    code, output = run(tmp_path, CASE_NO_ACTIVITY="1")
    assert code == 1
    assert "missing" in output and ".saif" in output


def test_an_unparsed_activity_line_fails(tmp_path):
    code, output = run(tmp_path, CASE_GARBLED="1")
    assert code == 1
    assert "unparsed line: (clk garbled)" in output


def test_a_missing_def_fails(tmp_path):
    code, output = run(tmp_path, tile_def=CASES / "absent.def")
    assert code == 1
    assert "missing" in output and "absent.def" in output


def test_the_virus_activity_alone_states_its_window(tmp_path):
    code, output = run(tmp_path, virus_only=True)
    assert code == 0, output
    window = (tmp_path / "power" / "virus_window.txt").read_text()
    assert "start_ns 1000\nend_ns 2000\nstart_cycle 1000\nend_cycle 2000\n" in window
    activity = (tmp_path / "power" / "virus.saif").read_text()
    assert "(DURATION 1000000)" in activity and "(INSTANCE u_tile_7" in activity
    assert "(INSTANCE model" not in activity


def test_the_virus_activity_fails_on_a_failing_bench(tmp_path):
    code, output = run(tmp_path, virus_only=True, CASE_BENCH="fail")
    assert code == 1
    assert "FAIL  virus activity: the virus run does not pass on the netlist" in output
    assert not (tmp_path / "power" / "virus_window.txt").exists()
