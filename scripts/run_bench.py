#!/usr/bin/env python3
"""Bench runner"""
import json
import os
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, os.environ.get("BENCH_DESIGN", "design.json"))))
bench = design["bench"]
build = os.path.join(root, os.environ.get("BENCH_BUILD", "build/sim"))
os.makedirs(build, exist_ok=True)

# Build the bench once
sources = design["files"] + ["models/%s.v" % name for name in design["macros"]]
sources += ["models/ICGx1_ASAP7_75t_L.v"] + bench["files"]
command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-j", os.environ.get("BENCH_THREADS", "8"), "--top-module", bench["top"],
           "-Mdir", os.path.join(build, "obj"), "-o", "bench"] + [os.path.join(root, s) for s in sources]
print("Bench: building %d sources" % len(sources), flush=True)
with open(os.path.join(build, "build.log"), "w") as log:
    if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=build) != 0:
        print("Bench: build failed, see %s/build.log" % build)
        print("0 passed, 1 failed")
        sys.exit(1)

# Run every plusargs entry as the sign-off does, with the clock period last
period = design["clocks"][0]["period_ns"]
binary = os.path.join(build, "obj", "bench")
passed = 0
failed = 0
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    logname = os.path.join(build, "run.%s.log" % name)
    start = time.time()
    with open(logname, "w") as log:
        status = subprocess.call([binary] + plusargs.split() + ["+period_ns=%s" % period],
                                 stdout=log, stderr=subprocess.STDOUT, cwd=root, timeout=120)
    # Verilator's own report lines follow $finish and begin with a dash
    lines = [line.strip() for line in open(logname, errors="replace") if line.strip() and not line.startswith("- ")]
    good = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    print("Bench: %-28s %s in %.1f s %s" % (name, "PASS" if good else "FAIL", time.time() - start,
                                             " ".join(f.split(None, 1)[1] for f in figures if "bind_cycles" in f or "lanes" in f)), flush=True)
    if good:
        passed += 1
    else:
        failed += 1

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
