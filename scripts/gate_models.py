#!/usr/bin/env python3
# Kit cell models for netlist simulation

import os
import re
import sys
from pathlib import Path

VT_TAGS = ("R", "L", "SL")


def main():
    if len(sys.argv) != 2:
        print("usage: gate_models.py OUT_DIR", file=sys.stderr)
        return 2
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("gate_models: FLOW_HOME is not set", file=sys.stderr)
        return 1
    source_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        print(f"gate_models: expected five model files in {source_dir}, found {len(sources)}", file=sys.stderr)
        return 1

    # Split the UDP tables from the cells
    # Every file of the kit repeats the same tables, so each is written once.
    primitives = {}
    modules = []
    for path in sources:
        body = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", body, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M))
    (out_dir / "kit_primitives.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")

    # Copy the cells for each threshold flavour
    # The kit ships RVT models only. The LVT and SLVT cells have the same function under their own names.
    cells = "\n".join(modules)
    for vt in VT_TAGS:
        (out_dir / f"kit_{vt}.v").write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", cells))
    count = len(re.findall(r"^module\s", cells, re.M))
    print(f"gate_models: {count} cells and {len(primitives)} UDP tables, {len(VT_TAGS)} flavours, in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
