#!/usr/bin/env python3
# Spare cell check of a final layout

import argparse
import os
import re
import sys
import time
import traceback
from collections import defaultdict

NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
MACRO_HALO_UM = 2.16
SWAPPED = {"E", "W", "FE", "FW"}
BUCKET_UM = 10
LISTED = 12


class InputError(Exception):
    pass


class Plan:
    def __init__(self):
        self.kinds = []
        self.tie_master = None
        self.tie_pin = None
        self.clusters = None
        self.seeds = []
        self.reach_um = None


class Lef:
    def __init__(self):
        self.sizes = {}
        self.footprints = {}
        self.classes = {}
        self.pins = defaultdict(dict)
        self.sites = {}
        self.dbu = None


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.hard_blockages = []
        self.soft_blockages = []
        self.nets = {}
        self.pin_nets = defaultdict(list)
        self.declared = {}
        self.counted = defaultdict(int)
        self.ended = False


def say(text):
    print(f"spares: {text}", flush=True)


def read_plan(path):
    plan = Plan()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "cell" and len(words) == 4:
                    plan.kinds.append((words[1], words[2], int(words[3])))
                elif words[0] == "tie" and len(words) == 3:
                    plan.tie_master, plan.tie_pin = words[1], words[2]
                elif words[0] == "clusters" and len(words) == 2:
                    plan.clusters = int(words[1])
                elif words[0] == "seed" and len(words) == 3:
                    plan.seeds.append((words[1], int(words[2])))
                elif words[0] == "reach_um" and len(words) == 2:
                    plan.reach_um = float(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")

    # Check the plan is whole and its names distinct
    if not plan.kinds or plan.tie_master is None or not plan.clusters or plan.reach_um is None or not plan.seeds:
        raise InputError(f"{path}: needs cell, tie, clusters, seed and reach_um lines")
    if plan.clusters > 100:
        raise InputError(f"{path}: {plan.clusters} clusters do not fit two-digit names")
    names = [f"{kind}{index}" for kind, _, count in plan.kinds for index in range(count)]
    if len(set(names)) != len(names) or "tie" in names or len({kind for kind, _, _ in plan.kinds}) != len(plan.kinds):
        raise InputError(f"{path}: the cell kinds give clashing instance names")
    return plan


def read_lef(path, lef):
    macro = None
    pin = None
    site = None
    skipping = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skipping:
                if words[0] == "END" and words[1:2] == [skipping]:
                    skipping = None
                continue
            if macro is None and site is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[:2] == ["DATABASE", "MICRONS"] and len(words) >= 3:
                    lef.dbu = int(words[2])
                continue
            if site is not None:
                if words[0] == "SIZE":
                    lef.sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    lef.pins[macro].setdefault(pin, {})["direction"] = words[1]
                elif words[0] == "USE":
                    lef.pins[macro].setdefault(pin, {})["use"] = words[1]
                elif words == ["END", pin]:
                    pin = None
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                lef.pins[macro].setdefault(pin, {})
            elif words[0] == "CLASS":
                lef.classes[macro] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}: cannot read the size of {macro}: '{line.strip()}'")
                lef.sizes[macro] = (float(words[1]), float(words[3]))
            elif words == ["END", macro]:
                macro = None
    if macro is not None or pin is not None or site is not None or skipping:
        raise InputError(f"{path}: ends inside a definition")


def rectangle_points(tokens, start):
    values = []
    index = start
    while len(values) < 4:
        token = tokens[index]
        if token not in ("(", ")"):
            values.append(int(token))
        index += 1
    return values, index


def component_statement(tokens, layout):
    name, master = tokens[1], tokens[2]
    status, x, y, orient = None, None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            status = token
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        elif token == "UNPLACED" and tokens[index - 1] == "+":
            status = token
    layout.components[name] = (master, status, x, y, orient)


def blockage_statement(tokens, layout):
    if tokens[1] != "PLACEMENT":
        return
    if "POLYGON" in tokens:
        raise InputError(f"a placement blockage has a polygon, which this check cannot read: {' '.join(tokens)}")
    soft = "SOFT" in tokens or "PARTIAL" in tokens
    index = 0
    found = False
    while "RECT" in tokens[index:]:
        index = tokens.index("RECT", index) + 1
        values, index = rectangle_points(tokens, index)
        left, right = sorted((values[0], values[2]))
        bottom, top = sorted((values[1], values[3]))
        box = (left, bottom, right, top)
        (layout.soft_blockages if soft else layout.hard_blockages).append(box)
        found = True
    if not found:
        raise InputError(f"a placement blockage has no rectangle: {' '.join(tokens)}")


