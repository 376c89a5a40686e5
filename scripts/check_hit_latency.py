#!/usr/bin/env python3
# Hit latency from the accepted handle to the first write at an image store macro

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDLE = re.compile(r"^latency: idle hit (\d+) cycles \(worst over (\d+) binds")
BACK = re.compile(r"^latency: back-to-back hit (\d+) cycles \(worst over (\d+) binds")


def fail(message):
    print(f"latency: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that runs a file list in the simulator")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL, or of a changed copy")
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most cycles from acceptance to the first macro write")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    start = time.time()

    # Sources of design.json, taken from the given RTL folder, then the models, the bench and the top
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(arguments.rtl, path[len("rtl/"):])
        else:
            path = os.path.join(ROOT, path)
        sources.append(path)
    sources += [os.path.join(ROOT, "models", f"{macro}.v") for macro in design["macros"]]
    sources += [os.path.join(ROOT, "models", "ICGx1_ASAP7_75t_L.v")]
    sources += [os.path.join(ROOT, "tb", "psc_ref.sv"), os.path.join(ROOT, "tb", "psc_tb.sv")]
    sources += [os.path.join(ROOT, "tests", "psc_latency_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "files.f")
    open(file_list, "w").write("".join(f"{path}\n" for path in sources))
    log = os.path.join(arguments.build, "run.log")
    if os.path.exists(log):
        os.remove(log)
    # The workload binds into an idle block, then streams sustained hits, with no invalidate, error fill or reset,
    # which the top's attribution of writes to binds relies on
    print(f"latency: {len(sources)} files from {arguments.rtl}, log in {log}", flush=True)
    command = arguments.simulator.split() + [file_list, "psc_latency_tb", log, "+test=workload",
                                             f"+hit_latency_limit={arguments.limit}"]
    try:
        status = subprocess.call(command, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator could not start: {error}")
    if not os.path.isfile(log):
        fail("the simulator wrote no log")

    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    for line in lines:
        if "latency:" in line or ": FAIL " in line or line.startswith("BENCH"):
            print(line, flush=True)
    print(f"latency: took {time.time() - start:.0f} s", flush=True)

    # Every figure must be read, and the bench and the top must agree that the run passed
    idle = [IDLE.match(line) for line in lines if IDLE.match(line)]
    back = [BACK.match(line) for line in lines if BACK.match(line)]
    benches = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    verdicts = [line for line in lines if line in ("LATENCY PASS", "LATENCY FAIL")]
    problems = []
    if status != 0:
        problems.append(f"the simulation ended with status {status}")
    if benches != ["BENCH PASS"]:
        problems.append(f"the bench ended with {benches or 'no verdict'}")
    if len(verdicts) != 1 or lines[-1] != verdicts[0]:
        problems.append(f"the top's last line is not its only verdict ({verdicts or 'none'})")
    if len(idle) != 1:
        problems.append("no idle hit figure was printed" if not idle else "the idle hit figure was printed twice")
    if len(back) != 1:
        problems.append("no back-to-back hit figure was printed" if not back else "the back-to-back figure was printed twice")
    if len(idle) == 1 and int(idle[0].group(1)) > arguments.limit:
        problems.append(f"an idle hit takes {idle[0].group(1)} cycles to the first macro write, above the limit of "
                        f"{arguments.limit}")
    if verdicts != ["LATENCY PASS"]:
        problems.append(f"the top's verdict is {verdicts[-1] if verdicts else 'missing'}")
    if problems:
        fail(f"{'; '.join(problems)}, see {log}")
    print(f"latency: idle hit {idle[0].group(1)} cycles over {idle[0].group(2)} binds, back-to-back hit "
          f"{back[0].group(1)} cycles over {back[0].group(2)} binds", flush=True)
    print(f"latency: the hit latency of at most {arguments.limit} cycles passes")


if __name__ == "__main__":
    main()
