#!/usr/bin/env python3
# Global route overflow by region and module

import argparse
import math
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

MARKER_KIND = re.compile(r"^violation type: (.+?)\s*$")
MARKER_NETS = re.compile(r"^\s+srcs:(.*)$")
MARKER_LOAD = re.compile(r"^\s+(?:comment|congestion information): capacity:(-?\d+) usage:(-?\d+) "
                         r"(?:congestion|overflow):(-?\d+)\s*$")
MARKER_BOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                        r" on Layer (\S+)\s*$")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)")
ROTATED = {"E", "W", "FE", "FW"}


def say(text):
    print(f"Congestion: {text}", flush=True)


def fail(text):
    print(f"Congestion: FAIL {text}", flush=True)
    sys.exit(1)


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path or '(not given)'} is missing")
    return path


def unescape(name):
    return name.replace("\\", "")


def scope(name, depth):
    """Hierarchical prefix of an instance or net name, indexes folded"""
    parts = re.split(r"(?<!\\)\.", name)
    if len(parts) < 2:
        return None
    return re.sub(r"\[\d+\]", "[*]", unescape(".".join(parts[:min(depth, len(parts) - 1)])))


class Marker:
    def __init__(self, kind, nets, capacity, usage, overflow, box, layer, line):
        self.kind = kind
        self.nets = nets
        self.capacity = capacity
        self.usage = usage
        self.overflow = overflow
        self.box = box
        self.layer = layer
        self.line = line
        self.x = (box[0] + box[2]) / 2
        self.y = (box[1] + box[3]) / 2

    @property
    def direction(self):
        return self.kind.split()[0].lower()


def read_markers(path, with_load=True):
    """Markers of the router, four lines each for global route and three for detailed route"""
    need(path, "marker file")
    markers = []
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    index = 0
    while index < len(lines):
        start = index + 1
        kind = MARKER_KIND.match(lines[index])
        if not kind:
            fail(f"{path}:{start}: unparsed marker line: {lines[index][:80]!r}")
        fields = lines[index + 1:index + (4 if with_load else 3)]
        if len(fields) < (3 if with_load else 2):
            fail(f"{path}:{start}: marker cut short after {len(fields) + 1} of {4 if with_load else 3} lines")
        nets = MARKER_NETS.match(fields[0])
        if not nets:
            fail(f"{path}:{start + 1}: unparsed marker line: {fields[0][:80]!r}")
        capacity = usage = overflow = 0
        if with_load:
            load = MARKER_LOAD.match(fields[1])
            if not load:
                fail(f"{path}:{start + 2}: unparsed marker line: {fields[1][:80]!r}")
            capacity, usage, overflow = (int(value) for value in load.groups())
            if overflow <= 0:
                fail(f"{path}:{start + 2}: marker without overflow")
        box = MARKER_BOX.match(fields[-1])
        if not box:
            fail(f"{path}:{start + len(fields)}: unparsed marker line: {fields[-1][:80]!r}")
        names = [word[4:] for word in nets.group(1).split() if word.startswith("net:")]
        coordinates = tuple(float(value) for value in box.groups()[:4])
        markers.append(Marker(kind.group(1), names, capacity, usage, overflow, coordinates, box.group(5), start))
        index += len(fields) + 1
    return markers


def read_lefs(paths):
    sizes = {}
    blocks = set()
    directions = defaultdict(dict)
    for path in paths:
        need(path, "LEF")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not blocks:
        fail("no LEF given holds a macro of class BLOCK")
    return sizes, blocks, directions


