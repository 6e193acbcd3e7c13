#!/usr/bin/env python3
# ============================================================
# cell_origin.py : layout instances by stage and reason
# ============================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import delay_cells
from cell_classes import ReadError as LefError, read_lef
from delay_cells import ReportError, plain, prefix
from verilog_netlist import Connectivity, NetlistError

STAGES = {
    "mtd_part": ["2_floorplan", "3_1_global", "3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco",
                 "6_final"],
    "mtd_top": ["2_floorplan", "3_1_global", "3_place", "4_cts", "5_1_grt", "5_1_shift", "5_1_capture",
                "5_2_route", "5_3_eco", "5_4_shift", "5_5_capture", "6_final"],
}
MODES = {"3_place": "func", "4_cts": "func", "5_1_grt": "func", "5_3_eco": "func", "4_1_shift": "shift", "5_1_shift": "shift",
         "5_4_shift": "shift", "4_2_capture": "capture", "5_1_capture": "capture", "5_5_capture": "capture"}
BEFORE = {"4_1_shift": "4_1_shift_before", "4_2_capture": "4_2_capture_before", "5_1_shift": "5_1_shift_before",
          "5_1_capture": "5_1_capture_before", "5_3_eco": "5_3_before", "5_4_shift": "5_4_shift_before",
          "5_5_capture": "5_5_capture_before"}
PLACEMENT_REPAIR_STAGE = "3_1_global"
CORNERS = ("slow", "fast")

PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_|tap")
DELAY = re.compile(r"^sg13g2_dlygate")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"antenna")
RESET_PINS = ("RESET_B", "SET_B")

# Reasons by instance name, first match wins. Ties and antenna diodes
# go by master, the repeaters of repair passes may move to a tree by
# tracing (tree_reason).
NAME_RULES = [
    (r"^clkbuf_", "clock tree", "tree builder"),
    (r"^clock_trunk_\d+$", "clock tree", "trunk and bank buffers"),
    (r"^port_delay_\d+$", "clock tree", "port register delay"),
    (r"^port_final_\d+$", "clock tree", "port register buffer"),
    (r"^ring_delay_\d+$", "clock tree", "ring delay"),
    (r"^ring_status_clock$", "clock tree", "ring status tap"),
    (r"^launch_delay_\d+$", "clock tree", "launch bank delay"),
    (r".*_clock_(lead|pin)$", "clock tree", "SRAM clock lead"),
    (r"^write_delay_\d+$", "clock tree", "SRAM write bank delay"),
    (r"^hold\d+$", "hold", None),
    (r"^input\d+$", "port buffer", "input"),
    (r"^output\d+$", "port buffer", "output"),
    (r"^port_buffer_\d+$", "port buffer", "open port"),
    (r"^scan_out_(buffer|gate)_\d+$", "port buffer", "scan output"),
    (r"^part\d+_input_buffer_\d+$", "interface", "partition input"),
    (r"^scan_lockup_\d+$", "scan", "lockup latch"),
    (r"^test_mode_feed_\d+$", "interface", "test_mode feed"),
    (r"^wide\d+_tree\d+$", "fanout/slew/cap", "tree by place"),
    (r"^fanout\d+$", "fanout/slew/cap", "fanout"),
    (r"^load_slew\d+$", "fanout/slew/cap", "slew"),
    (r"^max_cap\d+$", "fanout/slew/cap", "capacitance"),
    (r"^max_length\d+$", "fanout/slew/cap", "length"),
    (r"^(rebuffer|split|clone|gate_clone)\d+$", "setup", None),
]
REPAIR_REASONS = ("fanout/slew/cap", "setup")
REASONS = ["fanout/slew/cap", "setup", "scan_en tree", "reset tree", "hold", "clock tree", "scan", "tie",
           "port buffer", "interface", "antenna", "spare"]
SPARE = re.compile(r"^spare_g\d+_(tie_lo|[a-z0-9]+)_\d+$")

# Resizing keeps a cell's function; a change across these families
# under one name is a new instance.
FAMILIES = [(r"^sg13g2_(buf|dlygate)", "buffer"), (r"^sg13g2_s?dfrbpq_", "dfrbpq"),
            (r"^sg13g2_s?dfrbp_", "dfrbp")]


class AccountError(Exception):
    pass


def family(master):
    for pattern, name in FAMILIES:
        if re.match(pattern, master):
            return name
    return re.sub(r"_\d+$", "", master)


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"no file {path}")
    return path


# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

