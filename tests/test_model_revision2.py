import importlib.util
import random
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


# the reference model of revision 2, as make applies its patch to a copy
@pytest.fixture(scope="module")
def model(tmp_path_factory):
    copy = tmp_path_factory.mktemp("eco")
    shutil.copytree(ROOT / "model", copy / "model")
    with open(ROOT / "eco" / "model.patch", "rb") as patch:
        subprocess.run(["patch", "-d", str(copy), "-p1", "-s", "--no-backup-if-mismatch"],
                       stdin=patch, check=True)
    spec = importlib.util.spec_from_file_location("lrf_model_revision2", copy / "model" / "lrf_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# REVISION

def test_revision_listed_in_revision_2_only(model):
    assert model.listed(model.REG_REVISION, 2)
    assert not model.listed(model.REG_REVISION, 1)
    for revision in (1, 2):
        assert model.listed(model.REG_RX_MODE, revision)
        assert not model.listed(0x007, revision)
        assert model.listed(model.REG_BT_COUNT + 8, revision)
        assert not model.listed(model.REG_BT_COUNT + 9, revision)
        assert not model.listed(model.REG_TX_MAP + model.MAP_WORDS, revision)


def test_revision_access(model):
    assert model.revision_access(write=False) == (model.RESPONSE, 0x0002)
    assert model.revision_access(write=True) == (model.RESPONSE, 0)
    assert model.revision_access(write=False, revision=1) == (model.ERROR, 0)
    assert model.revision_access(write=True, revision=1) == (model.ERROR, 0)
    assert model.revision_access(write=False, fabric_ready=False) == (model.ERROR, 0)


def test_revision_taken_after_status(model):
    assert model.revision_seen(model.ERROR, model.ERROR, 0) is None
    assert model.revision_seen(model.ERROR, model.RESPONSE, 0x0002) is None
    assert model.revision_seen(model.RESPONSE, model.ERROR, 0) == 1
    assert model.revision_seen(model.RESPONSE, model.RESPONSE, 0x0002) == 2


# BT_COUNT reads

def test_read_restarts_from_the_error_of_its_cycle(model):
    count = model.ErrorCount(value=5)
    assert count.step(error=True, read=True) == 5
    assert count.value == 1
    count = model.ErrorCount(value=5)
    assert count.step(error=False, read=True) == 5
    assert count.value == 0


def test_revision_1_read_leaves_the_count(model):
    count = model.ErrorCount(revision=1, value=5)
    assert count.step(error=True, read=True) == 5
    assert count.value == 6


def test_write_loses_the_error_of_its_cycle(model):
    for revision in (1, 2):
        count = model.ErrorCount(revision=revision, value=7)
        assert count.step(error=True, write=True) is None
        assert count.value == 0


@pytest.mark.parametrize("first", [-2, -1, 0, 1])
def test_errors_around_the_access_cycle(model, first):
    # a read in cycle 10 with errors in two neighbouring cycles, the first at 10 + first
    errors = [10 + first, 11 + first]
    values = model.read_values(errors, [10, 40])
    assert sum(values) == 2
    assert values[0] == sum(1 for cycle in errors if cycle < 10)


def test_revision_1_loses_the_access_cycle_and_the_next(model):
    values = model.read_values([10, 11], [10, 40], revision=1, clear_after_read=1)
    assert values == [0, 0]


def test_read_without_checked_bonds_restarts_at_0(model):
    count = model.ErrorCount(value=300)
    assert count.step(read=True) == 300
    assert count.step(read=True) == 0


def test_reads_at_random_times_sum_to_the_errors(model):
    chooser = random.Random(3)
    errors = list(range(100, 2100))
    reads = sorted(chooser.sample(range(50, 2200), 15)) + [2300]
    assert sum(model.read_values(errors, reads)) == len(errors)
    assert sum(model.read_values(errors, reads, revision=1, clear_after_read=1)) < len(errors)


def test_saturation(model):
    count = model.ErrorCount()
    for _ in range(model.COUNT_MAX + 100):
        count.step(error=True)
    assert count.value == model.COUNT_MAX
    assert count.step(error=True, read=True) == model.COUNT_MAX
    assert count.value == 1
    count = model.ErrorCount(value=model.COUNT_MAX)
    assert count.step(read=True) == model.COUNT_MAX
    assert count.step(read=True) == 0


# late responses

def test_late_response_after_two_timeouts(model):
    assert not model.takes_late_response(1)
    assert model.takes_late_response(2)
    assert not model.takes_late_response(3)
    for first in (0, 1):
        assert model.root_tag(first, 2) == first
