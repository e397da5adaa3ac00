#!/usr/bin/env python3
"""Spare cells of a gate-level netlist after a change that takes some of them.

usage: free_spares.py --netlist NETLIST --top MODULE --taken LIST [--without-flops OUT]

LIST names the spares that the change takes, one instance a line. Every other spare must still have its inputs
tied low and its outputs open, as flow/check/spare_cells.py checks them, and every listed one must be a spare whose
output drives a load, with every input driven. The count line is spare_cells.py's, for the free spares alone, so
that the checks which read it count only those. With --without-flops, a copy of the netlist without the free spare
flops is written.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "check"))
import spare_cells  # noqa: E402


def read_taken(path, faults):
    names = []
    try:
        with open(path) as handle:
            for line in handle:
                name = line.strip().lstrip("\\")
                if name:
                    names.append(name)
    except OSError as error:
        faults.append(f"taken list not read: {error}")
    doubles = sorted({name for name in names if names.count(name) > 1})
    if doubles:
        faults.append(f"taken list names {', '.join(doubles[:5])} more than once")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Check the free spare cells of a changed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--without-flops", metavar="OUT")
    arguments = parser.parse_args()

    faults = []
    taken = read_taken(arguments.taken, faults)
    try:
        netlist = spare_cells.read_netlist(arguments.netlist, arguments.top)
        found = []
        spares, flops, ties = spare_cells.check(netlist, found)
    except spare_cells.Fault as fault:
        faults.append(str(fault))
        spares = None

    if spares is not None:
        names = {netlist.instances[index][1]: index for index in spares}
        for name in sorted(taken - set(names)):
            tie = spare_cells.TIE.match(name) and any(instance[1] == name for instance in netlist.instances)
            faults.append(f"taken {name} is a spare tie" if tie else f"taken {name} is no spare of {arguments.top}")

        # A taken spare's inputs off the ties and its loads are its use, so those faults are dropped for it; an open or
        # undriven input stands for every spare, as does any fault of a free spare or of a tie.
        driving = set()
        for fault in found:
            owner = fault.split(" ")[1] if fault.startswith("spare ") else None
            if owner not in taken or " open" in fault or fault.endswith("driven by nothing"):
                faults.append(fault)
            elif re.search(r"\) output \S+ drives ", fault):
                driving.add(owner)
        for name in sorted((taken & set(names)) - driving):
            faults.append(f"taken {name} drives nothing")

        free = [index for index in spares if netlist.instances[index][1] not in taken]
        free_flops = [name for name in flops if name not in taken]
        if not faults and arguments.without_flops:
            try:
                spare_cells.without(arguments.netlist, arguments.without_flops, free_flops)
            except spare_cells.Fault as fault:
                faults.append(str(fault))

    if faults:
        for fault in faults[:20]:
            print(f"fault: {fault}")
        if len(faults) > 20:
            print(f"fault: {len(faults) - 20} more faults not shown")
        sys.exit(1)
    scan = sum(netlist.instances[index][0].startswith("SDF") for index in free)
    print(f"{arguments.top}: {len(free)} spare cells ({len(free_flops)} flops, {scan} of them scan flops) on "
          f"{len(ties)} ties, inputs tied low, outputs open; {len(taken)} taken by the change")


if __name__ == "__main__":
    main()
