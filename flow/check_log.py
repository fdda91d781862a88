#!/usr/bin/env python3
"""Fail on constraints that matched nothing and on failed checks in a check's log."""

import re
import sys

problems = []
with open(sys.argv[1], errors="replace") as log:
    for line in log:
        if re.search(r"\[WARNING STA-\d+\].*not found", line) or line.startswith("FAIL "):
            problems.append(line.rstrip())
for line in problems[:20]:
    print(line)
print(f"{sys.argv[1]}: {len(problems)} problems")
sys.exit(1 if problems else 0)
