#!/usr/bin/env python3
"""Spare list of a level after a metal-only change: every spare of the final DEF, free or taken by the change.

usage: spares_taken.py --def DEF --top TOP --lef LEF.. --taken TAKEN (--out LIST | --check LIST)

TAKEN names the spares that the change wires into the logic, one instance a line. A spare that is not in it must
be free as the release 1.2 list requires (inputs on a tie of the spares, outputs open), and one that is must have
no open input and drive a net with a load. With --check, a list already written is compared with the one that the
DEF and TAKEN give, and each spare listed otherwise is named.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
from spares import MASTER, SPARE, THRESHOLDS, TIE, Fault, read_def, read_lef_pins  # noqa: E402

COLUMNS = "columns instance master drive threshold x_um y_um orientation island state net loads"


def read_taken(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) > 1:
                raise Fault(f"{path} line {number}: more than one name")
            names.append(words[0].replace("\\", ""))
    if not names:
        raise Fault(f"{path} lists no spare")
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Fault(f"{path} lists {', '.join(repeated)} more than once")
    return set(names)


# what a spare's pins are on: inputs on a tie of the spares, inputs on other nets, open inputs, outputs with loads
def pin_use(name, pins, connections, ties):
    tied, driven, open_inputs, loaded = [], [], [], []
    for pin, direction in sorted(pins.items()):
        net, members = connections.get((name, pin), (None, []))
        if direction == "INPUT":
            if net is None:
                open_inputs.append(pin)
            elif any(instance in ties for instance, _ in members):
                tied.append((pin, net))
            else:
                driven.append((pin, net))
        elif len(members) > 1:
            loaded.append((pin, net))
    return tied, driven, open_inputs, loaded


def load_name(instance, pin):
    return f"port:{pin}" if instance == "PIN" else f"{instance}/{pin}".replace("\\", "")


def spare_rows(path, top, cell_pins, taken):
    design, units, components, connections = read_def(path)
    if design != top:
        raise Fault(f"{path} holds design {design}, not {top}")

    faults = []
    ties = {name: master for name, (master, _) in components.items() if name.startswith("spare_tie_")}
    spares = {name: entry for name, entry in components.items()
              if name.startswith("spare_") and name not in ties}
    if not spares:
        raise Fault(f"{path} has no spare cells (no component named spare_* other than the ties)")
    for name in sorted(taken - set(spares)):
        faults.append(f"{name} is listed as taken but is no spare cell of {path}")

    for name, master in ties.items():
        if not TIE.match(name) or not master.startswith("TIELO"):
            faults.append(f"tie {name} ({master}) is not a TIELO cell named spare_tie_<island>_<n>")

    rows = []
    for name, (master, place) in spares.items():
        named = SPARE.match(name)
        kind = MASTER.match(master)
        if not named:
            faults.append(f"spare {name} is not named spare_<island>_<n>")
            continue
        if not kind:
            faults.append(f"spare {name}: master {master} is not a cell of the kit's 7.5-track library")
            continue
        if place is None:
            faults.append(f"spare {name} is not placed")
            continue
        if master not in cell_pins:
            faults.append(f"spare {name}: master {master} is in none of the cell abstracts read")
            continue

        tied, driven, open_inputs, loaded = pin_use(name, cell_pins[master], connections, ties)
        if name in taken:
            for pin in open_inputs:
                faults.append(f"spare {name} is listed as taken, but its input {pin} is open")
            if not loaded:
                faults.append(f"spare {name} is listed as taken, but no output of it drives a load")
            state = "taken"
            serves = ",".join(net.replace("\\", "") for _, net in loaded) or "-"
            loads = ",".join(load_name(instance, pin) for pin_name, net in loaded
                             for instance, pin in connections[(name, pin_name)][1] if instance != name) or "-"
        else:
            for pin in open_inputs:
                faults.append(f"spare {name}: input {pin} is open, not on a spare tie")
            for pin, net in driven:
                faults.append(f"spare {name}: input {pin} is on net {net}, not on a spare tie")
            for pin, net in loaded:
                faults.append(f"spare {name}: output {pin} drives net {net}")
            state = "free"
            serves = loads = "-"
        x, y, orientation = place
        rows.append((int(named["island"]), int(named["number"]), name, master, kind["drive"],
                     THRESHOLDS[kind["vt"]], x / units, y / units, orientation, state, serves, loads))

    if faults:
        raise Fault("\n".join(faults))
    rows.sort()
    return rows, len(ties)


# spare lists of a changed level: release 1.2's with three more columns, the state and, for a taken spare, the net
# that it drives and that net's other pins (instance/pin, or port:name), comma-separated
#
#   design DESIGN spares N islands N ties N taken N
#   columns instance master drive threshold x_um y_um orientation island state net loads
#   NAME MASTER DRIVE VT X Y ORIENTATION ISLAND free - -
#   NAME MASTER DRIVE VT X Y ORIENTATION ISLAND taken NET PIN,PIN
def list_lines(top, rows, ties):
    islands = len({row[0] for row in rows})
    taken = sum(row[9] == "taken" for row in rows)
    lines = [f"design {top} spares {len(rows)} islands {islands} ties {ties} taken {taken}", COLUMNS]
    for island, _, name, master, drive, vt, x, y, orientation, state, serves, loads in rows:
        lines.append(f"{name} {master} {drive} {vt} {x:.3f} {y:.3f} {orientation} {island} {state} {serves} {loads}")
    return lines


def check_list(path, lines):
    with open(path) as handle:
        written = handle.read().splitlines()
    faults = []
    for at, (expected, name) in enumerate(((lines[0], "first line"), (lines[1], "column line"))):
        if at >= len(written) or written[at] != expected:
            faults.append(f"{path}: the {name} is not '{expected}'")
    expected_rows = {line.split()[0]: line for line in lines[2:]}
    written_rows = {}
    for number, line in enumerate(written[2:], 3):
        words = line.split()
        if not words:
            faults.append(f"{path} line {number} is empty")
            continue
        if words[0] in written_rows:
            faults.append(f"{path} lists {words[0]} twice")
        written_rows[words[0]] = line
    for name, line in expected_rows.items():
        if name not in written_rows:
            faults.append(f"{path} does not list {name}")
            continue
        words, wanted = written_rows[name].split(), line.split()
        if words[8:9] != wanted[8:9]:
            state = words[8] if len(words) > 8 else "without a state"
            if wanted[8] == "free":
                faults.append(f"{name} is listed as {state}, but the change left it free")
            else:
                faults.append(f"{name} is listed as {state}, but the change took it (it drives {wanted[9]})")
        elif written_rows[name] != line:
            faults.append(f"{path} lists {name} as '{written_rows[name]}', not '{line}'")
    for name in written_rows.keys() - expected_rows.keys():
        faults.append(f"{path} lists {name}, which is no spare of the layout")
    if faults:
        raise Fault("\n".join(faults))


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF, free or taken.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell abstracts, for the pins' directions")
    parser.add_argument("--taken", required=True, help="the spares that the change takes, one a line")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="the list to write")
    action.add_argument("--check", help="a written list to compare with the layout")
    arguments = parser.parse_args()

    try:
        if not arguments.lef:
            raise Fault("no cell abstracts given (--lef)")
        taken = read_taken(arguments.taken)
        rows, ties = spare_rows(arguments.layout, arguments.top, read_lef_pins(arguments.lef), taken)
        lines = list_lines(arguments.top, rows, ties)
        if arguments.check:
            check_list(arguments.check, lines)
    except (Fault, OSError, ValueError, IndexError) as fault:
        lines = str(fault).splitlines()
        for line in lines[:50]:
            print(f"fault: {line}", file=sys.stderr)
        if len(lines) > 50:
            print(f"fault: {len(lines) - 50} more faults not shown", file=sys.stderr)
        sys.exit(1)

    islands = len({row[0] for row in rows})
    taken_count = sum(row[9] == "taken" for row in rows)
    if arguments.check:
        print(f"{arguments.check}: {len(rows)} spares, {taken_count} taken, as the layout and the taken list give")
        return
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.top}: {len(rows)} spares in {islands} islands, {ties} ties, {taken_count} taken, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
