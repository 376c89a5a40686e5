#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")

# Integrated clock gate, which read_liberty leaves out
# The enable is taken while the clock is low, so a rising clock never sees it change. The scan enable forces the
# gate open.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

"""


def fail(message):
    print(f"gate cells: FAIL {message}", flush=True)
    sys.exit(1)


def masters_of(path):
    masters = set()
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.liberty + arguments.macro_model:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.out, exist_ok=True)

    # Read the cell functions from Liberty
    cells = os.path.join(arguments.out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in arguments.liberty)
    script += f"write_verilog -noattr {cells}\n"
    script_path = os.path.join(arguments.out, "cells.ys")
    open(script_path, "w").write(script)
    print(f"gate cells: reading {len(arguments.liberty)} Liberty files", flush=True)
    log = os.path.join(arguments.out, "cells.log")
    try:
        status = subprocess.call(["yosys", "-q", "-l", log, script_path], stdout=subprocess.DEVNULL, timeout=300)
    except subprocess.TimeoutExpired:
        fail("reading Liberty timed out")
    if status != 0 or not os.path.isfile(cells):
        fail(f"reading Liberty failed, see {log}")
    modelled = set(re.findall(r"^module (\S+?)\(", open(cells).read(), re.M))

    # Models for the macros that the netlist instantiates
    for path in arguments.macro_model:
        modelled |= set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", open(path).read(), re.M))

    # Add the clock gates and the physical cells that the netlists use
    used = set()
    for path in arguments.netlist:
        used |= masters_of(path)
    missing = sorted(used - modelled - {"psc"})
    extra = []
    unknown = []
    for name in missing:
        if CLOCK_GATE.match(name):
            extra.append(CLOCK_GATE_MODEL.format(name=name))
        elif PHYSICAL.match(name):
            extra.append(f"module {name};\nendmodule\n\n")
        else:
            unknown.append(name)
    if unknown:
        fail(f"no model for {len(unknown)} cells, such as {', '.join(unknown[:5])}")
    open(os.path.join(arguments.out, "cells_extra.v"), "w").write("".join(extra))
    print(f"gate cells: {len(used)} masters in use, {len(modelled)} modelled from Liberty and macro models, "
          f"{len(extra)} clock gates and physical cells added", flush=True)


if __name__ == "__main__":
    main()
