#!/usr/bin/env python3
"""Write copies of an unequal proof's report, each with one fault, for the self-test of the point check.

usage: edit_report.py REPORT_JSON OUT_DIR

no_answer.json ends the proof with exit 2 and no verdict, undecided.json leaves three points undecided, and
cut_list.json lists one point fewer than the report counts. The script stops with an error when the report lists
no point that differs.
"""
import copy
import json
import os
import sys

source, folder = sys.argv[1:3]
with open(source) as handle:
    report = json.load(handle)
failing = report["diagnosis"]["failing"]
if not failing:
    sys.exit(f"{source}: no point differs")

cases = {name: copy.deepcopy(report) for name in ("no_answer", "undecided", "cut_list")}
cases["no_answer"].update(verdict="INCONCLUSIVE", exit_code=2, why="budget reached with compare points undecided")
cases["undecided"]["diagnosis"]["undecided"] = 3
cases["cut_list"]["diagnosis"]["failing"] = failing[1:]
for name, case in cases.items():
    with open(os.path.join(folder, f"{name}.json"), "w") as handle:
        json.dump(case, handle)
print(f"{len(cases)} edited reports of {source} in {folder}")
