from test_flat_timing import run


def test_a_balanced_tree_passes(tmp_path):
    code, output = run(tmp_path, "clock_skew.tcl")
    assert code == 0, output
    assert "PASS  case_top clk SS: 4 registers, arrival 47.1 to 47.1 ps, skew 0.0 ps (limit 100 ps)" in output


def test_a_tile_clocked_through_a_long_trunk_fails(tmp_path):
    code, output = run(tmp_path, "clock_skew.tcl", netlists=("block.v", "top_skewed.v"))
    assert code == 1
    assert "FAIL  case_top clk SS: 4 registers, arrival 47.1 to 468.1 ps, skew 421.0 ps (limit 100 ps)" in output
    assert "CLOCK SKEW FAIL SS" in output


def test_registers_without_a_tree_fail(tmp_path):
    code, output = run(tmp_path, "clock_skew.tcl", netlists=("block_without_tree.v", "top_without_tree.v"))
    assert code == 1
    assert "no clock tree: 0.0% of 4 register clock pins hang on a buffer" in output
