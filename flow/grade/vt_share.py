#!/usr/bin/env python3
"""Share of each threshold flavour among a layout's cells, against a ceiling on SLVT.

usage: vt_share.py DEF LIMIT_PERCENT

Cells are the DEF's components less taps, fillers, decaps and blocks (masters without an ASAP7 flavour suffix).
Prints one line a flavour and the count of hold buffers (instances the repair named hold*), and exits 1 when the
SLVT share is over the limit, when no cell is found, or when a cell of a kind that must not be SLVT is: flops,
latches and clock gates, the clock tree's buffers, spares, and decap cells (fillers hold no transistors).
"""
import re
import sys

SKIPPED = ("TAPCELL", "FILLER", "DECAP")
NOT_SLVT_MASTERS = ("DFF", "SDF", "ICG", "DHL", "DLL", "DECAP")
NOT_SLVT_NAMES = ("clkbuf_", "clkload", "spare_")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, limit = sys.argv[1], float(sys.argv[2])
    text = open(def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{def_file}: no COMPONENTS section")
    counts = {}
    hold = 0
    barred = []
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        if master.endswith("_ASAP7_75t_SL") and (master.startswith(NOT_SLVT_MASTERS) or name.startswith(NOT_SLVT_NAMES)):
            barred.append(f"{name} ({master})")
        if master.startswith(SKIPPED):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not flavour:
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        if name.startswith("hold"):
            hold += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"{def_file}: no standard cells")
    for flavour in ("R", "L", "SL"):
        count = counts.get(flavour, 0)
        print(f"{flavour}VT {count} cells {100.0 * count / total:.1f}%")
    print(f"cells {total}, hold buffers {hold}")
    share = 100.0 * counts.get("SL", 0) / total
    faults = []
    if share > limit:
        faults.append(f"SLVT share {share:.1f}% is over {limit}%")
    if barred:
        faults.append(f"{len(barred)} cells of a kind kept out of SLVT are SLVT: {', '.join(barred[:5])}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(1)
    print(f"SLVT share {share:.1f}% within {limit}%")


if __name__ == "__main__":
    main()