class Netlist:
    def __init__(self, label, path, module_name, directions, kinds):
        self.label = label
        self.path = path
        self.module = delay_cells.read_top(path, module_name)
        self.module.instances = [instance for instance in self.module.instances
                                 if not PHYSICAL.search(instance.master)]
        unknown = sorted({instance.master for instance in self.module.instances} - set(directions))
        if unknown:
            raise ReportError(f"{path}: no pin directions for {', '.join(unknown[:5])}")
        self.cells = {plain(instance.name): instance.master for instance in self.module.instances
                      if kinds[instance.master] not in ("macro", "partition")}
        self.by_name = {plain(instance.name): instance for instance in self.module.instances}
        self.directions = directions
        self.kinds = kinds
        self._tracer = None

    @property
    def tracer(self):
        if self._tracer is None:
            try:
                connectivity = Connectivity(self.module, self.directions)
            except NetlistError as error:
                raise ReportError(f"{self.path}: {error}")
            if connectivity.unknown_pins:
                instance, pin = connectivity.unknown_pins[0]
                raise ReportError(f"{self.path}: {len(connectivity.unknown_pins)} pins of unknown direction, "
                                  f"first {plain(instance)}/{pin}")
            self._tracer = Tracer(connectivity, self.directions, self.kinds, 1)
        return self._tracer


class Tracer(delay_cells.Tracer):
    """Tracer of the delay cell report, with SRAM pins as endpoints and launch points."""

    def __init__(self, connectivity, directions, kinds, levels):
        super().__init__(connectivity, directions, kinds, levels)
        self.leaf_cache = {}

    def kind(self, instance):
        if self.kinds[instance.master] == "macro":
            return "partition"
        return super().kind(instance)

    def fanout(self, net):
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
                    if len(instance.pins[pin]) > 1:
                        pin = f"{pin}[{index}]"
                    loads.append((kind, instance, pin))
        return loads

    def classify(self, load):
        kind, instance, pin = load
        if instance is not None and self.kinds[instance.master] == "macro":
            return (f"SRAM {pin.split('[')[0]}", f"{plain(instance.name)}/{pin}",
                    {prefix(instance.name, self.levels)}, [])
        return super().classify(load)

    def root(self, instance):
        """Input net of the first repeater of the chain, and what drives it."""
        net = self.chain_start(instance)
        if net in self.net.port_drivers:
            return net, f"port {self.net.port_drivers[net][0]}"
        drivers = self.net.drivers.get(net, [])
        if len(drivers) != 1:
            return net, "constant" if net.startswith("1'b") else "undriven"
        driver = drivers[0][0]
        return net, f"{self.kind(driver)} {plain(driver.name)}"

    def leaves(self, net):
        """Pins behind a net past repeaters, counted by kind and pin."""
        if net not in self.leaf_cache:
            counts = Counter()
            for kind, _, pin in self.fanout(net):
                counts[(kind, re.sub(r"\[\d+\]$", "", pin))] += 1
            self.leaf_cache[net] = counts
        return self.leaf_cache[net]


# ------------------------------------------------------------
# Lives of instances
# ------------------------------------------------------------

class Life:
    def __init__(self, name, stage, master):
        self.name = name
        self.added = stage
        self.removed = None
        self.masters = [(stage, master)]
        self.reason = "synthesis" if stage == "synthesis" else None
        self.detail = ""
        self.root = ""

    @property
    def first_master(self):
        return self.masters[0][1]

    @property
    def last_master(self):
        return self.masters[-1][1]

    def became(self, pattern):
        """First stage at which the master matches."""
        return next((stage for stage, master in self.masters if pattern.match(master)), None)


def track(netlists):
    lives = []
    current = {}
    resized = Counter()
    for netlist in netlists:
        cells = netlist.cells
        for name in list(current):
            life = current[name]
            master = cells.get(name)
            if master is not None and family(master) == family(life.last_master):
                if master != life.last_master:
                    life.masters.append((netlist.label, master))
                    resized[netlist.label] += 1
                continue
            life.removed = netlist.label
            del current[name]
        for name, master in cells.items():
            if name not in current:
                current[name] = Life(name, netlist.label, master)
                lives.append(current[name])
    return lives, resized


def name_reason(life):
    for pattern, reason, detail in NAME_RULES:
        if re.match(pattern, life.name):
            if reason == "hold":
                detail = "delay cell" if DELAY.match(life.first_master) else "buffer"
            elif reason == "setup":
                word = re.match(r"^([a-z_]+?)\d+$", life.name).group(1)
                if life.added == PLACEMENT_REPAIR_STAGE:
                    reason, detail = "fanout/slew/cap", "placement rebuffer"
                else:
                    detail = word
            return reason, detail
    return None, None


