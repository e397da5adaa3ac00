#!/usr/bin/env python3
"""Write a copy of a chain list (flow/handoff/scan_chains.py) with one deliberate fault, for the self-tests.

usage: edit_chains.py long CHAIN_LIST OUT CHAIN LIMIT
       edit_chains.py drop CHAIN_LIST OUT NAME [NAME ...]
       edit_chains.py swap CHAIN_LIST OUT CHAIN

long moves flops from the front of the next chain to the end of CHAIN until it holds LIMIT + 1. drop takes the
named flops off their chains. swap exchanges the first two flops of CHAIN. Lengths and positions are written
anew. The script stops with an error when the edit finds nothing to change.
"""
import sys


def read(path):
    head, chains = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "chain":
                chains.append([fields, []])
            elif fields[0] in ("flop", "latch"):
                chains[-1][1].append(fields)
            else:
                head.append(line.rstrip("\n"))
    return head, chains


def write(path, head, chains):
    lines = list(head)
    for fields, members in chains:
        number = fields[1]
        fields[7] = str(sum(member[0] == "flop" for member in members))
        lines.append(" ".join(fields))
        position = 0
        for member in members:
            position += member[0] == "flop"
            lines.append(" ".join([member[0], number, str(position)] + member[3:]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    command, source, out = sys.argv[1:4]
    head, chains = read(source)
    by_number = {int(fields[1]): index for index, (fields, _) in enumerate(chains)}
    if command == "long":
        chain, limit = int(sys.argv[4]), int(sys.argv[5])
        here = chains[by_number[chain]][1]
        there = chains[by_number[chain + 1]][1]
        need = limit + 1 - sum(member[0] == "flop" for member in here)
        if need < 1 or need >= len(there):
            sys.exit(f"chain {chain + 1} can't make chain {chain} longer than {limit}")
        here.extend(there[:need])
        del there[:need]
        print(f"chain {chain} now holds {limit + 1} flops, {need} taken from chain {chain + 1}")
    elif command == "drop":
        for name in sys.argv[4:]:
            found = False
            for _, members in chains:
                kept = [member for member in members if member[4] != name]
                found |= len(kept) != len(members)
                members[:] = kept
            if not found:
                sys.exit(f"{name} is on no chain")
            print(f"{name} taken off its chain")
    elif command == "swap":
        members = chains[by_number[int(sys.argv[4])]][1]
        if len(members) < 2:
            sys.exit(f"chain {sys.argv[4]} holds fewer than two members")
        members[0], members[1] = members[1], members[0]
        print(f"first two members of chain {sys.argv[4]} exchanged")
    else:
        sys.exit(f"unknown edit {command}")
    write(out, head, chains)


if __name__ == "__main__":
    main()
