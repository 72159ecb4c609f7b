#!/usr/bin/env python3
"""Power breakdown by unit and by cell class"""

import argparse
import collections
import json
import re
import sys


UNITS = [
    (r"^u_lane\[(\d+)\]\.u_lane/u_(even|odd)/u_ram$", "table banks"),
    (r"^u_fitter/u_acc_\d+/u_ram$", "accumulator macros"),
    (r"^u_lane\[(\d+)\]\.u_lane/", "lane {0}"),
    (r"^u_capture/", "capture"),
    (r"^u_fitter/", "fitter"),
    (r"^u_ahb/", "AHB"),
    (r"^u_cfg/", "configuration"),
    (r"^u_bus/", "table bus"),
    (r"^u_parity/", "parity report"),
    (r"^u_clock_reset/", "clock and reset"),
    (r"^(clkbuf_|dclk_trunk_|dclk_root|macro_clock_|clkload)", "clock and reset"),
    (r"^scan_", "scan"),
    (r"^spare_", "spares"),
]

REPAIR = r"^(hold|rebuffer|input|output|load_slew|remap|split|wire)\d+"


def cell_class(name, master):
    if master.startswith("fake"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"^hold\d+", name):
        return "hold buffers"
    if master.startswith("ICG") or re.match(r"^(clkbuf_|dclk_trunk_|dclk_root|macro_clock_)", name) \
            or name.startswith("u_clock_reset/") and master.startswith(("AO22", "INV")):
        return "clock buffers and gates"
    if master.startswith(("SDF", "DFF", "DLL")):
        return "flops and latches"
    if re.match(REPAIR, name):
        return "timing repair buffers"
    return "combinational"


def read_def_nets(path):
    """Return, for each instance, the names of the instances that share a signal net with it."""
    neighbours = collections.defaultdict(set)
    in_nets = False
    current = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            current.extend(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line))
            if line.rstrip().endswith(";"):
                members = {name.replace("\\", "") for name in current if name != "PIN"}
                if len(members) <= 64:
                    for name in members:
                        neighbours[name] |= members - {name}
                current = []
    return neighbours


def unit_of_name(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", help="sign-off report.json; without it only the tables of the instances are printed")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that sign-off read")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the sign-off figures
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    figures = json.load(open(args.report))["figures"] if args.report else {}
    missing = [key for key in needed if key not in figures]
    if args.report and missing:
        sys.exit(f"power_breakdown: report has no {', '.join(missing)}")

    # Read the instance table
    rows = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: line {number} not understood: {line.strip()}")
            name, master = fields[0], re.sub(r"_ASAP7_75t_\w+$", "", fields[1])
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_breakdown: line {number} not understood: {line.strip()}")
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            rows.append((name, master, values))
    print(f"power_breakdown: {len(rows)} cells and macros read", file=sys.stderr)

    # Give top-level cells the unit of the cells that they connect to
    units = {name: unit_of_name(name) for name, _, _ in rows}
    neighbours = read_def_nets(args.def_path)
    # Each round votes from the previous round's units alone, and a tie goes to the first unit by name, so
    # that the result does not depend on the order of the names.
    for _ in range(8):
        updates = {}
        for name in sorted(units):
            if units[name] is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours.get(name, ())
                                        if units.get(other) is not None and not units[other].endswith("macros")
                                        and units[other] != "table banks")
            if votes:
                updates[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not updates:
            break
        units.update(updates)
    for name in units:
        if units[name] is None:
            units[name] = "input and output registers" if re.match(r"^(s\d|dac_|valid_pipe|last_)", name) \
                else "unattributed"

    # Sum by unit and by class
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    lane_logic = collections.defaultdict(float)
    for name, master, (internal, switching, leakage, total) in rows:
        for table, key in ((by_unit, units[name]), (by_class, cell_class(name, master))):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += total
        if units[name].startswith("lane "):
            lane_logic[cell_class(name, master)] += total
    library_total = sum(values[3] for _, _, values in rows)
    total = figures.get("power_mw", library_total)

    # Print the tables
    def table(title, entries, order):
        print(f"{title}\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Group\n     - Cells\n     - Internal (mW)\n     - Switching (mW)\n     - Total (mW)\n     - Share")
        for key in order:
            count, internal, switching, group_total = entries[key]
            print(f"   * - {key}\n     - {count}\n     - {internal:.2f}\n     - {switching:.2f}\n     - {group_total:.2f}"
                  f"\n     - {100 * group_total / grand_total:.1f}%")
        print()

    if args.title:
        print(f"{args.title}\n{'~' * len(args.title)}\n")
    if figures:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Sign-off figure\n     - mW")
        for key in needed:
            print(f"   * - {key}\n     - {figures[key]:.2f}")
        print(f"   * - macro estimates added by sign-off\n     - {total - library_total:.2f}")
        print()
    else:
        print(f"Total of the instances: {library_total:.2f} mW\n")
    unit_order = sorted(by_unit, key=lambda key: -by_unit[key][3])
    grand_total = total
    table("By unit (macros apart; the sign-off total adds the macro estimates to these)", by_unit, unit_order)
    class_order = sorted(by_class, key=lambda key: -by_class[key][3])
    table("By cell class", by_class, class_order)
    print("Lane logic by class, all lanes (mW)\n")
    for key in sorted(lane_logic, key=lambda key: -lane_logic[key]):
        print(f"- {key}: {lane_logic[key]:.2f}")
    print()


if __name__ == "__main__":
    main()
