import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# revision 5's sources, as make applies the patches to a copy
PATCHES = ["rtl.patch", "model.patch", "bench.patch", "rtl_rev3.patch", "model_rev3.patch", "bench_rev3.patch",
           "rtl_rev4.patch", "bench_rev4.patch", "rtl_rev5.patch", "bench_rev5.patch"]
REQUIRED = ["rtl.patch", "bench.patch", "rtl_rev3.patch", "bench_rev3.patch", "rtl_rev4.patch", "bench_rev4.patch",
            "rtl_rev5.patch", "bench_rev5.patch"]
RTL = ["lrf_pkg", "lrf_sync", "lrf_reset_sync", "lrf_clock_gate", "lrf_sched", "lrf_tx_dist", "lrf_tx_group",
       "lrf_rx_steer", "lrf_rx_train", "lrf_rx_deser", "lrf_rx_fifo", "lrf_rx_group", "lrf_rx_merge", "lrf_btu",
       "lrf_regs", "lrf_ring_node", "lrf_tile", "lrf_ring_root"]
BENCH = ["lrf_bench_pkg", "lrf_bond_channel", "lrf_far_transmitter", "lrf_flit_scoreboard", "lrf_ring_host",
         "lrf_tile_link_tb"]


@pytest.fixture(scope="module")
def sources(tmp_path_factory):
    copy = tmp_path_factory.mktemp("rev5")
    for folder in ("rtl", "tb", "model"):
        subprocess.run(["cp", "-r", str(ROOT / folder), str(copy / folder)], check=True)
    for name in PATCHES:
        patch = ROOT / "eco" / name
        assert patch.exists() or name not in REQUIRED, f"eco/{name} is missing"
        if patch.exists():
            with open(patch, "rb") as stream:
                subprocess.run(["patch", "-d", str(copy), "-p1", "-s", "--no-backup-if-mismatch"],
                               stdin=stream, check=True)
    return copy


@pytest.fixture(scope="module")
def benches(sources):
    built = {}

    def build(depth):
        if depth not in built:
            folder = sources / f"obj{depth}"
            files = [str(sources / "rtl" / f"{name}.sv") for name in RTL]
            files += [str(sources / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv")]
            files += [str(sources / "tb" / f"{name}.sv") for name in BENCH]
            run = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                                  "-Wno-lint", "-Wno-style", "-j", "2", "--top-module", "lrf_tile_link_tb",
                                  f"-GDESKEW_DEPTH={depth}", "-Mdir", str(folder), "-o", "bench"] + files,
                                 capture_output=True, text=True, timeout=900)
            assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
            built[depth] = folder / "bench"
        return built[depth]

    return build


def verdict(bench, test, period):
    run = subprocess.run([str(bench), f"+test={test}", f"+period_ns={period}"], capture_output=True, text=True,
                         timeout=300)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    passed = run.returncode == 0 and verdicts[-1:] == ["BENCH PASS"] and not failures
    return passed, "\n".join(failures[:20] or lines[-20:])


# a running receiver trains again after a 16- or 17-cycle link-down at every lag up to the limit
@pytest.mark.parametrize("depth,period", [(2, 0.8888), (3, 0.8888), (4, 0.8888), (4, 0.8)])
def test_relink_at_every_lag(benches, depth, period):
    passed, log = verdict(benches(depth), "relink", period)
    assert passed, log


# a receiver enabled under a running far transmitter stays in wait down
@pytest.mark.parametrize("period", [0.8888, 0.8])
def test_enable_under_running_transmitter(benches, period):
    passed, log = verdict(benches(4), "enable", period)
    assert passed, log
