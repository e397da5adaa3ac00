#!/usr/bin/env python3
"""Compare points that differ between two netlists, from a paired eqcheck proof that ends unequal.

usage: python3 tools/equiv_points.py REPORT_JSON POINT_LIST [--renamed GOLDEN=CANDIDATE ...]

eqcheck ends a paired proof of two netlists that differ with exit 1, and its diagnosis names the compare points
that differ (by their golden names) and counts them. The difference stands only where that proof ended unequal,
no point was left undecided, the diagnosis lists every point it counts, and the points are exactly those of
POINT_LIST (one a line, '#' starts a comment). Each point must pair with the candidate's point of the same name,
or with that of the register given with --renamed. An equal proof, no answer, a crash or a report that can't be
read fails.
"""
import json
import sys


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            point = line.split("#", 1)[0].strip()
            if point:
                points.append(point)
    return points


def main():
    path, list_path = sys.argv[1], sys.argv[2]
    renamed = dict(pair.split("=", 1) for option, pair in zip(sys.argv[3:], sys.argv[4:]) if option == "--renamed")
    try:
        expected = read_points(list_path)
    except OSError as error:
        print(f"fault: point list not read: {error}")
        sys.exit(1)
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict, code = report["verdict"], report["exit_code"]
        if code != 1 or verdict != "NOT-EQUIVALENT":
            print(f"fault: the proof ended {verdict} (exit {code}), not unequal: {report.get('why', '')}")
            sys.exit(1)
        diagnosis = report["diagnosis"]
        failing, count = diagnosis["failing"], diagnosis["failing_found"]
        undecided, still_open = diagnosis["undecided"], diagnosis["open"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"fault: report not read: {path}: {error!r}")
        sys.exit(1)
    faults = []
    if undecided != 0 or still_open:
        faults.append(f"{undecided} points undecided, {len(still_open)} open")
    if count != len(failing):
        faults.append(f"{count} points differ, of which the report lists {len(failing)}")
    if len(set(expected)) != len(expected):
        faults.append(f"{list_path} names a point more than once")
    found = [point.get("golden") for point in failing]
    for point in failing:
        golden = str(point.get("golden"))
        register, colon, pin = golden.rpartition(":")
        partner = renamed[register] + colon + pin if colon and register in renamed else golden
        if point.get("candidate") != partner:
            faults.append(f"{point.get('golden')} is compared with the candidate's {point.get('candidate')}")
    for point in sorted(set(found) - set(expected)):
        faults.append(f"{point} differs and is not in {list_path}")
    for point in sorted(set(expected) - set(found)):
        faults.append(f"{point} is in {list_path} and does not differ")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(1)
    for point in found:
        print(f"differs: {point}")
    print(f"{verdict} (exit 1): {len(found)} points differ, exactly those of {list_path}")


if __name__ == "__main__":
    main()
