#!/usr/bin/env python3
import argparse
import json
import re
import sys

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
POINT = re.compile(r"^differs (\S+):data$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the point search ends with exit 2 and lists every point that differs; a pass means that
    # the revision changes nothing, and any other end is no answer
    if args.status == 0:
        sys.exit("FAIL  the two netlists are equivalent: the revision changes no register")
    if args.status != 2:
        sys.exit(f"FAIL  the comparison ended with exit {args.status}")
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  no report: {error}")
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(reasons) != 1:
        sys.exit("FAIL  the report lists no points left")
    reason = reasons[0]
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
    if not match:
        sys.exit(f"FAIL  unread detail: {reason.get('detail')}")
    differ, undecided = int(match.group(1)), int(match.group(2))
    if undecided:
        sys.exit(f"FAIL  {undecided} points are not decided")
    points = []
    for entry in reason.get("objects", []):
        found = POINT.match(entry)
        if not found:
            sys.exit(f"FAIL  unread point: {entry}")
        points.append(REGISTER_SUFFIX.sub("", found.group(1)))
    if len(points) != differ or reason.get("objects_count") != differ:
        sys.exit(f"FAIL  {differ} points differ but {len(points)} are listed")
    with open(args.out, "w") as out:
        out.write("".join(f"{point}\n" for point in sorted(set(points))))
    print(f"changed points: {len(set(points))}")


if __name__ == "__main__":
    main()
