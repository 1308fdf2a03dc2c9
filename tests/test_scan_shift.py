import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "cases" / "scan_shift"


def run(tmp_path, netlist, top="scan_case", blocks=(), simulator="icarus", timeout=600):
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--top", top, "--simulator", simulator,
               "--threads", "1", "--timeout", str(timeout), "--out", str(tmp_path / "run")]
    for block in blocks:
        command += ["--block", str(block)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_both_chains_come_out_after_their_length(tmp_path):
    code, output = run(tmp_path, CASES / "two_chains.v")
    assert code == 0, output
    assert "PASS  chain 0: 96 of 96 bits out at scan_out[0] after 3 shifts" in output
    assert "2 flops  1 latches inverting" in output
    assert output.rstrip().endswith("SCAN SHIFT PASS")


def test_chains_through_two_blocks_add_their_lengths(tmp_path):
    code, output = run(tmp_path, CASES / "two_blocks.v", top="scan_case_top", blocks=[CASES / "two_chains.v"])
    assert code == 0, output
    assert "6 flops  2 latches non-inverting through 2 blocks" in output
    assert "PASS  chain 2: 101 of 101 bits out at scan_out[2] after 1 shifts" in output


def test_a_flop_whose_scan_enable_is_held_low_breaks_its_chain(tmp_path):
    code, output = run(tmp_path, CASES / "enable_held_low.v")
    assert code == 1
    assert "MISMATCH chain 0" in output
    assert "FAIL  chain 0" in output
    assert "PASS  chain 1" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_the_other_simulator_sees_the_same_break(tmp_path):
    code, output = run(tmp_path, CASES / "enable_held_low.v", simulator="verilator")
    assert code == 1
    assert "FAIL  chain 0: 50 of 96 bits" in output


def test_two_states_pass_chains_through_two_blocks(tmp_path):
    code, output = run(tmp_path, CASES / "two_blocks.v", top="scan_case_top", blocks=[CASES / "two_chains.v"],
                       simulator="verilator")
    assert code == 0, output
    assert "PASS  chain 0: 96 of 96 bits out at scan_out[0] after 6 shifts" in output
    assert "PASS  chain 2: 101 of 101 bits out at scan_out[2] after 1 shifts" in output
    assert output.rstrip().endswith("SCAN SHIFT PASS")


def test_two_states_see_a_flop_on_the_falling_edge_shorten_its_chain(tmp_path):
    code, output = run(tmp_path, CASES / "falling_edge_flop.v", simulator="verilator")
    assert code == 1
    assert "3 flops  1 latches inverting" in output
    assert "MISMATCH chain 0" in output
    assert "FAIL  chain 0" in output
    assert "PASS  chain 1" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_two_states_see_a_broken_chain_inside_both_blocks(tmp_path):
    code, output = run(tmp_path, CASES / "two_blocks.v", top="scan_case_top", blocks=[CASES / "falling_edge_flop.v"],
                       simulator="verilator")
    assert code == 1
    assert "6 flops  2 latches non-inverting through 2 blocks" in output
    assert "FAIL  chain 0" in output
    assert "PASS  chain 1" in output
    assert "PASS  chain 2" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_two_states_see_a_clock_gate_held_off(tmp_path):
    code, output = run(tmp_path, CASES / "clock_gate_held_off.v", simulator="verilator")
    assert code == 1
    assert "PASS  chain 0" in output
    assert "FAIL  chain 1" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_a_time_out_fails(tmp_path):
    code, output = run(tmp_path, CASES / "two_chains.v", simulator="verilator", timeout=1)
    assert code == 1
    assert "timed out after 1 s" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_a_cut_chain_fails_before_simulation(tmp_path):
    code, output = run(tmp_path, CASES / "chain_cut.v")
    assert code == 1
    assert "chain from scan_in[1]: net q_1_0 leads to nothing" in output


def test_an_unparsed_line_fails(tmp_path):
    code, output = run(tmp_path, CASES / "assign_statement.v")
    assert code == 1
    assert "unparsed line: assign statement" in output


def test_a_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path, CASES / "absent.v")
    assert code == 1
    assert "missing netlist" in output