def tree_reason(life, netlist, scan_enable):
    """scan_en or reset tree of a repair repeater, by its root net."""
    instance = netlist.by_name[life.name]
    tracer = netlist.tracer
    if tracer.kind(instance) != "repeater":
        return None
    net, life.root = tracer.root(instance)
    if life.root == f"port {scan_enable}":
        return "scan_en tree"

    # A reset net is one whose loads past repeaters are reset pins for
    # at least half.
    leaves = tracer.leaves(net)
    resets = sum(count for (kind, pin), count in leaves.items()
                 if kind in ("register", "latch") and pin in RESET_PINS)
    if resets and 2 * resets >= sum(leaves.values()):
        return "reset tree"
    return None


def attribute(lives, netlists, scan_enable):
    by_label = {netlist.label: netlist for netlist in netlists}
    unknown = []
    for life in lives:
        if life.reason == "synthesis":
            continue
        if SPARE.match(life.name):
            life.reason, life.detail = "spare", "tie cell" if TIE.match(life.first_master) else "spare cell"
        elif TIE.match(life.first_master):
            life.reason, life.detail = "tie", "tie cell"
        elif ANTENNA.search(life.first_master):
            life.reason, life.detail = "antenna", "diode"
        else:
            life.reason, life.detail = name_reason(life)
        if life.reason is None:
            unknown.append(f"{life.name} ({life.first_master}, {life.added})")
            continue
        if life.reason in REPAIR_REASONS:
            tree = tree_reason(life, by_label[life.added], scan_enable)
            if tree:
                life.detail = f"{life.reason}: {life.detail}"
                life.reason = tree
    if unknown:
        raise AccountError(f"{len(unknown)} instances of no known origin, such as {', '.join(unknown[:8])}")


def removal_origin(life, netlists):
    """Origin label of a removed instance; synthesis cells by class."""
    if life.reason != "synthesis":
        return f"{life.reason}, {life.detail}"
    labels = [netlist.label for netlist in netlists]
    previous = netlists[labels.index(life.removed) - 1]
    kind = previous.kinds[life.last_master]
    if kind != "repeater":
        return f"synthesis, {kind}"
    _, driver = previous.tracer.root(previous.by_name[life.name])
    if driver == "constant" or driver.startswith("tie "):
        return "synthesis, buffer on a tied net"
    return "synthesis, buffer/inverter"


# ------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------

def stage_corner(layout, stage):
    """Corner that bound a stage's hold repair, and what says so."""
    # A stage with a report from before its repair names the corners
    # that failed there, the others the corner left nearest the margin.
    if stage == "3_place":
        # The placement's setup repair adds a few hold cells at the slow
        # corner alone, the only one loaded there.
        return "slow", "placement, slow corner alone"
    after = delay_cells.read_stage_report(os.path.join(layout, f"{stage}.rpt"))
    before_name = BEFORE.get(stage)
    if before_name:
        before = delay_cells.read_stage_report(os.path.join(layout, f"{before_name}.rpt"))
        failing = sorted((corner for corner in CORNERS if before[f"{corner}_hold_ns"] < 0.0),
                         key=lambda corner: before[f"{corner}_hold_tns_ns"])
        if failing:
            text = ", ".join(f"{corner} {before[f'{corner}_hold_ns']:.3f}" for corner in failing)
            return "+".join(failing), f"fails before ({text})"
    least = min(CORNERS, key=lambda corner: after[f"{corner}_hold_ns"])
    text = ", ".join(f"{corner} {after[f'{corner}_hold_ns']:.3f}" for corner in CORNERS)
    return least, f"least after ({text})"


def hold_cells(lives, final):
    """Hold cells of the final netlist: hold buffers and delay cells outside the clock tree and spares."""
    cells = []
    for life in lives:
        if life.removed or life.reason in ("clock tree", "spare"):
            continue
        delay = DELAY.match(life.last_master)
        if not delay and life.reason != "hold":
            continue
        stage = life.became(DELAY) if delay else life.added
        if stage == "synthesis" or stage not in MODES:
            raise AccountError(f"{life.name}: hold cell from {stage}, a stage without hold repair")
        origin = "inserted" if life.reason == "hold" and stage == life.added else (
            "resized hold buffer" if life.reason == "hold" else f"resized {life.reason} {life.detail}")
        cells.append({"life": life, "kind": "delay" if delay else "hold buffer", "stage": stage,
                      "mode": MODES[stage], "origin": origin,
                      "instance": final.by_name[life.name]})
    return cells


