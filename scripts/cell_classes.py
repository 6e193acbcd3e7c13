#!/usr/bin/env python3
# ============================================================
# cell_classes.py : cell classes, area growth and utilization
# ============================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from verilog_netlist import Connectivity, NetlistError, read_netlist

UTILIZATION_TARGET = 0.52
ASPECT_LIMIT = 2.0
PARTITIONS = 4
ESTIMATE = {"mtd_part": 17000, "mtd_top": 11000}
PLACED_LIMIT = 100000
SIGNOFF_RUN = {"mtd_part": "mtd_part", "mtd_top": "mtd_top-peak"}

# Classes by master name, first match wins. Macros are the masters
# whose LEF class is BLOCK, logic is every other core cell. Buffers,
# inverters and delay cells move to the clock tree when their output
# reaches clock pins alone, directly or through other such cells. The
# delay cells count there because the top's clock step adds them to
# leaves at its port registers to balance the tree.
CLASS_RULES = [
    ("fill/decap", r"^sg13g2_(fill|decap)_"),
    ("tap", r"tap"),
    ("antenna", r"antenna"),
    ("tie", r"^sg13g2_tie(hi|lo)$"),
    ("register", r"^sg13g2_s?df"),
    ("latch", r"^sg13g2_dl[hl]"),
    ("clock gate", r"^sg13g2_s?lgcp_"),
    ("delay", r"^sg13g2_dlygate"),
    ("buffer/inverter", r"^sg13g2_(buf|inv)_"),
]
CLOCK_TREE = "clock tree"
SPARE = "spare"
CLASSES = ["register", "latch", "clock gate", CLOCK_TREE, "delay", "buffer/inverter", "tie",
           "logic", SPARE, "antenna", "tap", "fill/decap", "macro"]
PHYSICAL = ("antenna", "tap", "fill/decap")

# Spare cells and their tie cells go by instance name (spare_*) into a
# class of their own, whatever their master.
SPARE_NAME = re.compile(r"^spare_")

# Clock pins: CLK of flops and gates, the enable of latches, and any
# pin of a macro named *CLK or clk.
REGISTER_CLOCK_PINS = {"register": ("CLK",), "clock gate": ("CLK",), "latch": ("GATE", "GATE_N")}
MACRO_CLOCK_PIN = re.compile(r"(^|_)(CLK|clk)$")


class ReadError(Exception):
    pass


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}


BUS_INDEX = re.compile(r"[\[<]\d+[\]>]$")


def read_lef(path, masters, sites):
    if not os.path.isfile(path):
        raise ReadError(f"no LEF {path}")
    master = None
    site = None
    pin = None
    properties = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and master and words[1] == master.name:
                if master.size is None:
                    raise ReadError(f"{path} line {number}: macro {master.name} has no SIZE")
                master = None
            elif words[0] == "END" and len(words) == 2 and site and words[1] == site:
                site = None
            elif words[0] == "SIZE":
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    raise ReadError(f"{path} line {number}: cannot read '{line.strip()}'")
                size = (float(match.group(1)), float(match.group(2)))
                if master:
                    master.size = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and master and pin is None:
                master.kind = words[1]
            elif words[0] == "PIN" and master:
                pin = BUS_INDEX.sub("", words[1])
            elif words[0] == "DIRECTION" and master and pin:
                master.pins[pin] = "output" if words[1] == "OUTPUT" else words[1].lower()
            elif words[0] == "END" and pin and len(words) == 2 and BUS_INDEX.sub("", words[1]) == pin:
                pin = None


def master_lefs(platform_lef, build, names):
    """LEF of each macro master, from the kit or the build's hand-off views."""
    paths = []
    for name in sorted(names):
        kit = os.path.join(platform_lef, f"{name}.lef")
        view = os.path.join(build, name, "views", f"{name}.lef")
        if os.path.isfile(kit):
            paths.append(kit)
        elif os.path.isfile(view):
            paths.append(view)
        else:
            raise ReadError(f"no LEF for {name} (looked for {kit} and {view})")
    return paths


