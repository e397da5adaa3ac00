#!/usr/bin/env python3
"""Results of the release's checks on a level with spare cells.

usage: spare_misses.py targets TARGETS_LOG SPARES_REPORT [--fill]
       spare_misses.py clock CLOCK_REPORT SPARES_REPORT

SPARES_REPORT is the line of spare_cells.py on the level's netlist. The target checks (routed_targets.tcl,
floorplan_targets.tcl) take every flop for one to be scanned and chained, and the clock figures every flop for one
to be clocked, so they miss by the spare flops, whose inputs are tied low. Such a miss stands only where its count
is exactly the spare flops of its kind. With --fill the utilization target is not held, since a routed database
counts its fill cells. Any other miss or fault, or a log or report that the check did not finish, fails.
"""
import re
import sys

TARGET = re.compile(r"^target (\S+) (met|missed): (.*)$")
CLOSING = re.compile(r"^(\d+) targets missed$")
SPARES = re.compile(r": (\d+) spare cells \((\d+) flops, (\d+) of them scan flops\)")
UNCLOCKED = re.compile(r"^fault no clock reaches (\d+) registers: (.*)$")


def targets(lines, flops, scan, fill):
    found = [match.groups() for match in map(TARGET.match, lines) if match]
    closing = [int(match.group(1)) for match in map(CLOSING.match, lines) if match]
    if not found or closing != [sum(result == "missed" for _, result, _ in found)]:
        print(f"fault: the check did not finish ({len(found)} targets, closing line {closing})")
        return 1

    faults = 0
    waived = 0
    for name, result, detail in found:
        if result == "met":
            continue
        if name == "chain_cover":
            counts = re.match(r"(\d+) of (\d+) scan flops in chains", detail)
            off = int(counts.group(2)) - int(counts.group(1)) if counts else None
            if off == scan:
                waived += 1
                print(f"chain_cover: {detail}, the {off} others are the {scan} spare scan flops")
                continue
            print(f"chain_cover missed: {detail}, with {scan} spare scan flops")
        elif name == "flops_scanned":
            counts = re.match(r"(\d+) flops left out of scan", detail)
            if counts and int(counts.group(1)) == flops - scan:
                waived += 1
                print(f"flops_scanned: {detail}, all of them spare flops")
                continue
            print(f"flops_scanned missed: {detail}, with {flops - scan} spare flops that have no scan input")
        elif name == "utilization" and fill:
            waived += 1
            print(f"utilization not held: {detail}, fill cells included")
            continue
        else:
            print(f"target {name} missed: {detail}")
        faults += 1

    met = sum(result == "met" for _, result, _ in found)
    print(f"{met} of {len(found)} targets met, {waived} missed by the spare cells or the fill, {faults} missed")
    return 1 if faults else 0


def clock(lines, flops, title):
    results = [line for line in lines if line.startswith("result ")]
    faults = [line for line in lines if line.startswith("fault ")]
    if results == ["result pass"] and not faults:
        return 0
    unclocked = UNCLOCKED.match(faults[0]) if len(faults) == 1 else None
    if results == ["result fail, 1 faults"] and unclocked and int(unclocked.group(1)) == flops and \
            all(name.startswith("spare_") for name in unclocked.group(2).split(", ")):
        print(f"{title}: the one fault is the {flops} spare flops, whose clock pins are tied low")
        return 0
    for fault in faults[:5]:
        print(f"{title}: {fault}, with {flops} spare flops")
    if not results:
        print(f"{title}: the report has no result")
    return 1


def main():
    mode, path, report = sys.argv[1:4]
    try:
        with open(report) as handle:
            found = SPARES.search(handle.read())
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"fault: {error}")
        sys.exit(1)
    if not found:
        print(f"fault: no spare count in {report}")
        sys.exit(1)
    flops, scan = int(found.group(2)), int(found.group(3))
    if mode == "targets":
        sys.exit(targets(lines, flops, scan, "--fill" in sys.argv[4:]))
    if mode == "clock":
        title = " ".join(re.sub(r"\.rpt$", "", path.split("/")[-1]).split("."))
        sys.exit(clock(lines, flops, title))
    print(f"fault: unknown mode {mode}")
    sys.exit(1)


if __name__ == "__main__":
    main()
