#!/usr/bin/env python3
import json
import re
import sys

# The register inputs whose logic differs between two netlists, from the report of an
# equivalence job run with 'search: points' and its exit code. The checker must have
# listed every point that differs and left none open; anything else stops the ECO.


def main(report_path, exit_code_path):
    with open(exit_code_path) as file:
        exit_code = int(file.read().strip())
    with open(report_path) as file:
        report = json.load(file)
    if exit_code == 0:
        sys.exit("the netlists are equal: there is no change to make")
    reasons = report.get("reasons") or []
    if len(reasons) != 1 or reasons[0].get("code") != "points-left":
        sys.exit(f"exit code {exit_code} without a list of points: {report.get('why')}")
    reason = reasons[0]
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
    if not counts:
        sys.exit(f"unreadable count of points: {reason.get('detail')}")
    differ, open_points = int(counts.group(1)), int(counts.group(2))
    objects = reason.get("objects") or []
    if open_points != 0:
        sys.exit(f"the checker left {open_points} points undecided")
    if differ == 0 or len(objects) != differ or reason.get("objects_count") != differ:
        sys.exit(f"{differ} points differ but {len(objects)} are listed")
    for entry in objects:
        match = re.fullmatch(r"differs (\S+):data", entry)
        if not match:
            sys.exit(f"point '{entry}' is no register input that differs")
        print(f"{{{match.group(1)}}} D")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco_points.py REPORT EXIT_CODE")
    main(sys.argv[1], sys.argv[2])
