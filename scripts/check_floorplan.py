#!/usr/bin/env python3
# ============================================================
# check_floorplan.py : placed layout against floorplan targets
# ============================================================

import argparse
import os
import re
import sys
import tomllib

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.04
MACRO_HALO_UM = 10.0
SCAN_CHAINS = {"mtd_part": 9, "mtd_top": 8}
SCAN_BALANCE = 0.05
CHANNEL_MAX_UM = 40.0

PARTITION_ORIENT = {"store": "N", "map0": "FS", "map1": "FS", "map2": "N", "map3": "N"}
FAST_PARTITION_ORIENT = {"store.bank0": "N", "store.bank1": "N",
                         "map0.bank0": "FS", "map1.bank0": "FS", "map0.bank1": "N", "map1.bank1": "N",
                         "map2.bank0": "FS", "map3.bank0": "FS", "map2.bank1": "N", "map3.bank1": "N"}

# Each grade names its SRAM, the macro plan of its partition and the
# suffix of its flow folders and limits files.
GRADES = {
    "base": {"sram": "RM_IHPSG13_1P_2048x64_c2_bm_bist", "suffix": "",
             "orient": PARTITION_ORIENT, "role": re.compile(r"u_(store|map[0-3])([./]|$)")},
    "fast": {"sram": "RM_IHPSG13_1P_1024x64_c2_bm_bist", "suffix": "_fast",
             "orient": FAST_PARTITION_ORIENT, "role": re.compile(r"u_(store|map[0-3])[./]u_(bank[01])$")},
}
TOP_TAPS = {("VDD_AO", "north"): 2, ("VDD_AO", "south"): 2,
            ("VDD_MTD", "north"): 3, ("VDD_MTD", "south"): 3,
            ("VSS", "north"): 3, ("VSS", "south"): 3}
TOP_PIN_SIDES = [(r"^(clk|rst_n|smp_.*)$", "west"),
                 (r"^rpt_.*$", "east"),
                 (r".*", "south")]

