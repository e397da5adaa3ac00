#!/usr/bin/env python3
"""Design rules of the scan chains, on a chain list written by flow/handoff/scan_chains.py.

usage: chain_rules.py CHAIN_LIST --chains N --limit FLOPS --own-first CHAIN [--register NAME ...]
         [--sync-first REGEX] [--end-avoid REGEX]

Every chain holds at most FLOPS flops, each register named is on one of the level's own chains (CHAIN and up),
no chain ends on a flop that matches --sync-first, and no own chain starts or ends on one that matches
--end-avoid. One line a result, a line 'fault ...' for each rule broken, exit 1 on any fault.
"""
import argparse
import re
import sys


def read(path):
    chains = {}
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] in ("design", "ports"):
                continue
            if fields[0] == "chain" and len(fields) == 10:
                chain = int(fields[1])
                if chain in chains:
                    raise ValueError(f"{path} line {number}: chain {chain} listed twice")
                chains[chain] = []
                order.append(chain)
            elif fields[0] in ("flop", "latch") and len(fields) == 5 and order:
                if int(fields[1]) != order[-1]:
                    raise ValueError(f"{path} line {number}: a member of chain {fields[1]} under chain {order[-1]}")
                if fields[0] == "flop":
                    chains[order[-1]].append(fields[4])
            else:
                raise ValueError(f"{path} line {number}: unparsed chain list line")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the design rules of scan chains.")
    parser.add_argument("chain_list")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--own-first", type=int, required=True)
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--sync-first")
    parser.add_argument("--end-avoid")
    arguments = parser.parse_args()

    try:
        chains = read(arguments.chain_list)
    except (OSError, ValueError) as error:
        print(f"fault: chain list not read: {error}")
        sys.exit(1)

    faults = []
    if sorted(chains) != list(range(arguments.chains)):
        faults.append(f"{len(chains)} chains listed, not chains 0 to {arguments.chains - 1}")

    # lengths
    over = {chain: len(flops) for chain, flops in chains.items() if len(flops) > arguments.limit}
    empty = [chain for chain, flops in chains.items() if not flops]
    for chain, length in sorted(over.items()):
        faults.append(f"chain {chain} holds {length:,} flops, over {arguments.limit:,}")
    for chain in empty:
        faults.append(f"chain {chain} holds no flop")
    longest = max(chains, key=lambda chain: len(chains[chain]), default=None)
    if longest is not None:
        print(f"{len(chains)} chains, {sum(len(flops) for flops in chains.values()):,} flops, longest chain {longest} "
              f"with {len(chains[longest]):,}, at most {arguments.limit:,}")

    # registers that must be on the level's own chains
    where = {}
    for chain, flops in chains.items():
        for position, flop in enumerate(flops, 1):
            where.setdefault(flop, []).append((chain, position))
    for register in arguments.register:
        places = where.get(register, [])
        if not places:
            faults.append(f"{register} is on no chain")
        elif len(places) > 1 or places[0][0] < arguments.own_first:
            faults.append(f"{register} is on chain {', '.join(f'{c} at {p}' for c, p in places)}, not once on "
                          f"chains {arguments.own_first} to {arguments.chains - 1}")
        else:
            chain, position = places[0]
            print(f"{register} on chain {chain} at {position:,} of {len(chains[chain]):,}")

    # chain ends
    if arguments.sync_first:
        ends = [chain for chain, flops in chains.items() if flops and re.search(arguments.sync_first, flops[-1])]
        for chain in ends:
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {chains[chain][-1]}")
        if not ends:
            print(f"no chain ends on a synchronizer's first stage ({arguments.sync_first})")
    if arguments.end_avoid:
        own = [chain for chain in chains if chain >= arguments.own_first]
        bad = [(chain, end) for chain in own for end in (chains[chain][:1] + chains[chain][-1:])
               if re.search(arguments.end_avoid, end)]
        for chain, end in bad:
            faults.append(f"chain {chain} starts or ends on {end}")
        if not bad:
            print(f"no chain from {arguments.own_first} up starts or ends on {arguments.end_avoid}")

    for fault in faults:
        print(f"fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
