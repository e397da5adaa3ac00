#!/usr/bin/env python3
"""Registers of a paired eqcheck proof.

usage: python3 tools/equiv_pairs.py REPORT_JSON SPARE_FLOPS [--renamed GOLDEN=CANDIDATE ...] [--changed]

eqcheck passes over a register of either design that has no partner and that no compared point reads, and names
such registers only in its report's counts. A pass stands here only where every register of the golden is paired
and the candidate's unpaired registers are exactly its SPARE_FLOPS spare flops. Registers that eqcheck paired under
another name must be exactly the pairs given with --renamed. With --changed the report must end unequal (exit 1),
and its first differing point is printed.
"""
import json
import sys


def main():
    path, spares = sys.argv[1], int(sys.argv[2])
    changed = "--changed" in sys.argv[3:]
    expected = sorted(tuple(pair.split("=", 1)) for option, pair in zip(sys.argv[3:], sys.argv[4:])
                      if option == "--renamed")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict, code = report["verdict"], report["exit_code"]
        golden, candidate = report["counted"]["stores"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"fault: report not read: {path}: {error!r}")
        sys.exit(1)

    if changed:
        differences = report.get("comparison", {}).get("differences", [])
        if code != 1 or not differences:
            print(f"fault: the changed netlist ended {verdict} (exit {code}), not unequal with a difference")
            sys.exit(1)
        print(f"{verdict} (exit 1), first point that differs: {differences[0].get('golden')}")
        return

    registers = report.get("registers")
    if code != 0 or verdict != "EQUIVALENT" or not isinstance(registers, dict):
        print(f"fault: {verdict} (exit {code}), no register pairing to check")
        sys.exit(1)
    faults = []
    unpaired = registers.get("unpaired")
    if unpaired != [0, spares]:
        faults.append(f"unpaired registers {unpaired} (golden, candidate), expected [0, {spares}]: "
                      f"only the {spares} spare flops may lack a partner")
    if candidate - golden != spares:
        faults.append(f"{golden} registers in the golden and {candidate} in the candidate, {spares} spare flops")
    renamed = sorted(tuple(pair) for pair in registers.get("renamed", []))
    if renamed != expected or registers.get("renamed_count") != len(expected):
        faults.append(f"registers paired under other names {renamed}, expected {expected}")
    for key in ("turned_count", "clones"):
        if registers.get(key) != 0:
            faults.append(f"{key} {registers.get(key)}, expected 0")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(1)
    print(f"{registers['paired']} registers paired, {len(renamed)} of them under a new name; unpaired: none of the "
          f"golden's, the candidate's {spares} spare flops")


if __name__ == "__main__":
    main()
