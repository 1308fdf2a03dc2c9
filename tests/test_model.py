import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from lrf_cycle import Link, overflows  # noqa: E402
from lrf_model import (  # noqa: E402
    CONTROL, DOWN, FALLBACK, HEALTHY, MAP_BITS, RX_LATENCY_LIMIT, TX_LATENCY_LIMIT,
    beats_flit, crc8, ctrl_lane_bonds, decode, duplicate_neighbours, example_map,
    flit_beats, lane_bonds, latency_rx, latency_tx, repair_map, schedule,
    skew_limit, sustained_rate,
)
from lrf_model import (  # noqa: E402
    CLK_NS, RING_NS, edge_after, reset_during_handshake, ring_side_release,
)


# group modes

@pytest.mark.parametrize("failed, mode", [
    (0, HEALTHY), (2, HEALTHY), (3, FALLBACK), (10, FALLBACK), (11, DOWN), (18, DOWN),
])
def test_mode_with_control_lane(failed, mode):
    bits = repair_map({4: list(range(failed))})
    assert decode(bits).mode[4] == mode


@pytest.mark.parametrize("ctrl_failed, lanes", [(0, 8), (2, 8), (3, 7), (4, 6), (10, 0)])
def test_control_lanes(ctrl_failed, lanes):
    assert decode(example_map(ctrl_failed=ctrl_failed)).ctrl_lanes == lanes


def test_group_without_control_lane():
    modes = decode(repair_map({CONTROL: [0, 1, 2], 7: list(range(9))}))
    assert modes.fv_on_ctrl[6] and not modes.fv_on_ctrl[7]
    assert modes.mode[7] == FALLBACK
    modes = decode(repair_map({CONTROL: [0, 1, 2], 7: list(range(10))}))
    assert modes.mode[7] == DOWN
    modes = decode(repair_map({CONTROL: [0, 1, 2], 0: list(range(10))}))
    assert modes.mode[0] == FALLBACK


# lane steering

def test_shift_steering():
    bits = repair_map({2: [3, 11]})
    bonds, fv_bond = lane_bonds(bits, 2)
    assert bonds == [0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 16, 17]
    assert fv_bond is None
    assert all(bond - lane in (0, 1, 2) for lane, bond in enumerate(bonds))


def test_fallback_steering():
    bits = repair_map({0: [0, 2, 4, 6]})
    bonds, _ = lane_bonds(bits, 0)
    assert bonds == [1, 3, 5, 7, 8, 9, 10, 11]


def test_frame_valid_on_ninth_bond():
    bits = repair_map({CONTROL: [1, 4, 8], 7: [0, 1, 2]})
    bonds, fv_bond = lane_bonds(bits, 7)
    assert bonds == [3, 4, 5, 6, 7, 8, 9, 10]
    assert fv_bond == 11
    assert ctrl_lane_bonds(bits) == [0, 2, 3, 5, 6, 7, 9]


# beat format

def test_beats():
    flit = 0x0123456789ABCDEF
    assert flit_beats(flit, HEALTHY) == [0xCDEF, 0x89AB, 0x4567, 0x0123]
    assert flit_beats(flit, FALLBACK) == [0xEF, 0xCD, 0xAB, 0x89, 0x67, 0x45, 0x23, 0x01]
    for mode in (HEALTHY, FALLBACK):
        assert beats_flit(flit_beats(flit, mode), mode) == flit


# schedule

def test_schedule_passes():
    assert schedule(decode(example_map())) == list(range(8)) * 2
    assert schedule(decode(example_map([2], [5]))) == [0, 1, 2, 3, 4, 6, 7, 0, 1, 3, 4, 6, 7]


@pytest.mark.parametrize("bits, table, pairs", [
    (example_map([3], [0, 1, 2, 4, 5, 6, 7]), [3], [0]),
    (example_map(range(1, 8)), [0, 1, 2, 3, 4, 5, 6, 7, 0], [8]),
    (example_map(range(7)), [0, 1, 2, 3, 4, 5, 6, 7, 7], [7]),
    (example_map(down=[0, 1, 3, 4, 5, 6, 7]), [2, 2], [0, 1]),
])
def test_duplicate_neighbour_schedules(bits, table, pairs):
    assert schedule(decode(bits)) == table
    assert duplicate_neighbours(table) == pairs


