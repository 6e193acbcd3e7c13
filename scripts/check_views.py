#!/usr/bin/env python3
# ============================================================
# check_views.py : top views against pin plan and budgets
# ============================================================

import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib

TOP = "mtd_top"
EDGE_TOLERANCE_UM = 1.0
TAP_TOLERANCE_UM = 0.01
SYNCHRONOUS_CLOCKS = ("clk", "ring_clk")
DIRECTIONS = {"in": "input", "out": "output"}
TAP_TABLE = "Supply taps"


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Plan documents
# ------------------------------------------------------------

def rst_tables(path):
    """Simple tables of a reStructuredText file as (caption, rows of cells)."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. table:: (.+)$", lines[index])
        if not match:
            index += 1
            continue
        caption = match.group(1).strip()
        index += 1
        while index < len(lines) and not lines[index].strip().startswith("="):
            index += 1
        if index >= len(lines):
            raise CheckError(f"{path}: table '{caption}' has no border")
        border = lines[index]
        indent = len(border) - len(border.lstrip())
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        rules = 0
        rows = []
        index += 1
        while index < len(lines) and rules < 2:
            line = lines[index]
            if line.strip().startswith("=") and len(line) - len(line.lstrip()) == indent:
                rules += 1
            elif line.strip():
                cells = []
                for number, (start, end) in enumerate(columns):
                    stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
                    cells.append(line[start:stop].strip())
                if cells[0] or not rows:
                    rows.append(cells)
                else:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            index += 1
        tables.append((caption, rows[1:]))
    return tables


def find_table(tables, caption, path):
    for name, rows in tables:
        if name == caption:
            return rows
    raise CheckError(f"{path} has no table '{caption}'")


def plain_name(cell):
    return cell.replace("``", "").strip()


def read_port_plan(path):
    """name -> (direction, width, edge) from the top port table."""
    with open(path) as stream:
        text = stream.read()
    chains = re.search(r"NSC is the total number of scan chains, (\d+) as built", text)
    if not chains:
        raise CheckError(f"{path} does not give the scan chain count NSC")
    plan = {}
    for row in find_table(rst_tables(path), f"{TOP} ports", path):
        name, direction, width, edge = plain_name(row[0]), row[1], row[2], row[3]
        if direction not in DIRECTIONS:
            raise CheckError(f"{path}: port {name} has direction '{direction}'")
        width = int(chains.group(1)) if width == "NSC" else int(width)
        plan[name] = (DIRECTIONS[direction], width, edge)
    if not plan:
        raise CheckError(f"{path}: the top port table is empty")
    return plan


def read_port_clocks(path):
    """name -> clock of its functional budget, from the edge tables of the integration document."""
    clocks = {}
    for caption, rows in rst_tables(path):
        if not caption.endswith("edge pins"):
            continue
        for row in rows:
            name = re.sub(r"\[.*\]$", "", plain_name(row[0]))
            clocks[name] = plain_name(row[3])
    if not clocks:
        raise CheckError(f"{path} has no edge pin tables")
    return clocks


def read_taps(path, caption=TAP_TABLE):
    """(net, edge, centre x, width) of each supply tap."""
    taps = []
    for row in find_table(rst_tables(path), caption, path):
        if len(row) < 6:
            raise CheckError(f"{path}: tap row '{' '.join(row)}' is short")
        taps.append((row[1], row[2], float(row[3]), float(row[5])))
    return taps


def read_signoff(path):
    """Merged configuration, following include."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.pop("include", None)
    if included:
        base = read_signoff(included if os.path.isabs(included) else os.path.join(os.path.dirname(path), "..", included))
        for key, value in config.items():
            if isinstance(value, list) and isinstance(base.get(key), list):
                base[key] = base[key] + value
            elif isinstance(value, dict) and isinstance(base.get(key), dict):
                for inner, item in value.items():
                    if isinstance(item, list) and isinstance(base[key].get(inner), list):
                        base[key][inner] = base[key][inner] + item
                    else:
                        base[key][inner] = item
            else:
                base[key] = value
        return base
    return config


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

