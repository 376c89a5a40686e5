#!/usr/bin/env python3
# Idle and sustained power report from the idle-power check's log

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
text = open(args.log).read()


def fail(message):
    print(f"power: FAIL {message} in {args.log}", flush=True)
    sys.exit(1)


def find(pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {what}")
    return match


# Collect the bench's windows and the check's figures
figures = {}
for name in ("sustained_start_ns", "sustained_end_ns", "idle_start_ns", "idle_end_ns"):
    figures[name] = find(rf"^FIGURE {name} (\S+)$", f"FIGURE {name} line").group(1)
database = find(r"^idle power: reading (\S+)$", "database").group(1)
if os.path.isabs(database) and database.startswith(os.getcwd() + os.sep):
    database = os.path.relpath(database)
windows = {}
for window in ("sustained", "idle"):
    span = find(rf"^idle power: {window} window, (\S+) to (\S+) ns of (\S+)$", f"{window} window")
    power = find(rf"^idle power: {window}: (\S+) mW of standard cells \((.*?)\), (\S+) mW of macros left out, "
                 rf"(\S+)% of pins annotated$", f"{window} power")
    windows[window] = {"from": span.group(1), "to": span.group(2), "dump": span.group(3), "cells": power.group(1),
                       "groups": power.group(2), "macros": power.group(3), "annotated": power.group(4)}
share = find(r"^idle power: idle (\S+) mW is (\S+)% of the sustained (\S+) mW \(limit (\S+)%\), (\w+) corner, (.*)$",
             "ratio line")
verdict = "passes" if re.search(r"^idle power: passes$", text, re.M) else "FAILS"
if windows["idle"]["dump"] != windows["sustained"]["dump"]:
    fail("two activity dumps")
for window in ("sustained", "idle"):
    if (windows[window]["from"], windows[window]["to"]) != (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]):
        fail(f"a {window} window other than the bench's FIGURE lines")

# Write the report
lines = [
    f"Idle power of {database}",
    f"Corner: {share.group(5)}, with {share.group(6)}",
    f"Switching: gate-level activity of the workload run on the netlist of that database, dumped to "
    f"{windows['idle']['dump']} and removed after the check",
    f"Sustained window: {figures['sustained_start_ns']} to {figures['sustained_end_ns']} ns (FIGURE sustained_start_ns, "
    f"sustained_end_ns)",
    f"Idle window: {figures['idle_start_ns']} to {figures['idle_end_ns']} ns (FIGURE idle_start_ns, idle_end_ns)",
    f"Sustained standard-cell power: {windows['sustained']['cells']} mW ({windows['sustained']['groups']}), "
    f"{windows['sustained']['annotated']}% of pins annotated",
    f"Idle standard-cell power: {windows['idle']['cells']} mW ({windows['idle']['groups']}), "
    f"{windows['idle']['annotated']}% of pins annotated",
    f"Idle over sustained: {share.group(2)}% (limit {share.group(4)}%), {verdict}",
]
open(args.out, "w").write("\n".join(lines) + "\n")
for line in lines:
    print(f"power: {line}", flush=True)
print(f"power: report in {args.out}", flush=True)
if verdict != "passes":
    sys.exit(1)
