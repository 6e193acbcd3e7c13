#!/usr/bin/env python3
# ============================================================
# delay_cells.py : hold and delay cells of the top layout
# ============================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from verilog_netlist import Connectivity, NetlistError, read_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "mtd_top"
PARTITION = "mtd_part"

# Stage netlists in flow order, with the mode each stage's repair reads
# and its report from before the repair. Placement and detailed routing
# insert no hold cells.
STAGES = [
    ("3_place",   None,    None),
    ("4_cts",     "func",  None),
    ("5_1_grt",   "func",  None),
    ("5_1_shift", "shift", "5_1_shift_before"),
    ("5_1_capture", "capture", "5_1_capture_before"),
    ("5_2_route", None,    None),
    ("5_3_eco",   "func",  "5_3_before"),
    ("5_4_shift", "shift", "5_4_shift_before"),
    ("5_5_capture", "capture", "5_5_capture_before"),
]

MODES = {stage: mode for stage, mode, _ in STAGES}


# Stages of the flow before release 1.2, which --stages can name.
OLDER_STAGES = [
    ("4_1_shift", "shift", "4_1_shift_before"),
    ("4_2_capture", "capture", "4_2_capture_before"),
]


def select_stages(text):
    known = {stage: (mode, before) for stage, mode, before in STAGES + OLDER_STAGES}
    chosen = []
    for item in text.split(","):
        stage, _, before = item.strip().partition("=")
        if stage not in known:
            raise ReportError(f"--stages: unknown stage {stage}")
        mode, default = known[stage]
        chosen.append((stage, mode, before or default))
    STAGES[:] = chosen
    MODES.clear()
    MODES.update({stage: mode for stage, mode, _ in STAGES})
TEST_MODES = ("func", "shift", "capture")

DELAY_MASTER = re.compile(r"^sg13g2_dlygate\w*$")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_g\d+_")
CROSSING = ("u_ring", "u_config")
TRACE_DEPTH = 6
SPLIT = ["crossing D", "scan-in", "partition cfg_", "partition seg_", "partition other",
         "output port", "other"]


class ReportError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def prefix(name, levels):
    return ".".join(plain(name).split(".")[:levels])


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"no file {path}")
    return path


# ------------------------------------------------------------
# Liberty and LEF
# ------------------------------------------------------------

def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ReportError("Liberty group without its closing brace")


def read_liberty(path):
    """Pin directions and a kind (register, latch, gate, repeater, tie, logic) per cell."""
    with open(need_file(path)) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.DOTALL)
    directions = {}
    kinds = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        name = match.group(1)
        pins = {}
        functions = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            if not direction:
                raise ReportError(f"{path}: {name} pin {pin.group(1)} has no direction")
            pins[pin.group(1)] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction.group(1) == "output":
                functions.append(re.sub(r"[\s()]", "", function.group(1)) if function else "")
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        if re.search(r"\bclock_gating_integrated_cell\s*:", body):
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "register"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif not functions:
            kind = "passive"
        elif not inputs:
            kind = "tie"
        elif len(inputs) == 1 and functions in ([inputs[0]], [f"!{inputs[0]}"]):
            kind = "repeater"
        else:
            kind = "logic"
        directions[name] = pins
        kinds[name] = kind
    if not directions:
        raise ReportError(f"{path}: no cells read")
    return directions, kinds


def read_lef_directions(path, macro):
    with open(need_file(path)) as stream:
        text = stream.read()
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise ReportError(f"{path} holds no macro {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body.group(1), re.MULTILINE | re.DOTALL):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        if not direction:
            raise ReportError(f"{path}: {macro} pin {pin.group(1)} has no direction")
        pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1).lower()
    if not pins:
        raise ReportError(f"{path}: {macro} has no pins")
    return pins


# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