def hold_summary(block, final_path, lives, cells):
    """Hold-repair cells of the final layout, and how they follow from the cells added for hold."""
    kept_delay = [life for life in lives if not life.removed and DELAY.match(life.last_master)]
    added = [life for life in lives if life.reason == "hold"]
    delay = sum(1 for cell in cells if cell["kind"] == "delay")
    return {
        "block": block,
        "netlist": final_path,
        "delay": delay,
        "buffer": len(cells) - delay,
        "total": len(cells),
        "added_delay": sum(1 for life in added if DELAY.match(life.first_master)),
        "added_buffer": sum(1 for life in added if not DELAY.match(life.first_master)),
        "added_removed_later": sum(1 for life in added if life.removed),
        "hold_buffers_made_delay": sum(1 for cell in cells if cell["origin"] == "resized hold buffer"),
        "other_cells_made_delay": sum(1 for cell in cells if cell["origin"].startswith("resized ")
                                      and cell["origin"] != "resized hold buffer"),
        "spare_delay_left_out": sum(1 for life in kept_delay if life.reason == "spare"),
        "clock_tree_delay_left_out": sum(1 for life in kept_delay if life.reason == "clock tree"),
    }


def print_hold_summary(summary):
    print(f"\nhold-repair cells of {summary['block']}: {summary['delay']:,} delay + {summary['buffer']:,} buffer = {summary['total']:,} "
          f"in the final layout ({summary['spare_delay_left_out']:,} spare and "
          f"{summary['clock_tree_delay_left_out']:,} clock-tree delay cells left out)")
    added = summary["added_delay"] + summary["added_buffer"]
    print(f"  added for hold {summary['added_delay']:,} delay + {summary['added_buffer']:,} buffer = {added:,}, "
          f"{summary['added_removed_later']:,} removed later, {summary['hold_buffers_made_delay']:,} hold buffers "
          f"and {summary['other_cells_made_delay']:,} other cells made delay cells by a hold repair")


def trace_hold(cells, final, block):
    tracer = final.tracer
    for cell in cells:
        instance = cell["instance"]
        if len(tracer.inputs[instance.name]) != 1 or len(tracer.outputs[instance.name]) != 1:
            raise AccountError(f"{final.path}: {cell['life'].name} is not connected on both pins")
        endpoints = tracer.endpoints(tracer.outputs[instance.name][0])
        if not endpoints:
            raise AccountError(f"{final.path}: {cell['life'].name} drives no endpoint")
        launch = tracer.launch(tracer.chain_start(instance))
        labels = sorted({endpoint[0] for endpoint in endpoints})
        cell["endpoints"] = endpoints
        cell["launch"] = launch
        cell["class"] = labels[0] if len(labels) == 1 else "mixed:" + "+".join(labels)
        cell["group"] = delay_cells.cell_group(endpoints, launch) if block == "mtd_top" else cell["class"]
        cell["capture"] = set().union(*(endpoint[2] for endpoint in endpoints))


def register_group(name):
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"\[\d+\]", "[]", name)


def launch_registers(tracer, instance):
    """Register groups behind the chain of a cell, through repeaters alone."""
    net = tracer.chain_start(instance)
    if net in tracer.net.port_drivers:
        return {"port " + re.sub(r"\[\d+\]$", "[]", tracer.net.port_drivers[net][0])}
    drivers = tracer.net.drivers.get(net, [])
    return {("" if tracer.kind(driver) in ("register", "latch", "partition") else "logic ")
            + register_group(driver.name) for driver, _, _ in drivers} or {"none"}


# ------------------------------------------------------------
# Liberty hold constraints of the SRAM
# ------------------------------------------------------------