def top_statement(tokens, layout):
    if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
        layout.dbu = int(tokens[3])
    elif tokens[0] == "DIEAREA":
        values, _ = rectangle_points(tokens, 1)
        layout.die = tuple(values)
    elif tokens[0] == "ROW":
        site, x, y = tokens[2], int(tokens[3]), int(tokens[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in tokens:
            index = tokens.index("DO")
            across, up = int(tokens[index + 1]), int(tokens[index + 3])
            if "STEP" in tokens:
                step = tokens.index("STEP")
                step_x, step_y = int(tokens[step + 1]), int(tokens[step + 2])
        layout.rows.append((site, x, y, across, up, step_x, step_y))


def net_tokens(tokens, net, state):
    # Collect tokens up to the first '+' outside parentheses, because the routing also uses parentheses
    for token in tokens:
        if token == "(":
            state[1] += 1
        elif token == ")":
            state[1] -= 1
        elif state[1] == 0 and token in ("+", ";"):
            state[0] = False
            return
        net[1].append(token)


def keep_net(net, layout):
    name, tokens = net
    connections = []
    group = None
    for token in tokens:
        if token == "(":
            group = []
        elif token == ")":
            if group is None or len(group) < 2:
                raise InputError(f"net {name} has a connection that cannot be read")
            connections.append((group[0], group[1]))
            group = None
        elif group is not None:
            group.append(token)
        else:
            raise InputError(f"net {name} has '{token}' outside its connections")
    if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in connections):
        layout.nets[name] = connections
        for instance, pin in connections:
            if instance.startswith("spare_"):
                layout.pin_nets[(instance, pin)].append(name)


def read_def(path):
    layout = Layout()
    sections = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS",
                "REGIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
    section = None
    pending = []
    net = None
    connecting = [False, 0]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Nets, with their routing skipped
            if section == "NETS":
                if stripped.startswith("- "):
                    if net is not None:
                        keep_net(net, layout)
                    tokens = stripped.split()
                    if len(tokens) < 2:
                        raise InputError(f"{path}:{number}: a net statement without its name on the line")
                    net = (tokens[1], [])
                    layout.counted["NETS"] += 1
                    connecting[0], connecting[1] = True, 0
                    net_tokens(tokens[2:], net, connecting)
                elif connecting[0]:
                    net_tokens(stripped.split(), net, connecting)
                elif stripped == "END NETS":
                    if net is not None:
                        keep_net(net, layout)
                    section = None
                continue

            if section is not None:
                if stripped == "END " + section:
                    if pending:
                        raise InputError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section not in ("COMPONENTS", "BLOCKAGES"):
                    if stripped.startswith("- "):
                        layout.counted[section] += 1
                    continue
                pending.extend(stripped.split())
                if pending[-1] != ";":
                    if pending[-1].endswith(";"):
                        pending[-1] = pending[-1][:-1]
                        pending.append(";")
                    else:
                        continue
                if pending[0] != "-":
                    raise InputError(f"{path}:{number}: cannot read {section} statement '{' '.join(pending[:6])}'")
                layout.counted[section] += 1
                try:
                    if section == "COMPONENTS":
                        component_statement(pending, layout)
                    else:
                        blockage_statement(pending, layout)
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read {section} statement '{' '.join(pending[:12])}'")
                pending = []
                continue

            # Header statements and section openings
            if stripped == "END DESIGN":
                layout.ended = True
                break
            if stripped == "PROPERTYDEFINITIONS":
                section = "PROPERTYDEFINITIONS"
                continue
            pending.extend(stripped.split())
            if not pending[-1].endswith(";"):
                continue
            tokens = pending
            pending = []
            if tokens[0] in sections and len(tokens) >= 2 and tokens[1].rstrip(";").isdigit():
                section = tokens[0]
                layout.declared[section] = int(tokens[1].rstrip(";"))
                if section in ("COMPONENTS", "NETS"):
                    say(f"reading {layout.declared[section]} {section.lower()}")
                continue
            try:
                top_statement(tokens, layout)
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{' '.join(tokens[:12])}'")
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    return layout


def check_layout_read(layout, path):
    if not layout.ended:
        raise InputError(f"{path} has no END DESIGN, so it may be cut short")
    for section in ("COMPONENTS", "NETS", "BLOCKAGES"):
        if section not in layout.declared:
            raise InputError(f"{path} has no {section} section")
        if layout.counted[section] != layout.declared[section]:
            raise InputError(f"{path}: {section} declares {layout.declared[section]} statements but holds "
                             f"{layout.counted[section]}")
    if len(layout.components) != layout.counted["COMPONENTS"]:
        repeated = layout.counted["COMPONENTS"] - len(layout.components)
        raise InputError(f"{path}: {repeated} component names are repeated")
    if layout.dbu is None or layout.die is None or not layout.rows:
        raise InputError(f"{path} lacks UNITS DISTANCE MICRONS, DIEAREA or ROW statements")


class Failures:
    def __init__(self):
        self.lines = []
        self.rules = defaultdict(int)

    def add(self, rule, text):
        self.rules[rule] += 1
        if self.rules[rule] <= LISTED:
            line = f"spares: FAIL {rule}: {text}"
        elif self.rules[rule] == LISTED + 1:
            line = f"spares: FAIL {rule}: further failures of this rule are not listed"
        else:
            return
        self.lines.append(line)
        print(line, flush=True)


def expected_names(plan):
    names = {}
    for cluster in range(plan.clusters):
        prefix = f"spare_c{cluster:02d}_"
        for kind, master, count in plan.kinds:
            for index in range(count):
                names[f"{prefix}{kind}{index}"] = (cluster, kind, master)
        names[prefix + "tie"] = (cluster, "tie", plan.tie_master)
    return names


def check_counts(plan, layout, expected, failures):
    found = {name for name in layout.components if name.startswith("spare_")}
    clusters = len({expected[name][0] for name in found if name in expected})
    if clusters != plan.clusters:
        failures.add("count", f"{clusters} clusters in the layout, {plan.clusters} planned")
    for name in sorted(found - set(expected)):
        failures.add("count", f"{name} ({layout.components[name][0]}) is not a planned spare")

    # Count each cluster by kind
    tally = defaultdict(int)
    wrong_master = []
    for name in found & set(expected):
        cluster, kind, master = expected[name]
        if layout.components[name][0] != master:
            wrong_master.append(f"{name} is {layout.components[name][0]}, planned {master}")
        else:
            tally[(cluster, kind)] += 1
    for text in sorted(wrong_master):
        failures.add("count", text)
    complete = 0
    for cluster in range(plan.clusters):
        present = sum(1 for name in found if name in expected and expected[name][0] == cluster)
        if present == 0:
            size = 1 + sum(count for _, _, count in plan.kinds)
            failures.add("count", f"cluster {cluster:02d} is missing (none of its {size} cells are in the layout)")
            continue
        short = [f"{tally[(cluster, kind)]} of {count} {kind}" for kind, _, count in plan.kinds
                 if tally[(cluster, kind)] != count]
        if tally[(cluster, "tie")] != 1:
            short.append("no tie cell")
        if short:
            failures.add("count", f"cluster {cluster:02d} holds {', '.join(short)}")
        else:
            complete += 1
    say(f"counts: {len(found)} spare components, {clusters} clusters, {complete} complete")
    return found


def component_box(name, layout, sizes):
    master, status, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


def ring_offsets(radius):
    if radius == 0:
        return [(0, 0)]
    cells = []
    for step in range(-radius, radius + 1):
        cells.extend([(step, -radius), (step, radius)])
    for step in range(-radius + 1, radius):
        cells.extend([(-radius, step), (radius, step)])
    return cells


def farthest_cell(points, targets, bucket, span):
    # Find the point whose nearest target is farthest. A point is dropped early once a target is found within the
    # current worst distance, because it cannot raise the maximum.
    grid = defaultdict(list)
    for tx, ty in targets:
        grid[(tx // bucket, ty // bucket)].append((tx, ty))
    rings = [ring_offsets(radius) for radius in range(span + 1)]
    worst = -1
    worst_point = None
    for px, py, name in points:
        column, row = px // bucket, py // bucket
        best = None
        for radius, ring in enumerate(rings):
            for dx, dy in ring:
                for tx, ty in grid.get((column + dx, row + dy), ()):
                    distance = abs(tx - px) + abs(ty - py)
                    if best is None or distance < best:
                        best = distance
            if best is not None and (best <= worst or best <= radius * bucket):
                break
        if best is None:
            best = min(abs(tx - px) + abs(ty - py) for tx, ty in targets)
        if best > worst:
            worst = best
            worst_point = name
    return worst, worst_point


def check_reach(plan, layout, lef, spares, expected, failures, used=frozenset()):
    dbu = layout.dbu
    targets = defaultdict(list)
    free_targets = defaultdict(list)
    for name in spares:
        if name not in expected or expected[name][1] == "tie":
            continue
        master, status = layout.components[name][:2]
        if master == expected[name][2] and status in ("PLACED", "FIXED"):
            box = component_box(name, layout, lef.footprints)
            targets[expected[name][1]].append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
            if name not in used:
                free_targets[expected[name][1]].append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    used_kinds = sorted({expected[name][1] for name in used if name in expected})
    free_lines = []

    # Logic cells of each unit
    units = {unit: [] for unit, _ in plan.seeds}
    prefixes = {unit + ".": unit for unit in units}
    for name, (master, status, x, y, orient) in layout.components.items():
        dot = name.find(".")
        if dot < 0 or name[:dot + 1] not in prefixes or master.startswith(NOT_LOGIC):
            continue
        if lef.classes.get(master) == "BLOCK" or status not in ("PLACED", "FIXED"):
            continue
        box = component_box(name, layout, lef.footprints)
        units[prefixes[name[:dot + 1]]].append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, name))

    die_span = (layout.die[2] - layout.die[0]) + (layout.die[3] - layout.die[1])
    bucket = BUCKET_UM * dbu
    span = die_span // bucket + 1
    table = []
    for unit, points in units.items():
        if not points:
            failures.add("reach", f"{unit} has no placed logic cells in the layout")
            continue
        figures = {}
        farthest = {}
        for kind, _, _ in plan.kinds:
            if not targets[kind]:
                figures[kind] = None
                continue
            worst, name = farthest_cell(points, targets[kind], bucket, span)
            figures[kind] = worst / dbu
            farthest[kind] = name
        known = [kind for kind in figures if figures[kind] is not None]
        missing = [kind for kind in figures if figures[kind] is None]
        worst_kind = max(known, key=lambda kind: figures[kind]) if known else None
        for kind in missing:
            failures.add("reach", f"{unit}: no placed spare {kind} in the layout")
        if worst_kind:
            say(f"reach: {unit} ({len(points)} cells) worst {figures[worst_kind]:.2f} um to {worst_kind}")
        beyond = [kind for kind in known if figures[kind] > plan.reach_um]
        if beyond:
            noun = "kind" if len(beyond) == 1 else "kinds"
            failures.add("reach", f"{unit}: {len(beyond)} {noun} beyond {plan.reach_um:g} um ({', '.join(beyond)}), "
                                  f"the worst is {worst_kind} at {figures[worst_kind]:.2f} um "
                                  f"from {farthest[worst_kind]}")
        table.append((unit, len(points), worst_kind, figures))

        # Give the reach of the spares that no fix has used, which the bound does not cover
        for kind in used_kinds:
            if free_targets[kind]:
                worst, name = farthest_cell(points, free_targets[kind], bucket, span)
                free_lines.append(f"{unit} worst {worst / dbu:.2f} um to an unused {kind}, from {name}")
            else:
                free_lines.append(f"{unit} has no unused {kind} left")
            say(f"free reach: {free_lines[-1]}")
    return table, free_lines


def check_used(layout, lef, spares, expected, used, failures):
    for name in sorted(used):
        if name not in spares or name not in expected:
            failures.add("used", f"{name} is listed as used but is not a planned spare in the layout")
            continue
        cluster, kind, master = expected[name]
        low = f"spare_c{cluster:02d}_low"
        if kind == "tie":
            failures.add("used", f"{name} is listed as used but is a tie cell")
            continue
        for pin, fields in sorted(lef.pins.get(master, {}).items()):
            if fields.get("use") in ("POWER", "GROUND"):
                continue
            nets = layout.pin_nets.get((name, pin), [])
            if fields.get("direction") == "OUTPUT" and not nets:
                failures.add("used", f"{name}/{pin} is listed as used but its output is open")
            elif fields.get("direction") != "OUTPUT" and (not nets or low in nets):
                failures.add("used", f"{name}/{pin} is listed as used but is on {', '.join(nets) or 'no net'}")
    say(f"used: {len(used)} spares connected by fixes ({', '.join(sorted(used)) or 'none'})")


def check_ties(plan, layout, lef, spares, expected, failures, used=frozenset()):
    inputs = 0
    tied = set()
    for name in sorted(spares):
        if name not in expected or name in used:
            continue
        cluster, kind, master = expected[name]
        low = f"spare_c{cluster:02d}_low"
        for pin, fields in sorted(lef.pins.get(master, {}).items()):
            if fields.get("use") in ("POWER", "GROUND"):
                continue
            direction = fields.get("direction")
            nets = layout.pin_nets.get((name, pin), [])
            if kind == "tie" and pin == plan.tie_pin:
                if nets != [low]:
                    failures.add("tie", f"{name}/{pin} is on {', '.join(nets) or 'no net'}, not {low}")
                continue
            if direction == "OUTPUT":
                if nets:
                    failures.add("output", f"{name}/{pin} is on {', '.join(nets)}")
                continue
            inputs += 1
            if nets != [low]:
                failures.add("tie", f"{name}/{pin} is on {', '.join(nets) or 'no net'}, not {low}")
            else:
                tied.add(cluster)

    # Tie nets hold the tie output and spare inputs alone
    drivers = 0
    for cluster in range(plan.clusters):
        low = f"spare_c{cluster:02d}_low"
        if low not in layout.nets:
            if any(expected.get(name, (None,))[0] == cluster for name in spares):
                failures.add("tie", f"{low} is not in the layout")
            continue
        tie = f"spare_c{cluster:02d}_tie"
        if (tie, plan.tie_pin) in layout.nets[low]:
            drivers += 1
        else:
            failures.add("tie", f"{low} is not driven by {tie}/{plan.tie_pin}")
        for instance, pin in layout.nets[low]:
            if instance in used:
                continue
            if instance == "PIN":
                failures.add("tie", f"{low} reaches the port {pin}")
            elif instance not in spares:
                failures.add("tie", f"{low} reaches {instance}/{pin}, which is not a spare cell")
            elif (instance, pin) != (tie, plan.tie_pin):
                master = layout.components[instance][0]
                direction = lef.pins.get(master, {}).get(pin, {}).get("direction")
                if direction != "INPUT":
                    failures.add("tie", f"{low} has a second driver or unknown pin {instance}/{pin}")
    extra = sorted(net for net in layout.nets if net.startswith("spare_") and not re.fullmatch(r"spare_c\d\d_low", net))
    for net in extra:
        failures.add("tie", f"{net} is not a planned tie net")
    say(f"ties: {inputs} spare inputs, {len(tied)} clusters tied, {drivers} tie nets driven")
    return inputs, drivers


def check_scan(path, spares, failures):
    chains = 0
    flops = 0
    listed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and not line[0].isspace():
                chains += 1
            elif line[0].isspace() and len(words) == 1:
                flops += 1
                if words[0] in spares or words[0].startswith("spare_"):
                    listed.append(words[0])
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if chains == 0:
        raise InputError(f"{path} holds no scan chains")
    for name in listed:
        failures.add("scan", f"{name} is in a scan chain")
    say(f"scan: {chains} chains, {flops} flops, {len(listed)} spare cells among them")
    return chains


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def row_spans(layout, lef):
    spans = defaultdict(list)
    for site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in lef.sites:
            raise InputError(f"the LEF files do not define the row site {site}")
        width = round(lef.sites[site][0] * layout.dbu)
        height = round(lef.sites[site][1] * layout.dbu)
        for level in range(up):
            bottom = y + level * step_y
            spans[(bottom, bottom + height)].append((x, x + (across - 1) * step_x + width))
    merged = {}
    for band, pieces in spans.items():
        pieces.sort()
        joined = [list(pieces[0])]
        for start, end in pieces[1:]:
            if start <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], end)
            else:
                joined.append([start, end])
        merged[band] = joined
    return merged


