#!/usr/bin/env python3
# ============================================================
# hold_estimate.py : hold estimates of the flow against extraction
# ============================================================

import argparse
import csv
import gzip
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "hold_estimate.tcl")

RUNS = [("part", "func"), ("top", "func"), ("top", "shift"), ("top", "capture")]
PARASITICS = ("placement", "global_routing", "extraction", "signoff")
NAMES = {"placement": "placement estimate", "global_routing": "global route estimate",
         "extraction": "flow extraction", "signoff": "sign-off extraction"}

# Each estimate is held against the extraction that follows it in the
# flow; the flow's own extraction is held against sign-off's.
COMPARISONS = [("placement", "extraction"), ("global_routing", "extraction"), ("extraction", "signoff")]
CLOCK_COMPARISONS = COMPARISONS + [("placement", "signoff")]

# Hold repair stages in flow order: level, stage, step script, mode and
# the parasitics that its repair reads.
STAGES = [
    ("part", "4_cts",       "clock",        "func",    "placement"),
    ("part", "5_1_grt",     "global_route", "func",    "global_routing"),
    ("part", "5_3_eco",     "eco",          "func",    "extraction"),
    ("top",  "4_cts",       "clock",        "func",    "placement"),
    ("top",  "5_1_grt",     "global_route", "func",    "global_routing"),
    ("top",  "5_1_shift",   "test_hold",    "shift",   "global_routing"),
    ("top",  "5_1_capture", "test_hold",    "capture", "global_routing"),
    ("top",  "5_3_eco",     "eco",          "func",    "extraction"),
    ("top",  "5_4_shift",   "test_eco",     "shift",   "extraction"),
    ("top",  "5_5_capture", "test_eco",     "capture", "extraction"),
]

# A repair lifts endpoints whose estimated slack lies below its margin,
# so the error that a margin must cover is read on endpoints that the
# estimate puts within WINDOW_NS; the others can lose far more before
# they fail.
WINDOW_NS = 0.30
QUANTILE = 99.9
SLACK_TOLERANCE_NS = 1e-5
WORST_TOLERANCE_NS = 1e-5
TIMEOUT_S = 1800
SIGNOFF_CORNER = "fast_1p32V_m40C"
STAGE_SETTINGS = {"FLOW_BLOCK", "FLOW_OUT", "FLOW_STAGE", "FLOW_FROM", "FLOW_STEPS", "FLOW_THREADS", "FLOW_SDC",
                  "FLOW_CORNER", "FLOW_CORNERS", "FLOW_CLOCKS_BUILT", "FLOW_NO_PORT_DRIVERS", "FLOW_VIEWS",
                  "FLOW_NETLIST", "FLOW_FINAL", "FLOW_PLACE_UNTIL", "FLOW_GRADE"}


class CannotRun(Exception):
    pass


class Fault(Exception):
    pass


def block_name(level):
    return f"mtd_{level}"


def run_name(level, mode):
    return f"{level}_{mode}"


def step_file(level, script, grade):
    """A grade's own step where it has one, else the base's, as the flow picks them."""
    own = os.path.join("flow", block_name(level) + grade, f"{script}.tcl")
    if grade and os.path.isfile(os.path.join(ROOT, own)):
        return own
    return os.path.join("flow", block_name(level), f"{script}.tcl")


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing input {path}")
    return os.path.abspath(path)


