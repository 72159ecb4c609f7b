#!/usr/bin/env python3
# Rename registers in gatesyn's stage ladder for eqcheck

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: ladder_names.py LADDER NAMES (lines: synthesized_name layout_name)", file=sys.stderr)
        return 2
    ladder = Path(sys.argv[1])
    names = {}
    for line in Path(sys.argv[2]).read_text().splitlines():
        if line.strip():
            synthesized, layout = line.split()
            names[synthesized] = layout
    lines = ladder.read_text().split("\n")
    renamed = 0
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept" and fields[2] in names:
            fields[2] = names[fields[2]]
            lines[number] = "\t".join(fields)
            renamed += 1
    if renamed != len(names):
        print(f"ladder_names: FAIL {renamed} of {len(names)} registers found in {ladder}", file=sys.stderr)
        return 1
    ladder.write_text("\n".join(lines))
    print(f"ladder_names: {renamed} registers take their layout names in {ladder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
