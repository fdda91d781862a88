#!/usr/bin/env python3
"""Fail on unrouted nets, router violations and slack that the pending list does not hold."""

import fnmatch
import pathlib
import re
import sys

log_name, pending_name, design = sys.argv[1:4]
text = pathlib.Path(log_name).read_text(errors="replace")
problems = []


def last(pattern, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f"check_route: {log_name} has no {what}")
    return found[-1]


# Pending rows name what may still fail
pending = []
pending_file = pathlib.Path(pending_name)
if pending_file.is_file():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(check, item=""):
    """A row names the check, or one of its items that matches."""
    for row in pending:
        if fnmatch.fnmatchcase(f"{design}:{check}", row):
            return True
        if row.startswith(f"{design}:{check}:"):
            listed_item = row.split(":", 2)[2].rstrip("*")
            if not item or listed_item.startswith(item) or item.startswith(listed_item):
                return True
    return False


unrouted = int(last(r"^unrouted nets (\d+)", "count of unrouted nets"))
print(f"unrouted nets: {unrouted}")
if unrouted:
    problems.append(f"{unrouted} nets are not routed")

violations = int(last(r"Number of violations = (\d+)", "router violation count"))
print(f"router violations: {violations}")
if violations and not listed("routing"):
    problems.append(f"{violations} router violations")

for kind, key in (("max", "setup"), ("min", "hold")):
    slack = float(last(rf"^worst slack {kind} (-?[0-9.]+)", f"worst {key} slack"))
    print(f"worst {key} slack: {slack} ps")
    if slack < 0 and not listed("slack", key):
        problems.append(f"{key} slack {slack} ps is negative and not pending")

for problem in problems:
    print(f"FAIL {problem}")
print(f"check_route: {len(problems)} problems")
sys.exit(1 if problems else 0)
