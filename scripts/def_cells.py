#!/usr/bin/env python3
# Cells added between two DEFs, or named with a prefix

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
    if not names:
        raise ValueError(f"{path} holds no components")
    return names


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("added", "named"):
        print("usage: def_cells.py added BEFORE.def AFTER.def | named PREFIX FILE.def", file=sys.stderr)
        return 2
    try:
        if sys.argv[1] == "added":
            before = components(sys.argv[2])
            after = components(sys.argv[3])
        else:
            cells = components(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"def_cells: FAIL {error}", file=sys.stderr)
        return 1

    # List the cells named with the prefix
    if sys.argv[1] == "named":
        named = sorted(name for name in cells if name.startswith(sys.argv[2]))
        if not named:
            print(f"def_cells: FAIL no cell of {sys.argv[3]} is named {sys.argv[2]}*", file=sys.stderr)
            return 1
        for name in named:
            print(name)
        print(f"def_cells: {len(named)} cells named {sys.argv[2]}*", file=sys.stderr)
        return 0

    # List new cells, fill aside
    added = [name for name, master in after.items() if name not in before and not master.startswith("FILLER")]
    for name in sorted(added):
        print(name)
    print(f"def_cells: {len(added)} cells added", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
