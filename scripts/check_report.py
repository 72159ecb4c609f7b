# Own checks: result lines and open items

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Report:
    def __init__(self, check):
        self.check = check
        self.failures = 0
        self.open_items = 0
        self.pending = []
        pending_file = ROOT / "signoff" / "pending"
        if pending_file.exists():
            for line in pending_file.read_text().splitlines():
                match = re.match(rf"^{re.escape(check)}\.(\S+)", line)
                if match:
                    self.pending.append(match.group(1))

    def say(self, text):
        print(f"{self.check}: {text}", flush=True)

    def judge(self, item, ok, text):
        if ok:
            self.say(f"pass  {item}  {text}")
            return
        for pattern in self.pending:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), item):
                self.say(f"open  {item}  {text} (listed in signoff/pending)")
                self.open_items += 1
                return
        self.say(f"FAIL  {item}  {text}")
        self.failures += 1

    def require(self, item, path):
        if not path or not Path(path).is_file():
            self.say(f"FAIL  {item}  missing input '{path}'")
            sys.exit(1)

    def finish(self):
        if self.failures:
            self.say(f"{self.failures} failed, {self.open_items} open")
            sys.exit(1)
        self.say(f"all passed, {self.open_items} open")
        sys.exit(0)