def open_report(path):
    if os.path.isfile(path):
        return open(path)
    if os.path.isfile(path + ".gz"):
        return gzip.open(path + ".gz", "rt")
    raise CannotRun(f"missing report {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------
# Layout runs
# ------------------------------------------------------------

def signoff_spef(signoff_dir, build, level):
    """The sign-off's fast SPEF, only where that run read this layout's DEF."""
    report = need_file(os.path.join(signoff_dir, "report.json"))
    definition = need_file(os.path.join(build, block_name(level), "final", f"{block_name(level)}.def"))
    with open(report) as stream:
        if f'"{sha256(definition)}"' not in stream.read():
            raise CannotRun(f"{signoff_dir} did not read {definition}")
    return need_file(os.path.join(signoff_dir, "parasitics", f"{SIGNOFF_CORNER}.spef"))


def run_layout(tool, threads, level, mode, build, database, spef, work, sdc_dir, grade):
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if re.match(r"^(paths_|clock_|annotation_|summary)", name):
            os.remove(os.path.join(work, name))
    link = os.path.join(work, f"{database}.odb")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(need_file(os.path.join(build, block_name(level), "layout", f"{database}.odb")), link)
    settings = {
        "FLOW_BLOCK": block_name(level), "FLOW_OUT": work, "FLOW_FROM": database, "FLOW_STAGE": "none",
        "FLOW_THREADS": str(threads), "FLOW_SDC": need_file(os.path.join(ROOT, sdc_dir, f"{block_name(level)}.{mode}.sdc")),
        "FLOW_CORNER": "fast", "FLOW_CLOCKS_BUILT": "1", "HOLD_SIGNOFF_SPEF": spef,
    }
    if grade:
        settings["FLOW_GRADE"] = grade
    if level == "top":
        settings["FLOW_VIEWS"] = os.path.abspath(os.path.join(build, "mtd_part", "views"))
    # Settings of a layout stage left in the caller's environment would
    # load a second corner or drop the port drivers.
    environment = {key: value for key, value in os.environ.items()
                   if key not in STAGE_SETTINGS and not key.startswith("HOLD_")}
    environment.update(settings)
    command = shlex.split(tool) + ["-threads", str(threads), "-exit", SCRIPT]
    started = time.monotonic()
    with open(os.path.join(work, "hold_estimate.log"), "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{run_name(level, mode)}: no result after {TIMEOUT_S} s")
        except OSError as error:
            raise CannotRun(f"cannot start {tool}: {error}")
    with open(os.path.join(work, "hold_estimate.log")) as log:
        text = log.read()
    if status != 0 or "HOLD-ESTIMATE: done" not in text:
        failed = re.findall(r"^.*(?:FLOW-FAIL|ERROR|Error).*$", text, re.MULTILINE)
        raise CannotRun(f"{run_name(level, mode)}: layout run exit {status}: {(failed or ['no message'])[-1]}")
    return time.monotonic() - started


# ------------------------------------------------------------
# Report readers
# ------------------------------------------------------------

TIMED_LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+) ([\^v ]) (\S.*)$")
PIN_LINE = re.compile(r"^(\S+) \((\S+)\)$")
KNOWN = [re.compile(pattern) for pattern in (
    r"^clock \S+ \((?:rise|fall) edge\)$", r"^clock source latency$", r"^input external delay$",
    r"^clock uncertainty$", r"^library (?:hold|removal) time$", r"^output external delay$",
    r"^clock gating hold time$")]
HEADER_LINES = re.compile(r"^(?:\s*Delay\s+Time\s+Description|-+|\s*\(.*\)|Path Type: min)$")
WARNING = re.compile(r"^Warning\b|^\[WARNING")


def finish_path(path, where):
    for key in ("slack", "arrival", "required", "launch", "capture", "end_pin"):
        if path.get(key) is None:
            raise CannotRun(f"{where}: path to {path.get('endpoint')} without {key}")
    if abs(path["arrival"] - path["required"] - path["slack"]) > SLACK_TOLERANCE_NS:
        raise Fault(f"{where}: slack of {path['end_pin']} is not arrival less required")
    path["clock"] = path["launch"] - path["capture"] - path["crpr"]
    path["data"] = path["slack"] - path["clock"]
    return path


