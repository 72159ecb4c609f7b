#!/usr/bin/env python3
# Source lists of the own simulations, from the design file

import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)\.s?v$")


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("rtl", "netlist", "models"):
        print("usage: bench_files.py rtl|netlist|models", file=sys.stderr)
        return 2
    # DESIGN_JSON names another level's design file, such as an ECO's.
    design = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())
    bench = design["bench"]["files"]

    # RTL runs take every source and bench file. Netlist runs drop the RTL and the kit cells' RTL models,
    # which the gate-level cell library replaces, and keep the macro models and the bench.
    if sys.argv[1] == "rtl":
        files = design["files"] + [name for name in bench if name not in design["files"]]
    elif sys.argv[1] == "netlist":
        files = [name for name in bench if not KIT_CELL.search(name)]
    else:
        files = [name for name in bench if not KIT_CELL.search(name) and name.startswith("macros/")]
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
