#!/usr/bin/env python3
"""Release 1.2's reach check (flow/eco2/reach.py) on a placement whose change takes some of the spares.

usage: reach.py --taken LIST DEF DISTANCE KIT_DISTANCE LEF..

LIST names the spares that the change takes, one instance a line. They no longer count as spares: each is counted
as one of the placed cells that the free spares must reach. The release's check then runs unchanged on a copy of
the placement's units and components in which the taken spares are renamed.
"""
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco2"))
import reach  # noqa: E402

COMPONENT = re.compile(r"(-\s+)(\S+)(\s+\S+)")


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5 or arguments[0] != "--taken":
        sys.exit(__doc__.split("\n\n")[1])
    taken_path, def_file, rest = arguments[1], arguments[2], arguments[3:]
    try:
        with open(taken_path) as handle:
            taken = [line.strip().lstrip("\\") for line in handle if line.strip()]
        with open(def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"reach: {error}")
    if len(set(taken)) != len(taken):
        sys.exit(f"reach: {taken_path} names a spare more than once")

    units = re.search(r"UNITS DISTANCE MICRONS \d+\s*;", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or start < 0 or end < start:
        sys.exit(f"reach: no units or components in {def_file}")

    wanted = set(taken)
    renamed = []

    def rename(match):
        name = match.group(2).lstrip("\\")
        if name not in wanted:
            return match.group(0)
        renamed.append(name)
        return f"{match.group(1)}taken.{name}{match.group(3)}"

    entries = text[start:end].split(";")
    components = entries[:1] + [COMPONENT.sub(rename, entry, count=1) for entry in entries[1:]]
    spare_names = {name for name in taken if name.startswith("spare_") and not name.startswith("spare_tie_")}
    missing = sorted(wanted - set(renamed))
    if missing or spare_names != wanted:
        sys.exit(f"reach: taken names that are no placed spare of {def_file}: "
                 f"{', '.join(sorted(set(missing) | (wanted - spare_names))[:5])}")
    print(f"reach: {len(renamed)} spares taken by the change, counted as placed cells")

    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, os.path.basename(def_file))
        with open(copy, "w") as handle:
            handle.write(units.group(0) + "\n" + ";".join(components) + "END COMPONENTS\n")
        sys.argv = [reach.__file__, copy] + rest
        reach.main()


if __name__ == "__main__":
    main()