def sram_hold_times(path, macro):
    """Hold constraints of each input pin group: (least, greatest, at the middle index)."""
    with open(need_file(path)) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.DOTALL)
    cell = re.search(rf"\bcell\s*\(\s*\"?{macro}\"?\s*\)\s*\{{", text)
    if not cell:
        raise ReportError(f"{path} holds no cell {macro}")
    body = text[cell.end() - 1:delay_cells.block_end(text, cell.end() - 1) + 1]
    groups = {}
    # The kit closes a bus pin before its timing groups, which then
    # belong to the bus, so bus groups are read as well.
    for pin in re.finditer(r"\b(?:bus|pin)\s*\(\s*\"?(\w+)(\[[\d:]+\])?\"?\s*\)\s*\{", body):
        pin_body = body[pin.end() - 1:delay_cells.block_end(body, pin.end() - 1) + 1]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = pin_body[timing.end() - 1:delay_cells.block_end(pin_body, timing.end() - 1) + 1]
            if not re.search(r"\btiming_type\s*:\s*\"?hold_rising", timing_body):
                continue
            tables = re.findall(r"\bvalues\s*\(([^;]*?)\)\s*;", timing_body, re.DOTALL)
            if not tables:
                raise ReportError(f"{path}: hold of {macro}/{pin.group(1)} has no values")
            for table in tables:
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table)]
                if not rows or any(len(row) != len(rows[0]) for row in rows):
                    raise ReportError(f"{path}: cannot read the hold table of {macro}/{pin.group(1)}")
                values = [value for row in rows for value in row]
                middle = rows[len(rows) // 2][len(rows[0]) // 2]
                least, most, centre = groups.get(pin.group(1), (values[0], values[0], middle))
                groups[pin.group(1)] = (min(least, *values), max(most, *values), max(centre, middle))
    if not groups:
        raise ReportError(f"{path}: no hold constraints on {macro}")
    return groups


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

class Tables:
    def __init__(self, block, folder):
        self.block = block
        self.folder = folder
        if folder:
            os.makedirs(folder, exist_ok=True)

    def write(self, key, title, header, rows):
        shown = [[f"{value:,}" if isinstance(value, int) else value for value in row] for row in rows]
        delay_cells.print_table(title, header, shown)
        if self.folder:
            with open(os.path.join(self.folder, f"{self.block}_{key}.csv"), "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(header)
                writer.writerows(rows)


def area(masters, master):
    size = masters[master].size
    return size[0] * size[1]


def stage_tables(tables, netlists, lives, resized, masters):
    labels = [netlist.label for netlist in netlists]
    rows = []
    for index, netlist in enumerate(netlists):
        added = sum(1 for life in lives if life.added == netlist.label and index > 0)
        removed = sum(1 for life in lives if life.removed == netlist.label)
        cells_area = sum(area(masters, master) for master in netlist.cells.values())
        rows.append([netlist.label, len(netlist.cells), added, removed, resized[netlist.label],
                     len(netlist.cells) - (len(netlists[index - 1].cells) if index else len(netlist.cells)),
                     round(cells_area)])
        if index and len(netlists[index - 1].cells) + added - removed != len(netlist.cells):
            raise AccountError(f"{netlist.label}: {len(netlists[index - 1].cells)} + {added} - {removed} "
                               f"is not {len(netlist.cells)}")
    tables.write("stages", "Instances by stage (macros, fill and decap out)",
                 ["stage", "instances", "added", "removed", "new master", "change", "area um2"], rows)

    # reasons by stage
    stages = labels[1:]
    added = Counter((life.reason, life.detail, life.added) for life in lives if life.reason != "synthesis")
    keys = sorted({(reason, detail) for reason, detail, _ in added},
                  key=lambda key: (REASONS.index(key[0]), key[1]))
    rows = []
    for reason, detail in keys:
        counts = [added[(reason, detail, stage)] for stage in stages]
        rows.append([reason, detail] + counts + [sum(counts)])
    removed = Counter((removal_origin(life, netlists), life.removed) for life in lives if life.removed)
    for origin in sorted({origin for origin, _ in removed}):
        counts = [-removed[(origin, stage)] for stage in stages]
        reason, _, detail = origin.partition(", ")
        rows.append([f"removed {reason}", detail] + counts + [sum(counts)])
    totals = [sum(row[2 + index] for row in rows) for index in range(len(stages))]
    rows.append(["net change", ""] + totals + [sum(totals)])
    first, last = len(netlists[0].cells), len(netlists[-1].cells)
    if first + sum(totals) != last:
        raise AccountError(f"synthesis {first} and net change {sum(totals)} do not give the final {last}")
    tables.write("reasons", f"Added (+) and removed (-) instances by reason and stage, "
                            f"synthesis {first:,} to final {last:,}",
                 ["reason", "detail"] + stages + ["total"], rows)

    # origins of the final instances
    rows = []
    for key in [("synthesis", "")] + keys:
        members = [life for life in lives if (life.reason, life.detail) == key]
        kept = [life for life in members if not life.removed]
        rows.append([key[0], key[1], len(members), len(members) - len(kept), len(kept),
                     round(sum(area(masters, life.last_master) for life in kept))])
    kept_total = sum(row[4] for row in rows)
    if kept_total != last:
        raise AccountError(f"kept instances {kept_total} are not the final {last}")
    final_area = sum(area(masters, life.last_master) for life in lives if not life.removed)
    rows.append(["total", "", sum(row[2] for row in rows), sum(row[3] for row in rows), kept_total,
                 round(final_area)])
    tables.write("origins", "Final instances by origin (area of the final masters)",
                 ["origin", "detail", "added", "removed later", "final", "area um2"], rows)


def tree_table(tables, lives):
    groups = defaultdict(Counter)
    for life in lives:
        if life.reason in ("scan_en tree", "reset tree"):
            groups[(life.reason, life.root)][life.detail] += 1
    rows = []
    for (reason, root), counts in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
        kept = sum(1 for life in lives if life.reason == reason and life.root == root and not life.removed)
        detail = ", ".join(f"{detail.split(': ')[1]} {count}" for detail, count in counts.most_common())
        rows.append([reason, root, sum(counts.values()), kept, detail])
    tables.write("trees", "Repair repeaters on the scan_en and reset trees, by root",
                 ["tree", "root", "added", "final", "by pass"], rows)


def tie_table(tables, lives, final):
    tracer = final.tracer
    ties = defaultdict(set)
    pins = Counter()
    for life in lives:
        if life.removed or not TIE.match(life.last_master):
            continue
        instance = final.by_name[life.name]
        for kind, load, pin in tracer.fanout(tracer.outputs[instance.name][0]):
            base = pin.split("[")[0]
            if kind == "port":
                feed = "port"
            elif final.kinds[load.master] == "macro":
                feed = f"SRAM {base}"
            elif kind == "partition":
                feed = f"partition {base}"
            else:
                feed = f"{kind} {base}"
            key = (life.reason, life.added, feed)
            ties[key].add(life.name)
            pins[key] += 1
    rows = [[origin, stage, feed, len(ties[(origin, stage, feed)]), count]
            for (origin, stage, feed), count in sorted(pins.items(), key=lambda item: (item[0][:2], -item[1]))]
    tables.write("ties", "Tie cells of the final layout by origin and the pins they feed",
                 ["origin", "stage", "feeds", "tie cells", "pins"], rows)


def hold_stage_table(tables, layout, lives, cells, corners):
    rows = []
    for stage, (corner, basis) in corners.items():
        inserted = [life for life in lives if life.reason == "hold" and life.added == stage]
        logged = delay_cells.read_hold_log(os.path.join(layout, f"{stage}.log"))

        # The log also counts cells of a repair round that was taken
        # back, so it may report more than the netlist holds, never less.
        if len(inserted) > logged:
            raise AccountError(f"{stage}: {len(inserted)} hold cells appear, the log reports {logged} inserted")
        final_delay = sum(1 for cell in cells if cell["stage"] == stage and cell["kind"] == "delay")
        final_buffers = sum(1 for cell in cells if cell["stage"] == stage and cell["kind"] != "delay")
        resized = sum(1 for cell in cells if cell["stage"] == stage and cell["origin"] != "inserted")
        rows.append([stage, MODES[stage], corner, basis,
                     sum(1 for life in inserted if DELAY.match(life.first_master)),
                     sum(1 for life in inserted if not DELAY.match(life.first_master)),
                     logged, sum(1 for life in inserted if life.removed), resized, final_delay, final_buffers])
    tables.write("hold_stages", "Hold cells by stage: inserted, made delay cells, and kept to the final layout",
                 ["stage", "mode", "corner", "corner from", "delay in", "buffer in", "logged",
                  "removed later", "made delay", "final delay", "final buffer"], rows)


def hold_class_table(tables, cells, modes, key, title):
    columns = [(kind, mode) for kind in ("delay", "hold buffer") for mode in modes]
    groups = sorted({cell[key] for cell in cells},
                    key=lambda group: -sum(1 for cell in cells if cell[key] == group))
    if key == "group":
        groups = [group for group in delay_cells.SPLIT if group in groups]
    rows = []
    for group in groups:
        members = [cell for cell in cells if cell[key] == group]
        pins = {endpoint[1] for cell in members for endpoint in cell["endpoints"]}
        rows.append([group] + [sum(1 for cell in members if (cell["kind"], cell["mode"]) == column)
                               for column in columns] + [len(members), len(pins)])
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, len(columns) + 2)]
                + [len({endpoint[1] for cell in cells for endpoint in cell["endpoints"]})])
    header = ["endpoint class"] + [f"{'delay' if kind == 'delay' else 'buffer'} {mode}"
                                   for kind, mode in columns] + ["cells", "endpoint pins"]
    tables.write(f"hold_{key}", title, header, rows)


