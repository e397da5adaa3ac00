#!/usr/bin/env python3
"""Power of sign-off runs by group, as an RST table, from each run's report.json.

usage: power_groups.py LABEL=RUN_FOLDER [LABEL=RUN_FOLDER ..]

The groups are sign-off's own figures: the clock network, registers (sequential cells), combinational logic,
macros (the SRAMs, and at the top the tiles) and leakage, in mW at the power corner of the run. A run without
report.json or without one of the figures stops the script.
"""
import json
import sys

GROUPS = [("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
          ("Combinational logic", "combinational_power_mw"), ("Macros", "macro_power_mw"),
          ("Leakage", "leakage_power_mw"), ("Total", "power_mw")]


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not runs or any(len(run) != 2 for run in runs):
        sys.exit(__doc__)
    figures = []
    for label, folder in runs:
        try:
            report = json.load(open(f"{folder}/report.json"))
        except OSError as error:
            sys.exit(f"{label}: {error}")
        missing = [key for _, key in GROUPS if key not in report["figures"]]
        if missing:
            sys.exit(f"{label}: {folder}/report.json lacks {', '.join(missing)}")
        figures.append(report["figures"])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group (mW)")
    for label, _ in runs:
        print(f"     - {label}")
    for name, key in GROUPS:
        print(f"   * - {name}")
        for figure in figures:
            print(f"     - {figure[key]:.2f}")


if __name__ == "__main__":
    main()
