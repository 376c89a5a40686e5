#!/usr/bin/env python3
# Window activity as SAIF, from a gate-level VCD

import argparse
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", required=True, help="instance path of the block in the dump, such as tb/bench/dut")
parser.add_argument("--netlist", required=True, help="flat netlist of the block, whose cell pins get each net's activity")
parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines of the windows")
parser.add_argument("--window", action="append", required=True, metavar="NAME=SAIF",
                    help="window NAME, from FIGURE NAME_start_ns to NAME_end_ns, written to SAIF")
parser.add_argument("--design", default="psc")
args = parser.parse_args()


def fail(message):
    print(f"saif: FAIL {message}", flush=True)
    sys.exit(1)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Take the windows from the simulation log
figures = {}
passed = False
with open(args.log) as handle:
    for line in handle:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
        elif line.strip() == "BENCH PASS":
            passed = True
if not passed:
    fail(f"the run in {args.log} did not pass")
windows = []
for spec in args.window:
    name, _, path = spec.partition("=")
    if not path:
        fail(f"--window {spec} names no SAIF file")
    try:
        begin_ns, end_ns = (float(figures[f"{name}_{edge}_ns"]) for edge in ("start", "end"))
    except KeyError as missing:
        fail(f"no FIGURE {missing.args[0]} in {args.log}")
    except ValueError:
        fail(f"the FIGURE lines of the {name} window in {args.log} are no numbers")
    if end_ns <= begin_ns:
        fail(f"the {name} window ends at {end_ns} ns, before its start at {begin_ns} ns")
    windows.append({"name": name, "path": path, "begin_ns": begin_ns, "end_ns": end_ns})

# Read the block's signals from the dump header
scope = [part for part in re.split(r"[/.]", args.scope) if part]
started = time.time()
dump = open(args.vcd, "rb")
path = []
signals = []
codes = {}
vectors = {}
step_ps = None
for raw in dump:
    line = raw.decode()
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        while "$end" not in words:
            words += dump.readline().decode().split()
        match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:words.index("$end")]))
        if not match:
            fail(f"the timescale of {args.vcd} could not be read")
        step_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    elif words[0] == "$scope":
        path.append(words[2])
    elif words[0] == "$upscope":
        path.pop()
    elif words[0] == "$var" and path == scope:
        width, code, name = int(words[2]), words[3], words[4]
        if width == 1:
            if len(words) > 6:
                name += words[5]
            codes[code.encode() + b"\n"] = len(signals)
            codes[code.encode()] = len(signals)
            signals.append(name)
        else:
            match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
            if not match:
                fail(f"the range of {name} in {args.vcd} could not be read")
            left, right = int(match.group(1)), int(match.group(2))
            bits = range(left, right - 1, -1) if left >= right else range(left, right + 1)
            vectors[code.encode()] = [len(signals) + offset for offset in range(width)]
            signals.extend(f"{name}[{bit}]" for bit in bits)
    elif words[0] == "$enddefinitions":
        break
if step_ps is None:
    fail(f"no timescale in {args.vcd}")
if not signals:
    fail(f"no signal of {args.scope} in {args.vcd}")
print(f"saif: {len(signals)} signals of {args.scope} in {args.vcd}, time step {step_ps:g} ps", flush=True)

# Split the dump into segments at every window edge
# A change at the instant of an edge belongs to the segment after it, so that adjoining windows never count one toggle
# twice.
edges = sorted({round(window[edge] * 1000 / step_ps) for window in windows for edge in ("begin_ns", "end_ns")})
for window in windows:
    window["begin"] = round(window["begin_ns"] * 1000 / step_ps)
    window["end"] = round(window["end_ns"] * 1000 / step_ps)
    window["segments"] = [index + 1 for index in range(len(edges) - 1)
                          if edges[index] >= window["begin"] and edges[index + 1] <= window["end"]]

# Follow every signal through the dump
# Each segment holds the time in 0, 1 and X or Z and the count of 0-1 toggles of every signal. Segment 0 lies before
# the first window edge and is not written.
count = len(signals)
value = [2] * count
last = [0] * count
segments = [[[0] * count for _ in range(4)] for _ in range(len(edges) + 1)]
current = 0
low, high, unknown, toggles = segments[0]
levels = {ord("0"): 0, ord("1"): 1}
now = None
first = None
changes = 0


def close_segment(at):
    low, high, unknown, _ = segments[current]
    for index in range(count):
        span = at - last[index]
        state = value[index]
        if state == 0:
            low[index] += span
        elif state == 1:
            high[index] += span
        else:
            unknown[index] += span
        last[index] = at


