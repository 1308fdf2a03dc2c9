import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "window_power.py"
CASES = ROOT / "tests" / "cases" / "window_power"
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "two_chains.v"
ANY = ROOT / "tests" / "cases" / "timing" / "relaxed.sdc"


def run(tmp_path, tile_def=CASES / "tile.def", virus_only=False, extra=(), **case):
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
            "--tile-def", str(tile_def), "--strip-def", str(CASES / "strip.def"), "--tile-sdc", str(ANY),
            "--strip-sdc", str(ANY), "--tile-lef", str(ANY), "--tile-lib", str(CASES / "block.lib"),
            "--lefs", str(ANY), "--libs", str(CASES / "cells.lib"), "--rc", str(ANY),
        ]
    command += list(extra)
    result = subprocess.run(command, env=env, capture_output=True, text=True, check=False, timeout=300)
    return result.returncode, result.stdout


def test_a_virus_above_every_workload_window_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "workload: 3000 cycles, passes on the netlist" in output
    assert ("PASS  tile 3: virus 8.000 mW from 1000.000 to 2000.000 ns (cycles 1000 to 2000); every window at "
            "most 6.000 mW") in output
    assert "highest timed window 4.000 mW" in output
    assert "PASS  whole strip: virus 72.000 mW" in output and "ratio 1.333" in output
    assert output.rstrip().endswith("WINDOW POWER PASS")
    window = (tmp_path / "power" / "virus_window.txt").read_text()
    assert "start_ns 1000\nend_ns 2000\n" in window
    assert "\\$" not in (tmp_path / "power" / "virus.saif").read_text()


def test_a_workload_window_above_the_virus_fails(tmp_path):
    code, output = run(tmp_path, CASE_PEAK="1500")
    assert code == 1
    assert ("FAIL  tile 0: the window from 1500.000 to 2500.000 ns (cycles 1500 to 2500) draws 12.000 mW, exactly, "
            "above the virus's 8.000 mW") in output
    assert "FAIL  whole strip: virus 72.000 mW" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_a_window_of_fewer_toggles_but_more_power_than_the_virus_fails(tmp_path):
    code, output = run(tmp_path, CASE_HEAVY="1")
    assert code == 1
    assert ("FAIL  tile 5: the window from 2000.000 to 3000.000 ns (cycles 2000 to 3000) draws 18.000 mW, exactly, "
            "above the virus's 16.000 mW") in output
    table = (tmp_path / "power" / "windows.txt").read_text().splitlines()
    assert table[1].split()[:5] == ["0", "1000", "0.000", "1000.000", "90000"]
    assert table[-1].split()[:5] == ["2000", "3000", "2000.000", "3000.000", "54000"]
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_a_burst_that_every_grid_window_cuts_fails(tmp_path):
    code, output = run(tmp_path, CASE_BURST="1")
    assert code == 1
    assert "FAIL  tile 4: the window from" in output and "draws 8.200 mW, exactly, above the virus's 8.000 mW" in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_the_ranges_are_halved_until_the_bound_clears_the_virus(tmp_path):
    code, output = run(tmp_path, CASE_BUSY="1")
    assert code == 0, output
    assert "lies in one of 16 start ranges of 125 to 125 cycles" in output
    assert "PASS  tile 6: virus 8.000 mW" in output and "every window at most 7.656 mW (starts 0 to 125" in output
    bounds = (tmp_path / "power" / "bounds.txt").read_text().splitlines()
    assert len(bounds) == 1 + 16 * 9
    assert "  875   1000      2000  tile6       6.795     7.644     8.000  span 875 to 2000" in bounds


def test_ranges_one_cycle_wide_are_judged_by_their_windows_exactly(tmp_path):
    code, output = run(tmp_path, extra=["--window", "10", "--step", "4"], CASE_CYCLES="20", CASE_BUSY="1",
                       CASE_VIRUS_SCALE="0.851")
    assert code == 0, output
    assert "lies in one of 10 start ranges of 1 to 1 cycles" in output
    assert "PASS  tile 2: virus 6.808 mW" in output and "every window at most 6.800 mW (starts" in output
    assert "exact), ratio 1.001" in output


