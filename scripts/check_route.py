#!/usr/bin/env python3
# Routed result against the open items

import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SCENE_LINE = re.compile(
    r"^(?:route|eco): (\w+)_(\w+)\s+setup worst\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps"
    r"\s+hold worst\s+(-?[0-9.]+) TNS\s+(-?[0-9.]+) ps\s*$")
VIOLATION_LINE = re.compile(r"^(?:route|eco): (\d+) router violations, (\d+) antenna nets\s*$")


def say(text):
    print(f"check_route: {text}", flush=True)


def read_pending(path):
    keys = set()
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    if len(sys.argv) < 3:
        say("usage: check_route.py ROUTE_LOG [ECO_LOG ...] PENDING")
        return 1
    log_paths, pending_path = sys.argv[1:-1], sys.argv[-1]
    try:
        pending = read_pending(pending_path)
        lines = []
        for log_path in log_paths:
            with open(log_path) as channel:
                lines += channel.read().splitlines()
    except OSError as error:
        say(f"fail  cannot read {error.filename}")
        return 1

    # Read the slack of every scene and the router's count
    # The last report in the logs is the one that stands, because each stage reports after each step.
    slacks = {}
    violations = None
    failures = 0
    for line in lines:
        if re.match(r"^(?:route|eco): \w+_\w+\s+setup", line):
            match = SCENE_LINE.match(line)
            if match is None:
                say(f"fail  unparsed line: {line}")
                failures += 1
                continue
            mode, corner = match.group(1), match.group(2)
            slacks[(mode, corner)] = (float(match.group(3)), float(match.group(5)))
        elif "router violations" in line and line.startswith(("route:", "eco:")):
            match = VIOLATION_LINE.match(line)
            if match is None:
                say(f"fail  unparsed line: {line}")
                failures += 1
                continue
            violations = int(match.group(1)) + int(match.group(2))

    # Judge the router's violations
    if violations is None:
        say("fail  route/violations  the log has no count of router violations")
        failures += 1
    elif violations > 0 and "route.violations" not in pending:
        say(f"fail  route/violations  {violations} router and antenna violations, not listed as open")
        failures += 1
    else:
        say(f"pass  route/violations  {violations} router and antenna violations")

    # Judge each scene's slack
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in slacks:
                say(f"fail  slack/{mode}/{corner}  the log has no slack for {mode}_{corner}")
                failures += 1
                continue
            for check, slack in zip(("setup", "hold"), slacks[(mode, corner)]):
                key = f"dpd:slack:{check}/{mode}/{corner}"
                item = f"{check}/{mode}/{corner}"
                if slack >= 0:
                    say(f"pass  {item}  worst {slack:.1f} ps")
                elif key in pending:
                    say(f"open  {item}  worst {slack:.1f} ps, listed as {key}")
                else:
                    say(f"fail  {item}  worst {slack:.1f} ps, not listed as open")
                    failures += 1

    if failures:
        say(f"{failures} failed")
        return 1
    say("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
