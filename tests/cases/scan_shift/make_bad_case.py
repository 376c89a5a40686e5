#!/usr/bin/env python3
# Netlist with one broken scan chain

import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"scan bad case: {name} is not in the netlist")
    return start, text.index(");", start) + 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Flops of the chosen chain, in shift order
    flops = []
    current = None
    for line in open(arguments.chains):
        head = re.match(r"^chain (\d+) ", line)
        if head:
            current = int(head.group(1))
        elif current == arguments.chain and line.strip():
            flops.append(line.strip().replace("\\", ""))
    if len(flops) < 4:
        sys.exit(f"scan bad case: chain {arguments.chain} has {len(flops)} flops")

    # Feed the middle flop from its predecessor's scan input, so that the predecessor drops out of the shift path
    text = open(arguments.netlist).read()
    victim = flops[len(flops) // 2]
    before = flops[len(flops) // 2 - 1]
    start, end = instance_span(text, before)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, victim)
    body = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({source})", text[start:end], count=1)
    open(arguments.out, "w").write(text[:start] + body + text[end:])
    print(f"scan bad case: chain {arguments.chain} flop {len(flops) // 2} ({victim}) now takes the scan input of {before}")


if __name__ == "__main__":
    main()
