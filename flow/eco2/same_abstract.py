#!/usr/bin/env python3
"""Compares two abstracts of one block: the same macro text, pin for pin, whatever the order of the pins.

usage: same_abstract.py WRITTEN RELEASED
"""
import re
import sys


def parts(path):
    text = open(path).read()
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        if found.group(1) in pins:
            sys.exit(f"same_abstract: {path} has pin {found.group(1)} twice")
        pins[found.group(1)] = found.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    if not pins:
        sys.exit(f"same_abstract: {path} has no pin")
    return pins, rest


def main():
    written, released = sys.argv[1:3]
    new_pins, new_rest = parts(written)
    old_pins, old_rest = parts(released)
    faults = []
    for name in sorted(set(new_pins) | set(old_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in old_pins:
            faults.append(f"pin {name} is new")
        elif new_pins[name] != old_pins[name]:
            faults.append(f"pin {name} differs")
    if new_rest != old_rest:
        new_lines = new_rest.splitlines()
        old_lines = old_rest.splitlines()
        line = next((i for i, (a, b) in enumerate(zip(new_lines, old_lines)) if a != b), min(len(new_lines), len(old_lines)))
        faults.append(f"outline or obstructions differ from line {line + 1} of the text outside the pins")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        sys.exit(f"same_abstract: {written} differs from {released} in {len(faults)} places")
    print(f"same_abstract: {len(new_pins)} pins, outline and obstructions as released")


if __name__ == "__main__":
    main()
