#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def fail(message):
    print(f"scan: FAIL {message}", flush=True)
    sys.exit(1)


def read_report(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        head = re.match(r"^chain (\d+) length (\d+) inverted_end ([01])\s*$", line)
        if head:
            chains.append({"index": int(head.group(1)), "length": int(head.group(2)),
                           "inverted_end": int(head.group(3)), "flops": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path} line {number} is not a chain header or a flop: {line.strip()[:80]}")
    return chains


def read_masters(path):
    masters = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if match:
            name = match.group(2).strip()
            masters[name[1:] if name.startswith("\\") else name] = match.group(1)
    return masters


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_include(path, chains, masters):
    lines = [f"localparam int CHAINS = {len(chains)};\n"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
    outputs = []
    for chain in chains:
        # ASAP7 scan flops have only QN, so every stage inverts
        inverting = [masters[name].startswith("SDF") for name in chain["flops"]]
        if not all(inverting):
            fail(f"chain {chain['index']} holds a cell that is not a scan flop")
        parities = []
        total = 0
        for flag in inverting:
            total += flag
            parities.append(total & 1)
        outputs.append((total + chain["inverted_end"]) & 1)
        width = chain["length"]
        index = chain["index"]
        lines.append(f"wire [{width - 1}:0] chain{index}_q;\n")
        for position, name in enumerate(chain["flops"]):
            lines.append(f"assign chain{index}_q[{position}] = dut.{verilog_name(name)}.QN;\n")
        bits = "".join(str(bit) for bit in reversed(parities))
        lines.append(f"localparam bit [{width - 1}:0] CHAIN{index}_PARITY = {width}'b{bits};\n")
        names = ", ".join('"' + name.replace('"', "") + '"' for name in chain["flops"])
        lines.append(f"string chain{index}_name [{width}] = '{{{names}}};\n")
    lines.append("localparam bit OUTPUT_INVERTED [CHAINS] = '{" + ", ".join(str(bit) for bit in outputs) + "};\n")
    for function, kind, body in (("inversions_to", "int", "CHAIN{i}_PARITY[position]"),
                                 ("flop_value", "logic", "chain{i}_q[position]"),
                                 ("flop_name", "string", "chain{i}_name[position]")):
        lines.append(f"function automatic {kind} {function}(int chain, int position);\n  case (chain)\n")
        for chain in chains:
            lines.append(f"    {chain['index']}: return {body.format(i=chain['index'])};\n")
        fallback = '""' if kind == "string" else "0"
        lines.append(f"    default: return {fallback};\n  endcase\nendfunction\n")
    open(path, "w").write("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", type=int, default=8, help="number of chains")
    parser.add_argument("--simulator", required=True, help="command that runs a file list in the simulator")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    for path in [arguments.netlist, arguments.chains] + arguments.models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Chains in the report, checked against the netlist
    chains = read_report(arguments.chains)
    if len(chains) != arguments.expect:
        fail(f"the report holds {len(chains)} chains, not {arguments.expect}")
    masters = read_masters(arguments.netlist)
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"chain {position} of the report is numbered {chain['index']}")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {position} lists {len(chain['flops'])} flops under a length of {chain['length']}")
        absent = [name for name in chain["flops"] if name not in masters]
        if absent:
            fail(f"chain {position} names {len(absent)} flops that the netlist lacks, such as {absent[0]}")
    total = sum(chain["length"] for chain in chains)
    print(f"scan: {len(chains)} chains of {total} flops in {arguments.chains}", flush=True)

    # Bench with a probe on every flop, run in four states from an unknown start
    os.makedirs(arguments.build, exist_ok=True)
    write_include(os.path.join(arguments.build, "psc_scan_chains.svh"), chains, masters)
    file_list = os.path.join(arguments.build, "files.f")
    sources = [os.path.join(ROOT, "tests", "psc_scan_tb.sv"), arguments.netlist] + arguments.models
    open(file_list, "w").write("".join(f"{line}\n" for line in [f"+incdir+{os.path.abspath(arguments.build)}"] + sources))
    run_path = os.path.join(arguments.build, "run.log")
    print(f"scan: simulating {len(sources)} files, log in {run_path}", flush=True)
    try:
        status = subprocess.call(arguments.simulator.split() + [file_list, "psc_scan_tb", run_path, f"+seed={arguments.seed}"],
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator could not start: {error}")
    if not os.path.isfile(run_path):
        fail("the simulator wrote no log")
    lines = [line.rstrip() for line in open(run_path, errors="replace") if line.strip()]
    for line in lines:
        if line.startswith("scan:"):
            print(line, flush=True)
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    passed = [line for line in lines if re.match(r"scan: chain \d+ passes", line)]
    failed = [line for line in lines if re.match(r"scan: chain \d+ FAIL", line)]
    print(f"scan: took {time.time() - start:.0f} s", flush=True)
    if status != 0 or verdicts != ["SCAN PASS"] or len(passed) != len(chains):
        fail(f"{len(passed)} of {len(chains)} chains shift correctly ({len(failed)} named as failing), see {run_path}")
    print(f"scan: every chain shifts correctly")


if __name__ == "__main__":
    main()