def test_no_duplicates_elsewhere():
    for fallback in ([], [0], [7], [3], range(4), range(8)):
        table = schedule(decode(example_map(fallback)))
        assert duplicate_neighbours(table) == []


# rates

@pytest.mark.parametrize("count", range(9))
def test_rate_per_fallback_group(count):
    assert sustained_rate(decode(example_map(range(count)))) == 2 - Fraction(count, 8)


def test_rate_with_failed_control_bonds():
    assert sustained_rate(decode(example_map(ctrl_failed=3))) == Fraction(15, 8)
    assert sustained_rate(decode(example_map(ctrl_failed=4))) == Fraction(7, 4)


def test_rate_of_down_group():
    assert sustained_rate(decode(example_map(down=[5]))) == Fraction(7, 4)


@pytest.mark.parametrize("bits", [
    example_map(), example_map(range(7)), example_map(range(1, 8)),
    example_map(ctrl_failed=4), example_map(down=range(1, 8)),
])
def test_measured_rate(bits):
    link = Link(tx_map=bits)
    link.bring_up(600)
    start = link.run_cycle + 100
    count = sum(1 for _, cycle in link.delivered if start <= cycle < start + 400)
    assert Fraction(count, 400) == sustained_rate(decode(bits))
    assert link.in_order() and link.gapless()
    assert link.errors() == []


# map checksum

def message_bits(text):
    bits = 0
    index = 0
    for byte in text:
        for position in range(7, -1, -1):
            bits |= ((byte >> position) & 1) << index
            index += 1
    return bits, index


def polynomial_remainder(bits, count):
    value = 0
    for index in range(count):
        value = (value << 1) | ((bits >> index) & 1)
    value <<= 8
    for degree in range(count + 7, 7, -1):
        if (value >> degree) & 1:
            value ^= 0x107 << (degree - 8)
    return value


def test_checksum_catalogue_value():
    assert crc8(*message_bits(b"123456789")) == 0xF4


def test_checksum_single_bits():
    assert crc8(0) == 0x00
    assert crc8(1 << 153) == 0x07
    assert crc8(1 << 152) == 0x0E
    assert crc8(1 << 151) == 0x1C


@pytest.mark.parametrize("bits", [
    example_map([0]), example_map(range(7)), example_map(ctrl_failed=4),
    repair_map({2: [3, 11], 8: [9]}), (1 << MAP_BITS) - 1,
])
def test_checksum_by_division(bits):
    assert crc8(bits) == polynomial_remainder(bits, MAP_BITS)


# latency

def test_latency_table():
    assert latency_tx() == 7 <= TX_LATENCY_LIMIT
    assert latency_rx() == 8 <= RX_LATENCY_LIMIT


def test_latency_measured():
    link = Link(offer=lambda cycle: 1 if cycle == 120 else 0)
    link.bring_up(200)
    assert link.last_beat[0] - link.stop.sent[0][1] == 7
    assert link.delivered[0][1] - link.first_beat[0] == 8


# skew and deskew depth

@pytest.mark.parametrize("depth", [2, 3, 4])
@pytest.mark.parametrize("bits", [example_map(), example_map([0]), example_map(range(7)), example_map(ctrl_failed=4)])
def test_skew_limit_holds(depth, bits):
    limit = skew_limit(depth)
    late = [limit, 0, 0, 0, 0, 0, 0, 0]
    early = [0] + [limit] * 7
    assert not overflows(bits, depth, late, 0)
    assert not overflows(bits, depth, early, 0)
    assert not overflows(bits, depth, [0] * 8, limit)


@pytest.mark.parametrize("depth", [2, 3, 4])
def test_skew_beyond_tolerance_overflows(depth):
    late = [4 * depth - 4, 0, 0, 0, 0, 0, 0, 0]
    assert overflows(example_map([0]), depth, late, 0)


