#!/usr/bin/env python3
"""Puts the routed nets of one DEF into another: each listed net's entry in NETS is taken from the routed DEF."""
import sys


def net_entries(path):
    entries = {}
    with open(path) as file:
        inside = False
        name = None
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                entries[name] = [line]
            elif name is not None:
                entries[name].append(line)
    return entries


def main():
    placed, routed, names, out = sys.argv[1:5]
    wanted = [line.strip() for line in open(names) if line.strip()]
    routed_entries = net_entries(routed)
    missing = [name for name in wanted if name not in routed_entries]
    if missing:
        sys.exit(f"eco_splice: {len(missing)} nets not in {routed}, first {missing[0]}")
    unrouted = []
    for name in wanted:
        entry = routed_entries[name]
        pins = sum(line.count("(") for line in entry if "ROUTED" not in line and "NEW" not in line)
        if pins >= 2 and not any("ROUTED" in line for line in entry):
            unrouted.append(name)
    wanted_set = set(wanted)
    replaced = 0
    with open(placed) as file, open(out, "w") as result:
        inside = False
        skipping = False
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif inside and line.startswith("END NETS"):
                inside = False
                skipping = False
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    skipping = name in wanted_set
                    if skipping:
                        result.writelines(routed_entries[name])
                        replaced += 1
                        continue
                elif skipping:
                    continue
            result.write(line)
    if replaced != len(wanted_set):
        sys.exit(f"eco_splice: replaced {replaced} of {len(wanted_set)} nets")
    print(f"eco_splice: {replaced} nets routed into {out}, {len(unrouted)} of them with pins and no wire")
    if unrouted:
        sys.exit(f"eco_splice: unrouted nets, first {unrouted[0]}")


if __name__ == "__main__":
    main()
