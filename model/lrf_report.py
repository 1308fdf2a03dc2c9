import argparse
import sys

from lrf_cycle import Link, largest_skew
from lrf_model import (
    decode, example_map, latency_rx, latency_tx, schedule, skew_limit, sustained_rate,
)

CONFIGURATIONS = (
    ("all healthy", example_map()),
    ("group 0 in fallback", example_map([0])),
    ("group 7 in fallback", example_map([7])),
    ("groups 0 to 3 in fallback", example_map(range(4))),
    ("groups 0 to 6 in fallback", example_map(range(7))),
    ("groups 1 to 7 in fallback", example_map(range(1, 8))),
    ("all in fallback", example_map(range(8))),
    ("3 failed control bonds", example_map(ctrl_failed=3)),
    ("4 failed control bonds", example_map(ctrl_failed=4)),
    ("group 2 in fallback, group 5 down", example_map([2], [5])),
    ("group 0 healthy, others down", example_map(down=range(1, 8))),
    ("group 3 in fallback, others down", example_map([3], [0, 1, 2, 4, 5, 6, 7])),
)

SKEW_CONFIGURATIONS = (0, 1, 4, 5, 6, 7, 8)


def measured_rate(tx_map, window=800):
    link = Link(tx_map=tx_map)
    link.bring_up(window + 200)
    start = link.run_cycle + 100
    count = sum(1 for _, cycle in link.delivered if start <= cycle < start + window)
    return count / window, link.in_order() and link.gapless()


def measured_latency():
    link = Link(offer=lambda cycle: 1 if cycle == 120 else 0)
    link.bring_up(200)
    flit_id = 0
    sent_cycle = link.stop.sent[flit_id][1]
    return (link.last_beat[flit_id] - sent_cycle,
            link.delivered[0][1] - link.first_beat[flit_id])


def rates():
    print("configuration | W | schedule | W/8 | measured | order")
    for name, tx_map in CONFIGURATIONS:
        modes = decode(tx_map)
        rate, ordered = measured_rate(tx_map)
        table = " ".join(str(group) for group in schedule(modes))
        print(f"{name} | {len(schedule(modes))} | {table} | {float(sustained_rate(modes)):.3f} | {rate:.3f} | {ordered}")


def skews():
    print("configuration | " + " | ".join(f"D={depth} (L={skew_limit(depth)})" for depth in (2, 3, 4)))
    for index in SKEW_CONFIGURATIONS:
        name, tx_map = CONFIGURATIONS[index]
        cells = []
        for depth in (2, 3, 4):
            skew, pattern = largest_skew(tx_map, depth)
            cells.append(f"{skew} ({pattern})" if pattern else f"{skew} or more")
        print(f"{name} | " + " | ".join(cells), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", nargs="*", default=["latency", "rates", "skew"])
    arguments = parser.parse_args()
    if "latency" in arguments.part:
        tx_cycles, rx_cycles = measured_latency()
        print(f"latency: transmit {tx_cycles} (table {latency_tx()}), receive {rx_cycles} (table {latency_rx()})")
    if "rates" in arguments.part:
        rates()
    if "skew" in arguments.part:
        skews()
    return 0


if __name__ == "__main__":
    sys.exit(main())
