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
        sys.executable, str(SCRIPT), "--out", str(tmp_path / "power"), "--jobs", "2", "--step", "500", "--finest-step", "125",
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


def test_a_burst_that_every_grid_window_cuts_fails(tmp_path):
    code, output = run(tmp_path, CASE_BURST="1")
    assert code == 1
    assert "against the workload's highest window 7.600 mW from 500.000 to 1500.000 ns (cycles 500 to 1500), ratio 1.053" \
        in output
    assert "FAIL  tile 4:" in output and "any window at most 8.700 mW (starts 500 to 625, toggles bound), ratio 0.920" \
        in output
    assert "halved down to 125 cycles" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_the_grid_is_halved_until_the_bound_clears_the_virus(tmp_path):
    code, output = run(tmp_path, CASE_BUSY="1")
    assert code == 0, output
    assert "grid every 500 cycles, halved down to 125 cycles in cycles 125 to 1875" in output
    assert "16 of 16 start ranges are bounded by their toggles" in output
    assert "PASS  tile 6: virus 8.000 mW" in output and "any window at most 7.656 mW (starts 0 to 125" in output
    bounds = (tmp_path / "power" / "bounds.txt").read_text().splitlines()
    assert len(bounds) == 1 + 16 * 9
    assert "  875   1000      2000  tile6         7644     7.644     8.000  toggles" in bounds


def test_a_virus_below_the_workload_fails(tmp_path):
    code, output = run(tmp_path, CASE_VIRUS_SCALE="0.45")
    assert code == 1
    assert "FAIL  tile 0: virus 3.600 mW" in output and "FAIL  whole strip" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_the_bound_rises_from_the_quietest_timed_entry_over_every_other():
    sys.path.insert(0, str(ROOT / "scripts"))
    import window_power
    timed = {"virus:tile0": {"total": 10.0, "leakage": 1.0, "clock": 2.0},
             "2500:tile0": {"total": 6.0, "leakage": 1.0, "clock": 2.0},
             "0:tile0": {"total": 5.0, "leakage": 1.5, "clock": 2.5},
             "0:strip": {"total": 9.0, "leakage": 0.0, "clock": 0.0}}
    sources = {"virus:tile0": (800, 100), "2500:tile0": (200, 50), "0:tile0": (50, 50), "0:strip": (1, 1)}
    model = window_power.toggle_model(timed, sources, "tile0")
    assert model == {"leakage": 1.5, "clock": 2.5, "rate": 1.0, "dynamic": 1.0, "slope": 6.0 / 7.0, "base": "0",
                     "from": "virus"}
    assert abs(window_power.toggle_bound(model, 800, 100) - 11.0) < 1e-9
    assert window_power.toggle_bound(model, 10, 100) == 5.0
    assert window_power.span_bound(model, {"total": 5.0, "leakage": 1.0, "clock": 2.0}, 125, 100) == 6.5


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
