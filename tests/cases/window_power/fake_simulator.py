import os
import re
import sys

# One cycle a nanosecond, and 3,000 cycles of workload unless CASE_CYCLES gives another length. Every cell pin toggles once a cycle, twice in the virus's full traffic
# from 1000 to 2000 ns (every other cycle in CASE_WEAK_TILE), three times in the workload window that CASE_PEAK names,
# two and a half times in the workload's cycles from 900 to 1600 in CASE_BURST, which every window of the grid
# every 500 cycles cuts, and 1.7 times on average all through the workload in CASE_BUSY. In CASE_HEAVY the
# flip-flop's pins toggle four times a cycle in the workload's first 1,000 cycles, and in its last 1,000
# the pins of _001_, which the timer weighs three times, toggle three times a cycle and the flip-flop's not
# at all: that last window has fewer toggles than the first and more power than the virus.
CYCLES = {"workload": int(os.environ.get("CASE_CYCLES", "3000")), "virus": 2500}
TILES = 8

arguments = dict(re.match(r"^\+(\w+)=(.*)$", word).groups() for word in sys.argv[1:] if word.startswith("+"))
options = sys.argv[1:]
test = arguments["test"]


def rate(part, cycle, instance):
    if test == "workload" and os.environ.get("CASE_HEAVY"):
        if cycle < 1000:
            return 4 if instance != "_001_" else 1
        if cycle >= 2000:
            return 3 if instance == "_001_" else 0
        return 1
    if test == "virus":
        if 1000 <= cycle < 2000:
            return cycle % 2 if part == os.environ.get("CASE_WEAK_TILE") else 2
        return 1
    if part == "strip" and os.environ.get("CASE_STRIP_WORKLOAD"):
        return int(os.environ["CASE_STRIP_WORKLOAD"])
    if os.environ.get("CASE_BUSY"):
        return 2 if cycle % 10 < 7 else 1
    if os.environ.get("CASE_BURST") and 900 <= cycle < 1600:
        return 2 + cycle % 2
    peak = os.environ.get("CASE_PEAK")
    if peak and int(peak) <= cycle < int(peak) + 1000:
        return 3
    return 1


def toggles(part, first, last, instance):
    return sum(rate(part, cycle, instance) for cycle in range(first, last))


def cells(out, part, first, last, duration):
    for name in ("_001_", "r\\$_DFF_P_"):
        out.write(f"(INSTANCE {name}\n(NET\n")
        for pin in ("A", "Y"):
            out.write(f"({pin} (T0 {duration // 2}) (T1 {duration - duration // 2}) (TX 0) "
                      f"(TC {toggles(part, first, last, name)}))\n")
        out.write(")\n(INSTANCE model\n(NET\n(inner (T0 0) (T1 {0}) (TX 0) (TC 999))\n)\n)\n)\n".format(duration))


def write(path, first, last):
    duration = 1000 * (last - first)
    with open(path, "w") as out:
        out.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n"
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write("(INSTANCE lrf_power_tb\n(INSTANCE tb\n(INSTANCE dut\n(NET\n")
        out.write(f"(clk (T0 {duration // 2}) (T1 {duration - duration // 2}) (TX 0) (TC {2 * (last - first)}))\n)\n")
        if os.environ.get("CASE_GARBLED"):
            out.write("(clk garbled)\n")
        cells(out, "strip", first, last, duration)
        for tile in range(TILES):
            out.write(f"(INSTANCE u_tile_{tile}\n(NET\n(clk (T0 0) (T1 {duration}) (TX 0) (TC 0))\n)\n")
            cells(out, f"tile{tile}", first, last, duration)
            out.write(")\n")
        out.write(")\n)\n)\n)\n")


end = CYCLES[test]
if "stop_cycle" in arguments:
    end = int(arguments["stop_cycle"])
    print(f"STOP cycle {end} ps {1000 * end}")
if "stop_ns" in arguments:
    if "start_ns" in arguments:
        print(f"START cycle {arguments['start_ns']} ps {1000 * int(arguments['start_ns'])}")
    end = int(arguments["stop_ns"])
    print(f"STOP cycle {end} ps {1000 * end}")
if test == "virus":
    print("FIGURE virus_start_ns 1000")
    if end >= 2000:
        print("FIGURE virus_end_ns 2000")
if "--activity" in options and not os.environ.get("CASE_NO_ACTIVITY"):
    start = int(options[options.index("--activity-from") + 1]) // 1000
    write(options[options.index("--activity") + 1], start, end)
if end == CYCLES[test]:
    print(f"FIGURE cycles {CYCLES[test]}")
    print("BENCH FAIL 3 errors" if os.environ.get("CASE_BENCH") == "fail" else "BENCH PASS")