def read_top(path, top):
    try:
        modules, _ = read_netlist(need_file(path))
    except NetlistError as error:
        message = str(error)
        where = re.match(r"^offset (\d+): (.*)$", message)
        if where:
            with open(path) as stream:
                line = stream.read().count("\n", 0, int(where.group(1))) + 1
            message = f"line {line}: {where.group(2)}"
        raise ReportError(f"{path}: {message}")
    if top not in modules:
        raise ReportError(f"{path} holds no module {top}")
    return modules[top]


def stage_masters(layout, top):
    masters = {}
    for stage, _, _ in STAGES:
        module = read_top(os.path.join(layout, f"{stage}.v"), top)
        masters[stage] = {plain(instance.name): instance.master for instance in module.instances}
    return masters


def insertion(name, wanted, masters):
    """First stage whose netlist holds the instance as a cell that wanted() accepts."""
    seen = None
    for stage, mode, _ in STAGES:
        master = masters[stage].get(name)
        if master is None:
            continue
        if seen is None:
            seen = stage
        if wanted(master):
            return stage, mode, "inserted" if seen == stage else f"resized (from {seen})"
    return "final", None, "inserted"


# ------------------------------------------------------------
# Tracing
# ------------------------------------------------------------

class Tracer:
    def __init__(self, connectivity, directions, kinds, levels):
        self.net = connectivity
        self.kinds = kinds
        self.levels = levels
        self.inputs = {}
        self.outputs = {}
        for instance in connectivity.module.instances:
            pins = directions[instance.master]
            inputs, outputs = [], []
            for pin, bits in instance.pins.items():
                nets = [connectivity.find(bit) for bit in bits]
                (outputs if pins.get(pin) == "output" else inputs).extend(nets)
            self.inputs[instance.name] = inputs
            self.outputs[instance.name] = outputs

    def kind(self, instance):
        if instance.master == PARTITION:
            return "partition"
        return self.kinds[instance.master]

    def fanout(self, net):
        """Loads of a net past buffers, inverters and delay cells."""
        loads = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.net.port_loads.get(net, []):
                loads.append(("port", None, bit))
            for instance, pin, index in self.net.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "repeater":
                    nets += self.outputs[instance.name]
                elif kind != "passive":
                    if instance.master == PARTITION and len(instance.pins[pin]) > 1:
                        pin = f"{pin}[{index}]"
                    loads.append((kind, instance, pin))
        return loads

    def classify(self, load):
        kind, instance, pin = load
        if kind == "port":
            return "out port", pin, {"port"}, []
        where = f"{plain(instance.name)}/{pin}"
        capture = {prefix(instance.name, self.levels)}
        if kind == "register":
            return f"reg {pin}", where, capture, []
        if kind == "latch":
            return "latch D" if pin == "D" else "latch other", where, capture, []
        if kind == "gate":
            return f"gate {pin}", where, capture, []
        if kind == "partition":
            group = next((name for name in ("cfg_", "seg_", "scan_in") if pin.startswith(name)), "other")
            return f"part {group}", where, capture, []
        return "logic", where, capture, []

    def endpoints(self, net):
        """Endpoint classes of a net; a gate input is followed one level to its own loads."""
        found = []
        for load in self.fanout(net):
            endpoint = self.classify(load)
            label, where = endpoint[:2]
            if label != "logic":
                found.append(endpoint)
                continue
            behind = []
            for output in self.outputs[load[1].name]:
                behind += [self.classify(item) for item in self.fanout(output)]
            if behind and all(item[0] != "logic" for item in behind):
                classes = "/".join(sorted({item[0] for item in behind}))
                captures = set().union(*(item[2] for item in behind))
                found.append((f"logic>{classes}", where, captures, [item[1] for item in behind]))
            else:
                found.append(("logic", where, {"logic"}, [item[1] for item in behind]))
        return found

    def chain_start(self, instance):
        """Input net of the first repeater of the chain that holds the instance."""
        net = self.inputs[instance.name][0]
        seen = {instance.name}
        while True:
            drivers = self.net.drivers.get(net, [])
            if len(drivers) != 1:
                return net
            driver = drivers[0][0]
            if self.kind(driver) != "repeater" or driver.name in seen:
                return net
            seen.add(driver.name)
            net = self.inputs[driver.name][0]

    def launch(self, net, depth=TRACE_DEPTH):
        """Launch points behind a net, through logic up to a depth."""
        # Nets are taken in order of logic depth, repeaters counting none, so
        # a net reached on two paths is judged at the shorter.
        sources = set()
        frontier = deque([(net, 0)])
        seen = set()
        while frontier:
            net, level = frontier.popleft()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.net.port_drivers:
                sources.add("port")
            for instance, _, _ in self.net.drivers.get(net, []):
                kind = self.kind(instance)
                if kind in ("register", "latch", "gate", "partition"):
                    sources.add(prefix(instance.name, self.levels))
                elif kind == "repeater":
                    frontier.appendleft((self.inputs[instance.name][0], level))
                elif kind == "logic":
                    if level >= depth:
                        sources.add("deep")
                        continue
                    frontier.extend((item, level + 1) for item in self.inputs[instance.name])
        return sources