PHYSICAL_ONLY = re.compile(r"_(fill|decap)_\d+$|antenna|tap")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SYNC_FIRST_STAGE = re.compile(r"(sync|reset)_stage1(_reg)?(\$\S*)?$")
SCAN_GATE = re.compile(r"^sg13g2_and2_\d+$")
SCAN_BUFFER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
SPARE_PREFIX = "spare_"


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    name = "PROPERTYDEFINITIONS"
                    sizes[name] = {"class": None, "size": None}
                elif words[0] == "SITE" and name is None:
                    name = words[1]
                    sizes[name] = {"class": "SITE", "size": None}
                elif words[0] == "MACRO" and name is None:
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and sizes[name]["class"] is None:
                    sizes[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------

def def_statements(path):
    """Yields the statements of a DEF file as word lists, split at ';'."""
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
            if line.startswith("END "):
                if words:
                    yield words
                    words = []
                yield line.split()
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith("\\"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path):
    layout = Layout()
    section = None
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS"):
            section = head
            continue
        if section is None:
            if head == "UNITS":
                layout.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                layout.rows.append(read_row(words))
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(layout, words)
        elif section == "PINS":
            read_pin(layout, words)
        elif section == "NETS":
            read_net(layout, words)
    scale = layout.units
    layout.die = tuple(value / scale for value in layout.die)
    layout.rows = [(x / scale, y / scale, width / scale, height, site) for x, y, width, height, site in layout.rows]
    for component in layout.components.values():
        if component["location"]:
            component["location"] = tuple(value / scale for value in component["location"])
    for pin in layout.pins.values():
        pin["ports"] = [{"layer": port["layer"],
                         "rect": tuple(value / scale for value in port["rect"]),
                         "location": tuple(value / scale for value in port["location"])}
                        for port in pin["ports"] if port["location"] and port["rect"]]
    return layout


def read_row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x, y = float(words[3]), float(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = float(words[11]) if len(words) > 11 else 0.0
    return (x, y, count_x * step_x, count_y, words[2])


def read_component(layout, words):
    name, master = unescape(words[1]), words[2]
    location, orient, status = None, None, "UNPLACED"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            status = word
            location = (float(words[index + 2]), float(words[index + 3]))
            orient = words[index + 5]
    layout.components[name] = {"master": master, "location": location, "orient": orient, "status": status}


def read_pin(layout, words):
    name = unescape(words[1])
    pin = {"name": name, "net": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"layer": None, "rect": None, "location": None}
            pin["ports"].append(port)
        if word == "LAYER":
            port["layer"] = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+(\.\d+)?", value)]
            port["rect"] = tuple(numbers[:4])
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"layer": None, "rect": None, "location": None}
                pin["ports"].append(port)
            port["location"] = (float(words[index + 2]), float(words[index + 3]))
        index += 1
    layout.pins[name] = pin


def read_net(layout, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    layout.nets[name] = connections


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

def component_box(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def port_side(port, die):
    x0, y0, x1, y1 = port["location"][0] + port["rect"][0], port["location"][1] + port["rect"][1], \
        port["location"][0] + port["rect"][2], port["location"][1] + port["rect"][3]
    distances = {"south": min(y0, y1) - die[1], "north": die[3] - max(y0, y1),
                 "west": min(x0, x1) - die[0], "east": die[2] - max(x0, x1)}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, name, passed, detail):
        state = "PASS" if passed else "FAIL"
        print(f"{state:4}  {name:28} {detail}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def check_utilization(report, layout, sizes):
    cells = 0.0
    for component in layout.components.values():
        info = sizes.get(component["master"])
        if info is None:
            report.result("cell views", False, f"no LEF size for {component['master']}")
            return
        if info["class"] in ("BLOCK", "SITE") or PHYSICAL_ONLY.search(component["master"]):
            continue
        cells += info["size"][0] * info["size"][1]
    rows = 0.0
    for x, y, width, count_y, site in layout.rows:
        rows += width * sizes[site]["size"][1] * count_y
    if rows <= 0.0:
        report.result("utilization", False, "no placement rows")
        return
    utilization = cells / rows
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.result("utilization", low <= utilization <= high,
                  f"{100 * utilization:.1f}% of {rows / 1e6:.4f} mm2 rows (cells {cells / 1e6:.4f} mm2), "
                  f"target {100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")


def macros_of(layout, sizes):
    return {name: component for name, component in layout.components.items()
            if sizes.get(component["master"], {}).get("class") == "BLOCK"}


def check_keepouts(report, layout, sizes, halo):
    macros = macros_of(layout, sizes)
    row_hits = 0
    for x, y, width, count_y, site in layout.rows:
        row_box = (x, y, x + width, y + sizes[site]["size"][1] * count_y)
        for component in macros.values():
            if overlap_area(row_box, grow(component_box(component, sizes), halo - 0.01)) > 0:
                row_hits += 1
    cell_hits = []
    for name, component in layout.components.items():
        if name in macros or component["location"] is None:
            continue
        box = component_box(component, sizes)
        for macro_name, macro in macros.items():
            if overlap_area(box, grow(component_box(macro, sizes), halo - 0.01)) > 0:
                cell_hits.append(f"{name} near {macro_name}")
    report.result("macro keep-out rows", row_hits == 0, f"{row_hits} row(s) within {halo:g} um of a macro")
    report.result("macro keep-out cells", not cell_hits,
                  f"{len(cell_hits)} cell(s) within {halo:g} um of a macro" + (f", first {cell_hits[0]}" if cell_hits else ""))


def check_partition_macros(report, layout, sizes, grade):
    macros = macros_of(layout, sizes)
    plan = GRADES[grade]["orient"]
    problems = []
    seen = set()
    for name, component in macros.items():
        match = GRADES[grade]["role"].search(name)
        if not match:
            problems.append(f"{name} has no role")
            continue
        role = ".".join(group for group in match.groups() if group and group not in "./")
        seen.add(role)
        if component["orient"] != plan[role]:
            problems.append(f"{name} is {component['orient']}, planned {plan[role]}")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
    missing = set(plan) - seen
    if missing:
        problems.append("missing " + " ".join(sorted(missing)))
    report.result("macro orientation", not problems,
                  "; ".join(problems) if problems else f"{len(macros)} macros, pins toward their bands")
    boxes = {name: component_box(component, sizes) for name, component in macros.items()}
    names = sorted(boxes)
    overlaps = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap_area(boxes[a], boxes[b]) > 0]
    outside = [name for name, box in boxes.items()
               if box[0] < layout.die[0] or box[1] < layout.die[1] or box[2] > layout.die[2] or box[3] > layout.die[3]]
    report.result("macro placement", not overlaps and not outside,
                  f"overlaps {overlaps or 'none'}, outside die {outside or 'none'}")


def check_top_blocks(report, layout, sizes):
    blocks = sorted((component["location"][0], name, component) for name, component in macros_of(layout, sizes).items())
    names = [name for _, name, _ in blocks]
    problems = []
    if names != [f"u_part{index}" for index in range(4)]:
        problems.append(f"west to east {names}")
    for _, name, component in blocks:
        if component["orient"] != "N":
            problems.append(f"{name} is {component['orient']}")
    channels = []
    for (_, _, left), (_, _, right) in zip(blocks, blocks[1:]):
        channels.append(component_box(right, sizes)[0] - component_box(left, sizes)[2])
    if any(channel > CHANNEL_MAX_UM or channel < 0 for channel in channels):
        problems.append(f"channels {channels}")
    report.result("partition row", not problems,
                  "; ".join(problems) if problems else f"4 partitions R0, channels {', '.join(f'{c:.1f}' for c in channels)} um")


def check_pin_sides(report, layout, block):
    wrong = []
    counted = 0
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        counted += 1
        side = port_side(pin["ports"][0], layout.die)
        if block == "mtd_part":
            wanted = "south"
        else:
            wanted = next(edge for pattern, edge in TOP_PIN_SIDES if re.match(pattern, pin["name"]))
        if side != wanted:
            wrong.append(f"{pin['name']} on {side}, planned {wanted}")
    unplaced = [pin["name"] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND") and not pin["ports"]]
    report.result("pin sides", not wrong and not unplaced and counted > 0,
                  f"{counted} signal pins" + (f", {len(wrong)} misplaced, first {wrong[0]}" if wrong else "")
                  + (f", {len(unplaced)} unplaced" if unplaced else ""))


def check_taps(report, layout):
    counts = {}
    for pin in layout.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            side = port_side(port, layout.die)
            counts[(pin["net"], side)] = counts.get((pin["net"], side), 0) + 1
    wrong = {key: counts.get(key, 0) for key, wanted in TOP_TAPS.items() if counts.get(key, 0) != wanted}
    extra = {key: value for key, value in counts.items() if key not in TOP_TAPS}
    report.result("supply taps", not wrong and not extra,
                  f"{sum(counts.values())} taps" + (f", off plan {wrong}" if wrong else "") + (f", unplanned {extra}" if extra else ""))


def trace_chains(layout, chain_count):
    """Follows each chain from scan_in[i] through SCD and Q to scan_out[i],
    passing through the buffers and inverter pairs that repair puts on
    long nets."""
    loads_of_net = {}
    pins_of_component = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pins_of_component.setdefault(component, {})[pin] = net
            loads_of_net.setdefault(net, []).append((component, pin))
    ports_of_net = {}
    port_net = {}
    for pin in layout.pins.values():
        if pin["net"]:
            port_net[pin["name"]] = pin["net"]
            ports_of_net.setdefault(pin["net"], []).append(pin["name"])

    # test_mode may reach the output gates through repair buffers
    test_nets, stack = set(), [port_net.get("test_mode")]
    while stack:
        current = stack.pop()
        if current is None or current in test_nets:
            continue
        test_nets.add(current)
        for component, pin in loads_of_net.get(current, []):
            master = layout.components.get(component, {}).get("master", "")
            if pin == "A" and SCAN_BUFFER.match(master) and "inv_" not in master:
                stack.append(pins_of_component[component].get("X"))

    def reach(net):
        """SCD loads and ports reached from a net through buffers, each
        with the parity of the inverters passed on the way."""
        scan_loads, ports, stack, seen = [], [], [(net, 0)], set()
        while stack:
            current, parity = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            ports.extend((port, parity) for port in ports_of_net.get(current, []))
            for component, pin in loads_of_net.get(current, []):
                master = layout.components.get(component, {}).get("master", "")
                if pin == "SCD":
                    scan_loads.append((component, parity))
                elif pin == "A" and SCAN_BUFFER.match(master):
                    outputs = pins_of_component[component]
                    flip = 1 if "inv_" in master else 0
                    stack.append((outputs.get("X", outputs.get("Y")), parity ^ flip))
                elif pin == "A" and SCAN_GATE.match(master) and pins_of_component[component].get("B") in test_nets:
                    stack.append((pins_of_component[component].get("X"), parity))
        return scan_loads, ports

    chains = []
    problems = []
    for index in range(chain_count):
        net = port_net.get(f"scan_in[{index}]")
        if net is None:
            problems.append(f"scan_in[{index}] missing")
            chains.append([])
            continue
        chain = []
        visited = set()
        while True:
            scan_loads, ports = reach(net)
            if len(scan_loads) != 1:
                if len(scan_loads) > 1:
                    problems.append(f"chain {index} forks after {chain[-1] if chain else 'its input'}")
                break
            flop, parity = scan_loads[0]
            if parity:
                problems.append(f"chain {index} is inverted before {flop}")
            if flop in visited:
                problems.append(f"chain {index} loops at {flop}")
                break
            visited.add(flop)
            chain.append(flop)
            net = pins_of_component.get(flop, {}).get("Q")
            if net is None:
                break
        if (f"scan_out[{index}]", 0) not in ports:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    return chains, problems


def check_scan(report, layout, chain_count):
    chains, problems = trace_chains(layout, chain_count)
    flops = {name for name, component in layout.components.items()
             if SCAN_FLOP.match(component["master"]) and not name.startswith(SPARE_PREFIX)}
    on_chains = [flop for chain in chains for flop in chain]
    missing = flops - set(on_chains)
    lengths = [len(chain) for chain in chains]
    report.result("scan chains", not problems and not missing and len(on_chains) == len(set(on_chains)),
                  f"{chain_count} chains, {len(on_chains)} of {len(flops)} scan flops stitched"
                  + (f"; {'; '.join(problems[:3])}" if problems else ""))
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    spread = (max(lengths) - min(lengths)) / mean if mean > 0 else 1.0
    report.result("scan balance", mean > 0 and spread <= SCAN_BALANCE,
                  f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
                  f"spread {100 * spread:.1f}% (limit {100 * SCAN_BALANCE:.0f}%)")
    bad_ends = [chain[-1] for chain in chains if chain and SYNC_FIRST_STAGE.search(chain[-1])]
    report.result("scan chain ends", not bad_ends,
                  f"{len(bad_ends)} chain(s) end on a synchronizer's first stage" + (f": {bad_ends[0]}" if bad_ends else ""))


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9_]+?)_(\d+)$")
SPARE_TIE = "tie_lo"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def flow_file(root, block, suffix, name):
    """A grade's own step where it has one, else the base step."""
    path = os.path.join(root, "flow", block + suffix, name)
    return path if suffix and os.path.isfile(path) else os.path.join(root, "flow", block, name)


def spare_plan(root, block, suffix=""):
    """Reach, area share, tie fanout and mix of the flow's spare step."""
    text = read_text(flow_file(root, block, suffix, "spares.tcl"))
    plan = {}
    for key in ("spare_reach", "spare_area_share", "spare_fanout"):
        match = re.search(rf"^set {key}\s+([\d.]+)\s*$", text, re.M)
        if not match:
            raise ValueError(f"flow/{block}/spares.tcl sets no {key}")
        plan[key] = float(match.group(1))
    match = re.search(r"^set spare_mix \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise ValueError(f"flow/{block}/spares.tcl sets no spare_mix")
    plan["mix"] = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise ValueError(f"flow/{block}/spares.tcl: cannot read mix line '{line.strip()}'")
        plan["mix"][words[0]] = (words[1], int(words[2]))
    return plan


def planned_groups(layout_dir):
    """Group count that the flow's spare step reported, or None."""
    path = os.path.join(layout_dir, "spares.rpt")
    if not os.path.isfile(path):
        return None
    match = re.search(r"^groups\s+([\d.]+)\s*$", read_text(path), re.M)
    return int(float(match.group(1))) if match else None


def check_spares(report, layout, sizes, plan, planned):
    groups = {}
    misnamed = []
    for name, component in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        groups.setdefault(int(match.group(1)), []).append((match.group(2), name, component))
    report.result("spare groups", planned is not None and len(groups) == planned and planned > 0 and not misnamed,
                  f"{len(groups)} groups, " + (f"{planned} planned" if planned is not None else "no count in spares.rpt")
                  + (f", {len(misnamed)} spare name(s) out of the scheme, first {misnamed[0]}" if misnamed else ""))

    # mix
    wrong = []
    for index, members in sorted(groups.items()):
        counts = {}
        for kind, name, component in members:
            if kind == SPARE_TIE:
                continue
            master, _ = plan["mix"].get(kind, (None, 0))
            if component["master"] != master:
                wrong.append(f"{name} is {component['master']}")
            counts[kind] = counts.get(kind, 0) + 1
        for kind, (master, count) in plan["mix"].items():
            if counts.get(kind, 0) != count:
                wrong.append(f"group {index} has {counts.get(kind, 0)} {kind}, planned {count}")
        for kind in counts:
            if kind not in plan["mix"]:
                wrong.append(f"group {index} has unplanned {kind}")
    mix = ", ".join(f"{count} {kind}" for kind, (_, count) in plan["mix"].items())
    report.result("spare mix", not wrong and bool(groups),
                  f"{mix} a group" + (f"; {len(wrong)} fault(s), first {wrong[0]}" if wrong else ""))

    # inputs on the group's own ties, outputs open, every cell fixed
    pins = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pins.setdefault(component, {})[pin] = net
    faults = []
    loads = {}
    for index, members in groups.items():
        ties = {pins.get(name, {}).get("L_LO"): name for kind, name, _ in members if kind == SPARE_TIE}
        for kind, name, component in members:
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}")
            if kind == SPARE_TIE:
                continue
            for pin, net in pins.get(name, {}).items():
                if pin in OUTPUT_PINS:
                    faults.append(f"{name}/{pin} drives {net}")
                elif net not in ties:
                    faults.append(f"{name}/{pin} is on {net}, not a tie of its group")
                else:
                    loads[net] = loads.get(net, 0) + 1
    over = [net for net, count in loads.items() if count > plan["spare_fanout"]]
    faults += [f"{net} has {loads[net]} loads" for net in over]
    report.result("spare ties", not faults and bool(groups),
                  f"{sum(loads.values())} inputs tied low, outputs open, all fixed"
                  if not faults else f"{len(faults)} fault(s), first {faults[0]}")

    # reach of the nearest group from every other standard cell
    centres = {}
    spare_area = 0.0
    for index, members in groups.items():
        boxes = [component_box(component, sizes) for _, _, component in members]
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[index] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
        spare_area += sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    other_area = 0.0
    worst, worst_cell = 0.0, None
    for name, component in layout.components.items():
        info = sizes.get(component["master"])
        if name.startswith(SPARE_PREFIX) or info is None or info["class"] in ("BLOCK", "SITE") \
                or PHYSICAL_ONLY.search(component["master"]) or component["location"] is None:
            continue
        box = component_box(component, sizes)
        other_area += (box[2] - box[0]) * (box[3] - box[1])
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=float("inf"))
        if nearest > worst:
            worst, worst_cell = nearest, name
    report.result("spare reach", bool(centres) and worst <= plan["spare_reach"],
                  f"farthest cell {worst:.1f} um from a group ({worst_cell}), reach {plan['spare_reach']:g} um")
    share = spare_area / other_area if other_area > 0 else float("inf")
    report.result("spare area", share <= plan["spare_area_share"],
                  f"{spare_area:,.0f} um2, {100 * share:.2f}% of the other cells' {other_area:,.0f} um2 "
                  f"(limit {100 * plan['spare_area_share']:g}%)")
    return groups


