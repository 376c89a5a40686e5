#!/usr/bin/env python3
# Timing model with one setup arc moved

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--shift-ps", type=float, required=True)
args = parser.parse_args()
text = open(args.liberty).read()

# Find the rising setup table of the pin
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"views bad case: no pin {args.pin} in {args.liberty}")
end = text.find("pin(", start + 1)
arc = text.find("timing_type : setup_rising;", start, end)
table = text.find("rise_constraint(", arc, end)
values = text.find("values(", table, end)
close = text.find(");", values, end)
if min(arc, table, values, close) < 0:
    sys.exit(f"views bad case: {args.pin} has no rising setup table")

# Shift every entry of that table alone
moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + args.shift_ps:g}",
               text[values + len("values("):close])
open(args.out, "w").write(text[:values + len("values(")] + moved + text[close:])
print(f"views bad case: setup of {args.pin} on the rising edge moved by {args.shift_ps:+g} ps in {args.out}")
