#!/usr/bin/env python3
# Static drop per rail from the flow's own analysis, against the 3% limit
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LINE = re.compile(r"^(VDD|VSS): worst ([0-9.]+) mV \(([0-9.]+)% of 0\.7 V\), average ([0-9.]+) mV$")


def fail(message):
    print(f"ir_limit: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: ir_limit.py REPORT")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} is missing")
    drops = {}
    for line in path.read_text().splitlines():
        if line.startswith(("bumps:", "straps:")):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        drops[match.group(1)] = float(match.group(3))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path} gives no drop for {', '.join(missing)}")
    over = [f"{rail} {drops[rail]:.2f}%" for rail in RAILS if drops[rail] > LIMIT_PCT]
    if over:
        fail(f"over {LIMIT_PCT:g}%: {', '.join(over)}")
    print("ir_limit: PASS " + ", ".join(f"{rail} {drops[rail]:.2f}%" for rail in RAILS) + f" (limit {LIMIT_PCT:g}%)")


if __name__ == "__main__":
    main()