def read_paths(path_file):
    """Worst hold path of each endpoint: slack, and its clock and data parts."""
    where = os.path.basename(path_file)
    paths = {}
    groups = {}
    current = None
    section = None
    warnings = 0
    with open_report(path_file) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if WARNING.match(line):
                warnings += 1
                continue
            if line.startswith("Startpoint: "):
                if current:
                    done = finish_path(current, where)
                    known = paths.get(done["end_pin"])
                    if known is None or done["slack"] < known["slack"]:
                        paths[done["end_pin"]] = done
                current = {"startpoint": line[12:].split(" (")[0], "crpr": 0.0, "launch": None, "capture": None,
                           "slack": None, "arrival": None, "required": None, "end_pin": None, "end_cell": None,
                           "group": None}
                section = "launch"
                continue
            if current is None:
                if line.strip() == "No paths found.":
                    continue
                raise CannotRun(f"{where}:{number}: text before the first path: {line.strip()}")
            if line.startswith("Endpoint: "):
                current["endpoint"] = line[10:].split(" (")[0]
                continue
            if line.startswith("Path Group: "):
                current["group"] = line[12:].strip()
                groups[current["group"]] = groups.get(current["group"], 0) + 1
                continue
            if HEADER_LINES.match(line):
                continue
            match = TIMED_LINE.match(line)
            if not match:
                raise CannotRun(f"{where}:{number}: unparsed line: {line.strip()}")
            delay = float(match.group(1)) if match.group(1) else None
            at = float(match.group(2))
            text = match.group(4).strip()
            pin = PIN_LINE.match(text)
            if text.startswith("clock network delay (") and section in ("launch", "capture"):
                current[section] = at
            elif text == "clock reconvergence pessimism":
                current["crpr"] = delay
            elif text == "data arrival time":
                if section == "launch":
                    current["arrival"] = at
                    section = "capture"
            elif text == "data required time":
                if section == "capture":
                    current["required"] = at
                    section = "summary"
            elif text.startswith("slack ("):
                current["slack"] = at
            elif pin:
                if section == "launch":
                    current["end_pin"], current["end_cell"] = pin.group(1), pin.group(2)
            elif not any(pattern.match(text) for pattern in KNOWN):
                raise CannotRun(f"{where}:{number}: unparsed line: {line.strip()}")
    if current:
        done = finish_path(current, where)
        known = paths.get(done["end_pin"])
        if known is None or done["slack"] < known["slack"]:
            paths[done["end_pin"]] = done
    if not paths:
        raise CannotRun(f"{where}: no hold path")
    return paths, groups, warnings


def read_summary(work):
    found = {}
    with open_report(os.path.join(work, "summary.tsv")) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[1] == "timed" and fields[0] in PARASITICS:
                try:
                    found[fields[0]] = {"worst": float(fields[2]), "tns": float(fields[3]), "limit": int(fields[4])}
                except ValueError:
                    raise CannotRun(f"{work}/summary.tsv: {line.strip()}")
            elif len(fields) == 3 and fields[1] == "skipped" and fields[0] in PARASITICS:
                found[fields[0]] = {"skipped": fields[2]}
            else:
                raise CannotRun(f"{work}/summary.tsv: unparsed line: {line.strip()}")
    for needed in ("placement", "extraction"):
        if "worst" not in found.get(needed, {}):
            raise CannotRun(f"{work}/summary.tsv: no {NAMES[needed]}")
    return found


def read_annotation(work, label):
    path = os.path.join(work, f"annotation_{label}.rpt")
    counts = {}
    with open_report(path) as stream:
        for line in stream:
            match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif line.strip() and not WARNING.match(line):
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise CannotRun(f"{path}: no annotation counts")
    if any(counts.values()):
        raise Fault(f"{path}: {counts['unannotated']} unannotated and "
                    f"{counts['partially unannotated']} partly annotated drivers")


def read_clock_pins(work, label):
    path = os.path.join(work, f"clock_{label}.tsv")
    pins = {}
    with open_report(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                pin, cell, early, late = fields
                pins[pin] = (cell, float(early), float(late))
            except ValueError:
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
    if not pins:
        raise CannotRun(f"{path}: no register clock pin")
    return pins


def read_run(work):
    summary = read_summary(work)
    run = {"summary": summary, "paths": {}, "clocks": {}, "warnings": 0}
    for label in PARASITICS:
        if "worst" not in summary.get(label, {}):
            continue
        paths, groups, warnings = read_paths(os.path.join(work, f"paths_{label}.rpt"))
        run["warnings"] += warnings
        limit = summary[label]["limit"]
        for group, count in groups.items():
            if count >= limit:
                raise Fault(f"{work}: {label} lists {count} endpoints of group {group}, the path limit, "
                            "so the list may be cut")
        worst = min(path["slack"] for path in paths.values())
        if abs(worst - summary[label]["worst"]) > WORST_TOLERANCE_NS:
            raise Fault(f"{work}: {label} worst hold slack {summary[label]['worst']:.6f} ns, "
                        f"but the worst endpoint listed has {worst:.6f} ns")
        if label in ("extraction", "signoff"):
            read_annotation(work, label)
        run["paths"][label] = paths
        run["clocks"][label] = read_clock_pins(work, label)
    reference = set(run["paths"]["extraction"])
    for label, paths in run["paths"].items():
        missing = sorted(reference - set(paths))
        extra = sorted(set(paths) - reference)
        if missing or extra:
            example = (missing + extra)[0]
            raise Fault(f"{work}: {label} and extraction time different endpoints, {len(missing)} only in "
                        f"extraction and {len(extra)} only in {label}, such as {example}")
    return run


# ------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------

def register_cell(cell):
    return re.match(r"^sg13g2_s?dfr", cell) is not None


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])