def test_training_rejects_skew_beyond_limit():
    link = Link(depth=3, skew=[0, 0, 0, skew_limit(3) + 1, 0, 0, 0, 0])
    link.bring_up(200)
    assert link.rx_state == "wait down"
    assert link.errors()[0][0] == "align"


def test_skewed_link_in_order():
    link = Link(tx_map=example_map([1, 6]), depth=3, skew=[4, 0, 2, 3, 1, 4, 0, 2], ctrl_skew=3)
    link.bring_up(600)
    assert link.rx_state == "run"
    assert link.errors() == []
    assert len(link.delivered) > 500 and link.in_order() and link.gapless()


def test_checksum_mismatch_fails_training():
    link = Link(tx_map=example_map(), rx_map=example_map([3]))
    link.bring_up(200)
    assert link.rx_state == "wait down"
    assert link.errors()[0][0] == "checksum"
    assert link.delivered == []


# duplicate-neighbour rule

def test_duplicate_rule_removed_is_caught():
    link = Link(tx_map=example_map(range(7)), duplicate_rule=False)
    link.bring_up(300)
    assert any(event[0] == "buffer overflow" for event in link.errors())


# retraining after a link-down

def retrain(search_rule, lag, down_cycles=16, ctrl_lag=0, depth=4):
    skew = [0] * 8
    skew[2] = lag
    link = Link(depth=depth, skew=skew, ctrl_skew=ctrl_lag, search_rule=search_rule,
                down_cycles=down_cycles, offer=lambda cycle: 2 if cycle < 150 else 0)
    link.bring_up(200)
    link.tx_enable = False
    link.step()
    link.tx_enable = True
    link.run(120)
    return link


@pytest.mark.parametrize("lag", [0, 4, 8])
def test_retrain_after_link_down(lag):
    link = retrain("armed", lag)
    assert link.rx_state == "run"
    assert [event[0] for event in link.errors()] == ["link down"]


def test_retrain_with_search_from_entry_fails():
    assert retrain("entry", 1).rx_state == "run"
    assert retrain("entry", 2).rx_state == "wait down"


def test_retrain_needs_minimum_down():
    assert retrain("armed", 0, down_cycles=2).rx_state == "wait down"
    assert retrain("armed", 0, down_cycles=9, ctrl_lag=8).rx_state != "run"
    for lag in range(9):
        assert retrain("armed", 0, ctrl_lag=lag).rx_state == "run"
        assert retrain("armed", lag).rx_state == "run"


# ring handshake under a fabric reset

def test_acknowledge_fits_in_one_ring_cycle():
    assert 5 * CLK_NS < RING_NS


@pytest.mark.parametrize("reset_ns, outcome", [
    (10.0, "error"), (21.75, "error"), (22.5, "zero"), (30.0, "zero"), (32.5, "data"), (40.0, "data"),
])
def test_reset_during_handshake(reset_ns, outcome):
    # request on the ring edge at 20 ns, acknowledge sampled at 25 ns, data taken at 35 ns;
    # clk edges at multiples of 0.8888 ns, so the fourth after 22.5 ns is at 25.775 ns
    assert reset_during_handshake(20.0, reset_ns) == outcome


def test_outcome_turns_on_the_fourth_clk_edge():
    sample = 25.0
    for step in range(200):
        reset_ns = 18.0 + 0.05 * step
        ports = edge_after(reset_ns, 4, 0.0, CLK_NS)
        assert (reset_during_handshake(20.0, reset_ns) == "error") == (ports < sample)


def test_slow_fabric_clock_is_refused():
    with pytest.raises(ValueError):
        reset_during_handshake(20.0, 30.0, clk_ns=1.2)


def test_release_seen_within_twenty_ns():
    for step in range(100):
        rise_ns = 100.0 + 0.073 * step
        seen = ring_side_release(rise_ns, clk_edge_ns=0.4444, ring_edge_ns=4.2)
        assert rise_ns + 4 * CLK_NS + 2 * RING_NS < seen <= rise_ns + 5 * CLK_NS + 3 * RING_NS
        assert (seen - 4.2) / RING_NS == pytest.approx(round((seen - 4.2) / RING_NS))
