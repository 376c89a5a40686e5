#!/usr/bin/env python3
# Bad spare case, one cluster taken out

import argparse
import sys


def statements(path):
    # Yield the section and the lines of every statement, so that a statement spread over lines stays whole
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if len(words) >= 2 and words[0] in ("COMPONENTS", "NETS") and words[1].isdigit():
                    section = words[0]
                yield None, None, [line]
                continue
            if words[:2] == ["END", section]:
                if lines:
                    yield section, lines[0].split()[1], lines
                    lines = []
                section = None
                yield None, None, [line]
                continue
            if words[:1] == ["-"] and lines:
                yield section, lines[0].split()[1], lines
                lines = []
            lines.append(line)
            if section == "COMPONENTS" and line.rstrip().endswith(";"):
                yield section, lines[0].split()[1], lines
                lines = []


def main():
    parser = argparse.ArgumentParser(description="Take one spare cluster out of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that passes the spare check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cluster", type=int, default=0)
    arguments = parser.parse_args()
    prefix = f"spare_c{arguments.cluster:02d}_"
    net = prefix + "low"

    # Count what goes
    dropped = {"COMPONENTS": 0, "NETS": 0}
    for section, name, _ in statements(arguments.def_file):
        if section == "COMPONENTS" and name.startswith(prefix) or section == "NETS" and name == net:
            dropped[section] += 1
    print(f"spares bad case: cluster {arguments.cluster:02d} has {dropped['COMPONENTS']} components "
          f"and {dropped['NETS']} tie net in {arguments.def_file}")
    if dropped["COMPONENTS"] == 0 or dropped["NETS"] != 1:
        sys.exit("spares bad case: the cluster or its tie net is missing, so the input is not a passing layout")

    # Write the copy without the cluster
    with open(arguments.out, "w") as out:
        for section, name, lines in statements(arguments.def_file):
            if section == "COMPONENTS" and name.startswith(prefix) or section == "NETS" and name == net:
                continue
            words = lines[0].split()
            if section is None and len(words) >= 2 and words[0] in dropped and words[1].isdigit():
                lines = [f"{words[0]} {int(words[1]) - dropped[words[0]]} ;\n"]
            out.writelines(lines)
    print(f"spares bad case: wrote {arguments.out}")


if __name__ == "__main__":
    main()