def read_lef(path):
    """Die size and, for each pin, its direction, use and port rectangles."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
    if size is None:
        raise CheckError(f"{path} gives no SIZE")
    return size, pins


def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else "inside"


def check_lef(path, plan, taps, faults, notes):
    size, pins = read_lef(path)
    seen = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        seen.setdefault(base, []).append(name)
        if base not in plan:
            faults.append(f"LEF pin {name} is not in the port plan")
            continue
        direction, _, edge = plan[base]
        if pin["direction"] != direction:
            faults.append(f"LEF pin {name} is {pin['direction']}, planned {direction}")
        if not pin["rects"]:
            faults.append(f"LEF pin {name} has no shape")
        for rect in pin["rects"]:
            where = edge_of(rect, size)
            if where != edge:
                faults.append(f"LEF pin {name} is on the {where} edge, planned {edge}")
    for name, (_, width, _) in sorted(plan.items()):
        count = len(seen.get(name, []))
        if count != width:
            faults.append(f"port {name} has {count} LEF pins, planned {width}")

    found = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            found.append((name, edge_of(rect, size), (rect[1] + rect[3]) / 2, rect[3] - rect[1]))
    unmatched = list(found)
    for net, edge, centre, width in taps:
        match = next((item for item in unmatched if item[0] == net and item[1] == edge
                      and abs(item[2] - centre) <= TAP_TOLERANCE_UM and abs(item[3] - width) <= TAP_TOLERANCE_UM), None)
        if match is None:
            faults.append(f"no {net} tap of {width} um at x = {centre} on the {edge} edge")
        else:
            unmatched.remove(match)
    for net, edge, centre, width in unmatched:
        faults.append(f"unplanned {net} shape of {width:.2f} um at x = {centre:.2f} on the {edge} edge")
    notes.append(f"LEF {path}: {sum(len(names) for names in seen.values())} signal pins of {len(seen)} ports, "
                 f"{len(found)} supply shapes against {len(taps)} planned taps")


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f"{path}: cannot read near '{name} {tokens[position]}'")
        position += 1

    try:
        if tokens[0] != "library":
            raise CheckError(f"{path} is no Liberty library")
        position = 1
        root = Group("library", arguments())
        position += 1
        body(root)
    except IndexError:
        raise CheckError(f"{path} ends inside a group") from None
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        variables, indexes = templates.get(group.arguments[0], ([], []))
        indexes = list(indexes)
        for number in (1, 2):
            own = group.complex.get(f"index_{number}")
            if own:
                while len(indexes) < number:
                    indexes.append([])
                indexes[number - 1] = numbers(own[0][0])
        self.variables = variables
        self.indexes = indexes
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows

    def at(self, point):
        """Linear interpolation, clamped to the table, at {variable: value}."""
        if len(self.values) == 1 and len(self.values[0]) == 1:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.indexes) == 1 or len(self.values) == 1:
            return interpolate(self.indexes[0], self.values[0] if len(self.values) == 1 else
                               [row[0] for row in self.values], coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, value):
    if len(index) != len(values):
        raise CheckError("a Liberty table does not match its index")
    if len(index) == 1:
        return values[0]
    value = min(max(value, index[0]), index[-1])
    upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    lower = upper - 1
    share = (value - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_cell(path):
    library = read_liberty(path)
    templates = {}
    for template in library.each("lu_table_template"):
        variables = [template.attributes[f"variable_{number}"] for number in (1, 2, 3)
                     if f"variable_{number}" in template.attributes]
        indexes = [numbers(template.complex[f"index_{number}"][0][0]) for number in (1, 2, 3)
                   if f"index_{number}" in template.complex]
        templates[template.arguments[0]] = (variables, indexes)
    cells = [cell for cell in library.each("cell") if cell.arguments[0] == TOP]
    if len(cells) != 1:
        raise CheckError(f"{path} holds no cell {TOP}")
    return cells[0], templates


def arc_value(timing, kinds, templates, point, pick):
    values = []
    for kind in kinds:
        for group in timing.each(kind):
            values.append(Table(group, templates).at(point))
    if not values:
        raise CheckError(f"arc {timing.attributes.get('timing_type')} has no {' or '.join(kinds)} table")
    return pick(values)


def check_liberty(path, plan, clocks, config, slew, faults, notes):
    cell, templates = liberty_cell(path)
    pins = {pin.arguments[0]: pin for pin in cell.each("pin")}
    for bus in cell.each("bus"):
        for pin in bus.each("pin"):
            pins[pin.arguments[0]] = pin

    for name, (direction, width, _) in plan.items():
        names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in names:
            if bit not in pins:
                faults.append(f"{path}: no pin {bit}")
            elif pins[bit].attributes.get("direction") != direction:
                faults.append(f"{path}: pin {bit} is {pins[bit].attributes.get('direction')}, planned {direction}")

    periods = {}
    uncertainty = {}
    for clock in config.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            periods[clock["name"]] = clock["period_ns"]
            uncertainty[clock["name"]] = clock.get("uncertainty_ns", [0.0, 0.0])
    load = None
    budgets = []
    for port in config.get("timing", {}).get("port", []):
        if "func" not in port.get("modes", []):
            continue
        if "load_ff" in port:
            load = port["load_ff"] / 1000.0
        if "input_ns" in port or "output_ns" in port:
            budgets.append(port)
    if load is None:
        raise CheckError("the sign-off configuration gives no output load")

    # clock insertion, taken midway between the view's shortest and longest tree path
    latency = {}
    for clock in SYNCHRONOUS_CLOCKS:
        if clock not in pins:
            raise CheckError(f"{path}: no clock pin {clock}")
        point = {"input_net_transition": slew, "related_pin_transition": slew}
        paths = {}
        for timing in pins[clock].each("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                pick = min if kind.startswith("min") else max
                paths[kind] = arc_value(timing, ("cell_rise", "cell_fall"), templates, point, pick)
        if len(paths) != 2:
            raise CheckError(f"{path}: clock {clock} has no tree path arcs")
        latency[clock] = (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2

    judged = 0
    worst = {}
    for name, (direction, width, _) in sorted(plan.items()):
        clock = clocks.get(name)
        if clock not in SYNCHRONOUS_CLOCKS:
            continue
        entries = [port for port in budgets if any(fnmatch.fnmatchcase(name, pattern) for pattern in port["name"])
                   and port["name"] != ["*"]]
        key = "input_ns" if direction == "input" else "output_ns"
        entries = [port for port in entries if key in port]
        if not entries:
            faults.append(f"port {name} on {clock} has no {key.split('_')[0]} budget in the sign-off configuration")
            continue
        low, high = entries[0][key]
        period = periods[clock]
        hold_margin, setup_margin = uncertainty[clock]
        edge = latency[clock]
        names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in names:
            pin = pins.get(bit)
            if pin is None:
                continue
            arcs = {}
            for timing in pin.each("timing"):
                arcs.setdefault((timing.attributes.get("related_pin"), timing.attributes.get("timing_type")), []).append(timing)
            others = sorted({related for related, _ in arcs if related != clock})
            if others:
                faults.append(f"{path}: {bit} has arcs to {', '.join(others)}, planned {clock} alone")
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew, "total_output_net_capacitance": load}
            if direction == "input":
                needed = ("setup_rising", "hold_rising")
                if any((clock, kind) not in arcs for kind in needed):
                    faults.append(f"{path}: {bit} lacks a setup or hold arc to {clock}")
                    continue
                setup = max(arc_value(timing, ("rise_constraint", "fall_constraint"), templates, point, max)
                            for timing in arcs[(clock, "setup_rising")])
                hold = max(arc_value(timing, ("rise_constraint", "fall_constraint"), templates, point, max)
                           for timing in arcs[(clock, "hold_rising")])
                slacks = {"setup": period - setup_margin - (edge + high) - setup,
                          "hold": (edge + low) - hold - hold_margin}
            else:
                if (clock, "rising_edge") not in arcs:
                    faults.append(f"{path}: {bit} lacks a clock-to-output arc from {clock}")
                    continue
                delays = [arc_value(timing, ("cell_rise", "cell_fall"), templates, point, max)
                          for timing in arcs[(clock, "rising_edge")]]
                earliest = [arc_value(timing, ("cell_rise", "cell_fall"), templates, point, min)
                            for timing in arcs[(clock, "rising_edge")]]
                slacks = {"setup": period - setup_margin - high - (max(delays) - edge),
                          "hold": (min(earliest) - edge) - low - hold_margin}
            judged += 1
            for check, slack in slacks.items():
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, bit)
                if slack < 0:
                    faults.append(f"{path}: {bit} misses its {key.split('_')[0]} budget in {check} by {-slack:.3f} ns")
    if judged == 0:
        raise CheckError(f"{path}: no budgeted port was judged")
    notes.append(f"Liberty {path}: {judged} pins judged, clock insertion "
                 + ", ".join(f"{clock} {value:.3f} ns" for clock, value in latency.items())
                 + "; worst " + ", ".join(f"{check} {slack:+.3f} ns ({bit})" for check, (slack, bit) in sorted(worst.items())))


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top LEF and Liberty views against the pin plan and port budgets")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plan", required=True, help="interface specification, with the top port table")
    parser.add_argument("--taps", required=True, help="integration guide, with the edge pin and supply tap tables")
    parser.add_argument("--tap-table", default=TAP_TABLE,
                        help="caption of the supply tap table of the integration guide, which follows the outline")
    parser.add_argument("--signoff", required=True, help="sign-off configuration of the top")
    parser.add_argument("--slew", type=float, default=0.1, help="input and clock transition at the pins, ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    label = f"views {args.lef}"
    faults = []
    notes = []
    try:
        for path in [args.lef, args.plan, args.taps, args.signoff] + args.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        plan = read_port_plan(args.plan)
        clocks = read_port_clocks(args.taps)
        taps = read_taps(args.taps, args.tap_table)
        config = read_signoff(args.signoff)
        check_lef(args.lef, plan, taps, faults, notes)
        for path in args.liberty:
            check_liberty(path, plan, clocks, config, args.slew, faults, notes)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("".join(line + "\n" for line in notes + faults))
    for line in notes:
        print(f"  {line}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more in {args.report}")
    if faults:
        print(f"FAIL {label}: {len(faults)} mismatches")
        return 1
    print(f"PASS {label}: pins, taps and arcs match the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
