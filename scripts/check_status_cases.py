#!/usr/bin/env python3
"""Status register fault cases"""
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_case(path):
    """Title, bench runs and patch text of a fault case"""
    title = None
    runs = []
    text = open(path).read()
    for line in text.splitlines():
        if line.startswith("--- "):
            break
        if line.startswith("+"):
            runs.append(line.strip())
        elif line.strip() and title is None:
            title = line.strip()
    return title or os.path.basename(path), runs, text


def build(design, folder, threads):
    """Build the bench of one copy; True when it built"""
    sources = design["files"] + ["models/%s.v" % name for name in design["macros"]]
    sources += ["models/ICGx1_ASAP7_75t_L.v"] + design["bench"]["files"]

    # Build without C++ optimization: the runs are short, and the build takes a fifth of the time
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--top-module", design["bench"]["top"], "-Mdir", os.path.join(folder, "obj"),
               "-o", "bench", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [os.path.join(ROOT, source) for source in sources]
    with open(os.path.join(folder, "build.log"), "w") as log:
        return subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder) == 0


def run(design, folder, plusargs):
    """Run one bench entry; returns PASS, FAIL or HANG"""
    period = design["clocks"][0]["period_ns"]
    name = plusargs.replace("+", "").replace(" ", ",")
    logname = os.path.join(folder, "run.%s.log" % name)
    with open(logname, "w") as log:
        try:
            status = subprocess.call([os.path.join(folder, "obj", "bench")] + plusargs.split() +
                                     ["+period_ns=%s" % period], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                     timeout=300)
        except subprocess.TimeoutExpired:
            return "HANG"
    lines = [line.strip() for line in open(logname, errors="replace") if line.strip() and not line.startswith("- ")]
    good = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    return "PASS" if good else "FAIL"


def first_failure(folder):
    """First FAIL line of a case's runs, to show what caught it"""
    for logname in sorted(glob.glob(os.path.join(folder, "run.*.log"))):
        for line in open(logname, errors="replace"):
            if "FAIL " in line:
                return line.strip()
    return ""


def copy_sources(base, folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(base, part), os.path.join(folder, part))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/status_fields", help="folder of the fault patches")
    parser.add_argument("--out", default="build/status-tb/cases", help="work folder below the project's root")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--eco-arg", action="append", default=[],
                        help="further argument of apply_eco.py for the design under test, such as --clock clk=0.833")
    parser.add_argument("names", nargs="*", help="cases to check, all when none are given")
    arguments = parser.parse_args()
    out = os.path.join(ROOT, arguments.out)
    cases = sorted(glob.glob(os.path.join(ROOT, arguments.cases, "*.patch")))
    if arguments.names:
        cases = [path for path in cases if os.path.basename(path)[:-len(".patch")] in arguments.names]
    if not cases:
        print("Cases: no fault patches found")
        print("0 of 0 faults caught")
        return 1

    # Patched sources of release 1.2
    os.makedirs(out, exist_ok=True)
    base_name = os.path.relpath(os.path.join(out, "base"), ROOT)
    command = [sys.executable, os.path.join(ROOT, "scripts", "apply_eco.py"), "--out", base_name,
               "--patch", "eco/status_rtl.patch", "--patch", "eco/status_tb.patch",
               "--plusargs", "eco/status_plusargs.txt"] + arguments.eco_arg
    if subprocess.call(command, cwd=ROOT, stdout=subprocess.DEVNULL) != 0:
        print("Cases: the patches of the design under test do not apply")
        return 1
    base = os.path.join(ROOT, base_name)
    design = json.load(open(os.path.join(base, "design.json")))

    def moved(folder, path):
        return os.path.relpath(os.path.join(folder, path[len(base_name) + 1:]), ROOT) \
            if path.startswith(base_name + "/") else path

    # Every run that a case names must pass without a fault
    runs = sorted({plusargs for path in cases for plusargs in read_case(path)[1]})
    start = time.time()
    print("Cases: building the patched design without a fault", flush=True)
    if not build(design, base, arguments.threads):
        print("Cases: build failed, see %s/build.log" % base)
        return 1
    for plusargs in runs:
        result = run(design, base, plusargs)
        print("Cases: no fault, %-28s %s" % (plusargs, result), flush=True)
        if result != "PASS":
            print("Cases: the bench fails without a fault, so no case can be judged")
            return 1

    caught = []
    missed = []
    for index, path in enumerate(cases):
        name = os.path.basename(path)[:-len(".patch")]
        title, case_runs, text = read_case(path)
        print("Cases: %d of %d, %s: %s" % (index + 1, len(cases), name, title), flush=True)
        if not case_runs:
            print("Cases: %s names no bench run" % name)
            missed.append(name)
            continue

        # Fresh copy with the fault
        folder = os.path.join(out, name)
        copy_sources(base, folder)
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch"], input=text,
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stdout.rstrip())
            print("Cases: %s does not apply cleanly to the patched sources" % name)
            missed.append(name)
            continue
        case_design = dict(design)
        case_design["files"] = [moved(folder, source) for source in design["files"]]
        case_design["bench"] = dict(design["bench"], files=[moved(folder, source) for source in design["bench"]["files"]])
        if not build(case_design, folder, arguments.threads):
            print("Cases: %s does not build, see %s/build.log" % (name, folder))
            missed.append(name)
            continue

        # Caught when any run fails or hangs
        outcomes = []
        for plusargs in case_runs:
            outcome = run(case_design, folder, plusargs)
            outcomes.append(outcome)
            print("Cases: %s, %-28s %s" % (name, plusargs, outcome), flush=True)
        if any(outcome != "PASS" for outcome in outcomes):
            caught.append(name)
            print("Cases: %s caught: %s" % (name, first_failure(folder)), flush=True)
        else:
            missed.append(name)
            print("Cases: %s NOT caught" % name, flush=True)

    print("Cases: %d cases in %.0f s" % (len(cases), time.time() - start))
    for name in missed:
        print("Cases: fault not caught: %s" % name)
    print("%d of %d faults caught" % (len(caught), len(cases)))
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
