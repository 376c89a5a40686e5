#!/usr/bin/env python3
"""Constraints that matched nothing, from the metrics of a layout stage"""

import json
import sys

# Warnings of the router's timer for a query that found nothing, or an exception left with an empty list
NOT_FOUND = {
    "STA-0349": "instance not found",
    "STA-0351": "clock not found",
    "STA-0354": "library cell not found",
    "STA-0355": "library pin not found",
    "STA-0359": "library not found",
    "STA-0361": "net not found",
    "STA-0363": "pin not found",
    "STA-0366": "port not found",
    "STA-0471": "exception with an empty list",
}

metrics = json.load(open(sys.argv[1]))
found = {}
for key, value in metrics.items():
    code = key.rsplit(":", 1)[-1]
    if "warnings__count:" in key and code in NOT_FOUND and value:
        found[code] = found.get(code, 0) + value
for code, count in sorted(found.items()):
    print(f"Constraints: {count} x {NOT_FOUND[code]} ({code}) when {sys.argv[1]} read the constraints")
if found:
    sys.exit(1)
print(f"Constraints: every name in the constraints matched, by {sys.argv[1]}")
