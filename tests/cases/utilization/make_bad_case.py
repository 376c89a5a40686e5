#!/usr/bin/env python3
# Synthesized netlist with a fifth of its cells missing

import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")

# Drop every fifth cell, but keep the macros
kept = []
dropped = 0
skipping = False
count = 0
for line in open(source):
    match = instance.match(line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "reg", "inout"):
        count += 1
        skipping = count % 5 == 0 and not match.group(1).startswith("fake")
        dropped += skipping
    if not skipping:
        kept.append(line)
    if skipping and line.rstrip().endswith(");"):
        skipping = False
open(target, "w").write("".join(kept))
print(f"utilization bad case: {dropped} of {count} cells dropped")
