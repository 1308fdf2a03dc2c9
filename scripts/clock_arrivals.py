#!/usr/bin/env python3
import argparse
import os
import sys


class InputError(Exception):
    pass


def read_sinks(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    sinks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            raise InputError(f"{path}:{number}: unread line '{line.strip()}'")
        clock, pin, latency = words
        try:
            sinks[(clock, pin)] = float(latency)
        except ValueError:
            raise InputError(f"{path}:{number}: no latency in '{line.strip()}'")
    if not sinks:
        raise InputError(f"{path} lists no sink")
    return sinks


def compare(start, revised, limit):
    # the mean shift of each clock against the limit; single sinks are reported
    missing = sorted(set(start) - set(revised))
    added = sorted(set(revised) - set(start))
    rows = []
    failed = []
    if missing:
        failed.append(f"{len(missing)} sinks of the start are gone, {missing[0][1]} first")
    if added:
        failed.append(f"{len(added)} sinks are new, {added[0][1]} first")
    for clock in sorted({clock for clock, _ in start}):
        shifts = [(revised[key] - start[key], key[1]) for key in start if key[0] == clock and key in revised]
        if not shifts:
            continue
        mean = sum(shift for shift, _ in shifts) / len(shifts)
        worst, pin = max(shifts, key=lambda item: abs(item[0]))
        spread = max(shift for shift, _ in shifts) - min(shift for shift, _ in shifts)
        rows.append((clock, len(shifts), mean, worst, pin, spread))
        if abs(mean) > limit:
            failed.append(f"{clock}: the sinks moved {mean:+.2f} ps on average, over {limit} ps")
    return rows, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="folder of the start's sink files")
    parser.add_argument("--revised", required=True, help="folder of the revision's sink files")
    parser.add_argument("--limit", nargs="+", required=True, help="RUN=PS, the largest mean shift of a run")
    args = parser.parse_args()
    limits = {}
    for entry in args.limit:
        run, _, value = entry.partition("=")
        try:
            limits[run] = float(value)
        except ValueError:
            parser.error(f"unread limit {entry}")

    failed = []
    try:
        for run, limit in limits.items():
            start = read_sinks(os.path.join(args.start, f"sinks_{run}.txt"))
            revised = read_sinks(os.path.join(args.revised, f"sinks_{run}.txt"))
            rows, run_failed = compare(start, revised, limit)
            for clock, count, mean, worst, pin, spread in rows:
                print(f"{run} {clock}: {count} sinks, mean shift {mean:+.2f} ps, spread of shifts {spread:.2f} ps, "
                      f"largest {worst:+.2f} ps at {pin}")
            failed += [f"{run} {text}" for text in run_failed]
    except InputError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    for text in failed:
        print(f"FAIL  {text}")
    if failed:
        sys.exit(1)
    print("PASS  each clock's mean shift within " + ", ".join(f"{limit} ps at {run}" for run, limit in limits.items()))


if __name__ == "__main__":
    main()
