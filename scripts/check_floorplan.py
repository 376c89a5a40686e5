#!/usr/bin/env python3
"""Floorplan and scan check of a placed psc"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MACROS = {"fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")


class Check:
    def __init__(self):
        self.failed = defaultdict(list)
        self.passed = []

    def expect(self, key, condition, message):
        if condition:
            return True
        self.failed[key].append(message)
        return False

    def done(self, key, text):
        if key not in self.failed:
            self.passed.append(key)
            print(f"check_floorplan: pass {key}: {text}")
        else:
            for message in self.failed[key][:8]:
                print(f"check_floorplan: FAIL {key}: {message}")
            if len(self.failed[key]) > 8:
                print(f"check_floorplan: FAIL {key}: {len(self.failed[key]) - 8} more")


def read_settings(path):
    settings = {}
    for line in open(path):
        # Read an included settings file first, so that this file's own values win
        include = re.match(r"\s*include\s+\$\(dir \$\(abspath \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        if re.match(r"\s*-?include\s", line):
            sys.exit(f"check_floorplan: cannot follow '{line.strip()}' in {path}")
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:+?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        status, x, y, orient = None, 0, 0, "N"
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        box = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
        blockages.append({"soft": "+ SOFT" in statement, "box": box})
    design["blockages"] = blockages

    nets = {}
    wire_layers = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    special_layers = defaultdict(set)
    for statement in statements(text, "SPECIALNETS"):
        name = unescape(statement.split()[1])
        special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement))
    design["special_layers"] = special_layers
    return design


def read_netlist_area(path, sizes):
    area = 0.0
    count = 0
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
            count += 1
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--lef", action="append", help="LEF files; by default the platform's cells and macros")
    parser.add_argument("--expect-fail", help="file of the check names that must fail, and no others")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*L_1x_220121a.lef"))) + [
        os.path.join(platform, f"{macro}.lef") for macro in sorted(MACROS)
    ]
    sizes, directions = read_lefs(lefs)
    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    components = design["components"]
    check = Check()

    def um(value):
        return value / dbu

    def box(name):
        component = components[name]
        width, height = sizes[component["master"]]
        if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = um(component["x"]), um(component["y"])
        return [x, y, x + width, y + height]

    # Outline and utilization
    die = [um(value) for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = um(min(b - a for a, b in zip(heights, heights[1:])))
    row_extent = [
        um(min(row[0] for row in rows)),
        um(min(row[1] for row in rows)),
        um(max(row[0] + row[2] * row[4] for row in rows)),
        um(max(row[1] for row in rows)) + row_height,
    ]

    # Take the core from the settings where they give it
    # Rows are cut under macros and their halos, so a macro column at the core edge leaves no row that reaches it.
    if "CORE_AREA" in settings:
        core = [float(value) for value in settings["CORE_AREA"].split()]
        check.expect("outline", row_extent[0] >= core[0] - 1e-3 and row_extent[1] >= core[1] - 1e-3
                     and row_extent[2] <= core[2] + 1e-3 and row_extent[3] <= core[3] + 1e-3,
                     f"rows span {row_extent[0]:.3f} to {row_extent[2]:.3f} um by {row_extent[1]:.3f} to "
                     f"{row_extent[3]:.3f} um, outside the core of the settings")
    else:
        core = row_extent
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings.get("OUTLINE_ASPECT", 2))
    check.expect("outline", abs(die_width / die_height - aspect) < 0.02 * aspect,
                 f"die {die_width:.2f} x {die_height:.2f} um is not {aspect:g}:1")
    check.expect("outline", abs(core_width / core_height - aspect) < 0.02 * aspect,
                 f"core {core_width:.2f} x {core_height:.2f} um is not {aspect:g}:1")
    check.done("outline", f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    area, count = read_netlist_area(arguments.netlist, sizes)
    target = float(settings.get("OUTLINE_UTILIZATION", 53))
    utilization = 100 * area / (core_width * core_height)
    tolerance = float(settings.get("OUTLINE_UTILIZATION_TOLERANCE", 0.5))
    check.expect("utilization", abs(utilization - target) < tolerance,
                 f"synthesized area {area:.0f} um2 fills {utilization:.1f}% of the core, not {target:g}% "
                 f"within {tolerance:g}")
    check.done("utilization", f"{count} synthesized instances, {area:.0f} um2, {utilization:.1f}% of the core")

    # Macros by role
    macros = {name: component for name, component in components.items() if component["master"] in MACROS}
    check.expect("macros", len(macros) == 22, f"{len(macros)} macros, not 22")
    for name, component in macros.items():
        x0, y0, x1, y1 = box(name)
        check.expect("macros", component["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        check.expect("macros", x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3,
                     f"{name} lies outside the core")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = box(name), box(other)
            check.expect("macros", not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]),
                         f"{name} overlaps {other}")
    check.done("macros", "22 macros, fixed, inside the core and apart")

    def orientation(name):
        return ORIENTATIONS[components[name]["orient"]]

    banks = sorted((name for name in macros if macros[name]["master"] == "fakeram_256x128"), key=lambda name: box(name)[0])
    tags = [name for name in macros if macros[name]["master"] == "fakeram_32x46"]
    files = [name for name in macros if macros[name]["master"] == "fakeregfile_64x64"]
    fill = [name for name in files if name.startswith(settings.get("FILL_BUFFER_SCOPE", "u_miss") + ".")]
    store = [name for name in files if name.startswith(settings.get("IMAGE_STORE_SCOPE", "u_image_store") + ".")]

    key = "macro_orientation"
    if check.expect(key, len(banks) == 8, f"{len(banks)} data banks, not 8"):
        expected = [(parity, way) for parity in (0, 1) for way in range(4)]
        for position, name in enumerate(banks):
            numbers = [int(value) for value in re.findall(r"\d+", name)]
            way, parity = (numbers[0], numbers[1]) if len(numbers) >= 2 else (numbers[0] // 2, numbers[0] % 2)
            check.expect(key, (parity, way) == expected[position],
                         f"{name} stands in place {position} of the bank row, which is for parity {expected[position][0]} way {expected[position][1]}")
            check.expect(key, abs(box(name)[1] - core[1]) < 0.5, f"{name} is not on the south edge")
            wanted = "R180" if position % 2 == 0 else "MX"
            check.expect(key, orientation(name) == wanted,
                         f"{name} is {orientation(name)}, not {wanted}: its pins must face its pair's channel with the read pins on top")
        for pair in range(4):
            west, east = box(banks[2 * pair]), box(banks[2 * pair + 1])
            check.expect(key, east[0] - west[2] > 1.0, f"banks {banks[2 * pair]} and {banks[2 * pair + 1]} share no channel")
    banks_top = max(box(name)[3] for name in banks) if banks else core[1]
    banks_middle = (box(banks[0])[0] + box(banks[-1])[2]) / 2 if banks else (core[0] + core[2]) / 2
    if check.expect(key, len(tags) == 4, f"{len(tags)} tag macros, not 4"):
        tag_boxes = [box(name) for name in tags]
        centre = (min(b[0] for b in tag_boxes) + max(b[2] for b in tag_boxes)) / 2
        check.expect(key, abs(centre - banks_middle) < 0.05 * core_width,
                     f"tags centred at x {centre:.1f} um, not over the middle of the bank row at {banks_middle:.1f} um")
        check.expect(key, all(b[1] >= banks_top for b in tag_boxes), "a tag macro is not above the banks")
        spread = max(b[2] for b in tag_boxes) - min(b[0] for b in tag_boxes)
        check.expect(key, spread < 0.15 * core_width, f"tags spread over {spread:.1f} um, not together")
    if check.expect(key, len(fill) == 2, f"{len(fill)} fill buffer macros, not 2"):
        for name in fill:
            check.expect(key, abs(box(name)[3] - core[3]) < 1.0, f"fill buffer {name} is not at the north edge")
            if tags:
                check.expect(key, box(name)[2] < min(box(tag)[0] for tag in tags), f"fill buffer {name} is not west of the tags")
        wanted = sorted(orientation(name) for name in fill)
        check.expect(key, wanted == ["MY", "R0"], f"fill buffer halves are {wanted}, not facing each other")
    if check.expect(key, len(store) == 8, f"{len(store)} image store macros, not 8"):
        columns = defaultdict(list)
        for name in store:
            columns[round(box(name)[0], 2)].append(name)
        if check.expect(key, len(columns) == 2 and all(len(column) == 4 for column in columns.values()),
                        "image store is not two columns of four"):
            west_x, east_x = sorted(columns)
            check.expect(key, all(orientation(name) == "MY" for name in columns[west_x]), "west image store column is not MY")
            check.expect(key, all(orientation(name) == "R0" for name in columns[east_x]), "east image store column is not R0")
            check.expect(key, west_x > max(box(name)[2] for name in banks), "image store is not east of the banks")
            check.expect(key, core[2] - (east_x + sizes["fakeregfile_64x64"][0]) < 0.1 * core_width,
                         "image store is not at the east edge")
    check.done(key, "banks by parity in facing pairs, read pins up; tags centred; fill buffer north; image store east")

    # Halos and channel mouths
    key = "halo"
    halo = float(settings.get("MACRO_HALO", 2.16))
    hard = [[um(value) for value in blockage["box"]] for blockage in design["blockages"] if not blockage["soft"]]
    soft = [[um(value) for value in blockage["box"]] for blockage in design["blockages"] if blockage["soft"]]
    grid = defaultdict(list)
    for name in macros:
        x0, y0, x1, y1 = box(name)
        keep_out = [max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3])]
        check.expect(key, any(b[0] <= keep_out[0] + 1e-3 and b[1] <= keep_out[1] + 1e-3 and b[2] >= keep_out[2] - 1e-3
                              and b[3] >= keep_out[3] - 1e-3 for b in hard),
                     f"{name} has no keep-out of {halo} um around it")
        for cell_x in range(int((x0 - halo) // 20), int((x1 + halo) // 20) + 1):
            grid[cell_x].append((name, [x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3]))
    inside = 0
    for name, component in components.items():
        if component["master"] in MACROS or component["status"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x, y = um(component["x"]), um(component["y"])
        for macro, keep_out in grid.get(int(x // 20), []):
            if x < keep_out[2] and keep_out[0] < x + width and y < keep_out[3] and keep_out[1] < y + height:
                inside += 1
                check.expect(key, False, f"{name} lies in the keep-out of {macro}")
                break
    for pair in range(len(banks) // 2):
        west, east = box(banks[2 * pair]), box(banks[2 * pair + 1])
        mouths = [b for b in soft if b[0] >= west[2] - 1e-3 and b[2] <= east[0] + 1e-3 and b[1] >= banks_top - 1e-3]
        check.expect(key, bool(mouths), f"the channel of {banks[2 * pair]} has no soft blockage over its mouth")
        check.expect(key, not any(b[0] < east[0] and west[2] < b[2] and b[1] < banks_top - 1e-3 for b in soft),
                     f"a soft blockage reaches into the mux rows of the channel of {banks[2 * pair]}")
    check.done(key, f"every macro has a {halo} um keep-out with no cell in it; bank channel mouths are blocked above the mux rows")

    # Pins by interface edge
    key = "pin_side"
    edges = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            check.expect(key, False, f"{name} is not placed")
            continue
        x, y = um(pin["x"]), um(pin["y"])
        distance, side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"), (abs(y - die[1]), "south"), (abs(die[3] - y), "north"))
        if check.expect(key, distance < 0.5, f"{name} at ({x:.2f}, {y:.2f}) um is not on the die edge"):
            edges[name] = (side, x, y)
    fill_left = min((box(name)[0] for name in fill), default=core[0])
    fill_right = max((box(name)[2] for name in fill), default=core[2])
    reach = float(settings.get("AXI_PIN_REACH", 16)) + 1
    for name, (side, x, y) in sorted(edges.items()):
        base = name.split("[")[0]
        if base == "clk":
            check.expect(key, side == "north" and abs(x - die_width / 2) < 1.0, f"clk at {side} x {x:.2f} um, not the middle of the north edge")
        elif base.startswith("cmd_") or base == "rst_n":
            check.expect(key, side == "west" and 0.25 * die_height <= y <= 0.85 * die_height,
                         f"{name} at {side} y {y:.1f} um, not the middle of the west edge")
        elif base.startswith("ring_") or base.startswith("scan_"):
            check.expect(key, side == "west" and y <= 0.35 * die_height, f"{name} at {side} y {y:.1f} um, not the south-west")
        elif base.startswith("axi_"):
            check.expect(key, side == "north" and fill_left - reach <= x <= fill_right + reach,
                         f"{name} at {side} x {x:.1f} um, not over the fill buffer")
        elif base.startswith("unit_"):
            check.expect(key, side == "east", f"{name} on the {side} edge, not east")
        else:
            check.expect(key, False, f"{name} belongs to no interface")
    check.done(key, f"{len(edges)} pins on their interface edges")

    # Scan
    def is_flop(master):
        return master.startswith("DFF") or master.startswith("SDF")

    excluded = settings.get("SCAN_EXCLUDE", "u_core_reset_sync.* u_ring_reset_sync.*").split()
    ring_scope = settings.get("SCAN_RING_SCOPE", "u_ring") + "."
    first_stage = settings.get("SCAN_SYNC_FIRST", "*.stage1_q*")
    chain_count = int(settings.get("SCAN_CHAINS", 8))
    key = "scan_flops"
    flops = {name for name, component in components.items() if is_flop(component["master"])}
    plain = {name for name in flops if not components[name]["master"].startswith("SDF")}
    for name in sorted(plain):
        check.expect(key, any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded), f"{name} is not a scan flop")
    check.expect(key, len(plain) == 4, f"{len(plain)} flops are left plain, not the 4 reset synchronizer flops")
    for name in sorted(flops - plain):
        check.expect(key, not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded),
                     f"reset synchronizer flop {name} is scanned")
    check.done(key, f"{len(flops) - len(plain)} scan flops, {len(plain)} reset synchronizer flops plain")

    loads = defaultdict(list)
    drivers = {}
    port_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of.setdefault(net, []).append(pin)
                continue
            master = components.get(inst, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def follow(net, inversions, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters only."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append((inst, inversions))
            elif REPEATER.match(master) and inst not in seen:
                seen.add(inst)
                output = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                out_net = net_of.get((inst, output))
                if out_net:
                    found += follow(out_net, inversions + ("INV" in master), seen)
        for port in port_of.get(net, []):
            if port.startswith("scan_out"):
                found.append((port, inversions))
        return found

    key = "scan_chains"
    chains = []
    visited = set()
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = next((net for net, ports in port_of.items() if port in ports), None)
        members = []
        inversions = 0
        end = None
        while net is not None:
            reached = follow(net, 0, set())
            if len(reached) != 1:
                check.expect(key, False, f"chain {chain} forks or stops after {len(members)} flops ({len(reached)} next stages)")
                break
            target, steps = reached[0]
            inversions += steps
            if target.startswith("scan_out"):
                end = target
                break
            if target in visited:
                check.expect(key, False, f"chain {chain} meets {target} a second time")
                break
            visited.add(target)
            members.append(target)
            inversions += 1
            net = net_of.get((target, "QN"))
        chains.append(members)
        check.expect(key, end == f"scan_out[{chain}]", f"chain {chain} from {port} ends at {end}, not scan_out[{chain}]")
        check.expect(key, inversions % 2 == 0, f"chain {chain} inverts its data from scan input to scan output")
        if members:
            check.expect(key, not fnmatch.fnmatchcase(members[-1], first_stage),
                         f"chain {chain} ends on synchronizer first stage {members[-1]}")
        print(f"check_floorplan: chain {chain}: {len(members)} flops, {inversions} inversions, ends at {end}")
    scanned = flops - plain
    check.expect(key, scanned == visited, f"{len(scanned - visited)} scan flops are on no chain")
    if len(chains) == chain_count:
        for chain, members in enumerate(chains):
            ring = [name for name in members if name.startswith(ring_scope)]
            if chain == chain_count - 1:
                check.expect(key, len(ring) == len(members), f"chain {chain} holds {len(members) - len(ring)} flops outside {ring_scope[:-1]}")
            else:
                check.expect(key, not ring, f"chain {chain} holds ring flops, such as {ring[0] if ring else ''}")
        lengths = [len(members) for members in chains[:-1]]
        check.expect(key, max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)), f"core chains are unbalanced: {lengths}")
    check.done(key, f"{chain_count} chains from scan_in to scan_out, ring flops alone on chain {chain_count - 1}, none ending on a first stage")

    key = "scan_enable"
    enable_net = next((net for net, ports in port_of.items() if "scan_en" in ports), None)
    reached = {}
    widest = 0
    pending = [(enable_net, 0)] if enable_net else []
    while pending:
        net, inversions = pending.pop()
        widest = max(widest, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if REPEATER.match(master):
                output = next(p for p, d in directions[master].items() if d == "OUTPUT")
                if net_of.get((inst, output)):
                    pending.append((net_of[(inst, output)], inversions + ("INV" in master)))
            else:
                reached[(inst, pin)] = inversions
    missing = [name for name in scanned if (name, "SE") not in reached]
    check.expect(key, not missing, f"{len(missing)} scan enables are not driven from scan_en, such as {missing[:1]}")
    inverted = [name for name in scanned if reached.get((name, "SE"), 0) % 2]
    check.expect(key, not inverted, f"{len(inverted)} scan enables see scan_en inverted, such as {inverted[:1]}")
    fanout = int(settings.get("SCAN_ENABLE_FANOUT", 64))
    check.expect(key, widest <= fanout, f"a net of the scan_en tree drives {widest} pins, over {fanout}")
    check.done(key, f"scan_en reaches every scan flop through a tree of at most {widest} loads a net")

    # Routing layers
    key = "routing_layers"
    low, high = settings.get("MIN_ROUTING_LAYER", "M2"), settings.get("MAX_ROUTING_LAYER", "M7")
    check.expect(key, high == "M7", f"signals may route up to {high}, not M7")
    check.expect(key, LAYERS.index(low) <= LAYERS.index("M2"), f"signals start on {low}")
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"]:
            check.expect(key, LAYERS.index(pin["layer"]) <= LAYERS.index("M7"), f"pin {name} is on {pin['layer']}")
    for name, layers in design["wire_layers"].items():
        above = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index("M7")]
        check.expect(key, not above, f"signal net {name} has wires on {', '.join(sorted(above))}")
    for net in ("VDD", "VSS"):
        check.expect(key, {"M8", "M9"} <= design["special_layers"].get(net, set()), f"supply {net} has no mesh on M8 and M9")
    check.done(key, f"signals on M1 to {high}, supply mesh on M8 and M9")

    failed = sorted(check.failed)
    print(f"{len(check.passed)} passed, {len(failed)} failed")
    if arguments.expect_fail:
        expected = sorted(line.split("#")[0].strip() for line in open(arguments.expect_fail) if line.split("#")[0].strip())
        if failed == expected:
            print(f"check_floorplan: the bad case fails exactly the planted checks: {', '.join(expected)}")
            return 0
        print(f"check_floorplan: the bad case should fail {expected}, but failed {failed}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