def class_of(master):
    for name, pattern in CLASS_RULES:
        if re.search(pattern, master.name):
            return name
    if master.kind == "BLOCK":
        return "macro"
    return "logic"


# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.placement_blockages = []
        self.halos = []


LINE_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                   "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "HISTORY")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS")
PLACE_KEYWORDS = ("PLACED", "FIXED", "COVER")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def points(tokens, path, number):
    """Coordinates of '( x y )' groups, '*' taken from the point before."""
    found = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ReadError(f"{path} line {number}: cannot read point at '{' '.join(tokens[index:index + 4])}'")
        values = []
        for position, word in enumerate(tokens[index + 1:index + 3]):
            if word == "*" and found:
                values.append(found[-1][position])
            elif re.match(r"^-?\d+$", word):
                values.append(int(word))
            else:
                raise ReadError(f"{path} line {number}: cannot read coordinate '{word}'")
        found.append(tuple(values))
        index += 4
    return found


def read_component(layout, tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ReadError(f"{path} line {number}: cannot read component '{' '.join(tokens)}'")
    component = {"name": unescape(tokens[1]), "master": tokens[2], "status": None, "at": None, "orient": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ReadError(f"{path} line {number}: cannot read '{' '.join(tokens[index:index + 3])}' "
                            f"in component {component['name']}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACE_KEYWORDS:
            if index + 5 > len(tokens):
                raise ReadError(f"{path} line {number}: {keyword} of {component['name']} is cut short")
            component["status"] = keyword
            component["at"] = points(tokens[index:index + 4], path, number)[0]
            component["orient"] = tokens[index + 4]
            if component["orient"] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ReadError(f"{path} line {number}: orientation '{component['orient']}' of {component['name']}")
            index += 5
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in ("SOURCE", "REGION", "EEQMASTER", "WEIGHT", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            soft = tokens[index] == "SOFT"
            index += soft
            margins = tokens[index:index + 4]
            if len(margins) != 4 or not all(re.match(r"^\d+$", word) for word in margins):
                raise ReadError(f"{path} line {number}: cannot read HALO of {component['name']}")
            component["halo"] = (soft, tuple(int(word) for word in margins))
            index += 4
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise ReadError(f"{path} line {number}: unknown component keyword '{keyword}'")
    if component["status"] is None:
        raise ReadError(f"{path} line {number}: component {component['name']} has no placement status")
    if component["name"] in layout.components:
        raise ReadError(f"{path} line {number}: component {component['name']} appears twice")
    layout.components[component["name"]] = component


def read_blockage(layout, tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in ("PLACEMENT", "LAYER"):
        raise ReadError(f"{path} line {number}: cannot read blockage '{' '.join(tokens)}'")
    if tokens[1] == "LAYER":
        return
    kind = "hard"
    index = 2
    rects = []
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "SOFT":
                kind = "soft"
                index += 2
            elif keyword == "PARTIAL":
                kind = f"partial {tokens[index + 2]}%"
                index += 3
            elif keyword == "COMPONENT":
                index += 3
            elif keyword == "PUSHDOWN":
                index += 2
            else:
                raise ReadError(f"{path} line {number}: unknown blockage keyword '{keyword}'")
        elif word == "RECT":
            corners = points(tokens[index + 1:index + 9], path, number)
            rects.append((min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                          max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1])))
            index += 9
        else:
            raise ReadError(f"{path} line {number}: cannot read '{word}' in a placement blockage")
    if not rects:
        raise ReadError(f"{path} line {number}: placement blockage without RECT")
    for rect in rects:
        layout.placement_blockages.append((kind, rect))


def read_def(path):
    if not os.path.isfile(path):
        raise ReadError(f"no DEF {path}")
    layout = Layout(path)
    section = None
    declared = {}
    statement = []
    start = 0
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if finished:
                raise ReadError(f"{path} line {number}: text after END DESIGN")
            words = text.split()

            # sections
            if section:
                if words == ["END", section]:
                    if statement:
                        raise ReadError(f"{path} line {start}: statement without ';' in {section}")
                    found = len(layout.components) if section == "COMPONENTS" else None
                    if found is not None and found != declared[section]:
                        raise ReadError(f"{path}: COMPONENTS declares {declared[section]}, {found} read")
                    section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    continue
                if not statement:
                    if words[0] != "-":
                        raise ReadError(f"{path} line {number}: cannot read '{text[:60]}' in {section}")
                    start = number
                statement += words
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        read_component(layout, statement[:-1], path, start)
                    else:
                        read_blockage(layout, statement[:-1], path, start)
                    statement = []
                continue

            # statements
            key = words[0]
            if key in ("COMPONENTS", "BLOCKAGES") + SKIPPED_SECTIONS and len(words) == 3 and words[2] == ";":
                if not words[1].isdigit():
                    raise ReadError(f"{path} line {number}: cannot read '{text}'")
                section = key
                declared[key] = int(words[1])
            elif words == ["END", "DESIGN"]:
                finished = True
            elif key in LINE_STATEMENTS:
                if words[-1] != ";":
                    raise ReadError(f"{path} line {number}: statement without ';' '{text[:60]}'")
                if key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                        raise ReadError(f"{path} line {number}: cannot read '{text}'")
                    layout.units = int(words[3])
                elif key == "DIEAREA":
                    corners = points(words[1:-1], path, number)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    layout.rows.append(read_row(words, path, number))
            else:
                raise ReadError(f"{path} line {number}: cannot read '{text[:60]}'")
    if section:
        raise ReadError(f"{path}: ends inside {section}")
    if not finished:
        raise ReadError(f"{path}: no END DESIGN")
    for name, value in (("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise ReadError(f"{path}: no {name}")
    return layout


def read_row(words, path, number):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
    body = words[1:-1]
    try:
        row = {"site": body[1], "x": int(body[2]), "y": int(body[3]), "nx": 1, "ny": 1, "sx": 0, "sy": 0}
        if len(body) > 5:
            if body[5] != "DO" or body[7] != "BY":
                raise ValueError
            row["nx"], row["ny"] = int(body[6]), int(body[8])
            if len(body) > 9:
                if body[9] != "STEP" or len(body) != 12:
                    raise ValueError
                row["sx"], row["sy"] = int(body[10]), int(body[11])
        elif len(body) != 5:
            raise ValueError
    except (ValueError, IndexError):
        raise ReadError(f"{path} line {number}: cannot read '{' '.join(words)}'") from None
    return row


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

def row_rects(layout, sites):
    rects = []
    for row in layout.rows:
        if row["site"] not in sites:
            raise ReadError(f"{layout.path}: no LEF size for site {row['site']}")
        width, height = (round(value * layout.units) for value in sites[row["site"]])
        step_x = row["sx"] or width
        step_y = row["sy"] or height
        rects.append((row["x"], row["y"], row["x"] + step_x * (row["nx"] - 1) + width,
                      row["y"] + step_y * (row["ny"] - 1) + height))
    return rects


def component_rect(component, master, units):
    width, height = (round(value * units) for value in master.size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def area_um2(value, units):
    return value / (units * units)


# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

class Stage:
    def __init__(self, label):
        self.label = label
        self.instances = {}
        self.classes = {}
        self.layout = None

    def count(self, name):
        return sum(1 for value in self.classes.values() if value == name)

    def area(self, name, masters):
        return sum(masters[self.instances[key]].size[0] * masters[self.instances[key]].size[1]
                   for key, value in self.classes.items() if value == name)


def netlist_module(path, block):
    if not os.path.isfile(path):
        raise ReadError(f"no netlist {path}")
    try:
        modules, _ = read_netlist(path)
    except NetlistError as error:
        raise ReadError(f"{path}: {error}") from None
    if block not in modules:
        raise ReadError(f"{path} has no module {block}")
    return modules[block]


def clock_tree(module, masters, classes):
    """Buffers, inverters and delay cells whose output reaches clock pins alone."""
    directions = {name: master.pins for name, master in masters.items()}
    try:
        connectivity = Connectivity(module, directions)
    except NetlistError as error:
        raise ReadError(str(error)) from None
    if connectivity.unknown_pins:
        instance, pin = connectivity.unknown_pins[0]
        raise ReadError(f"pin {pin} of {instance} is not in its LEF ({len(connectivity.unknown_pins)} such pins)")

    def is_clock_pin(instance, pin):
        kind = classes[instance.name]
        if kind == "macro":
            return bool(MACRO_CLOCK_PIN.search(pin))
        return pin in REGISTER_CLOCK_PINS.get(kind, ())

    outputs = {}
    for instance in module.instances:
        if classes[instance.name] not in ("buffer/inverter", "delay"):
            continue
        pins = [pin for pin, direction in masters[instance.master].pins.items() if direction == "output"]
        bits = instance.pins.get(pins[0], []) if len(pins) == 1 else []
        if len(bits) == 1:
            outputs[instance.name] = connectivity.find(bits[0])

    tree = set()
    changed = True
    while changed:
        changed = False
        for name, net in outputs.items():
            if name in tree or net in connectivity.port_loads:
                continue
            loads = [(instance, pin) for instance, pin, _ in connectivity.loads.get(net, [])
                     if classes[instance.name] not in PHYSICAL]
            if loads and all(is_clock_pin(instance, pin) or instance.name in tree for instance, pin in loads):
                tree.add(name)
                changed = True
    return tree


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def classify(stage, module, masters):
    for instance in module.instances:
        name = verilog_name(instance.name)
        stage.classes.setdefault(name, SPARE if SPARE_NAME.match(name) else class_of(masters[instance.master]))
    local = {instance.name: stage.classes[verilog_name(instance.name)] for instance in module.instances}
    for name in clock_tree(module, masters, local):
        stage.classes[verilog_name(name)] = CLOCK_TREE


def synthesis_stage(path, block, masters):
    stage = Stage("synthesis")
    module = netlist_module(path, block)
    for instance in module.instances:
        if instance.master not in masters:
            raise ReadError(f"{path}: no LEF for {instance.master} ({instance.name})")
        stage.instances[verilog_name(instance.name)] = instance.master
    classify(stage, module, masters)
    return stage


def layout_stage(label, def_path, netlist_path, block, masters):
    stage = Stage(label)
    stage.layout = read_def(def_path)
    for name, component in stage.layout.components.items():
        if component["master"] not in masters:
            raise ReadError(f"{def_path}: no LEF for {component['master']} ({name})")
        if component["status"] == "UNPLACED":
            raise ReadError(f"{def_path}: {name} is not placed")
        stage.instances[name] = component["master"]
    module = netlist_module(netlist_path, block)

    # the netlist and the DEF must hold the same cells, physical ones aside
    listed = {verilog_name(instance.name): instance.master for instance in module.instances}
    for name, master in listed.items():
        if stage.instances.get(name) != master:
            raise ReadError(f"{netlist_path}: {name} ({master}) is not in {def_path} with that master")
    for name, master in stage.instances.items():
        if name not in listed and class_of(masters[master]) not in PHYSICAL:
            raise ReadError(f"{def_path}: {name} ({master}) is not in {netlist_path}")
        stage.classes[name] = SPARE if SPARE_NAME.match(name) else class_of(masters[master])
    classify(stage, module, masters)
    return stage


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def rule(title):
    print()
    print("-" * 78)
    print(title)
    print("-" * 78)


def class_table(stages, masters):
    header = f"{'class':18}" + "".join(f"{stage.label:>20}" for stage in stages)
    print(header)
    print(f"{'':18}" + "".join(f"{'count':>8}{'um2':>12}" for _ in stages))
    for name in CLASSES:
        print(f"{name:18}" + "".join(f"{stage.count(name):>8,}{stage.area(name, masters):>12,.0f}" for stage in stages))
    groups = [("clock cells", ("clock gate", CLOCK_TREE)),
              ("std, no fill/tap", [name for name in CLASSES if name not in ("macro", "fill/decap", "tap")]),
              ("std, all", [name for name in CLASSES if name != "macro"])]
    for title, members in groups:
        print(f"{title:18}" + "".join(f"{sum(stage.count(name) for name in members):>8,}"
                                      f"{sum(stage.area(name, masters) for name in members):>12,.0f}"
                                      for stage in stages))


def utilization(stage, masters, sites, block):
    layout = stage.layout
    units = layout.units
    rows = row_rects(layout, sites)
    row_area = sum(area_um2((rect[2] - rect[0]) * (rect[3] - rect[1]), units) for rect in rows)
    macros = [component_rect(component, masters[component["master"]], units)
              for component in layout.components.values() if stage.classes[component["name"]] == "macro"]
    halos = []
    for component in layout.components.values():
        if "halo" in component:
            left, bottom, right, top = component["halo"][1]
            x0, y0, x1, y1 = component_rect(component, masters[component["master"]], units)
            halos.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    under_macros = sum(area_um2(overlap(row, macro), units) for row in rows for macro in macros)
    under_halos = sum(area_um2(overlap(row, halo), units) for row in rows for halo in halos) - under_macros * bool(halos)
    hard = [rect for kind, rect in layout.placement_blockages if kind == "hard"]
    soft = [rect for kind, rect in layout.placement_blockages if kind != "hard"]
    under_hard = sum(area_um2(overlap(row, rect), units) for row in rows for rect in hard)
    under_soft = sum(area_um2(overlap(row, rect), units) for row in rows for rect in soft)
    available = row_area - under_macros - under_halos - under_hard

    cells = sum(stage.area(name, masters) for name in CLASSES if name not in ("macro", "fill/decap", "tap"))
    taps = stage.area("tap", masters)
    antenna = stage.area("antenna", masters)
    die = layout.die
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    nearest = min((gap(row, macro) / units for row in rows for macro in macros), default=None)

    print(f"{stage.label}: {layout.path}")
    print(f"  die                     {width:.2f} x {height:.2f} um, aspect {max(width, height) / min(width, height):.3f}"
          + (f" (limit {ASPECT_LIMIT:.0f}:1)" if block == "mtd_part" else ""))
    print(f"  rows                    {len(layout.rows)} ROW statements, {row_area:,.1f} um2")
    print(f"  rows under macros       {under_macros:,.1f} um2 ({len(macros)} macros)"
          + (f", nearest row {nearest:.2f} um from a macro" if nearest is not None else ""))
    print(f"  rows under DEF halos    {under_halos:,.1f} um2 ({len(halos)} halos)")
    print(f"  rows under blockages    {under_hard:,.1f} um2 hard, {under_soft:,.1f} um2 soft or partial"
          f" ({len(hard)} hard, {len(soft)} soft or partial)")
    print(f"  placeable rows          {available:,.1f} um2 (rows less macros, halos and hard blockages)")
    print(f"  std cells, no tap       {cells:,.1f} um2 (fill, decap and tap out; antenna {antenna:,.1f} um2 in)")
    print(f"  utilization, no tap     {100 * cells / available:.2f}%"
          + (f" (target {100 * UTILIZATION_TARGET:.0f}%)" if block == "mtd_part" else ""))
    print(f"  utilization, with tap   {100 * (cells + taps) / available:.2f}% (tap {taps:,.1f} um2)")
    if soft:
        print(f"  soft-blocked rows out   {100 * cells / (available - under_soft):.2f}%")


def growth_table(first, last, masters):
    base = sum(first.area(name, masters) for name in CLASSES if name not in ("macro", "fill/decap", "tap"))
    grown = sum(last.area(name, masters) for name in CLASSES if name not in ("macro", "fill/decap", "tap"))
    print(f"std cells (fill, decap, tap out) {base:,.0f} um2 at {first.label}, {grown:,.0f} um2 at {last.label}: "
          f"{100 * (grown - base) / base:+.2f}%")
    print(f"{'class':18}{first.label:>12}{last.label:>12}{'change':>12}{'% synth':>10}")
    for name in CLASSES:
        if name in ("macro", "fill/decap"):
            continue
        before, after = first.area(name, masters), last.area(name, masters)
        print(f"{name:18}{before:>12,.0f}{after:>12,.0f}{after - before:>+12,.0f}{100 * (after - before) / base:>+9.2f}%")

    # register and logic change split by instance
    for name in ("register", "logic"):
        kept = added = removed = 0.0
        for instance, kind in last.classes.items():
            if kind != name:
                continue
            size = masters[last.instances[instance]].size
            if instance in first.instances:
                old = masters[first.instances[instance]].size
                kept += size[0] * size[1] - old[0] * old[1]
            else:
                added += size[0] * size[1]
        for instance, kind in first.classes.items():
            if kind == name and instance not in last.instances:
                size = masters[first.instances[instance]].size
                removed += size[0] * size[1]
        print(f"  {name}: {kept:+,.0f} um2 on kept instances (new master), {added:+,.0f} added, {-removed:+,.0f} removed")


def estimate_table(block, synthesis, final, signoff, partition_signoff, partition_spares):
    counted = [name for name in CLASSES if name not in ("macro", "fill/decap")]
    synthesized = sum(synthesis.count(name) for name in counted)
    placed = sum(final.count(name) for name in counted)
    estimate = ESTIMATE[block]
    figures = signoff["figures"]
    print(f"sign-off {signoff['name']}: synth_cells {figures.get('synth_cells')}, placed_cells {figures.get('placed_cells')}")
    print(f"here: synthesis {synthesized:,}, final {placed:,} (every instance but macros and fill/decap)")
    if figures.get("synth_cells") != synthesized or figures.get("placed_cells") != placed:
        raise ReadError("sign-off counts do not match these classes")
    print(f"{'class':18}{'synthesis':>10}{'final':>10}{'change':>10}")
    for name in counted:
        before, after = synthesis.count(name), final.count(name)
        print(f"{name:18}{before:>10,}{after:>10,}{after - before:>+10,}")
    print(f"{'total':18}{synthesized:>10,}{placed:>10,}{placed - synthesized:>+10,}")
    spares = final.count(SPARE)
    print(f"estimate {estimate:,}: synthesis {synthesized - estimate:+,}, placed {placed - estimate:+,}, "
          f"placed without the {spares:,} spare cells {placed - spares - estimate:+,}")
    if partition_signoff:
        part = partition_signoff["figures"]
        part_spares = partition_spares
        chip_synth = PARTITIONS * part["synth_cells"] + synthesized
        chip_placed = PARTITIONS * part["placed_cells"] + placed
        chip_spares = PARTITIONS * part_spares + spares
        chip_estimate = PARTITIONS * ESTIMATE["mtd_part"] + estimate
        print(f"chip: synthesized {PARTITIONS} x {part['synth_cells']:,} + {synthesized:,} = {chip_synth:,}, "
              f"placed {PARTITIONS} x {part['placed_cells']:,} + {placed:,} = {chip_placed:,}")
        print(f"chip against {chip_estimate:,}: synthesis {chip_synth - chip_estimate:+,}, placed {chip_placed - chip_estimate:+,}")
        print(f"chip without spare cells: placed {PARTITIONS} x {part['placed_cells'] - part_spares:,} + "
              f"{placed - spares:,} = {chip_placed - chip_spares:,} (spares {PARTITIONS} x {part_spares:,} + {spares:,} "
              f"= {chip_spares:,}), limit {PLACED_LIMIT:,}")
        return placed, spares, chip_placed - chip_spares
    return placed, spares, None


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def read_json(path):
    if not os.path.isfile(path):
        raise ReadError(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            return json.load(stream)
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="cell classes at synthesis, placement and final layout")
    parser.add_argument("--block", required=True, choices=sorted(ESTIMATE))
    parser.add_argument("build", help="build folder")
    parser.add_argument("--synth", help="synthesized netlist")
    parser.add_argument("--place-def")
    parser.add_argument("--place-netlist")
    parser.add_argument("--final-def")
    parser.add_argument("--final-netlist")
    parser.add_argument("--signoff", help="sign-off report.json of the block")
    parser.add_argument("--part-signoff", help="sign-off report.json of the partition, for the top")
    parser.add_argument("--platform-lef", help="folder of the kit's LEF files")
    args = parser.parse_args()

    block, build = args.block, args.build
    paths = {
        "synth": args.synth or os.path.join(build, block, "synth", f"{block}.v"),
        "place_def": args.place_def or os.path.join(build, block, "layout", "3_place.def"),
        "place_netlist": args.place_netlist or os.path.join(build, block, "layout", "3_place.v"),
        "final_def": args.final_def or os.path.join(build, block, "final", f"{block}.def"),
        "final_netlist": args.final_netlist or os.path.join(build, block, "final", f"{block}.v"),
        "signoff": args.signoff or os.path.join(build, "signoff", SIGNOFF_RUN[block], "report.json"),
    }
    part_signoff = args.part_signoff or os.path.join(build, "signoff", SIGNOFF_RUN["mtd_part"], "report.json")
    try:
        platform_lef = args.platform_lef
        if not platform_lef:
            if not os.environ.get("FLOW_HOME"):
                raise ReadError("FLOW_HOME is not set and --platform-lef is not given")
            platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        for path in paths.values():
            if not os.path.isfile(path):
                raise ReadError(f"no file {path}")

        masters, sites = {}, {}
        read_lef(os.path.join(platform_lef, "sg13g2_stdcell.lef"), masters, sites)
        macro_names = {"mtd_part"} if block == "mtd_top" else set()
        with open(paths["synth"]) as stream:
            macro_names |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", stream.read(), re.M))
        for path in master_lefs(platform_lef, build, macro_names):
            read_lef(path, masters, sites)

        synthesis = synthesis_stage(paths["synth"], block, masters)
        placement = layout_stage("placement", paths["place_def"], paths["place_netlist"], block, masters)
        final = layout_stage("final", paths["final_def"], paths["final_netlist"], block, masters)
        signoff = read_json(paths["signoff"])
        partition_signoff = None
        partition_spares = 0
        if block == "mtd_top":
            partition_signoff = read_json(part_signoff)
            partition_def = read_def(os.path.join(build, "mtd_part", "final", "mtd_part.def"))
            partition_spares = sum(1 for name in partition_def.components if SPARE_NAME.match(name))

        print(f"{block}: cell classes from {build}")
        for key, path in paths.items():
            print(f"  {key:14} {path}")

        rule("Classes (count, um2)")
        class_table([synthesis, placement, final], masters)

        rule("Utilization")
        utilization(placement, masters, sites, block)
        utilization(final, masters, sites, block)
        figures = signoff["figures"]
        print(f"sign-off {signoff['name']}: cell {figures.get('cell_area_um2')} um2, macro {figures.get('macro_area_um2')} um2, "
              f"core {figures.get('core_area_um2')} um2, utilisation_pct {figures.get('utilisation_pct')}")

        rule("Growth, synthesis to final")
        growth_table(synthesis, final, masters)

        rule(f"Instances against the estimate of {ESTIMATE[block]:,}")
        placed, spares, chip = estimate_table(block, synthesis, final, signoff, partition_signoff, partition_spares)
        print()
        if chip is None:
            print(f"PASS cell_classes {block}: final {placed:,} instances, {placed - spares:,} without spares, "
                  f"sign-off counts match")
            return 0
        if chip > PLACED_LIMIT:
            print(f"FAIL cell_classes {block}: chip placed without spares {chip:,}, "
                  f"{chip - PLACED_LIMIT:,} over the limit of {PLACED_LIMIT:,}")
            return 1
        print(f"PASS cell_classes {block}: chip placed without spares {chip:,}, limit {PLACED_LIMIT:,}")
        return 0
    except (ReadError, OSError) as error:
        print(f"FAIL cell_classes {block}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