def classify(level, path):
    pin = path["end_pin"]
    cell = path["end_cell"]
    if cell == "out":
        return "output port"
    name = pin_base(pin)
    if level == "part":
        if cell.startswith("RM_IHPSG13"):
            return f"SRAM {name}"
        if register_cell(cell):
            return "removal RESET_B" if name == "RESET_B" else f"register {name}"
    else:
        if cell == "mtd_part":
            for prefix in ("cfg_", "seg_"):
                if name.startswith(prefix):
                    return f"partition {prefix}"
            return "partition other"
        if register_cell(cell):
            if name == "D" and pin.startswith("u_config.shadow"):
                return "crossing D"
            if name == "SCD":
                return "scan-in SCD"
            if name == "D":
                return "other D"
            return "removal RESET_B" if name == "RESET_B" else f"register {name}"
        if cell.startswith("sg13g2_dll"):
            return f"latch {name}"
    if cell.startswith("sg13g2_slgcp"):
        return f"clock gate {name}"
    return "other"


CLASS_ORDER = ["SRAM A_DIN", "SRAM A_BM", "SRAM A_ADDR", "SRAM A_MEN", "SRAM A_WEN", "SRAM A_REN",
               "crossing D", "scan-in SCD", "partition cfg_", "partition seg_", "partition other",
               "register D", "register SCD", "register SCE", "other D", "latch D", "clock gate GATE",
               "clock gate SCE", "removal RESET_B", "output port", "other"]


def class_key(name):
    return (CLASS_ORDER.index(name), "") if name in CLASS_ORDER else (len(CLASS_ORDER), name)


def clock_group(level, pin, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM clock pins"
    if cell == "mtd_part":
        return "partition clk pins"
    if level == "top" and pin.startswith("u_ring."):
        return "ring registers"
    if level == "top" and pin.startswith("u_config.shadow"):
        return "shadow registers"
    if cell.startswith("sg13g2_dll"):
        return "lockup latches"
    return "core registers" if level == "top" else "registers"


# ------------------------------------------------------------
# Statistics
# ------------------------------------------------------------

def rank_quantile(values, share):
    """Nearest rank: the least value that share percent of the values do not pass."""
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100.0 * len(ordered)))
    return ordered[rank - 1]


def spread(values):
    if not values:
        return {"count": 0}
    return {"count": len(values), "mean": sum(values) / len(values), "min": min(values),
            "p5": rank_quantile(values, 5.0), "median": rank_quantile(values, 50.0),
            "p95": rank_quantile(values, 95.0), "p999": rank_quantile(values, QUANTILE), "max": max(values)}


def compare(level, run, estimate, reference):
    """Per class: (estimate - reference) of slack, of its clock part and of its data part."""
    rows = {}
    estimated = run["paths"][estimate]
    referenced = run["paths"][reference]
    for endpoint, path in referenced.items():
        other = estimated[endpoint]
        entry = rows.setdefault(classify(level, path), {"slack": [], "clock": [], "data": [], "window": []})
        error = other["slack"] - path["slack"]
        entry["slack"].append(error)
        entry["clock"].append(other["clock"] - path["clock"])
        entry["data"].append(other["data"] - path["data"])
        if other["slack"] <= WINDOW_NS:
            entry["window"].append(error)
    tables = {name: {part: spread(values) for part, values in entry.items()} for name, entry in rows.items()}
    for name, entry in rows.items():
        tables[name]["window_values"] = entry["window"]
    return tables


def compare_clocks(level, run, estimate, reference):
    rows = {}
    for pin, (cell, early, late) in run["clocks"][reference].items():
        if pin not in run["clocks"][estimate]:
            raise Fault(f"clock pin {pin} has no arrival under {estimate}")
        _, other_early, other_late = run["clocks"][estimate][pin]
        entry = rows.setdefault(clock_group(level, pin, cell), {"early": [], "late": []})
        entry["early"].append(other_early - early)
        entry["late"].append(other_late - late)
    return {name: {side: spread(values) for side, values in entry.items()} for name, entry in rows.items()}


# ------------------------------------------------------------
# Margins
# ------------------------------------------------------------

