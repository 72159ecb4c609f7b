#!/usr/bin/env python3
# Power window and activity dump of one testbench run

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report


def window(report, test, log, arguments):
    # Read the window from the bench's own run
    # The bench prints its window and writes no files, so a first run on the netlist gives the times at which
    # the harness of the second run opens and closes the dump.
    report.require(f"run/{test}", log)
    text = Path(log).read_text()
    start = re.search(r"^FIGURE power_from_ns (\d+)", text, re.M)
    end = re.search(r"^FIGURE power_to_ns (\d+)", text, re.M)
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    passed = "BENCH PASS" in text and not failure and start and end
    report.judge(f"run/{test}", bool(passed),
                 f"+test={test} passes on the netlist, window {start.group(1)} to {end.group(1)} ns" if passed
                 else f"+test={test} gave no power window ({failure.group(0) if failure else 'no BENCH PASS'})")
    if passed:
        with open(arguments, "a") as writer:
            writer.write(f"+dump_from_ns={start.group(1)}\n+dump_to_ns={end.group(1)}\n")


def dump(report, test, log, vcd, arguments):
    # Check that the dump covers the window
    report.require(f"dump/{test}", log)
    text = Path(log).read_text()
    start = re.search(r"^\+dump_from_ns=(\d+)$", Path(arguments).read_text(), re.M)
    end = re.search(r"^\+dump_to_ns=(\d+)$", Path(arguments).read_text(), re.M)
    printed = re.search(r"^FIGURE power_from_ns (\d+)", text, re.M)
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    ok = (start and end and printed and printed.group(1) == start.group(1) and not failure
          and f"power_harness: window closed at {end.group(1)} ns" in text and Path(vcd).is_file())
    if ok:
        detail = f"{Path(vcd).stat().st_size / 1e6:.1f} MB over {int(end.group(1)) - int(start.group(1))} ns"
    elif failure:
        detail = failure.group(0)
    else:
        detail = "the dump does not cover the bench's window"
    report.judge(f"dump/{test}", bool(ok), detail)


def main():
    report = Report("idle_power")
    if len(sys.argv) == 5 and sys.argv[1] == "window":
        window(report, *sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "dump":
        dump(report, *sys.argv[2:])
    else:
        print("usage: power_activity.py window TEST LOG ARGUMENTS | dump TEST LOG VCD ARGUMENTS", file=sys.stderr)
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