for raw in dump:
    head = raw[0]
    if head == 48 or head == 49:
        index = codes.get(raw[1:])
        if index is None:
            index = codes.get(raw[1:].rstrip())
            if index is None:
                continue
        state = head - 48
        old = value[index]
        if state == old:
            continue
        span = now - last[index]
        if old == 0:
            low[index] += span
            toggles[index] += 1
        elif old == 1:
            high[index] += span
            toggles[index] += 1
        else:
            unknown[index] += span
        value[index] = state
        last[index] = now
        changes += 1
        continue
    if head == 35:
        now = int(raw[1:])
        if first is None:
            first = now
            last = [now] * count
            if edges[0] < first:
                fail(f"the dump starts at {first * step_ps / 1000:g} ns, after a window starts at "
                     f"{edges[0] * step_ps / 1000:g} ns")
        while current < len(edges) and now >= edges[current]:
            close_segment(edges[current])
            current += 1
            low, high, unknown, toggles = segments[current]
        continue
    if head == 98 or head == 66:
        bits, _, code = raw[1:].rstrip().partition(b" ")
        indices = vectors.get(code)
        if indices is None:
            continue
        pad = bits[:1] if bits[:1] in (b"x", b"X", b"z", b"Z") else b"0"
        pairs = zip(indices, bits.rjust(len(indices), pad))
    elif head in (120, 88, 122, 90):
        index = codes.get(raw[1:].rstrip())
        if index is None:
            continue
        pairs = ((index, head),)
    else:
        continue
    for index, bit in pairs:
        state = levels.get(bit, 2)
        old = value[index]
        if state == old:
            continue
        span = now - last[index]
        if old == 0:
            low[index] += span
            if state == 1:
                toggles[index] += 1
        elif old == 1:
            high[index] += span
            if state == 0:
                toggles[index] += 1
        else:
            unknown[index] += span
        value[index] = state
        last[index] = now
        changes += 1
dump.close()
if now is None:
    fail(f"{args.vcd} holds no time")
if now < edges[-1]:
    fail(f"the dump ends at {now * step_ps / 1000:g} ns, before a window ends at {edges[-1] * step_ps / 1000:g} ns")
print(f"saif: {changes} changes read in {time.time() - started:.0f} s", flush=True)

# Map the block's nets to the cell pins on them
# A concatenation on a bus pin is taken most significant bit first, as Verilog orders it.
nets = {name: index for index, name in enumerate(signals)}
text = open(args.netlist).read()
body = re.search(r"^\s*module\s+\S+.*?;(.*?)^\s*endmodule", text, re.S | re.M)
if not body:
    fail(f"no module in {args.netlist}")
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
token = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\[\d+\]|\d+'[bB][01]|[.(){},])")
cells = []
for match in instance.finditer(body.group(1)):
    _, name, ports = match.groups()
    words = []
    position = 0
    while position < len(ports):
        found = token.match(ports, position)
        if not found:
            if ports[position:].strip():
                fail(f"the connections of {name} in {args.netlist} could not be read at: {ports[position:position + 40]}")
            break
        word = found.group(1)
        if word.startswith("[") and words and words[-1] not in ".(){},":
            words[-1] += word
        else:
            words.append(word)
        position = found.end()
    pins = []
    place = 0
    while place < len(words):
        if words[place:place + 1] != ["."] or len(words) < place + 4 or words[place + 2] != "(":
            fail(f"the connections of {name} in {args.netlist} could not be read")
        pin = words[place + 1]
        close = words.index(")", place + 3)
        inside = words[place + 3:close]
        if inside[:1] == ["{"]:
            if inside[-1:] != ["}"]:
                fail(f"the concatenation on {name}/{pin} in {args.netlist} could not be read")
            parts = [word for word in inside[1:-1] if word != ","]
            connected = [(f"{pin}[{len(parts) - 1 - offset}]", part) for offset, part in enumerate(parts)]
        elif len(inside) <= 1:
            connected = [(pin, inside[0])] if inside else []
        else:
            fail(f"the connection of {name}/{pin} in {args.netlist} could not be read")
        for pin_name, net in connected:
            if re.fullmatch(r"\d+'[bB][01]", net):
                continue
            if net not in nets:
                fail(f"{name}/{pin_name} of {args.netlist} is on {net}, which the dump lacks")
            pins.append((pin_name, nets[net]))
        place = close + 1
        if words[place:place + 1] == [","]:
            place += 1
    if pins:
        cells.append((name[1:] if name.startswith("\\") else name, pins))
if not cells:
    fail(f"no cell of {args.netlist} connects to a dumped net")
pin_count = sum(len(pins) for _, pins in cells)
print(f"saif: {len(cells)} cells with {pin_count} pins on the dumped nets", flush=True)


# Write each window
def durations(window, index):
    low = sum(segments[segment][0][index] for segment in window["segments"])
    high = sum(segments[segment][1][index] for segment in window["segments"])
    unknown = sum(segments[segment][2][index] for segment in window["segments"])
    toggles = sum(segments[segment][3][index] for segment in window["segments"])
    return f"(T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles})"


for window in windows:
    duration = window["end"] - window["begin"]
    table = [durations(window, index) for index in range(count)]
    with open(window["path"], "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{args.design}")\n')
        out.write(f'(PROGRAM_NAME "write_saif.py")\n(DIVIDER / )\n(TIMESCALE {step_ps:g} ps)\n(DURATION {duration})\n')
        for level in scope:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for index, name in enumerate(signals):
            out.write(f"({escape(name.lstrip(chr(92)))} {table[index]})\n")
        out.write(")\n")
        for name, pins in cells:
            out.write(f"(INSTANCE {escape(name)}\n(PORT\n")
            for pin, index in pins:
                out.write(f"({escape(pin)} {table[index]})\n")
            out.write(")\n)\n")
        out.write(")\n" * len(scope) + ")\n")
    unknown = sum(1 for index in range(count) if sum(segments[segment][2][index] for segment in window["segments"]))
    print(f"saif: {window['name']} window, {window['begin_ns']:g} to {window['end_ns']:g} ns, {count} nets and "
          f"{pin_count} pins, {unknown} nets partly unknown, written to {window['path']}", flush=True)
