import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "clock_arrivals.py")


def write(folder, run, lines):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"sinks_{run}.txt"), "w") as out:
        out.write("".join(f"{line}\n" for line in lines))


def check(tmp_path, start, revised, limit="func_FF=1.1"):
    write(tmp_path / "start", "func_FF", start)
    write(tmp_path / "revised", "func_FF", revised)
    result = subprocess.run([sys.executable, SCRIPT, "--start", str(tmp_path / "start"),
                             "--revised", str(tmp_path / "revised"), "--limit", limit],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


START = ["clk a/CLK 100.000", "clk b/CLK 102.000", "ring_clk c/CLK 40.000"]


def test_a_small_shift_passes(tmp_path):
    code, output = check(tmp_path, START, ["clk a/CLK 100.500", "clk b/CLK 102.300", "ring_clk c/CLK 40.100"])
    assert code == 0, output
    assert "func_FF clk: 2 sinks, mean shift +0.40 ps" in output


def test_a_tree_that_moved_later_fails(tmp_path):
    code, output = check(tmp_path, START, ["clk a/CLK 101.500", "clk b/CLK 103.500", "ring_clk c/CLK 40.000"])
    assert code == 1
    assert "FAIL  func_FF clk: the sinks moved +1.50 ps on average, over 1.1 ps" in output


def test_a_lost_sink_fails(tmp_path):
    code, output = check(tmp_path, START, ["clk a/CLK 100.000", "ring_clk c/CLK 40.000"])
    assert code == 1
    assert "1 sinks of the start are gone, b/CLK first" in output


def test_an_unread_line_fails(tmp_path):
    code, output = check(tmp_path, START, ["clk a/CLK", "clk b/CLK 102.000", "ring_clk c/CLK 40.000"])
    assert code == 1
    assert "unread line" in output
