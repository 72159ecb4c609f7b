#!/usr/bin/env python3
# Unknown control outputs in a four-state run

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import Report

OUTPUTS = {"dac_valid": "dac_valid", "hreadyout": "hreadyout or hresp", "hresp": "hreadyout or hresp",
           "scan_out": "scan_out"}


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print("usage: xcheck_judge.py NAME LOG [NAME LOG ...]", file=sys.stderr)
        return 2
    report = Report("xcheck")
    for name, log in zip(sys.argv[1::2], sys.argv[2::2]):
        if not Path(log).is_file():
            report.judge(f"{name}/run", False, f"missing log '{log}'")
            continue
        text = Path(log).read_text()
        finished = "xcheck: no control output unknown after reset" in text or re.search(
            r"^xcheck: \d+ unknown control outputs", text, re.M)
        checked = "xcheck: out of reset, checking control outputs" in text
        report.judge(f"{name}/run", bool(finished and checked),
                     "the four-state run checked the outputs to its end" if finished and checked
                     else "the four-state run did not reach its checks or its end")
        for output, message in OUTPUTS.items():
            times = re.findall(rf"{re.escape(message)} unknown at (\d+)", text)
            report.judge(f"{name}/{output}", not times and bool(finished),
                         f"known after reset" if not times else
                         f"unknown at {len(times)} checks, first at {int(times[0]) / 1000:.1f} ns")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
