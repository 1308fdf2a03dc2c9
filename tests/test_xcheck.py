import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
INCLUDES = ["mk/own_checks.mk"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tools").glob("*_checks.mk"))


def make(target):
    text = (ROOT / "Makefile").read_text()
    command = ["make", "--no-print-directory", "-f", "Makefile"]
    for include in INCLUDES:
        if include not in text:
            command += ["-f", include]
    result = subprocess.run(command + [target], cwd=ROOT, capture_output=True, text=True, check=False, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_a_ring_output_register_without_reset_is_seen_unknown():
    code, output = make("xcheck-case")
    assert code != 0
    assert "ring_out_valid unknown after 24 clk and 4 ring_clk edges: x" in output
    assert "XCHECK FAIL case" in output


def test_the_strip_rtl_has_no_unknown_control_output_after_reset():
    code, output = make("xcheck-rtl")
    assert code == 0, output
    assert "FIGURE xcheck_unknown_outputs 0" in output
    assert "XCHECK PASS rtl" in output
