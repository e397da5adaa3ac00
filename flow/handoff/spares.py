#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(?P<island>\d+)_(?P<number>\d+)$")
TIE = re.compile(r"^spare_tie_(?P<island>\d+)_(?P<number>\d+)$")
MASTER = re.compile(r"^[A-Z][A-Z0-9]*?(?P<drive>x[0-9p]+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PLACEMENTS = ("PLACED", "FIXED")


class Fault(Exception):
    pass


# cell pins by direction, supplies left out
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    pins[macro] = {}
                elif macro and fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION" and len(fields) > 1:
                    pins[macro][pin] = fields[1]
                elif macro and pin and fields[0] == "USE" and len(fields) > 1 and fields[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return pins


def statements(handle, first_line, heads=False):
    # one DEF statement of a section at a time, as its words, until the section's END; with heads, only the
    # words before the statement's first option
    words = []
    skipping = False
    for line in handle:
        if skipping:
            if line.rstrip().endswith(";"):
                yield words
                words = []
                skipping = False
            continue
        fields = line.split()
        if not words and fields[:1] == ["END"]:
            return
        if heads and "+" in fields:
            words.extend(fields[:fields.index("+")])
            if fields[-1] == ";":
                yield words
                words = []
            else:
                skipping = True
            continue
        words.extend(fields)
        if words and words[-1] == ";":
            yield words
            words = []
    raise Fault(f"the section at line {first_line} has no END")


def read_def(path):
    design = None
    units = None
    components = {}
    connections = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["DESIGN"] and len(fields) > 1:
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) > 3:
                units = int(fields[3])
            elif fields[:1] == ["COMPONENTS"]:
                for words in statements(handle, number):
                    if words[0] != "-" or len(words) < 3:
                        raise Fault(f"unparsed component in {path}: {' '.join(words[:6])}")
                    name, master = words[1], words[2]
                    place = None
                    for at, word in enumerate(words):
                        if word in PLACEMENTS and words[at + 1] == "(" and words[at + 4] == ")":
                            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    components[name] = (master, place)
            elif fields[:1] == ["NETS"]:
                # a net's pins stand before its first option; only nets with a spare cell on them are kept
                for words in statements(handle, number, heads=True):
                    if words[0] != "-" or len(words) < 2:
                        raise Fault(f"unparsed net in {path}: {' '.join(words[:6])}")
                    pins = []
                    at = 2
                    while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
                        pins.append((words[at + 1], words[at + 2]))
                        at += 4
                    if any(instance.startswith("spare_") for instance, _ in pins):
                        for pin in pins:
                            connections[pin] = (words[1], pins)
    if design is None or units is None:
        raise Fault(f"{path} has no DESIGN or no UNITS DISTANCE MICRONS line")
    return design, units, components, connections


def spare_list(path, top, cell_pins):
    design, units, components, connections = read_def(path)
    if design != top:
        raise Fault(f"{path} holds design {design}, not {top}")

    faults = []
    ties = {name: master for name, (master, _) in components.items() if name.startswith("spare_tie_")}
    spares = {name: entry for name, entry in components.items()
              if name.startswith("spare_") and name not in ties}
    if not spares:
        raise Fault(f"{path} has no spare cells (no component named spare_* other than the ties)")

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

        # every input on a tie of the spares, every output open
        for pin, direction in sorted(cell_pins[master].items()):
            net, pins = connections.get((name, pin), (None, []))
            if direction == "INPUT":
                drivers = [instance for instance, _ in pins if instance in ties]
                if not drivers:
                    faults.append(f"spare {name}: input {pin} is {'on net ' + net if net else 'open'}, not on a spare tie")
            elif len(pins) > 1:
                faults.append(f"spare {name}: output {pin} drives net {net}")
        x, y, orientation = place
        rows.append((int(named["island"]), int(named["number"]), name, master, kind["drive"],
                     THRESHOLDS[kind["vt"]], x / units, y / units, orientation))

    if faults:
        raise Fault("\n".join(faults))
    rows.sort()
    return rows, len(ties)


# spare lists: a design line, a line naming the columns, then one spare a line by island and number
#
#   design DESIGN spares N islands N ties N
#   columns instance master drive threshold x_um y_um orientation island
#   NAME MASTER DRIVE VT X Y ORIENTATION ISLAND
#
# x and y are the DEF's placement point, the lower-left corner of the placed cell.

def write_list(path, top, rows, ties):
    islands = len({row[0] for row in rows})
    lines = [f"design {top} spares {len(rows)} islands {islands} ties {ties}",
             "columns instance master drive threshold x_um y_um orientation island"]
    for island, _, name, master, drive, vt, x, y, orientation in rows:
        lines.append(f"{name} {master} {drive} {vt} {x:.3f} {y:.3f} {orientation} {island}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return islands


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell abstracts, for the pins' directions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.lef:
            raise Fault("no cell abstracts given (--lef)")
        rows, ties = spare_list(arguments.layout, arguments.top, read_lef_pins(arguments.lef))
    except (Fault, OSError, ValueError, IndexError) as fault:
        lines = str(fault).splitlines()
        for line in lines[:50]:
            print(f"fault: {line}", file=sys.stderr)
        if len(lines) > 50:
            print(f"fault: {len(lines) - 50} more faults not shown", file=sys.stderr)
        sys.exit(1)

    islands = write_list(arguments.out, arguments.top, rows, ties)
    print(f"{arguments.top}: {len(rows)} spares in {islands} islands, {ties} ties, written to {arguments.out}")


if __name__ == "__main__":
    main()