# ------------------------------------------------------------
# Hold reports
# ------------------------------------------------------------

def read_stage_report(path):
    values = {}
    with open(need_file(path)) as stream:
        for line in stream:
            match = re.match(r"^(\w+)\s+(-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for key in ("slow_hold_ns", "slow_hold_tns_ns", "fast_hold_ns", "fast_hold_tns_ns"):
        if key not in values:
            raise ReportError(f"{path} has no {key}")
    return values


def read_hold_paths(path):
    paths = []
    with open(need_file(path)) as stream:
        text = stream.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        corner = re.search(r"^Corner: (\w+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (\S+)", block, re.MULTILINE)
        start = re.search(r"^Startpoint: (\S+)", block)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.MULTILINE)
        pins = re.findall(r"^\s+-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \(", block.split("data arrival time")[0], re.MULTILINE)
        if not (corner and group and slack and pins):
            raise ReportError(f"{path}: cannot read the path from {start.group(1) if start else '?'}")
        paths.append({"start": start.group(1), "end": pins[-1], "corner": corner.group(1),
                      "group": group.group(1), "slack": float(slack.group(1))})
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def read_hold_log(path):
    """Hold cells that each repair of a stage log reports inserting."""
    with open(need_file(path)) as stream:
        text = stream.read()
    return sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text))


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def cell_group(endpoints, launch):
    """Group of the split a cell goes to, by its most telling endpoint."""
    labels = {endpoint[0] for endpoint in endpoints}
    crossing = CROSSING[0] in launch and any(CROSSING[1] in capture for label, _, capture, _ in endpoints
                                             if label in ("reg D", "logic>reg D"))
    if crossing:
        return "crossing D"
    if labels & {"reg SCD", "part scan_in"}:
        return "scan-in"
    for name in ("cfg_", "seg_", "other"):
        if f"part {name}" in labels:
            return f"partition {name}"
    if "out port" in labels:
        return "output port"
    return "other"


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join(f"{{:<{widths[0]}}}" if column == 0 else f"{{:>{widths[column]}}}"
                     for column in range(len(header)))
    print(line.format(*header))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print(line.format(*row))


