#!/usr/bin/env python3
# Net activity of a dump, as commands for the timer

import re
import sys


def sta_name(name):
    # Flat names from the netlist keep their escape in the dump. The timer spells them without it, with
    # brackets and the divider escaped, because it reads '/' as hierarchy and brackets as a bus bit.
    if name.startswith("\\"):
        name = name[1:]
        for character in "[]/":
            name = name.replace(character, "\\" + character)
    return name


def main():
    if len(sys.argv) != 4:
        print("usage: vcd_activity.py VCD SCOPE OUT_TCL", file=sys.stderr)
        return 2
    path, scope, out = sys.argv[1:]
    want = scope.split("/")
    scopes = []
    names = {}
    unit = 1e-12
    with open(path) as reader:
        # Read the nets of the scope
        for line in reader:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$timescale":
                text = " ".join(parts[1:-1]) if parts[-1] == "$end" else " ".join(parts[1:])
                if not text:
                    text = next(reader).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                unit = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                              "fs": 1e-15}[match.group(2)]
            elif parts[0] == "$scope":
                scopes.append(parts[2])
            elif parts[0] == "$upscope":
                scopes.pop()
            elif parts[0] == "$var" and scopes == want:
                width, code, name = int(parts[2]), parts[3], parts[4]
                bits = [sta_name(name)] if width == 1 else [f"{sta_name(name)}[{bit}]" for bit in
                                                               range(width - 1, -1, -1)]
                names.setdefault(code, []).append(bits)
            elif parts[0] == "$enddefinitions":
                break
        if not names:
            print(f"vcd_activity: no nets under {scope} in {path}", file=sys.stderr)
            return 1

        # Count transitions and high time of every bit
        width = {code: len(lists[0]) for code, lists in names.items()}
        value = {code: ["x"] * width[code] for code in names}
        since = {code: [0] * width[code] for code in names}
        high = {code: [0] * width[code] for code in names}
        toggles = {code: [0.0] * width[code] for code in names}
        start = None
        now = 0

        def change(code, bits, time):
            old = value[code]
            for index, bit in enumerate(bits.rjust(width[code], "0" if bits[0] in "01" else bits[0])):
                if bit != old[index]:
                    if old[index] == "1":
                        high[code][index] += time - since[code][index]
                    elif bit == "1":
                        since[code][index] = time
                    if start is not None and time > start:
                        toggles[code][index] += 1.0 if old[index] in "01" and bit in "01" else 0.5
                    old[index] = bit

        for line in reader:
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if line[0] in "bB":
                bits, code = line[1:].split()
            else:
                bits, code = line[0], line[1:].strip()
            if code in names:
                change(code, bits.lower(), now)

    # Write one command for each bit
    span = now - (start or 0)
    if span <= 0:
        print(f"vcd_activity: {path} spans no time", file=sys.stderr)
        return 1
    count = 0
    with open(out, "w") as writer:
        writer.write(f"# {path}: {span * unit * 1e9:.1f} ns\n")
        for code, lists in names.items():
            for index in range(width[code]):
                level_high = high[code][index] + (now - since[code][index] if value[code][index] == "1" else 0)
                density = toggles[code][index] / (span * unit)
                duty = level_high / span
                for bits in lists:
                    writer.write(f"net_activity {{{bits[index]}}} {density:.6g} {duty:.4f}\n")
                    count += 1
    print(f"vcd_activity: {count} net bits over {span * unit * 1e9:.1f} ns from {path} into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
