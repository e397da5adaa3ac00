#!/usr/bin/env python3
"""Copy of a final netlist without its free spare flops, for the scan chain tracer.

usage: traced_netlist.py --netlist NETLIST --top MODULE --taken TAKEN --out OUT

The spares are checked as spare_cells.py checks them, except that those named in TAKEN may drive loads and have
inputs off the ties. A taken spare flop stays in the copy.
"""
import argparse
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "check"))
from spare_cells import Fault, check, read_netlist, without  # noqa: E402
from spares import Fault as ListFault  # noqa: E402
from spares_taken import read_taken  # noqa: E402

IN_USE = re.compile(r"^spare (\S+) \(\S+\) (?:output \S+ drives|input \S+ is on) ")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist without its free spare flops.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        taken = read_taken(arguments.taken)
        netlist = read_netlist(arguments.netlist, arguments.top)
        spares, flops, ties = check(netlist, faults)
        names = {netlist.instances[index][1].lstrip("\\") for index in spares}
        for name in sorted(taken - names):
            faults.append(f"{name} is listed as taken but is no spare cell of {arguments.netlist}")
        faults = [fault for fault in faults if not (IN_USE.match(fault) and IN_USE.match(fault).group(1) in taken)]
        free_flops = [name for name in flops if name.lstrip("\\") not in taken]
        if not faults:
            without(arguments.netlist, arguments.out, free_flops)
    except (Fault, ListFault, OSError) as fault:
        faults.append(str(fault))

    if faults:
        for fault in faults[:20]:
            print(f"fault: {fault}")
        if len(faults) > 20:
            print(f"fault: {len(faults) - 20} more faults not shown")
        sys.exit(1)
    print(f"{arguments.top}: {len(spares)} spare cells, {len(taken)} taken, {len(free_flops)} free flops left out "
          f"of {arguments.out}")


if __name__ == "__main__":
    main()