def percent(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/nonexistent")
    build = os.path.join(ROOT, "build")
    parser = argparse.ArgumentParser(description="Delay and hold cells of the top layout, "
                                                 "their endpoints and the stage that inserted them")
    parser.add_argument("--netlist", default=os.path.join(build, TOP, "final", f"{TOP}.v"))
    parser.add_argument("--layout", default=os.path.join(build, TOP, "layout"),
                        help="folder of stage netlists, logs and reports")
    parser.add_argument("--liberty", default=os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib",
                                                          "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--part-lef", default=os.path.join(build, PARTITION, "views", f"{PARTITION}.lef"))
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--levels", type=int, default=1, help="hierarchy levels in a module prefix")
    parser.add_argument("--pairs", type=int, default=12, help="launch and capture pairs listed")
    parser.add_argument("--csv", help="one row per cell")
    parser.add_argument("--stages", help="stages of an older flow, comma-separated, each STAGE or "
                        "STAGE=BEFORE_REPORT; modes are taken from the stage names")
    args = parser.parse_args()

    try:
        if args.stages:
            select_stages(args.stages)
        # inputs
        directions, kinds = read_liberty(args.liberty)
        directions[PARTITION] = read_lef_directions(args.part_lef, PARTITION)
        top = read_top(args.netlist, args.top)
        unknown = sorted({instance.master for instance in top.instances} - set(directions))
        if unknown:
            raise ReportError(f"{args.netlist}: no pin directions for {', '.join(unknown[:5])}")
        try:
            connectivity = Connectivity(top, directions)
        except NetlistError as error:
            raise ReportError(f"{args.netlist}: {error}")
        if connectivity.unknown_pins:
            instance, pin = connectivity.unknown_pins[0]
            raise ReportError(f"{args.netlist}: {len(connectivity.unknown_pins)} pins of unknown direction, "
                              f"first {plain(instance)}/{pin}")
        tracer = Tracer(connectivity, directions, kinds, args.levels)

        # Spare cells sit unconnected until a metal change takes them into
        # use, so they are counted apart and never traced.
        cells = []
        spares = []
        for instance in top.instances:
            name = plain(instance.name)
            if SPARE_NAME.match(name):
                if DELAY_MASTER.match(instance.master):
                    spares.append(instance)
            elif DELAY_MASTER.match(instance.master):
                cells.append(("delay", instance))
            elif HOLD_NAME.match(name) and kinds.get(instance.master) == "repeater":
                cells.append(("hold buffer", instance))
        if not any(kind == "delay" for kind, _ in cells):
            raise ReportError(f"{args.netlist}: no delay cells")
        for _, instance in cells:
            if len(tracer.inputs[instance.name]) != 1 or len(tracer.outputs[instance.name]) != 1:
                raise ReportError(f"{args.netlist}: {plain(instance.name)} is not connected on both pins")

        masters = stage_masters(args.layout, args.top)

        # cells, endpoints and launches
        rows = []
        for kind, instance in cells:
            name = plain(instance.name)
            if kind == "delay":
                stage, mode, origin = insertion(name, DELAY_MASTER.match, masters)
            else:
                stage, mode, origin = insertion(name, lambda master: True, masters)
            endpoints = tracer.endpoints(tracer.outputs[instance.name][0])
            launch = tracer.launch(tracer.chain_start(instance))
            if not endpoints:
                endpoints = [("unloaded", "-", set(), [])]
            labels = sorted({endpoint[0] for endpoint in endpoints})
            rows.append({
                "name": name, "kind": kind, "cell": instance.master, "stage": stage, "mode": mode or "-",
                "origin": origin, "endpoints": endpoints, "launch": launch,
                "class": labels[0] if len(labels) == 1 else "mixed:" + "+".join(labels),
                "group": cell_group(endpoints, launch),
            })

        # stage netlists and logs
        stage_rows = []
        for stage, mode, _ in STAGES:
            present = {name: master for name, master in masters[stage].items() if not SPARE_NAME.match(name)}
            delay_present = sum(1 for master in present.values() if DELAY_MASTER.match(master))
            hold_present = sum(1 for name in present if HOLD_NAME.match(name))
            log = os.path.join(args.layout, f"{stage}.log")
            logged = read_hold_log(log) if mode else 0
            kept = Counter(row["cell"] for row in rows if row["stage"] == stage and row["kind"] == "delay")
            final_hold = sum(1 for row in rows if row["stage"] == stage and row["kind"] != "delay")
            stage_rows.append((stage, mode or "-", delay_present, hold_present, logged if mode else "-",
                               "/".join(str(kept[f"sg13g2_dlygate4sd{size}_1"]) for size in (1, 2, 3)),
                               final_hold))
        other_delay = sorted({row["cell"] for row in rows if row["kind"] == "delay"}
                             - {f"sg13g2_dlygate4sd{size}_1" for size in (1, 2, 3)})
        connected = sum(1 for instance in spares if tracer.inputs[instance.name] and tracer.outputs[instance.name])
        print(f"Delay and hold cells of {args.top}: {args.netlist}")
        print(f"spare delay cells left out: {len(spares):,}, {connected:,} of them connected on both pins")
        print_table("Cells by stage, spares out (held in the stage netlist; first seen there and kept to the "
                    "final netlist)",
                    ("stage", "mode", "dlygate in netlist", "hold* in netlist", "hold cells logged",
                     "kept sd1/sd2/sd3", "hold buffers kept"), stage_rows)
        if other_delay:
            print(f"other delay cells: {', '.join(other_delay)}")

        repair_stages = [stage for stage, mode, _ in STAGES if mode] + (
            ["final"] if any(row["stage"] == "final" for row in rows) else [])
        for kind in ("delay", "hold buffer"):
            chosen = [row for row in rows if row["kind"] == kind]
            counts = Counter((row["class"], row["stage"]) for row in chosen)
            classes = sorted({row["class"] for row in chosen}, key=lambda label: (-sum(
                counts[(label, stage)] for stage in repair_stages), label))
            table = []
            for label in classes:
                table.append([label] + [counts[(label, stage)] or "" for stage in repair_stages]
                             + [sum(counts[(label, stage)] for stage in repair_stages)])
            table.append(["total"] + [sum(counts[(label, stage)] for label in classes) for stage in repair_stages]
                         + [len(chosen)])
            header = ["endpoint class"] + [f"{stage} {MODES.get(stage) or ''}".strip()
                                           for stage in repair_stages] + ["all"]
            title = "Delay cells" if kind == "delay" else "Hold buffers"
            print_table(f"{title} by stage, mode and endpoint class (cells)", header, table)

        # split
        table = []
        for group in SPLIT:
            row = [group]
            for kind in ("delay", "hold buffer"):
                for mode in TEST_MODES:
                    row.append(sum(1 for item in rows if item["kind"] == kind and item["mode"] == mode
                                   and item["group"] == group))
            members = [item for item in rows if item["group"] == group]
            pins = {endpoint[1] for item in members for endpoint in item["endpoints"]}
            crossing = {where for item in members for _, where, capture, _ in item["endpoints"]
                        if CROSSING[0] in item["launch"] and CROSSING[1] in capture}
            row += [len(pins), percent(len(crossing), len(pins))]
            table.append(row)
        columns = [f"{kind} {mode}" for kind in ("delay", "hold buf") for mode in TEST_MODES]
        totals = ["total"] + [sum(row[column] for row in table) for column in range(1, len(columns) + 2)] + [""]
        print_table("Split of cells by mode, and endpoint pins on u_ring to u_config crossings",
                    ["group"] + columns + ["endpoints", "on crossing"], table + [totals])

        # crossing share per class
        table = []
        order = {stage: position for position, (stage, _, _) in enumerate(STAGES)}
        keys = sorted({(row["stage"], endpoint[0]) for row in rows for endpoint in row["endpoints"]},
                      key=lambda key: (order.get(key[0], len(order)), key[1]))
        for stage, label in keys:
            pins = set()
            crossing = set()
            for row in rows:
                if row["stage"] != stage:
                    continue
                for item_label, where, capture, _ in row["endpoints"]:
                    if item_label == label:
                        pins.add(where)
                        if CROSSING[0] in row["launch"] and CROSSING[1] in capture:
                            crossing.add(where)
            table.append((stage, MODES.get(stage) or "-", label, len(pins), len(crossing),
                          percent(len(crossing), len(pins))))
        print_table("Endpoint pins served, by stage and class", ("stage", "mode", "endpoint class", "pins",
                                                                  "u_ring>u_config", "share"), table)

        # launch and capture
        pairs = Counter()
        for row in rows:
            for label, _, capture, _ in row["endpoints"]:
                if label not in ("reg D", "logic>reg D"):
                    continue
                for source in row["launch"] or {"none"}:
                    for sink in capture:
                        pairs[(row["mode"], source, sink)] += 1
        ranked = sorted(pairs.items(), key=lambda item: (-item[1], item[0]))[:args.pairs]
        table = [(mode, source, sink, count) for (mode, source, sink), count in ranked]
        print_table(f"Launch and capture prefixes of D pins, top {args.pairs} (cell and endpoint pairs)",
                    ("mode", "launch", "capture", "count"), table)

        # corners
        table = []
        notes = []
        by_pin = {}
        for row in rows:
            for label, where, _, behind in row["endpoints"]:
                for pin in [where] + behind:
                    by_pin.setdefault((row["stage"], pin), set()).add(label)
        for stage, mode, before in STAGES:
            if not mode:
                continue
            after = read_stage_report(os.path.join(args.layout, f"{stage}.rpt"))
            line = [stage, mode]
            if before:
                values = read_stage_report(os.path.join(args.layout, f"{before}.rpt"))
                line += [f"{values['slow_hold_ns']:.3f}/{values['slow_hold_tns_ns']:.2f}",
                         f"{values['fast_hold_ns']:.3f}/{values['fast_hold_tns_ns']:.2f}"]
                listed = read_hold_paths(os.path.join(args.layout, f"{before}_hold.rpt"))
                failing = [path for path in listed if path["slack"] < 0.0]
                if not failing:
                    notes.append(f"  {stage}: none of {len(listed)} listed paths fails")
                for path in failing:
                    served = by_pin.get((stage, path["end"]), {"no cell of the stage"})
                    notes.append(f"  {stage}: {path['corner']:<4} {path['slack']:6.2f} {path['start']} -> "
                                 f"{path['end']} ({', '.join(sorted(served))})")
            else:
                line += ["not written", "not written"]
            line += [f"{after['slow_hold_ns']:.3f}", f"{after['fast_hold_ns']:.3f}",
                     "fast" if after["fast_hold_ns"] < after["slow_hold_ns"] else "slow"]
            table.append(line)
        print_table("Hold before and after each repair (WNS/TNS ns)",
                    ("stage", "mode", "before slow", "before fast", "after slow", "after fast", "least after"),
                    table)
        print("\nFailing hold paths listed before repair, with the classes of the stage's cells that reach the endpoint")
        print("\n".join(notes) if notes else "  none")

        if args.csv:
            with open(args.csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(("name", "kind", "cell", "stage", "mode", "origin", "endpoint_class", "group",
                                 "endpoints", "launch"))
                for row in rows:
                    writer.writerow((row["name"], row["kind"], row["cell"], row["stage"], row["mode"],
                                     row["origin"], row["class"], row["group"],
                                     ";".join(f"{endpoint[0]}:{endpoint[1]}" for endpoint in row["endpoints"]),
                                     "+".join(sorted(row["launch"])) or "none"))
            print(f"\n{len(rows)} rows in {args.csv}")
        delay = sum(1 for row in rows if row["kind"] == "delay")
        print(f"\nPASS delay_cells {args.top}: {delay:,} delay cells and {len(rows) - delay:,} hold buffers traced, "
              f"{len(spares):,} spare delay cells left out")
        return 0
    except (ReportError, OSError) as error:
        print(f"FAIL delay_cells {args.top}: cannot run: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
