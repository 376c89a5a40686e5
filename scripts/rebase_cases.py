#!/usr/bin/env python3
"""Fault cases moved onto another release's patched sources"""
import argparse
import difflib
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of the fault patches, each with its title and runs")
    parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/ that the cases must fit")
    parser.add_argument("--out", required=True, help="folder of the moved cases")
    arguments = parser.parse_args()
    cases = os.path.join(ROOT, arguments.cases)
    sources = os.path.join(ROOT, arguments.sources)
    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)

    # Copy the other files of the folder, such as the expected failures
    names = sorted(os.listdir(cases))
    for name in names:
        if not name.endswith(".patch"):
            shutil.copyfile(os.path.join(cases, name), os.path.join(out, name))

    moved = 0
    for name in [name for name in names if name.endswith(".patch")]:
        text = open(os.path.join(cases, name)).read()
        header = text[:text.index("--- ")]
        work = tempfile.mkdtemp(prefix="case.")
        try:
            # Apply the case with offsets allowed and no fuzz
            for folder in ("rtl", "tb"):
                shutil.copytree(os.path.join(sources, folder), os.path.join(work, folder))
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-F0"],
                                    input=text, cwd=work, capture_output=True, text=True)
            if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
                print(result.stdout.rstrip())
                print("Rebase: FAIL %s does not fit %s" % (name, arguments.sources))
                return 1

            # Diff every changed file against the patched sources
            diff = []
            for folder in ("rtl", "tb"):
                for file in sorted(os.listdir(os.path.join(work, folder))):
                    path = "%s/%s" % (folder, file)
                    before = open(os.path.join(sources, path)).read().splitlines(keepends=True)
                    after = open(os.path.join(work, path)).read().splitlines(keepends=True)
                    if before != after:
                        diff += difflib.unified_diff(before, after, "a/" + path, "b/" + path, n=3)
        finally:
            shutil.rmtree(work)
        if not diff:
            print("Rebase: FAIL %s changes nothing" % name)
            return 1
        with open(os.path.join(out, name), "w") as case:
            case.write(header.rstrip("\n") + "\n")
            case.write("Moved by scripts/rebase_cases.py from %s onto %s\n\n" % (arguments.cases, arguments.sources))
            case.write("".join(diff))
        offset = "offset" in result.stdout
        print("Rebase: %s%s" % (name, ", moved" if offset else ", unchanged lines"), flush=True)
        moved += 1
    print("Rebase: %d cases in %s" % (moved, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
