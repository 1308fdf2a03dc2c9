import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TRAIN = ROOT / "rtl" / "lrf_rx_train.sv"
MITER = ROOT / "tests" / "unit" / "rx_train" / "shift_miter.sv"
SHIFT = "assign data_shift = active & (~marked | ~data_tap[0]);"

# mutant 107 of revision 2's draw, and a change of the same line that the ports do see
SURVIVOR = "assign data_shift = active & (1'b0 | ~data_tap[0]);"
VISIBLE = "assign data_shift = active & ~marked;"

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top rx_train_miter lrf_pkg.sv lrf_rx_train.sv lrf_rx_train_mutant.sv shift_miter.sv
prep -top rx_train_miter

[files]
{root}/rtl/lrf_pkg.sv
{root}/rtl/lrf_rx_train.sv
lrf_rx_train_mutant.sv
{miter}
"""


def prove(folder, statement):
    source = TRAIN.read_text()
    assert source.count(SHIFT) == 1
    mutant = source.replace(SHIFT, statement).replace("module lrf_rx_train", "module lrf_rx_train_mutant", 1)
    (folder / "lrf_rx_train_mutant.sv").write_text(mutant)
    (folder / "shift.sby").write_text(SBY.format(root=ROOT, miter=MITER))
    run = subprocess.run(["sby", "-f", "shift.sby"], cwd=folder, capture_output=True, text=True, timeout=600)
    return run.returncode, run.stdout


def test_survivor_is_unseen_while_trained(tmp_path):
    code, log = prove(tmp_path, SURVIVOR)
    assert code == 0 and "DONE (PASS" in log, log[-2000:]


def test_visible_change_fails(tmp_path):
    code, log = prove(tmp_path, VISIBLE)
    assert "DONE (FAIL" in log, log[-2000:]