def flow_margin(level, script, grade):
    path = need_file(os.path.join(ROOT, step_file(level, script, grade)))
    with open(path) as stream:
        found = re.findall(r"^set hold_margin\s+(-?\d+(?:\.\d+)?)\s*$", stream.read(), re.MULTILINE)
    if len(found) != 1:
        raise CannotRun(f"{path}: no single 'set hold_margin'")
    return float(found[0])


def class_need(entry):
    """Margin that the class needs: the window's 99.9th percentile (its worst below 1,000 endpoints)."""
    window = entry["window"]
    if window["count"]:
        return window["p999"], window["count"]
    return None, 0


def derive_margins(results, skipped, grade):
    rows = []
    for level, stage, script, mode, parasitics in STAGES:
        key = run_name(level, mode)
        row = {"level": level, "stage": stage, "script": step_file(level, script, grade), "mode": mode,
               "parasitics": parasitics, "flow_margin": flow_margin(level, script, grade)}
        reference = "signoff" if parasitics == "extraction" else "extraction"
        table = results.get(key, {}).get((parasitics, reference))
        if table is None:
            row["note"] = skipped.get((key, parasitics)) or skipped.get((key, reference)) or "not run"
            rows.append(row)
            continue
        needs = {}
        for name, entry in table.items():
            need, count = class_need(entry)
            if need is not None:
                needs[name] = (need, count)
        row["reference"] = reference
        row["needs"] = needs
        pooled = [error for entry in table.values() for error in entry["window_values"]]
        row["pooled"] = rank_quantile(pooled, QUANTILE) if pooled else None
        if needs:
            binding = max(needs, key=lambda name: needs[name][0])
            row["binding"] = binding
            row["need"] = needs[binding][0]
            row["derived"] = max(0.0, math.ceil(needs[binding][0] * 100.0 - 1e-6) / 100.0)
        else:
            row["note"] = f"no endpoint within {WINDOW_NS:.2f} ns"
        rows.append(row)
    return rows


# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------

def number(value, digits=4):
    return "" if value is None else f"{value:.{digits}f}"


def write_endpoints(path, runs):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "mode", "class", "endpoint", "startpoint", "group"]
                        + [f"{part}_{label}_ns" for label in PARASITICS for part in ("slack", "clock", "data")])
        for (level, mode), run in runs.items():
            reference = run["paths"]["extraction"]
            for endpoint in sorted(reference):
                path = reference[endpoint]
                row = [level, mode, classify(level, path), endpoint, path["startpoint"], path["group"]]
                for label in PARASITICS:
                    other = run["paths"].get(label, {}).get(endpoint)
                    row += [number(other[part] if other else None, 6) for part in ("slack", "clock", "data")]
                writer.writerow(row)


def write_clock_pins(path, runs):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "mode", "group", "pin", "cell"]
                        + [f"{side}_{label}_ns" for label in PARASITICS for side in ("early", "late")])
        for (level, mode), run in runs.items():
            reference = run["clocks"]["extraction"]
            for pin in sorted(reference):
                cell = reference[pin][0]
                row = [level, mode, clock_group(level, pin, cell), pin, cell]
                for label in PARASITICS:
                    found = run["clocks"].get(label, {}).get(pin)
                    row += [number(found[1] if found else None, 6), number(found[2] if found else None, 6)]
                writer.writerow(row)


STAT_FIELDS = ("count", "mean", "min", "p5", "median", "p95", "p999", "max")


def write_classes(path, results):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "estimate", "reference", "class", "part"] + [f"{field}" for field in STAT_FIELDS])
        for key, tables in results.items():
            for (estimate, reference), table in tables.items():
                for name in sorted(table, key=class_key):
                    for part in ("slack", "clock", "data", "window"):
                        entry = table[name][part]
                        writer.writerow([key, estimate, reference, name, part, entry["count"]]
                                        + [number(entry.get(field)) for field in STAT_FIELDS[1:]])