def check_spare_scan(report, layout, chain_count):
    chains, _ = trace_chains(layout, chain_count)
    stitched = [flop for chain in chains for flop in chain if flop.startswith(SPARE_PREFIX)]
    report.result("spares off the chains", not stitched,
                  f"{len(stitched)} spare flop(s) on scan chains" + (f", first {stitched[0]}" if stitched else ""))


# ------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------

def read_text(path):
    with open(path) as stream:
        return stream.read()


def check_settings(report, root, block, suffix=""):
    setup = read_text(flow_file(root, block, suffix, "setup.tcl"))
    limits = tomllib.loads(read_text(os.path.join(root, "signoff", f"{block}{suffix}.limits.toml")))
    match = re.search(r"^set signal_layers\s+(\S+)-(\S+)\s*$", setup, re.M)
    top_layer = limits["routing"]["top_layer"]
    report.result("routing layers", bool(match) and match.group(2) == top_layer,
                  f"flow {match.group(0).split()[-1] if match else 'unset'}, limit {top_layer}")
    scan = read_text(os.path.join(root, "flow", block, "scan.tcl"))
    match = re.search(r"^set scan_chain_count\s+\[flow_setting FLOW_SCAN_CHAINS (\d+)\]", scan, re.M)
    report.result("scan chain setting", bool(match) and int(match.group(1)) == SCAN_CHAINS[block],
                  f"flow {match.group(1) if match else 'unset'}, planned {SCAN_CHAINS[block]}")
    if block == "mtd_part":
        floorplan = read_text(flow_file(root, block, suffix, "floorplan.tcl"))
        target = re.search(r"^set utilization_target\s+([\d.]+)", floorplan, re.M)
        halo = re.search(r"^set macro_halo\s+([\d.]+)", floorplan, re.M)
        report.result("floorplan settings",
                      bool(target and halo) and float(target.group(1)) == UTILIZATION_TARGET and float(halo.group(1)) == MACRO_HALO_UM,
                      f"utilization {target.group(1) if target else 'unset'}, halo {halo.group(1) if halo else 'unset'} um")
        pdn = read_text(flow_file(root, block, suffix, "pdn.tcl"))
        supply = limits["routing"]["top_supply_layer"]
        report.result("supply pin layer", f"-pins {supply}" in pdn, f"grid pins on {supply}")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed layout against the floorplan and scan targets.")
    parser.add_argument("--block", required=True, choices=["mtd_part", "mtd_top"])
    parser.add_argument("--layout", required=True, help="folder holding 3_place.def")
    parser.add_argument("--def-name", default="3_place.def")
    parser.add_argument("--views", default=None, help="folder holding the partition's LEF abstract (top only)")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--checks", choices=["all", "spares"], default="all",
                        help="every check, or the spare groups alone")
    parser.add_argument("--grade", choices=["auto"] + sorted(GRADES), default="auto",
                        help="grade of the layout; auto takes the one whose SRAM the DEF holds, else base")
    arguments = parser.parse_args()

    grade = arguments.grade
    if grade == "auto":
        grade = "base"
        def_path = os.path.join(arguments.layout, arguments.def_name)
        if arguments.block == "mtd_part" and os.path.isfile(def_path):
            text = read_text(def_path)
            grade = next((name for name, plan in GRADES.items() if name != "base" and f" {plan['sram']} " in text), "base")
    suffix = GRADES[grade]["suffix"]

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", GRADES[grade]["sram"] + ".lef")]
    if arguments.block == "mtd_top":
        views = arguments.views or os.path.join(arguments.root, "build", "mtd_part", "views")
        lefs.append(os.path.join(views, "mtd_part.lef"))

    report = Report()
    try:
        sizes = read_lef_sizes(lefs)
        layout = read_def(os.path.join(arguments.layout, arguments.def_name))
        plan = spare_plan(arguments.root, arguments.block, suffix)
        planned = planned_groups(arguments.layout)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input                        {error}")
        return 1

    print(f"check_floorplan {arguments.block}{suffix} {os.path.join(arguments.layout, arguments.def_name)}")
    check_spares(report, layout, sizes, plan, planned)
    check_spare_scan(report, layout, SCAN_CHAINS[arguments.block])
    if arguments.checks == "spares":
        print(f"{report.passes + report.failures} checks, {report.failures} failing")
        return 1 if report.failures else 0
    if arguments.block == "mtd_part":
        check_utilization(report, layout, sizes)
        check_keepouts(report, layout, sizes, MACRO_HALO_UM)
        check_partition_macros(report, layout, sizes, grade)
    else:
        check_top_blocks(report, layout, sizes)
        check_taps(report, layout)
    check_pin_sides(report, layout, arguments.block)
    check_scan(report, layout, SCAN_CHAINS[arguments.block])
    check_settings(report, arguments.root, arguments.block, suffix)

    print(f"{report.passes + report.failures} checks, {report.failures} failing")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