def unit_table(tables, cells, final, key, title, limit):
    """Cells by launching and capturing unit, small pairs folded into one row."""
    pairs = defaultdict(list)
    for cell in cells:
        launch = short_join(cell["launch"]) or "none"
        capture = short_join(cell["capture"]) or "none"
        pairs[(launch, capture)].append(cell)
    ranked = sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = []
    rest = []
    for (launch, capture), members in ranked:
        if len(rows) < limit:
            rows.append([launch, capture] + unit_counts(members))
        else:
            rest += members
    if rest:
        rows.append([f"{len(ranked) - limit} other pairs", ""] + unit_counts(rest))
    rows.append(["total", ""] + unit_counts(cells))
    tables.write(f"{key}_units", title, ["launch", "capture", "delay", "buffer", "modes", "classes", "pins"], rows)

    # register groups of the largest pairs
    tracer = final.tracer
    groups = defaultdict(list)
    for cell in cells:
        captures = set()
        for label, where, _, behind in cell["endpoints"]:
            pins = behind if label.startswith("logic>") else [where]
            for pin in pins:
                if label == "logic":
                    captures.add("logic")
                elif "/" in pin:
                    captures.add(register_group(pin.rsplit("/", 1)[0]))
                else:
                    captures.add("port " + re.sub(r"\[\d+\]$", "[]", pin))
        groups[(short_join(launch_registers(tracer, cell["instance"])), short_join(captures))].append(cell)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))[:limit]
    rows = [[launch, capture] + unit_counts(members) for (launch, capture), members in ranked]
    tables.write(f"{key}_registers", f"{title}, by register group, largest {limit}",
                 ["launch", "capture", "delay", "buffer", "modes", "classes", "pins"], rows)