def write_margins(path, margins):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "stage", "script", "mode", "parasitics", "reference", "flow_margin_ns",
                         "derived_margin_ns", "binding_class", "binding_need_ns", "pooled_need_ns", "note"])
        for row in margins:
            writer.writerow([row["level"], row["stage"], row["script"], row["mode"], row["parasitics"], row.get("reference", ""),
                             number(row["flow_margin"], 2), number(row.get("derived"), 2), row.get("binding", ""),
                             number(row.get("need")), number(row.get("pooled")), row.get("note", "")])


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                       for column, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report_text(inputs, runs, results, clocks, margins, skipped, times):
    lines = ["Hold slack of the flow's wire estimates against extraction, fast corner", ""]
    lines += [f"{key:14s} {value}" for key, value in inputs.items()]
    lines += ["", "Errors are estimate less reference, in ns: positive where the estimate",
              "promises more hold slack (or reads a clock later) than the reference.",
              f"Need: {QUANTILE}th percentile (nearest rank) of the slack error over the",
              f"endpoints whose estimated slack is {WINDOW_NS:.2f} ns or less (window)."]
    for key, tables in results.items():
        run = runs[tuple(key.split("_", 1))]
        lines += ["", "=" * 72, key + (f"  ({times[key]:.0f} s)" if key in times else ""), "=" * 72]
        for label in PARASITICS:
            summary = run["summary"].get(label, {})
            if "worst" in summary:
                lines.append(f"{NAMES[label]:22s} worst hold {summary['worst']:8.4f} ns, "
                             f"{len(run['paths'][label])} endpoints")
            else:
                lines.append(f"{NAMES[label]:22s} not run: {summary.get('skipped', 'no record')}")
        if run["warnings"]:
            lines.append(f"{run['warnings']} warning line(s) of the timer in the path reports")
        for (estimate, reference), table in tables.items():
            names = sorted(table, key=class_key)
            lines += ["", f"slack, {NAMES[estimate]} less {NAMES[reference]}"]
            rows = []
            for name in names:
                slack, window = table[name]["slack"], table[name]["window"]
                rows.append([name, slack["count"]] + [number(slack[field]) for field in STAT_FIELDS[1:]]
                            + [window["count"], number(window.get("p999"))])
            lines += ["  " + line for line in text_table(
                ["class", "count", "mean", "min", "p5", "median", "p95", "p99.9", "max", "window", "need"], rows)]
            lines += ["", f"clock and data parts, {NAMES[estimate]} less {NAMES[reference]}"]
            rows = []
            for name in names:
                clock, data = table[name]["clock"], table[name]["data"]
                rows.append([name] + [number(clock[field]) for field in ("mean", "min", "p5", "median", "max")]
                            + [number(data[field]) for field in ("mean", "min", "p5", "median", "max")])
            lines += ["  " + line for line in text_table(
                ["class", "clk mean", "clk min", "clk p5", "clk median", "clk max",
                 "data mean", "data min", "data p5", "data median", "data max"], rows)]
        for (estimate, reference), table in clocks[key].items():
            lines += ["", f"clock arrival, {NAMES[estimate]} less {NAMES[reference]}"]
            rows = []
            for name in sorted(table):
                early, late = table[name]["early"], table[name]["late"]
                rows.append([name, early["count"], number(early["mean"]), number(early["min"]), number(early["max"]),
                             number(late["mean"]), number(late["min"]), number(late["max"])])
            lines += ["  " + line for line in text_table(
                ["pins", "count", "early mean", "early min", "early max", "late mean", "late min", "late max"], rows)]
    if margins:
        lines += ["", "=" * 72, "Hold margin by repair stage", "=" * 72]
        rows = []
        for row in margins:
            rows.append([f"{row['level']} {row['stage']}", row["mode"], NAMES[row["parasitics"]],
                         NAMES.get(row.get("reference"), ""), number(row["flow_margin"], 2),
                         number(row.get("derived"), 2), row.get("binding", ""), number(row.get("need")),
                         number(row.get("pooled")), row.get("note", "")])
        lines += text_table(["stage", "mode", "repairs on", "against", "flow", "derived", "binding class",
                             "need", "pooled", "note"], rows)
        lines += ["", "need by class and stage"]
        names = sorted({name for row in margins for name in row.get("needs", {})}, key=class_key)
        rows = [[name] + [number(row.get("needs", {}).get(name, (None,))[0]) for row in margins] for name in names]
        lines += text_table(["class"] + [f"{row['level']} {row['stage']}" for row in margins], rows)
    if skipped:
        lines += ["", "Not run:"]
        lines += [f"  {key} {label}: {reason}" for (key, label), reason in sorted(skipped.items())]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def select_runs(text):
    chosen = []
    for item in text.split(","):
        level, _, mode = item.strip().partition(":")
        if (level, mode) not in RUNS:
            raise CannotRun(f"--runs: unknown run {item}")
        chosen.append((level, mode))
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Hold slack of the flow's wire estimates against extraction")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool", help="layout tool command; the runs are skipped with --reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--database", default="6_final", help="stage whose database is read at both levels")
    parser.add_argument("--runs", default=",".join(f"{level}:{mode}" for level, mode in RUNS))
    parser.add_argument("--signoff-part", default=None, help="sign-off run of the partition; default BUILD/signoff/mtd_part")
    parser.add_argument("--signoff-top", default=None, help="sign-off run of the top; default BUILD/signoff/mtd_top-peak")
    parser.add_argument("--no-signoff", action="store_true", help="time without the sign-off SPEF")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the grade's constraints")
    parser.add_argument("--grade", default="", help="suffix of the grade's flow folders, such as _fast")
    parser.add_argument("--reports", help="read the run folders under this folder instead of running the tool")
    args = parser.parse_args()
    label = "hold_estimate"
    args.work = os.path.abspath(args.work)

    # runs
    times = {}
    try:
        chosen = select_runs(args.runs)
        if args.reports:
            folders = {run: os.path.join(os.path.abspath(args.reports), run_name(*run)) for run in chosen}
        else:
            if not args.tool:
                raise CannotRun("no layout tool given (--tool)")
            signoff = {"part": args.signoff_part or os.path.join(args.build, "signoff", "mtd_part"),
                       "top": args.signoff_top or os.path.join(args.build, "signoff", "mtd_top-peak")}
            spefs = {level: "none" if args.no_signoff else signoff_spef(signoff[level], args.build, level)
                     for level in {level for level, _ in chosen}}
            folders = {}
            for level, mode in chosen:
                folder = os.path.join(args.work, run_name(level, mode))
                times[run_name(level, mode)] = run_layout(args.tool, args.threads, level, mode, args.build,
                                                          args.database, spefs[level], folder, args.sdc_dir,
                                                          args.grade)
                folders[(level, mode)] = folder
    except CannotRun as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2

    # analysis
    runs = {}
    results = {}
    clocks = {}
    skipped = {}
    faults = []
    for (level, mode), folder in folders.items():
        key = run_name(level, mode)
        try:
            run = read_run(folder)
        except CannotRun as error:
            print(f"FAIL {label}: cannot run: {error}")
            return 2
        except Fault as error:
            faults.append(str(error))
            continue
        runs[(level, mode)] = run
        for name, summary in run["summary"].items():
            if "skipped" in summary:
                skipped[(key, name)] = summary["skipped"]
        results[key] = {}
        clocks[key] = {}
        try:
            for estimate, reference in COMPARISONS:
                if estimate in run["paths"] and reference in run["paths"]:
                    results[key][(estimate, reference)] = compare(level, run, estimate, reference)
            for estimate, reference in CLOCK_COMPARISONS:
                if estimate in run["clocks"] and reference in run["clocks"]:
                    clocks[key][(estimate, reference)] = compare_clocks(level, run, estimate, reference)
        except Fault as error:
            faults.append(f"{key}: {error}")
        if not args.reports:
            for name in os.listdir(folder):
                if name.startswith("paths_") and name.endswith(".rpt"):
                    source = os.path.join(folder, name)
                    with open(source, "rb") as plain, gzip.open(source + ".gz", "wb") as packed:
                        packed.write(plain.read())
                    os.remove(source)

    if faults:
        for fault in faults:
            print(f"FAULT {label}: {fault}")
        print(f"FAIL {label}: {len(faults)} run(s) with reports that do not agree")
        return 1

    try:
        margins = derive_margins(results, skipped, args.grade) if set(chosen) == set(RUNS) else []
    except CannotRun as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2

    # outputs
    os.makedirs(args.work, exist_ok=True)
    write_endpoints(os.path.join(args.work, "endpoints.csv"), runs)
    write_clock_pins(os.path.join(args.work, "clock_pins.csv"), runs)
    write_classes(os.path.join(args.work, "classes.csv"), results)
    write_margins(os.path.join(args.work, "margins.csv"), margins)
    inputs = {"build": os.path.realpath(args.build), "database": f"layout/{args.database}.odb",
              "runs": args.runs, "reports": args.reports or args.work}
    text = report_text(inputs, runs, results, clocks, margins, skipped, times)
    with open(os.path.join(args.work, "hold_estimate.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    print(f"PASS {label}: {sum(len(run['paths']['extraction']) for run in runs.values())} endpoints compared, "
          f"tables in {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