def test_a_bound_that_needs_too_many_ranges_fails(tmp_path):
    code, output = run(tmp_path, extra=["--most-ranges", "12"], CASE_BUSY="1", CASE_VIRUS_SCALE="0.851")
    assert code == 1
    assert "FAIL  window power: the workload's toggles call for 16 start ranges, more than 12" in output


def test_a_bound_that_keeps_exceeding_the_virus_fails(tmp_path):
    code, output = run(tmp_path, extra=["--most-ranges", "20"], CASE_BUSY="1", CASE_VIRUS_SCALE="0.95")
    assert code == 1
    assert "FAIL  window power: the bound still exceeds the virus in" in output and "more than 20 ranges" in output


def test_a_virus_below_the_workload_fails(tmp_path):
    code, output = run(tmp_path, CASE_VIRUS_SCALE="0.45")
    assert code == 1
    assert "FAIL  tile 0: virus 3.600 mW" in output and "FAIL  whole strip" in output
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
    assert "FAIL  whole strip: the window from 0.000 to 1000.000 ns (cycles 0 to 1000) draws 112.000 mW" in output


def test_a_window_above_the_bound_of_its_span_fails(tmp_path):
    code, output = run(tmp_path, CASE_UNEVEN="1")
    assert code == 1
    assert ("FAIL  tile 1: the window from cycle 0 draws 8.000 mW, above the bound 6.000 mW of the span from cycle "
            "0 to 1500 that holds it") in output
    assert output.rstrip().endswith("WINDOW POWER FAIL")


def test_a_clock_network_above_its_full_rate_fails(tmp_path):
    code, output = run(tmp_path, CASE_CLOCK="1")
    assert code == 1
    assert "draws 1.000 mW in its clock network, above the full-rate figure 0.000 mW" in output


def test_a_leakage_above_every_cell_at_its_leakiest_fails(tmp_path):
    code, output = run(tmp_path, CASE_LEAKY="1")
    assert code == 1
    assert "leaks 1.000 mW, above the ceiling 0.000 mW" in output


def test_the_leakage_ceiling_takes_each_cell_at_its_leakiest():
    sys.path.insert(0, str(ROOT / "scripts"))
    import window_power
    ceilings = window_power.leakiest([str(CASES / "cells.lib")])
    assert abs(ceilings["AND2x2_ASAP7_75t_L"] - 3.5e-9) < 1e-18
    assert abs(ceilings["BUFx2_ASAP7_75t_L"] - 6e-9) < 1e-18
    assert ceilings["SDFHx1_ASAP7_75t_L"] == 0.0
    tile = window_power.leakage_ceiling(str(CASES / "tile.def"), [str(CASES / "cells.lib")], [],
                                        {"AND2x2_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L"})
    assert abs(tile - 13e-9) < 1e-18
    strip = window_power.leakage_ceiling(str(CASES / "strip.def"), [str(CASES / "cells.lib")],
                                         [str(CASES / "block.lib")], {"BUFx2_ASAP7_75t_L", "lrf_tile"})
    assert abs(strip - 6e-9) < 1e-18


def test_the_bound_scales_the_span_power_but_its_ceilings(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import window_power
    figure = {"total": 10.0, "leakage": 1.0, "clock": 3.0}
    assert window_power.window_bound(figure, 1500, 1000, {"clock": 4.0, "leakage": 2.0}) == 15.0


def test_a_cell_of_the_netlist_in_no_library_fails(tmp_path):
    code, output = run(tmp_path, tile_def=CASES / "unknown_cell.def")
    assert code == 1
    assert "FAIL  window power: INVx1_ASAP7_75t_L of" in output and "is in no library" in output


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