def on_rows(box, bands):
    # Cover the cell band by band, because a multi-height cell spans several rows
    covered = box[1]
    while covered < box[3]:
        band = next(((bottom, top) for bottom, top in bands if bottom == covered), None)
        if band is None:
            return False
        if not any(start <= box[0] and box[2] <= end for start, end in bands[band]):
            return False
        covered = band[1]
    return covered == box[3]


def check_places(layout, lef, spares, failures):
    dbu = layout.dbu
    bands = row_spans(layout, lef)
    core = (min(start for pieces in bands.values() for start, _ in pieces), min(bottom for bottom, _ in bands),
            max(end for pieces in bands.values() for _, end in pieces), max(top for _, top in bands))
    boxes = {}
    for name in sorted(spares):
        master, status, x, y, orient = layout.components[name]
        if master not in lef.sizes:
            failures.add("place", f"{name}: master {master} is in no LEF")
            continue
        if status not in ("PLACED", "FIXED"):
            failures.add("place", f"{name} is {status or 'without a placement'}")
            continue
        box = component_box(name, layout, lef.footprints)
        boxes[name] = box
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            failures.add("place", f"{name} at ({x / dbu:g}, {y / dbu:g}) is outside the core")
        elif not on_rows(box, bands):
            failures.add("place", f"{name} at ({x / dbu:g}, {y / dbu:g}) is off the rows")
        for blockage in layout.hard_blockages:
            if overlap(box, blockage):
                failures.add("place", f"{name} at ({x / dbu:g}, {y / dbu:g}) is in a placement blockage")
        for blockage in layout.soft_blockages:
            if overlap(box, blockage):
                failures.add("place", f"{name} at ({x / dbu:g}, {y / dbu:g}) is in a soft placement blockage")

    # Sweep every component past the spares
    bucket = BUCKET_UM * dbu
    grid = defaultdict(list)
    for name, box in boxes.items():
        for column in range(box[0] // bucket, box[2] // bucket + 1):
            for row in range(box[1] // bucket, box[3] // bucket + 1):
                grid[(column, row)].append(name)
    halo = round(MACRO_HALO_UM * dbu)
    overlaps = 0
    macros = 0
    reported = set()
    for other, (master, status, x, y, orient) in layout.components.items():
        if status not in ("PLACED", "FIXED", "COVER") or master not in lef.sizes:
            continue
        box = component_box(other, layout, lef.footprints)
        block = lef.classes.get(master) == "BLOCK"
        if block:
            macros += 1
            box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        near = set()
        for column in range(box[0] // bucket, box[2] // bucket + 1):
            for row in range(box[1] // bucket, box[3] // bucket + 1):
                near.update(grid.get((column, row), ()))
        for name in near:
            if name == other or not overlap(boxes[name], box):
                continue
            pair = tuple(sorted((name, other)))
            if pair in reported:
                continue
            reported.add(pair)
            overlaps += 1
            if block:
                failures.add("place", f"{name} is within {MACRO_HALO_UM} um of the macro {other}")
            else:
                failures.add("place", f"{name} overlaps {other} ({master})")
    unknown = sorted({master for master, status, _, _, _ in layout.components.values()
                      if master not in lef.sizes and status in ("PLACED", "FIXED", "COVER")})
    if unknown:
        raise InputError(f"the LEF files do not define {', '.join(unknown[:5])}")
    say(f"places: {len(boxes)} spares placed, core ({core[0] / dbu:g}, {core[1] / dbu:g}) to "
        f"({core[2] / dbu:g}, {core[3] / dbu:g}), {len(layout.hard_blockages)} hard and "
        f"{len(layout.soft_blockages)} soft blockages, {macros} macros, {overlaps} overlaps")
    return overlaps


def write_report(path, plan, table, summary, failures, free_lines=()):
    lines = ["Spare cells", "", summary]

    # Reach table
    if table:
        kinds = [kind for kind, _, _ in plan.kinds]
        lines += ["", f"Reach by unit, in um (limit {plan.reach_um:g} um, Manhattan, centre to centre)", ""]
        header = ["unit", "cells", "worst", "um"] + kinds
        rows = []
        for unit, cells, worst_kind, figures in table:
            worst = f"{figures[worst_kind]:.2f}" if worst_kind else "-"
            rows.append([unit, str(cells), worst_kind or "-", worst] +
                        [f"{figures[kind]:.2f}" if figures[kind] is not None else "-" for kind in kinds])
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if free_lines:
        lines += ["", "Reach of the unused spares of each kind that a fix used (not bounded)", ""] + list(free_lines)
    if failures.lines:
        lines += ["", "Failures", ""] + failures.lines
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology or cell LEF, repeated")
    parser.add_argument("--chains", help="scan chain report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="list of the spares that fixes connect, one name a line")
    arguments = parser.parse_args()
    start = time.time()
    failures = Failures()
    plan = None
    try:
        files = [arguments.def_file, arguments.plan] + arguments.lef + ([arguments.chains] if arguments.chains else []) \
            + ([arguments.used] if arguments.used else [])
        for path in files:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")

        # Plan and cell views
        plan = read_plan(arguments.plan)
        say(f"plan: {plan.clusters} clusters of {sum(count for _, _, count in plan.kinds)} spares and a tie, "
            f"{sum(count for _, count in plan.seeds)} seeded in {len(plan.seeds)} units, reach {plan.reach_um:g} um")
        lef = Lef()
        for path in arguments.lef:
            read_lef(path, lef)
            say(f"read {path}")
        for master in [master for _, master, _ in plan.kinds] + [plan.tie_master]:
            if master not in lef.sizes or not lef.pins.get(master):
                raise InputError(f"the LEF files do not define {master} with its pins")
        if plan.tie_pin not in lef.pins[plan.tie_master]:
            raise InputError(f"{plan.tie_master} has no pin {plan.tie_pin}")

        # Layout
        say(f"reading {arguments.def_file}")
        layout = read_def(arguments.def_file)
        check_layout_read(layout, arguments.def_file)
        if lef.dbu and lef.dbu % layout.dbu:
            raise InputError(f"DEF units of {layout.dbu} per um do not divide the LEF's {lef.dbu}")
        lef.footprints = {master: (round(width * layout.dbu), round(height * layout.dbu))
                          for master, (width, height) in lef.sizes.items()}
        say(f"read {len(layout.components)} components, {layout.counted['NETS']} nets, {len(layout.rows)} rows, "
            f"{len(layout.hard_blockages) + len(layout.soft_blockages)} placement blockages "
            f"in {time.time() - start:.1f} s")

        # Rules
        expected = expected_names(plan)
        spares = check_counts(plan, layout, expected, failures)
        if not spares:
            raise InputError("the layout holds no spare cells")
        overlaps = check_places(layout, lef, spares, failures)
        used = set()
        if arguments.used:
            with open(arguments.used) as handle:
                used = {line.split("#")[0].strip() for line in handle} - {""}
            if not used:
                raise InputError(f"{arguments.used} lists no spare")
            check_used(layout, lef, spares, expected, used, failures)
        inputs, drivers = check_ties(plan, layout, lef, spares, expected, failures, used)
        chains = None
        if arguments.chains:
            chains = check_scan(arguments.chains, spares, failures)
        else:
            say("scan: no chain file given, so the chains are not searched for spare cells")
        table, free_lines = check_reach(plan, layout, lef, spares, expected, failures, used)
    except (InputError, OSError, UnicodeDecodeError) as error:
        failures.add("input", str(error))
        say(f"{sum(failures.rules.values())} failures in {time.time() - start:.1f} s")
        write_report(arguments.report, plan, [], "The check could not run.", failures)
        return 1
    except Exception as error:
        traceback.print_exc()
        failures.add("input", f"the check stopped on {type(error).__name__}: {error}")
        say(f"{sum(failures.rules.values())} failures in {time.time() - start:.1f} s")
        write_report(arguments.report, plan, [], "The check could not run.", failures)
        return 1

    worst = max((row for row in table if row[2]), key=lambda row: row[3][row[2]], default=None)
    worst_text = f"worst reach {worst[3][worst[2]]:.2f} um ({worst[0]}, {worst[2]})" if worst else "no reach figure"
    summary = (f"{len({expected[name][0] for name in spares if name in expected})} clusters, {len(spares)} cells, "
               + (f"{len(used)} used by fixes, " if used else "")
               + f"{inputs} inputs on {drivers} tie nets, {worst_text} of {plan.reach_um:g} um, {overlaps} overlaps, "
               + (f"{chains} scan chains clear" if chains is not None else "no scan chain file given"))
    write_report(arguments.report, plan, table, summary, failures, free_lines)
    if failures.lines:
        say(f"{sum(failures.rules.values())} failures in {time.time() - start:.1f} s, report in {arguments.report}")
        return 1
    say(f"PASS {summary}, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
