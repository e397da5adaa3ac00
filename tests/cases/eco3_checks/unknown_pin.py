#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one input pin of one instance driven by an unknown value (1'bx), for
the self-test of the four-state reset check: usage unknown_pin.py NETLIST OUT INSTANCE PIN"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
from edit_netlist import instance_span  # noqa: E402

source, out, instance, pin = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
start, end = instance_span(text, instance)
found = list(re.finditer(r"\.(" + re.escape(pin) + r")\(([^()]*)\)", text[start:end]))
if len(found) != 1:
    sys.exit(f"{instance} has pin {pin} {len(found)} times, not once")
net = found[0]
text = text[:start + net.start(2)] + "1'bx" + text[start + net.end(2):]
with open(out, "w") as handle:
    handle.write(text)
print(f"{pin} of {instance} taken from {net.group(2).strip()} to an unknown value")
