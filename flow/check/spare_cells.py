#!/usr/bin/env python3
"""Spare cells of a gate-level netlist: every input tied low, every output open.

usage: spare_cells.py --netlist NETLIST --top MODULE [--without-flops OUT]

Spares are the instances named spare_* and their ties spare_tie_*. Exits 1 when a spare has an input that no tie
of the spares drives, an output with a load, or a tie that drives anything but spares. With --without-flops, a copy
of the netlist without the spare flops is written, for tools that take every flop for a member of a scan chain.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
from scan_chains import CELL_OUTPUTS, CONSTANT, Fault, read_netlist  # noqa: E402

SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^spare_tie_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
INSTANCE = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\([^;]*\);[ \t]*\n?", re.M)


def check(netlist, faults):
    drivers = {}
    loads = {}
    for index, (cell, name, connections) in enumerate(netlist.instances):
        for pin, nets in connections.items():
            for net in nets:
                if net == CONSTANT:
                    continue
                if cell == "<assign>":
                    side = drivers if pin == "Y" else loads
                else:
                    side = drivers if pin in CELL_OUTPUTS else loads
                side.setdefault(net, []).append((index, pin))
    for base, bits in netlist.ports.items():
        side = drivers if netlist.directions[base] == "input" else loads
        for bit in bits:
            side.setdefault(bit, []).append((None, base))

    def name_of(entry):
        index, pin = entry
        return f"port {pin}" if index is None else f"{netlist.instances[index][1]}/{pin}"

    ties = {}
    spares = []
    for index, (cell, name, connections) in enumerate(netlist.instances):
        if TIE.match(name):
            if not cell.startswith("TIELO"):
                faults.append(f"tie {name} is a {cell}, not a TIELO")
            for net in connections.get("L", []):
                ties[net] = name
        elif SPARE.match(name):
            spares.append(index)

    flops = []
    for index in spares:
        cell, name, connections = netlist.instances[index]
        if FLOP.match(cell):
            flops.append(name)
        for pin, nets in connections.items():
            output = pin in CELL_OUTPUTS
            if not nets and not output:
                faults.append(f"spare {name} ({cell}) has input {pin} open")
            for net in nets:
                if output:
                    used = [name_of(load) for load in loads.get(net, [])]
                    if used:
                        faults.append(f"spare {name} ({cell}) output {pin} drives {', '.join(used[:3])}")
                elif net not in ties or len(drivers.get(net, [])) != 1:
                    source = ", ".join(name_of(driver) for driver in drivers.get(net, [])) or "nothing"
                    faults.append(f"spare {name} ({cell}) input {pin} is on {net}, driven by {source}")

    for net, tie in ties.items():
        others = [name_of(load) for load in loads.get(net, [])
                  if load[0] is None or not SPARE.match(netlist.instances[load[0]][1])]
        if others:
            faults.append(f"tie {tie} also drives {', '.join(others[:3])}")
    return spares, flops, ties


def without(path, out, names):
    with open(path) as handle:
        text = handle.read()
    wanted = set(names)
    removed = []

    def drop(match):
        name = match.group(1).lstrip("\\")
        if name in wanted:
            removed.append(name)
            return ""
        return match.group(0)

    text = INSTANCE.sub(drop, text)
    if sorted(removed) != sorted(wanted):
        raise Fault(f"{len(removed)} of {len(wanted)} spare flops found in the text of {path}")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--without-flops", metavar="OUT")
    arguments = parser.parse_args()

    faults = []
    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        spares, flops, ties = check(netlist, faults)
        if not faults and arguments.without_flops:
            without(arguments.netlist, arguments.without_flops, flops)
    except Fault as fault:
        faults.append(str(fault))

    if faults:
        for fault in faults[:20]:
            print(f"fault: {fault}")
        if len(faults) > 20:
            print(f"fault: {len(faults) - 20} more faults not shown")
        sys.exit(1)
    scan = sum(netlist.instances[index][0].startswith("SDF") for index in spares)
    print(f"{arguments.top}: {len(spares)} spare cells ({len(flops)} flops, {scan} of them scan flops) on {len(ties)} "
          f"ties, inputs tied low, outputs open")


if __name__ == "__main__":
    main()