class Layout:
    def __init__(self, path, lefs):
        need(path, "DEF")
        sizes, blocks, self.directions = lefs
        self.masters = {}
        self.macros = []
        self.nets = {}
        self.instance_nets = defaultdict(list)
        self.die = None
        self.stripes = defaultdict(set)
        self.wires = defaultdict(list)
        units = 1000.0
        section = None
        statement = ""
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [float(word) / units for word in re.findall(r"-?\d+", line)]
                        self.die = (values[0], values[1], values[2], values[3])
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement += " " + line.strip()
                    if not statement.rstrip().endswith(";"):
                        continue
                    self.component(statement.split(), sizes, blocks, units)
                    statement = ""
                elif section == "SPECIALNETS":
                    self.stripe(line, units)
                elif words[0] == "-":
                    net = words[1]
                    self.nets[net] = []
                    self.connect(net, line.split("+")[0])
                    routing = "+" in line
                elif not routing:
                    self.connect(net, line.split("+")[0])
                    routing = "+" in line
                if section == "NETS" and routing:
                    self.wire(net, line, units)
        if self.die is None:
            fail(f"{path} has no DIEAREA")
        if not self.nets:
            fail(f"{path} has no NETS")
        say(f"{path}: {len(self.masters)} components, {len(self.macros)} macros, {len(self.nets)} nets")

    def component(self, words, sizes, blocks, units):
        name, master = words[1], words[2]
        self.masters[name] = master
        if master not in blocks:
            return
        if "(" not in words:
            fail(f"macro {name} is not placed")
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = sizes[master]
        if words[at + 4] in ROTATED:
            width, height = height, width
        self.macros.append((unescape(name), master, (x, y, x + width, y + height)))

    def stripe(self, line, units):
        """Centre line of a supply stripe, by the direction it runs"""
        found = STRIPE.search(line)
        if not found:
            return
        layer, x, y, x2, y2 = found.group(1), int(found.group(3)), int(found.group(4)), found.group(5), found.group(6)
        if x2 == "*" or int(x2) == x:
            self.stripes[(layer, "vertical")].add(x / units)
        elif y2 == "*" or int(y2) == y:
            self.stripes[(layer, "horizontal")].add(y / units)

    def wire(self, net, line, units):
        """Straight routed segments, kept by direction"""
        found = SEGMENT.search(line)
        if not found:
            return
        layer, x, y = found.group(1), int(found.group(2)) / units, int(found.group(3)) / units
        x2 = x if found.group(4) == "*" else int(found.group(4)) / units
        y2 = y if found.group(5) == "*" else int(found.group(5)) / units
        if y2 == y and x2 != x:
            self.wires["horizontal"].append((net, layer, min(x, x2), max(x, x2), y))
        elif x2 == x and y2 != y:
            self.wires["vertical"].append((net, layer, min(y, y2), max(y, y2), x))

    def connect(self, net, text):
        for instance, pin in CONNECTION.findall(text):
            self.nets[net].append((instance, pin))
            self.instance_nets[instance].append((net, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return "INPUT"
        return self.directions.get(self.masters.get(instance), {}).get(pin, "")

    def net_module(self, net, depth=1, seen=None):
        """Unit of a net: its own prefix, else its driver's, else through the driver's inputs, else its loads'"""
        own = scope(net, depth)
        if own:
            return own
        connections = self.nets.get(net)
        if connections is None:
            return "(gone)"
        seen = seen or set()
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in connections if self.direction(instance, pin) == "OUTPUT"]
        for instance, pin in drivers + [connection for connection in connections if connection[0] == "PIN"]:
            if instance == "PIN":
                return "port"
            module = scope(instance, depth)
            if module:
                return module
            for input_net, input_pin in self.instance_nets[instance]:
                if input_net not in seen and self.direction(instance, input_pin) == "INPUT" and len(seen) < 8:
                    module = self.net_module(input_net, depth, seen)
                    if module not in ("(top)", "(gone)"):
                        return module
        loads = Counter(scope(instance, depth) for instance, pin in connections if scope(instance, depth))
        return loads.most_common(1)[0][0] if loads else "(top)"


def macro_label(name):
    return re.sub(r"(\.u_macro)+$", "", name)


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def region(layout, x, y, reach):
    """Where a point lies against the macros: over one, beside one, or in the open core"""
    for name, master, box in layout.macros:
        if inside(x, y, box):
            return f"over {macro_label(name)}"
    for name, master, box in layout.macros:
        if inside(x, y, box, reach):
            return f"beside {macro_label(name)}"
    return "open core"


def whereabouts(layout, box):
    """Macros under a bin, or the nearest one and the side of it that the bin is on"""
    over = []
    for name, master, macro in layout.macros:
        width = min(box[2], macro[2]) - max(box[0], macro[0])
        height = min(box[3], macro[3]) - max(box[1], macro[1])
        if width > 0 and height > 0:
            over.append((width * height, macro_label(name)))
    if over:
        area = (box[2] - box[0]) * (box[3] - box[1])
        return ", ".join(f"{100 * part / area:.0f}% over {name}" for part, name in sorted(over, reverse=True))
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    best = None
    for name, master, macro in layout.macros:
        dx = max(macro[0] - x, 0, x - macro[2])
        dy = max(macro[1] - y, 0, y - macro[3])
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            side = []
            if y > macro[3]:
                side.append("north")
            elif y < macro[1]:
                side.append("south")
            if x > macro[2]:
                side.append("east")
            elif x < macro[0]:
                side.append("west")
            best = (distance, macro_label(name), "-".join(side))
    return f"{best[0]:.1f} um {best[2]} of {best[1]}"


def crossed(layout, marker):
    """Supply stripes across the run of a gcell edge, in the gcell of the marker or the next one"""
    if marker.direction == "horizontal":
        low, high, run = marker.box[0], 2 * marker.box[2] - marker.box[0], "vertical"
    else:
        low, high, run = marker.box[1], 2 * marker.box[3] - marker.box[1], "horizontal"
    return sorted({layer for (layer, direction), centres in layout.stripes.items() if direction == run
                   and any(low <= centre <= high for centre in centres)})


def stripe_share(layout, direction, size, layer):
    """Share of the gcell columns (or rows) whose edges a layer's stripes cross, which chance alone would give"""
    run = "vertical" if direction == "horizontal" else "horizontal"
    extent = layout.die[2] if direction == "horizontal" else layout.die[3]
    centres = sorted(layout.stripes.get((layer, run), ()))
    steps = int(extent // size)
    hit = sum(1 for step in range(steps) if any(step * size <= centre <= (step + 2) * size for centre in centres))
    return hit / steps if steps else 0.0


def read_log(path):
    """Final congestion table and totals of the global route log"""
    need(path, "global route log")
    text = open(path).read()
    table = re.search(r"Final congestion report:\n(.*?)\nTotal\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)",
                      text, re.S)
    if not table:
        fail(f"{path} has no final congestion report")
    layers = {}
    for line in table.group(1).splitlines():
        row = re.match(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if row:
            layers[row.group(1)] = (int(row.group(2)), int(row.group(3)), float(row.group(4)), int(row.group(7)))
    edges = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    directions = dict(re.findall(r"^(M\d+)\s+(Horizontal|Vertical)\s+\d+", text, re.M))
    return {"layers": layers, "total": int(table.group(4)), "directions": directions,
            "edges": int(edges.group(1)) if edges else None, "tracks": int(edges.group(2)) if edges else None}


class Study:
    """Markers of one run placed on its own layout"""

    def __init__(self, label, markers, layout, log, reach):
        self.label = label
        self.markers = markers
        self.layout = layout
        self.log = log
        self.regions = Counter()
        self.modules = Counter()
        self.module_markers = Counter()
        self.net_modules = {}
        for marker in markers:
            self.regions[region(layout, marker.x, marker.y, reach)] += marker.overflow
            units = set()
            for net in marker.nets:
                if net not in self.net_modules:
                    self.net_modules[net] = layout.net_module(net)
                units.add(self.net_modules[net])
                self.modules[self.net_modules[net]] += 1
            for unit in units:
                self.module_markers[unit] += marker.overflow

    @property
    def overflow(self):
        return sum(marker.overflow for marker in self.markers)


def wire_in_bins(layout, keys, size, direction):
    """Routed wire of one direction inside a set of bins, by unit and layer"""
    lengths = defaultdict(Counter)
    for net, layer, low, high, across in layout.wires[direction]:
        row = int(across // size)
        for step in range(int(low // size), int(high // size) + 1):
            key = (step, row) if direction == "horizontal" else (row, step)
            if key in keys:
                part = min(high, (step + 1) * size) - max(low, step * size)
                if part > 0:
                    lengths[layout.net_module(net)][layer] += part
    return lengths


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# Digits of 3 x 5 pixels for the bin ranks and the scale
DIGITS = ["111101101101111", "010110010010111", "111001111100111", "111001111001111", "101101111001001",
          "111100111001111", "111100111101111", "111001001001001", "111101111101111", "111101111001111"]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255]) * (width * height * 3)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            at = 3 * (y * self.width + max(x0, 0))
            count = min(x1, self.width) - max(x0, 0)
            if count > 0:
                self.pixels[at:at + 3 * count] = bytes(colour) * count

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, digits, colour, scale=2):
        for character in digits:
            pattern = DIGITS[int(character)]
            for row in range(5):
                for column in range(3):
                    if pattern[3 * row + column] == "1":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 4 * scale

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def heat(value, peak):
    """White through yellow to red"""
    share = min(value / peak, 1.0) if peak else 0.0
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def binned(markers, size):
    bins = Counter()
    members = defaultdict(list)
    for marker in markers:
        key = (int(marker.x // size), int(marker.y // size))
        bins[key] += marker.overflow
        members[key].append(marker)
    return bins, members


def ranking(bins, top):
    return [key for key, value in sorted(bins.items(), key=lambda item: (-item[1], item[0]))[:top]]


def draw(path, studies, size, top, scale):
    """One panel a run, earliest at the top, on one colour scale"""
    x0, y0, x1, y1 = studies[-1].layout.die
    margin = 12
    legend = 40
    panel = int(math.ceil((y1 - y0) * scale)) + 2 * margin
    width = int(math.ceil((x1 - x0) * scale)) + 2 * margin
    height = panel * len(studies) + legend
    picture = Picture(width, height)
    panels = [(study, binned(study.markers, size)[0]) for study in studies]
    peak = max(max(bins.values(), default=1) for study, bins in panels)

    for index, (study, bins) in enumerate(panels):
        offset = index * panel

        def at(x, y):
            return margin + int(round((x - x0) * scale)), offset + margin + int(round((y1 - y) * scale))

        # Shade the bins
        for (column, row), value in bins.items():
            left, top_edge = at(column * size, min((row + 1) * size, y1))
            right, bottom = at(min((column + 1) * size, x1), row * size)
            picture.fill(left, top_edge, right, bottom, heat(value, peak))

        # Outline the macros and the die
        for name, master, box in study.layout.macros:
            left, top_edge = at(box[0], box[3])
            right, bottom = at(box[2], box[1])
            picture.frame(left, top_edge, right + 1, bottom + 1, (30, 60, 200), 2)
        left, top_edge = at(x0, y1)
        right, bottom = at(x1, y0)
        picture.frame(left - 1, top_edge - 1, right + 2, bottom + 2, (0, 0, 0), 2)

        # Mark each overflowing gcell edge
        for marker in study.markers:
            x, y = at(marker.x, marker.y)
            picture.fill(x - 1, y - 1, x + 2, y + 2, (0, 0, 0) if marker.overflow == 1 else (140, 0, 140))

        # Number the top bins
        for rank, (column, row) in enumerate(ranking(bins, top), 1):
            left, top_edge = at(column * size, min((row + 1) * size, y1))
            picture.fill(left + 2, top_edge + 2, left + 4 + 8 * len(str(rank)), top_edge + 15, (255, 255, 255))
            picture.text(left + 4, top_edge + 4, str(rank), (0, 0, 0))

    # Scale from zero to the peak bin
    base = height - legend + 8
    for step in range(200):
        picture.fill(margin + step, base, margin + step + 1, base + 12, heat(step / 199 * peak, peak))
    picture.frame(margin - 1, base - 1, margin + 201, base + 13, (0, 0, 0))
    picture.text(margin, base + 16, "0", (0, 0, 0))
    picture.text(margin + 200 - 8 * len(str(peak)), base + 16, str(peak), (0, 0, 0))
    picture.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="global route marker file")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--log", required=True, help="global route log")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and the macros")
    parser.add_argument("--drc", action="append", default=[], help="detailed route marker file, to count per bin")
    parser.add_argument("--label", default="after")
    parser.add_argument("--before-markers")
    parser.add_argument("--before-def")
    parser.add_argument("--before-log")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--reach", type=float, default=5.0, help="distance in um that counts as beside a macro")
    parser.add_argument("--png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()
    if not arguments.lef:
        fail("no LEF given")
    before = [arguments.before_markers, arguments.before_def, arguments.before_log]
    if any(before) and not all(before):
        fail("an earlier run needs its markers, DEF and log together")

    # Read the run under study
    lefs = read_lefs(arguments.lef)
    say(f"{len(lefs[1])} macro masters and {len(lefs[2])} masters with pin directions from {len(arguments.lef)} LEFs")
    markers = read_markers(arguments.markers)
    say(f"{arguments.markers}: {len(markers)} markers, overflow {sum(marker.overflow for marker in markers)} tracks")
    log = read_log(arguments.log)
    layout = Layout(arguments.def_file, lefs)
    study = Study(arguments.label, markers, layout, log, arguments.reach)
    studies = [study]
    if all(before):
        earlier = read_markers(arguments.before_markers)
        say(f"{arguments.before_markers}: {len(earlier)} markers, "
            f"overflow {sum(marker.overflow for marker in earlier)} tracks")
        studies.insert(0, Study(arguments.before_label, earlier, Layout(arguments.before_def, lefs),
                                read_log(arguments.before_log), arguments.reach))

    # Counts of the marker file against the log
    print()
    for item in studies:
        directions = ", ".join(f"{count} {name}" for name, count in
                               sorted(Counter(marker.direction for marker in item.markers).items()))
        say(f"{item.label}: {len(item.markers)} markers ({directions}), overflow {item.overflow} tracks; "
            f"log: {item.log['edges']} layer edges, {item.log['tracks']} tracks, table total {item.log['total']}")
        spread = sum(1 for marker in item.markers if marker.usage - marker.capacity != marker.overflow)
        if spread:
            say(f"{item.label}: {spread} markers show less usage over capacity than overflow, because a marker adds up "
                "the layers of its direction and one of them still has free tracks")
        if item.overflow != item.log["total"]:
            say(f"{item.label}: the markers' overflow {item.overflow} differs from the log's total {item.log['total']}")
    print()
    rows = []
    for layer in sorted(study.log["layers"]):
        cells = [layer, study.log["directions"].get(layer, "")]
        for item in studies:
            resource, demand, usage, overflow = item.log["layers"].get(layer, (0, 0, 0.0, 0))
            cells += [f"{usage:.2f}%", overflow]
        rows.append(cells)
    rows.append(["total", ""] + sum((["", item.log["total"]] for item in studies), []))
    header = ["layer", "direction"] + sum(([f"usage {item.label}", f"overflow {item.label}"] for item in studies), [])
    for line in table(rows, header):
        say(line)

    # Bin the markers over the die
    size = arguments.bin
    bins, bin_markers = binned(markers, size)
    drc = []
    for path in arguments.drc:
        found = read_markers(path, with_load=False) if os.path.getsize(need(path, "detailed route report")) else []
        say(f"{path}: {len(found)} detailed route markers")
        drc.append((os.path.basename(path), found))
    for name, found in drc:
        within = sum(1 for marker in found if (int(marker.x // size), int(marker.y // size)) in bins)
        columns = math.ceil(study.layout.die[2] / size) * math.ceil(study.layout.die[3] / size)
        say(f"{name}: {within} of {len(found)} detailed route markers lie in the {len(bins)} of {columns} bins "
            "with overflow")
    ranked = ranking(bins, arguments.top)
    covered = sum(bins[key] for key in ranked)
    print()
    say(f"{arguments.label}: {len(bins)} bins of {size:g} um hold overflow; the top {len(ranked)} hold {covered} of "
        f"{study.overflow} tracks")
    rows = []
    for rank, key in enumerate(ranked, 1):
        box = (key[0] * size, key[1] * size, (key[0] + 1) * size, (key[1] + 1) * size)
        units = Counter()
        for marker in bin_markers[key]:
            for net in marker.nets:
                units[study.layout.net_module(net, depth=3)] += 1
        modules = ", ".join(f"{name} {count}" for name, count in units.most_common(3))
        counts = [sum(1 for marker in found if inside(marker.x, marker.y, box)) for name, found in drc]
        rows.append([rank, f"{box[0]:.0f}-{box[2]:.0f}", f"{box[1]:.0f}-{box[3]:.0f}", bins[key],
                     len(bin_markers[key])] + counts + [whereabouts(study.layout, box), modules])
    header = ["rank", "x um", "y um", "overflow", "markers"] + [f"drc {name}" for name, found in drc] + \
             ["against the macros", "nets by scope"]
    for line in table(rows, header):
        say(line)

    # Totals by region and by unit
    print()
    regions = sorted(set().union(*(item.regions for item in studies)), key=lambda name: -study.regions[name])
    rows = [[name] + [item.regions[name] for item in studies] for name in regions]
    rows.append(["total"] + [item.overflow for item in studies])
    for line in table(rows, ["region"] + [f"overflow {item.label}" for item in studies]):
        say(line)
    print()
    units = sorted(set().union(*(item.module_markers for item in studies)),
                   key=lambda name: -study.module_markers[name])
    rows = [[name] + sum(([item.module_markers[name], item.modules[name]] for item in studies), []) for name in units]
    header = ["unit"] + sum(([f"overflow {item.label}", f"nets {item.label}"] for item in studies), [])
    for line in table(rows, header):
        say(line)
    say("overflow of a unit adds up every marker with one of its nets or more, so the column adds up to more "
        "than the total")
    # Routed wire of the markers' direction in the top bins
    direction = Counter(marker.direction for marker in markers).most_common(1)[0][0] if markers else "horizontal"
    keys = set(ranked)
    print()
    say(f"{direction} routed wire in the top {len(keys)} bins of {arguments.label}, in um")
    wires = [wire_in_bins(item.layout, keys, size, direction) for item in studies]
    layers = sorted(set().union(*(set().union(*found.values()) for found in wires if found)))
    totals = [sum(sum(counts.values()) for counts in found.values()) for found in wires]
    units = sorted(set().union(*wires), key=lambda name: -sum(wires[-1].get(name, Counter()).values()))
    rows = []
    for name in units[:8] + ["total"]:
        cells = [name]
        for found, total in zip(wires, totals):
            counts = Counter() if name == "total" else found.get(name, Counter())
            if name == "total":
                for each in found.values():
                    counts.update(each)
            cells += [f"{counts[layer]:.0f}" for layer in layers] + [f"{sum(counts.values()):.0f}"]
        rows.append(cells)
    header = ["unit"] + sum(([f"{layer} {item.label}" for layer in layers] + [f"all {item.label}"]
                             for item in studies), [])
    for line in table(rows, header):
        say(line)

    # Supply stripes across the overflowing edges
    print()
    for item in studies:
        layers = Counter()
        struck = 0
        for marker in item.markers:
            found = crossed(item.layout, marker)
            if found:
                struck += marker.overflow
                layers[" and ".join(found)] += marker.overflow
        if not item.markers:
            continue
        tile = item.markers[0].box[2] - item.markers[0].box[0]
        found = sorted(set(" and ".join(layers).split(" and "))) if layers else []
        chances = ", ".join(f"{layer} {100 * stripe_share(item.layout, item.markers[0].direction, tile, layer):.0f}%"
                            for layer in found)
        say(f"{item.label}: {struck} of {item.overflow} tracks of overflow are on gcell edges that a supply stripe "
            f"crosses ({', '.join(f'{name} {count}' for name, count in layers.most_common())}); the stripes cross "
            f"the edges of this share of all gcell columns: {chances}")
    gone = sum(1 for module in study.net_modules.values() if module == "(gone)")
    if gone:
        say(f"{arguments.label}: {gone} nets of the markers are not in the DEF, taken out by repair after global route")

    # Heat map
    if arguments.png:
        draw(arguments.png, studies, size, arguments.top, arguments.scale)
        say(f"heat map of {' and '.join(item.label for item in studies)} written to {arguments.png}")
    say(f"{arguments.label}: overflow {study.overflow} tracks in {len(markers)} markers, "
        f"top bin {bins[ranked[0]] if ranked else 0} tracks")


if __name__ == "__main__":
    main()
