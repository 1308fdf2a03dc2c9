import itertools
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from lrf_model import (  # noqa: E402
    BONDS, CONTROL, CTRL_BONDS, GROUPS, HEALTHY, WEIGHT, bond_bit, crc8, decode, schedule,
)

SOURCES = ["rtl/lrf_pkg.sv", "rtl/lrf_sched.sv", "tests/unit/sched/sched_tb.sv"]
ENTRIES = 16
FAILED_RANGE = {2: (0, 2), 1: (3, 10), 0: (11, BONDS)}


def random_failures(chooser, count, width):
    bits = 0
    for bond in chooser.sample(range(width), count):
        bits |= 1 << bond
    return bits


def place(group, failures):
    return failures << bond_bit(group, 0)


def weight_maps(seed=1):
    """One map for each of the 3^8 weight combinations, with the control group keeping every lane."""
    chooser = random.Random(seed)
    maps = []
    for weights in itertools.product((0, 1, 2), repeat=GROUPS):
        bits = place(CONTROL, random_failures(chooser, chooser.randint(0, 2), CTRL_BONDS))
        for group, weight in enumerate(weights):
            low, high = FAILED_RANGE[weight]
            bits |= place(group, random_failures(chooser, chooser.randint(low, high), BONDS))
        maps.append(bits)
    return maps


def control_loss_maps(count=500, seed=2):
    """Maps with 3 to 10 failed control bonds, so that groups lose their control lane."""
    chooser = random.Random(seed)
    maps = []
    for _ in range(count):
        bits = place(CONTROL, random_failures(chooser, chooser.randint(3, CTRL_BONDS), CTRL_BONDS))
        for group in range(GROUPS):
            bits |= place(group, random_failures(chooser, chooser.randint(0, BONDS), BONDS))
        maps.append(bits)
    return maps


def parse(output):
    """Outputs of the schedule builder for each map, from the bench's lines."""
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        raise ValueError("the schedule bench did not end with BENCH PASS")
    results = []
    for line in lines[:-2]:
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"unparsed line: {line!r}")
        bits, mode, on_ctrl, lanes, weight, table, checksum = (int(field, 16) for field in fields)
        results.append({
            "map": bits,
            "mode": tuple((mode >> (2 * group)) & 3 for group in range(GROUPS)),
            "fv_on_ctrl": tuple(bool((on_ctrl >> group) & 1) for group in range(GROUPS)),
            "ctrl_lanes": lanes,
            "weight": weight,
            "table": [(table >> (3 * entry)) & 7 for entry in range(ENTRIES)],
            "checksum": checksum,
        })
    if lines[-2] != f"maps {len(results)}":
        raise ValueError(f"the bench counted {lines[-2]!r} for {len(results)} lines")
    return results


def mismatches(results, order=schedule):
    """Every output of the RTL that differs from the model, one line each."""
    found = []
    for result in results:
        modes = decode(result["map"])
        table = order(modes)
        expected = {
            "mode": modes.mode,
            "fv_on_ctrl": modes.fv_on_ctrl,
            "ctrl_lanes": modes.ctrl_lanes,
            "weight": len(table),
            "table": table,
            "checksum": crc8(result["map"]),
        }
        seen = dict(result, table=result["table"][:len(table)])
        for name, value in expected.items():
            if seen[name] != value:
                found.append(f"map {result['map']:039x}: {name} {seen[name]} against the model's {value}")
    return found


def simulate(maps, folder):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")
    vectors = folder / "maps.hex"
    vectors.write_text("".join(f"{bits:039x}\n" for bits in maps))
    build = subprocess.run(
        [verilator, "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2", "--top-module",
         "sched_tb", "-Mdir", str(folder / "obj"), "-o", "sched_tb", *SOURCES],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout[-2000:] + build.stderr[-2000:]
    run = subprocess.run([str(folder / "obj" / "sched_tb"), f"+maps={vectors}"],
                         capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]
    return parse(run.stdout)


@pytest.fixture(scope="module")
def rtl_results(tmp_path_factory):
    maps = weight_maps() + control_loss_maps()
    results = simulate(maps, tmp_path_factory.mktemp("sched"))
    assert [result["map"] for result in results] == maps
    return results


def test_every_weight_combination_matches_the_model(rtl_results):
    weights = {tuple(WEIGHT[mode] for mode in result["mode"]) for result in rtl_results}
    assert len(weights) == 3 ** GROUPS
    assert mismatches(rtl_results) == []


def test_groups_without_a_control_lane_match_the_model(rtl_results):
    lost = [result for result in rtl_results if not all(result["fv_on_ctrl"])]
    assert len(lost) >= 400
    assert mismatches(lost) == []


def test_a_wrong_model_order_fails(rtl_results):
    def descending_second_pass(modes):
        table = schedule(modes)
        first = [group for group in range(GROUPS) if modes.mode[group] != 0]
        return first + sorted(table[len(first):], reverse=True)

    found = mismatches(rtl_results, order=descending_second_pass)
    two_healthy = [result for result in rtl_results if result["mode"].count(HEALTHY) >= 2]
    assert len(found) == len(two_healthy) > 0


def test_an_output_line_that_does_not_parse_fails():
    with pytest.raises(ValueError):
        parse("0 0 0 8 00 0\nmaps 1\nBENCH PASS\n")


def test_a_bench_that_did_not_finish_fails():
    with pytest.raises(ValueError):
        parse("0 0 0 8 00 0 0\n")
