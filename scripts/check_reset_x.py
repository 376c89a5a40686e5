#!/usr/bin/env python3
# Unknown control outputs after reset, in four states

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"xcheck: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that runs a file list in the simulator")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL, or of a changed copy")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    start = time.time()

    # Sources of design.json, taken from the given RTL folder
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(arguments.rtl, path[len("rtl/"):])
        else:
            path = os.path.join(ROOT, path)
        sources.append(path)
    sources += [os.path.join(ROOT, "models", f"{macro}.v") for macro in design["macros"]]
    sources += [os.path.join(ROOT, "models", "ICGx1_ASAP7_75t_L.v"), os.path.join(ROOT, "tests", "psc_xcheck_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "files.f")
    open(file_list, "w").write("".join(f"{path}\n" for path in sources))
    log = os.path.join(arguments.build, "run.log")
    print(f"xcheck: {len(sources)} files from {arguments.rtl}, log in {log}", flush=True)
    try:
        status = subprocess.call(arguments.simulator.split() + [file_list, "psc_xcheck_tb", log], timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator could not start: {error}")
    if not os.path.isfile(log):
        fail("the simulator wrote no log")

    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    for line in lines:
        if line.startswith("xcheck:"):
            print(line, flush=True)
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    print(f"xcheck: took {time.time() - start:.0f} s", flush=True)
    if status != 0 or verdicts != ["XCHECK PASS"]:
        fail(f"the simulation ended with status {status} and verdict {verdicts or 'none'}, see {log}")
    print("xcheck: no control output is unknown after reset")


if __name__ == "__main__":
    main()
