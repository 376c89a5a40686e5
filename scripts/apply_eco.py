#!/usr/bin/env python3
"""ECO patches on copies of the sources"""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copies, below the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch against the project's root, -p1")
    parser.add_argument("--plusargs", help="file of the bench runs of the patched design, one a line")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock of the patched design, for another speed grade")
    parser.add_argument("--flow-config", help="layout settings of the patched design")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of the patched design's layout")
    arguments = parser.parse_args()
    out = arguments.out.rstrip("/")

    # Copy the sources and apply every patch in a fresh folder
    os.makedirs(os.path.dirname(os.path.join(ROOT, out)), exist_ok=True)
    work = tempfile.mkdtemp(prefix="eco.", dir=os.path.dirname(os.path.join(ROOT, out)) or None)
    try:
        for folder in ("rtl", "tb"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder))
        for patch in arguments.patch:
            with open(os.path.join(ROOT, patch)) as text:
                result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch"],
                                        stdin=text, cwd=work, capture_output=True, text=True)
            print(result.stdout.rstrip(), flush=True)
            if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout:
                print(result.stderr.rstrip())
                print(f"ECO: FAIL {patch} does not apply cleanly to rtl/ and tb/")
                return 1
            print(f"ECO: applied {patch}", flush=True)

        # Update only the copies whose content changed, so that later stages see no new file time
        changed = 0
        for folder in ("rtl", "tb"):
            target = os.path.join(ROOT, out, folder)
            os.makedirs(target, exist_ok=True)
            names = sorted(os.listdir(os.path.join(work, folder)))
            for name in os.listdir(target):
                if name not in names:
                    os.remove(os.path.join(target, name))
                    changed += 1
            for name in names:
                source = os.path.join(work, folder, name)
                copy = os.path.join(target, name)
                if not os.path.exists(copy) or not filecmp.cmp(source, copy, shallow=False):
                    shutil.copyfile(source, copy)
                    changed += 1
    finally:
        shutil.rmtree(work)

    # Design description of the patched copies
    design = json.load(open(os.path.join(ROOT, "design.json")))

    def moved(path):
        for folder in ("rtl/", "tb/"):
            if path.startswith(folder):
                return f"{out}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if arguments.plusargs:
        runs = [line.strip() for line in open(os.path.join(ROOT, arguments.plusargs)) if line.strip()]
        if not runs or len(runs) > 12:
            print(f"ECO: FAIL {arguments.plusargs} holds {len(runs)} runs, and the bench takes 1 to 12")
            return 1
        design["bench"]["plusargs"] = runs
    for setting in arguments.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            print(f"ECO: FAIL --clock {setting} names no clock of design.json with a period")
            return 1
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if arguments.flow_config:
        design["flow"]["config"] = arguments.flow_config
    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc
    for path in [arguments.flow_config] + arguments.sdc:
        if path and not os.path.exists(os.path.join(ROOT, path)):
            print(f"ECO: FAIL {path} does not exist")
            return 1
    text = json.dumps(design, indent=2) + "\n"
    path = os.path.join(ROOT, out, "design.json")
    if not os.path.exists(path) or open(path).read() != text:
        open(path, "w").write(text)
        changed += 1
    print(f"ECO: {out} holds the patched sources and design.json, {changed} files changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
