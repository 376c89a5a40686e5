#!/usr/bin/env python3
# Timing model against the flat layout

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INTERFACES = ("cmd_", "axi_", "unit_", "ring_", "scan_")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s"{}();:,\\]+)|([{}();:,])', re.S)
REPORT = []


def say(line):
    print(line, flush=True)
    for handle in REPORT:
        handle.write(line + "\n")
        handle.flush()


def fail(corner, message):
    say(f"views check: FAIL {corner} {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("word", match.group(1))
        elif match.group(2) is not None:
            yield ("word", match.group(2))
        elif match.group(3) is not None:
            yield ("mark", match.group(3))


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    position = 0

    def body(group):
        nonlocal position
        while position < len(stream):
            kind, value = stream[position]
            if (kind, value) == ("mark", "}"):
                position += 1
                return
            if kind != "word":
                raise ValueError(f"unexpected '{value}' in {group.kind}")
            name = value
            position += 1
            mark = stream[position][1]
            if mark == ":":
                group.attributes[name] = stream[position + 1][1]
                position += 2
                if stream[position] == ("mark", ";"):
                    position += 1
            elif mark == "(":
                position += 1
                args = []
                while stream[position] != ("mark", ")"):
                    if stream[position][0] == "word":
                        args.append(stream[position][1])
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == ("mark", "{"):
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes[name] = args
                    if position < len(stream) and stream[position] == ("mark", ";"):
                        position += 1
            else:
                raise ValueError(f"unexpected '{mark}' after {name}")

    top = Group("file", [])
    body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.axes = []
        for number in (1, 2):
            source = group.attributes.get(f"index_{number}") or template.get(f"index_{number}")
            if source:
                self.axes.append(numbers(source[0] if isinstance(source, list) else source))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def lookup(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.axes[0], row, point[self.variables[0]])
        across = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], across, point[self.variables[0]])


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for group in library.children("lu_table_template"):
        templates[group.args[0]] = {name: (value[0] if isinstance(value, list) else value)
                                    for name, value in group.attributes.items()}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model, not one")
    pins = {}
    for holder in [cells[0]] + cells[0].children("bus"):
        bus = holder.args[0] if holder.kind == "bus" else None
        for pin in holder.children("pin"):
            name = pin.args[0]
            arcs = []
            for timing in pin.children("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append({"related": timing.attributes.get("related_pin", ""),
                             "type": timing.attributes.get("timing_type", ""), "tables": tables})
            pins[name] = {"bus": bus, "direction": pin.attributes.get("direction", bus and holder.attributes.get("direction")),
                          "clock": pin.attributes.get("clock") == "true",
                          "capacitance": float(pin.attributes.get("capacitance", 0.0)), "arcs": arcs}
    return pins


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# Ports to compare
# Every single-bit port of the interfaces is taken, and of each bus the lowest, middle and highest bit that has arcs.
def sample(pins, leave_out):
    chosen = []
    buses = {}
    for name, pin in sorted(pins.items()):
        if not name.startswith(INTERFACES) or pin["clock"] or name in leave_out:
            continue
        kinds = ("setup_rising", "hold_rising") if pin["direction"] == "input" else ("rising_edge",)
        if not any(arc["type"] in kinds for arc in pin["arcs"]):
            continue
        if pin["bus"]:
            buses.setdefault(pin["bus"], []).append(name)
        else:
            chosen.append(name)
    for members in buses.values():
        members.sort(key=bit)
        for index in sorted({0, len(members) // 2, len(members) - 1}):
            chosen.append(members[index])
    return sorted(chosen)


def read_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line or "-net_delay" in words:
            continue
        for side in ("early", "late"):
            if f"-{side}" in words:
                derates[side] = float(words[-1])
    return derates


def model_figure(pin, clock, kind, edge, condition, clock_slew, derates):
    values = []
    for arc in pin["arcs"]:
        if arc["related"] != clock:
            continue
        if kind in ("setup", "hold") and arc["type"] == f"{kind}_rising":
            table = arc["tables"].get(f"{edge}_constraint")
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": condition}
        elif kind in ("late", "early") and arc["type"] == "rising_edge":
            table = arc["tables"].get(f"cell_{edge}")
            # The table's load counts the model pin's own capacitance, which stands for the block's wire to the port.
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": pin["capacitance"] + condition}
        else:
            continue
        if table:
            values.append(table.lookup(point))
    if not values:
        return None
    # The timer derates the model's delay arcs as it does any cell's, and never its checks, so the clock-to-output
    # tables are taken with the constraints' cell derates.
    if kind == "late":
        return max(values) * derates["late"]
    if kind == "early":
        return min(values) * derates["early"]
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--leave-out", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    corner = args.corner
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    REPORT.append(open(args.report, "w"))

    for path in (args.liberty, args.db, args.spef, args.sdc):
        if not os.path.isfile(path):
            fail(corner, f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Read the model and choose the ports
    say(f"views check: {corner}: reading {args.liberty}")
    try:
        pins = read_model(args.liberty)
    except (ValueError, KeyError, IndexError) as error:
        fail(corner, f"{args.liberty} could not be read: {error}")
    ports = sample(pins, set(args.leave_out))
    for prefix in INTERFACES:
        for direction in ("input", "output"):
            if not any(name.startswith(prefix) and pins[name]["direction"] == direction for name in ports):
                fail(corner, f"the model has no {direction} of {prefix}* with arcs to compare")
    port_file = os.path.join(args.work, "ports.txt")
    with open(port_file, "w") as handle:
        for name in ports:
            clocks = sorted({arc["related"] for arc in pins[name]["arcs"] if arc["related"] and arc["related"] != name})
            handle.write(f"{name} {pins[name]['direction']} {{{' '.join(clocks)}}}\n")
    say(f"views check: {corner}: {len(ports)} of {len(pins)} model pins sampled")

    # Time the same ports in the flat layout
    start = time.time()
    log = os.path.join(args.work, "flat.log")
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_DB=args.db, VIEWS_SPEF=args.spef, VIEWS_SDC=args.sdc,
                       VIEWS_LIBS=args.libs, VIEWS_PORTS=port_file)
    with open(log, "w") as handle:
        status = subprocess.run(f"{args.router} {os.path.join(ROOT, 'scripts', 'check_views.tcl')}", shell=True,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "views check: flat timing done" not in text:
        print(text[-3000:])
        fail(corner, f"the flat timing session ended with status {status} (log {log})")
    say(f"views check: {corner}: flat timing took {time.time() - start:.0f} s")

    flat = {}
    flat_clocks = {}
    for line in text.splitlines():
        if line.startswith("clocks: "):
            words = line.split()
            flat_clocks[words[1]] = set(words[2:])
        elif line.startswith("flat: "):
            words = line.split()
            if len(words) == 3 and words[2] == "missing":
                fail(corner, f"{words[1]} is a pin of the model but no port of the layout")
            if len(words) != 8:
                fail(corner, f"unreadable line in {log}: {line}")
            port, clock, kind, edge, value, condition, clock_slew = words[1:]
            flat[(port, clock, kind, edge)] = (None if value == "none" else float(value), float(condition),
                                               float(clock_slew))
    if not flat:
        fail(corner, f"no flat figure in {log}")

    # Compare figure by figure
    failures = []
    for name in ports:
        model_clocks = {arc["related"] for arc in pins[name]["arcs"]}
        for clock in sorted(flat_clocks.get(name, set()) - model_clocks):
            failures.append(f"{name} is timed on {clock} in the flat layout, but the model has no arc to {clock}")
    derates = read_derates(args.sdc)
    say(f"views check: {corner}: cell derates early {derates['early']}, late {derates['late']}")
    compared = 0
    largest = (0.0, "")
    notes = []
    for (port, clock, kind, edge), (flat_value, condition, clock_slew) in sorted(flat.items()):
        model_value = model_figure(pins[port], clock, kind, edge, condition, clock_slew, derates)
        label = f"{port} {kind} {edge} against {clock}"
        if flat_value is None and model_value is None:
            continue
        if flat_value is None:
            if clock not in flat_clocks.get(port, set()):
                notes.append(f"{label}: model {model_value:.2f} ps, and no register check in the flat layout, whose "
                             f"constraints time {port} on {' '.join(sorted(flat_clocks.get(port, []))) or 'no clock'}")
                continue
            failures.append(f"{label}: model {model_value:.2f} ps, but no such path in the flat layout")
            continue
        if model_value is None:
            failures.append(f"{label}: flat {flat_value:.2f} ps, but no such arc in the model")
            continue
        difference = model_value - flat_value
        compared += 1
        say(f"views check: {corner} {label}: flat {flat_value:.2f} ps, model {model_value:.2f} ps, "
            f"difference {difference:+.2f} ps")
        if abs(difference) > abs(largest[0]):
            largest = (difference, label)
        if abs(difference) > args.bound_ps:
            failures.append(f"{label} differs by {difference:+.2f} ps, over the bound of {args.bound_ps:g} ps")
    for note in notes:
        say(f"views check: {corner} not compared, {note}")
    if not compared:
        fail(corner, "no figure could be compared")
    say(f"views check: {corner}: largest difference {largest[0]:+.2f} ps ({largest[1]}) over {compared} figures "
        f"of {len(ports)} ports, bound {args.bound_ps:g} ps")
    for failure in failures:
        say(f"views check: FAIL {corner} {failure}")
    if failures:
        sys.exit(1)
    say(f"views check: {corner} passes")


if __name__ == "__main__":
    main()
