#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one deliberate fault, for the self-tests of the checks.

usage: edit_netlist.py cut_scan NETLIST OUT [INDEX]
       edit_netlist.py swap_ports NETLIST OUT PORT_A PORT_B
       edit_netlist.py swap_pins NETLIST OUT PIN INSTANCE_A INSTANCE_B [INSTANCE_C INSTANCE_D ...]

cut_scan ties the scan input of the INDEX-th scan flop (500 unless given) to 0, which
cuts its chain. swap_ports exchanges the drivers of two output bits, such as
bist_fail[2] and bist_fail[5]. swap_pins exchanges what pin PIN connects to between
each pair of instances, such as the bist_fail buses of g_tile[0].u_tile and
g_tile[1].u_tile or the scan inputs of two flops. Instance names are given without
the escape, and a backslash before a bracket (as in a chain list) is dropped. The
script stops with an error when the edit finds nothing to change.
"""
import re
import sys


def cut_scan(text, index):
    links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    if len(links) <= index:
        sys.exit(f"only {len(links)} scan inputs, none at {index}")
    link = links[index]
    instance = re.findall(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|\w+)[ \t]*\(", text[:link.start()], re.M)[-1]
    print(f"scan input {index} of {instance.lstrip(chr(92))} cut from {link.group(1)}")
    return text[:link.start()] + ".SI(1'b0)" + text[link.end():]


def swap_ports(text, first, second):
    pins = {}
    for port in (first, second):
        found = [m for m in re.finditer(r"\.(\w+)\(" + re.escape(port) + r"\)", text)]
        if len(found) != 1:
            sys.exit(f"{port} is connected {len(found)} times, not once")
        pins[port] = found[0]
    marker = "\0"
    text = text.replace(f"({first})", f"({marker})")
    text = text.replace(f"({second})", f"({first})")
    text = text.replace(f"({marker})", f"({second})")
    print(f"drivers of {first} and {second} swapped")
    return text


def instance_span(text, name):
    found = list(re.finditer(r"\s\\?" + re.escape(name) + r"\s+\(", text))
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times, not once")
    start = found[0].end()
    return start, text.index(";", start)


def swap_pins(text, pin, instances):
    if len(instances) < 2 or len(instances) % 2:
        sys.exit("swap_pins takes instances in pairs")
    names = [name.replace("\\[", "[").replace("\\]", "]") for name in instances]
    connection = {}
    for name in names:
        start, end = instance_span(text, name)
        found = list(re.finditer(r"\.(" + re.escape(pin) + r")\(([^()]*)\)", text[start:end]))
        if len(found) != 1:
            sys.exit(f"{name} has pin {pin} {len(found)} times, not once")
        connection[name] = (start + found[0].start(2), start + found[0].end(2), found[0].group(2))
    edits = []
    for first, second in zip(names[0::2], names[1::2]):
        edits.append((connection[first][:2], connection[second][2]))
        edits.append((connection[second][:2], connection[first][2]))
        print(f"{pin} of {first} and {second} swapped")
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    command, netlist, out = sys.argv[1:4]
    with open(netlist) as source:
        text = source.read()
    if command == "cut_scan":
        text = cut_scan(text, int(sys.argv[4]) if len(sys.argv) > 4 else 500)
    elif command == "swap_ports":
        text = swap_ports(text, sys.argv[4], sys.argv[5])
    elif command == "swap_pins":
        text = swap_pins(text, sys.argv[4], sys.argv[5:])
    else:
        sys.exit(f"unknown edit {command}")
    with open(out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
