#!/usr/bin/env python3
"""Write a copy of a netlist whose first spare flop is renamed from spare_* to unused_*, so that it is no longer
taken for a spare: usage rename_spare.py NETLIST OUT"""
import re
import sys

source, out = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
flop = re.compile(r"^([ \t]*(?:SDF|DFF)\w*_ASAP7_75t_\w+[ \t]+\\?)spare_(\S+)", re.M)
match = flop.search(text)
if not match:
    sys.exit(f"{source}: no spare flop")
text = text[:match.start()] + match.group(1) + "unused_" + match.group(2) + text[match.end():]
with open(out, "w") as handle:
    handle.write(text)
print(f"{out}: spare_{match.group(2)} is now unused_{match.group(2)}")
