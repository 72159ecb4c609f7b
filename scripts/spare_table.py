#!/usr/bin/env python3
# Spare cells used by a change, with their nets and distances

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*\\?([^()\s]*)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L"}


def read_places(path):
    places = {}
    for line in Path(path).read_text().splitlines():
        match = COMPONENT.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_netlist(path):
    cells = {}
    nets = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return cells, nets


def main():
    if len(sys.argv) != 4:
        print("usage: spare_table.py FINAL.def FINAL.v USED.txt", file=sys.stderr)
        return 2
    places = read_places(sys.argv[1])
    cells, nets = read_netlist(sys.argv[2])
    used = [line.strip() for line in Path(sys.argv[3]).read_text().splitlines() if line.strip()]
    if not used:
        print("spare_table: FAIL no spare cells listed", file=sys.stderr)
        return 1

    def distance(first, second):
        (x1, y1), (x2, y2) = places[first], places[second]
        return abs(x1 - x2) + abs(y1 - y2)

    print("spare,function,inputs from (driver, um),loads (count, farthest um)")
    for name in used:
        master, pins = cells[name]
        short = re.sub(r"_ASAP7_75t_\w+$", "", master)
        inputs = []
        output = ""
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                loads = [cell for cell, load_pin in nets[net] if load_pin not in OUTPUTS and cell != name]
                farthest = max((distance(name, cell) for cell in loads if cell in places), default=0.0)
                output = f"{net} ({len(loads)}; {farthest:.0f})"
            elif not net.startswith("spare_"):
                drivers = [cell for cell, driver_pin in nets[net] if driver_pin in OUTPUTS]
                source = drivers[0] if drivers else net
                where = f"{distance(name, source):.0f}" if drivers and source in places else "port"
                inputs.append(f"{pin}={net} ({where})")
        print(f"{name},{short} -> {output},{' '.join(inputs)},")
    return 0


if __name__ == "__main__":
    sys.exit(main())
