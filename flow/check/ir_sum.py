#!/usr/bin/env python3
"""Static IR drop of both levels against the specification's shares of each rail.

Usage: ir_sum.py TILE_REPORT CLUSTER_REPORT

Each report is a sign-off run's report.json. Exits 1 when a level's drop is missing, unreadable or over its share,
or when a rail's drops add up to more than the whole limit.
"""
import json
import re
import sys

SHARES = {"tile": 1.0, "cluster": 2.0}
RAIL_LIMIT = 3.0

ITEM_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)$")


def read_level(level, path, faults):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append(f"{level}: report not read: {error}")
        return {}

    if "ir" in report.get("not_run", []):
        faults.append(f"{level}: the ir check was not run in {path}")
        return {}
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        faults.append(f"{level}: no finished ir check in {path}")
        return {}

    # one item per supply net, named drop/NET
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = ITEM_TEXT.match(item.get("text", ""))
        if not found:
            faults.append(f"{level}: {name} not parsed: {item.get('text')!r}")
            continue
        drops[name.split("/", 1)[1]] = (float(found.group(1)), float(found.group(3)), found.group(4))
    if not drops:
        faults.append(f"{level}: the ir check in {path} gives no drop of any supply net")
        return {}

    # the recorded figure is the worst net's drop; a disagreement means the items were misread
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    worst = max(percent for percent, _, _ in drops.values())
    if not isinstance(figure, (int, float)):
        faults.append(f"{level}: ir_drop_pct missing from {path}")
    elif abs(figure - worst) > 1e-3:
        faults.append(f"{level}: ir_drop_pct {figure:.4f} % disagrees with the worst net's {worst:.4f} %")
    return drops


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    paths = {"tile": sys.argv[1], "cluster": sys.argv[2]}
    faults = []

    levels = {}
    for level, path in paths.items():
        drops = read_level(level, path, faults)
        levels[level] = drops
        for net, (percent, millivolts, where) in sorted(drops.items()):
            print(f"{level} {net}: {percent:.3f} % ({millivolts:.2f} mV at {where})")
        if drops:
            net = max(drops, key=lambda name: drops[name][0])
            worst = drops[net][0]
            print(f"{level} worst-net drop {worst:.3f} % ({net}), share {SHARES[level]:.1f} %")
            if worst > SHARES[level]:
                faults.append(f"{level}: {worst:.3f} % on {net} is over its share of {SHARES[level]:.1f} %")

    # the levels' drops add on each rail
    if all(levels.values()):
        rails = sorted(set(levels["tile"]) | set(levels["cluster"]))
        for rail in rails:
            missing = [level for level in levels if rail not in levels[level]]
            if missing:
                faults.append(f"{rail}: no drop from {' or '.join(missing)}")
                continue
            total = levels["tile"][rail][0] + levels["cluster"][rail][0]
            print(f"sum {rail}: {total:.3f} %, limit {RAIL_LIMIT:.1f} %")
            if total > RAIL_LIMIT:
                faults.append(f"{rail}: the levels' drops add to {total:.3f} %, over {RAIL_LIMIT:.1f} %")
        total = sum(max(percent for percent, _, _ in drops.values()) for drops in levels.values())
        print(f"sum of worst-net drops {total:.3f} %, limit {RAIL_LIMIT:.1f} %")
        if total > RAIL_LIMIT:
            faults.append(f"the worst-net drops add to {total:.3f} %, over {RAIL_LIMIT:.1f} %")

    for fault in faults:
        print(f"fault {fault}")
    print("result fail" if faults else "result pass")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