def short_join(names, shown=3):
    names = sorted(names)
    text = "+".join(names[:shown])
    return text + (f" and {len(names) - shown} more" if len(names) > shown else "")


def unit_counts(members):
    modes = Counter(cell["mode"] for cell in members)
    classes = Counter(cell["class"] for cell in members)
    pins = {endpoint[1] for cell in members for endpoint in cell["endpoints"]}
    return [sum(1 for cell in members if cell["kind"] == "delay"),
            sum(1 for cell in members if cell["kind"] != "delay"),
            " ".join(f"{mode} {count}" for mode, count in modes.most_common()),
            " ".join(f"{label} {count}" for label, count in classes.most_common(3)), len(pins)]


def resize_table(tables, cells):
    counts = Counter((cell["origin"], cell["stage"]) for cell in cells if cell["origin"] != "inserted")
    rows = [[origin, stage, count] for (origin, stage), count in sorted(counts.items())]
    tables.write("made_delay", "Cells made delay cells by a later hold repair",
                 ["origin", "stage", "cells"], rows)


def instance_csv(folder, block, lives, cells, corners):
    hold = {cell["life"].name: cell for cell in cells}
    with open(os.path.join(folder, f"{block}_instances.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "reason", "detail", "added", "removed", "first master", "final master",
                         "root", "hold stage", "hold mode", "hold corner", "endpoint class", "endpoints",
                         "launch"])
        for life in lives:
            if life.reason == "synthesis" and not life.removed:
                continue
            row = [life.name, life.reason, life.detail, life.added, life.removed or "", life.first_master,
                   life.last_master, life.root]
            cell = hold.get(life.name) if not life.removed else None
            if cell:
                row += [cell["stage"], cell["mode"], corners[cell["stage"]][0], cell["group"],
                        ";".join(f"{endpoint[0]}:{endpoint[1]}" for endpoint in cell["endpoints"]),
                        "+".join(sorted(cell["launch"]))]
            else:
                row += [""] * 6
            writer.writerow(row)


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/nonexistent")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Instances added and removed by the layout flow, "
                                                 "by stage and reason")
    parser.add_argument("--block", required=True, choices=sorted(STAGES))
    parser.add_argument("--module", help="module name, if not that of the block")
    parser.add_argument("--build", default="build")
    parser.add_argument("--synth")
    parser.add_argument("--layout", help="folder of stage netlists, logs and reports")
    parser.add_argument("--final-netlist")
    parser.add_argument("--stages", help="stage netlists in flow order, comma-separated")
    parser.add_argument("--signoff", help="sign-off report.json whose counts and cell area must match")
    parser.add_argument("--liberty", default=os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--cell-lef", default=os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the SRAM or partition")
    parser.add_argument("--sram-liberty", action="append", default=[], help="SRAM Liberty of one corner")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--pairs", type=int, default=14, help="unit pairs listed before the rest")
    parser.add_argument("--csv-dir", help="folder for the tables as CSV")
    args = parser.parse_args()

    block = args.block
    module_name = args.module or block
    layout = args.layout or os.path.join(args.build, block, "layout")
    synth = args.synth or os.path.join(args.build, block, "synth", f"{block}.v")
    final_path = args.final_netlist or os.path.join(args.build, block, "final", f"{block}.v")
    stages = args.stages.split(",") if args.stages else STAGES[block]
    tables = Tables(block, args.csv_dir)
    summary_path = os.path.join(args.csv_dir, f"{block}_hold_repair.json") if args.csv_dir else None
    if summary_path and os.path.exists(summary_path):
        os.remove(summary_path)
    try:
        # views
        directions, kinds = delay_cells.read_liberty(args.liberty)
        macros = []
        for path in args.macro_lef:
            with open(need_file(path)) as stream:
                names = re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE)
            if len(names) != 1:
                raise ReportError(f"{path} holds {len(names)} macros, expected one")
            directions[names[0]] = delay_cells.read_lef_directions(path, names[0])
            kinds[names[0]] = "partition" if names[0] == delay_cells.PARTITION else "macro"
            macros.append(names[0])
        masters, sites = {}, {}
        read_lef(args.cell_lef, masters, sites)

        # netlists
        netlists = [Netlist("synthesis", synth, module_name, directions, kinds)]
        for stage in stages:
            netlists.append(Netlist(stage, os.path.join(layout, f"{stage}.v"), module_name, directions, kinds))
        final = Netlist("final", final_path, module_name, directions, kinds)
        last = netlists[-1]
        for netlist in netlists:
            missing = sorted(set(netlist.cells.values()) - set(masters))
            if missing:
                raise ReportError(f"{netlist.path}: no LEF for {', '.join(missing[:5])}")
        if final.cells != last.cells:
            differ = sorted(set(final.cells.items()) ^ set(last.cells.items()))
            raise AccountError(f"{final_path} and {last.path} differ in {len(differ)} instances, "
                               f"first {differ[0][0]}")
        if args.signoff:
            with open(need_file(args.signoff)) as stream:
                figures = json.load(stream)["figures"]
            for key, count in (("synth_cells", len(netlists[0].cells)), ("placed_cells", len(last.cells))):
                if figures.get(key) != count:
                    raise AccountError(f"{args.signoff}: {key} {figures.get(key)}, counted here {count}")
            cell_area = sum(area(masters, master) for master in last.cells.values())
            if abs(figures.get("cell_area_um2", -1.0) - cell_area) > 1.0:
                raise AccountError(f"{args.signoff}: cell_area_um2 {figures.get('cell_area_um2')}, "
                                   f"here {cell_area:.1f}")

        print(f"{module_name}: instances from synthesis to the final layout")
        for netlist in netlists + [final]:
            print(f"  {netlist.label:12} {netlist.path}")
        if args.signoff:
            print(f"  {'sign-off':12} {args.signoff} (instance counts and cell area match)")

        lives, resized = track(netlists)
        attribute(lives, netlists, args.scan_enable)

        stage_tables(tables, netlists, lives, resized, masters)
        tree_table(tables, lives)
        tie_table(tables, lives, last)

        # hold
        corners = {stage: stage_corner(layout, stage) for stage in stages if stage in MODES}
        cells = hold_cells(lives, last)
        summary = hold_summary(block, final_path, lives, cells)
        print_hold_summary(summary)
        trace_hold(cells, last, block)
        hold_stage_table(tables, layout, lives, cells, corners)
        resize_table(tables, cells)
        modes = [mode for mode in ("func", "shift", "capture") if mode in {MODES[stage] for stage in corners}]
        if block == "mtd_top":
            hold_class_table(tables, cells, modes, "group",
                             "Hold cells by endpoint group (groups of the delay cell report)")
            hold_class_table(tables, cells, modes, "class", "Hold cells by endpoint class")
            other = [cell for cell in cells if cell["group"] == "other"]
            unit_table(tables, other, last, "other", "Group other by launching and capturing unit", args.pairs)
        else:
            hold_class_table(tables, cells, modes, "class", "Hold cells by endpoint class (SRAM pins by group)")
            unit_table(tables, cells, last, "hold", "Hold cells by launching and capturing unit", args.pairs)
        srams = [name for name in macros if kinds[name] == "macro"]
        if args.sram_liberty and len(srams) != 1:
            raise ReportError(f"SRAM Liberty given with {len(srams)} SRAM LEF files, expected one")
        for path in args.sram_liberty:
            corner = re.search(r"_(slow|typ|fast)_", os.path.basename(path))
            if not corner:
                raise ReportError(f"{path}: no corner in the file name")
            rows = [[group, f"{least:.3f}", f"{most:.3f}", f"{middle:.3f}"]
                    for group, (least, most, middle) in sorted(sram_hold_times(path, srams[0]).items())]
            tables.write(f"sram_hold_{corner.group(1)}", f"{srams[0]} hold_rising at the {corner.group(1)} "
                         f"corner (ns), {path}", ["pins", "least", "greatest", "middle of table"], rows)

        # The summary file is written last, so that only a run that
        # passed leaves one.
        if args.csv_dir:
            instance_csv(args.csv_dir, block, lives, cells, corners)
            with open(summary_path, "w") as stream:
                json.dump(summary, stream, indent=2)
                stream.write("\n")
            print(f"\nTables written to {args.csv_dir}/{block}_*.csv, hold-repair counts to {summary_path}")
        added = sum(1 for life in lives if life.reason != "synthesis")
        removed = sum(1 for life in lives if life.removed)
        print(f"PASS cell_origin {block}: synthesis {len(netlists[0].cells):,} + {added:,} added "
              f"- {removed:,} removed = final {len(last.cells):,}, every instance attributed")
        return 0
    except AccountError as error:
        print(f"FAIL cell_origin {block}: {error}", file=sys.stderr)
        return 1
    except (ReportError, LefError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL cell_origin {block}: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
