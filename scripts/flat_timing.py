#!/usr/bin/env python3
# ============================================================
# flat_timing.py : top and partitions timed as one netlist
# ============================================================
import argparse
import glob
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODES         = ("func", "standby", "shift", "capture")
PARTS         = ("u_part0", "u_part1", "u_part2", "u_part3")
SRAM          = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
CORNERS       = {
    "slow": {"name": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C"},
}
SIDES         = {"max": "setup", "min": "hold"}
PIN_KINDS     = ("timed", "clock", "constant", "unloaded")
TIMEOUT_S     = 3600
SECONDS_TO_NS = 1e9
HERE          = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing input {path}")
    return os.path.abspath(path)


def fingerprint(paths):
    digests = {}
    for path in sorted(set(paths)):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests


def tcl_list(words):
    return "[list " + " ".join("{" + word + "}" for word in words) + "]"


# ------------------------------------------------------------
# one mode and corner
# ------------------------------------------------------------

def write_job(job, work):
    lines = [f"set {key} {value}" for key, value in (
        ("root", "{" + job["root"] + "}"),
        ("mode", job["mode"]),
        ("corner", job["corner"]),
        ("role", job["role"]),
        ("libs", tcl_list(job["libs"])),
        ("netlists", tcl_list(job["netlists"])),
        ("top", job["top"]),
        ("top_spef", "{" + job["top_spef"] + "}"),
        ("part_spef", "{" + job["part_spef"] + "}"),
        ("parts", tcl_list(job["parts"])),
        ("macros", tcl_list([job["sram"]])),
        ("sdc", tcl_list(job["sdc"])),
        ("paths", job["paths"]),
        ("out", "{" + work + "}"),
    )]
    lines.append(f"source {{{os.path.join(HERE, 'flat_timing.tcl')}}}")
    path = os.path.join(work, "job.tcl")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def run_job(job, work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    script = write_job(job, work)
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", script]
    started = time.monotonic()
    with open(os.path.join(work, "sta.log"), "w") as log:
        try:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


# ------------------------------------------------------------
# report readers
# ------------------------------------------------------------

# The timer's warnings land in a redirected report too, each on a line of its own.
WARNING = re.compile(r"^Warning \d+: .*$")


def read_lines(path, warnings=False):
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if warnings:
        return lines
    return [line for line in lines if not WARNING.match(line)]


def read_value(path, word, side):
    lines = read_lines(path)
    pattern = re.compile(rf"^{word} {side} (-?\d+\.\d+)$")
    if len(lines) != 1 or not pattern.match(lines[0]):
        raise CheckError(f"cannot read {path}: {lines[:2]}")
    return float(pattern.match(lines[0]).group(1))


def read_paths(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    try:
        report = json.loads("\n".join(read_lines(path)))
    except ValueError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or set(report) != {"checks"} or not isinstance(report["checks"], list):
        raise CheckError(f"cannot read {path}: not a list of checks")
    paths = []
    for check in report["checks"]:
        try:
            slack = float(check["slack"]) * SECONDS_TO_NS
            entry = {"slack_ns": slack, "group": str(check["path_group"]),
                     "from": str(check["startpoint"]), "to": str(check["endpoint"]),
                     "launch": check.get("source_clock", ""), "capture": check.get("target_clock", "")}
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"cannot read {path}: check {str(check)[:120]}")
        if not math.isfinite(slack):
            raise CheckError(f"cannot read {path}: slack {check['slack']}")
        paths.append(entry)
    return sorted(paths, key=lambda entry: entry["slack_ns"])


def open_outputs(netlist, pins):
    """Those of the given driver pins of the top whose net the netlist
    names nowhere but in its declaration and at that pin. A metal-only
    change leaves the cells whose loads it took (physical design, section
    14) driving such a net, with no wire and so no SPEF entry."""
    with open(netlist) as handle:
        text = handle.read()
    found = set()
    for pin in pins:
        instance, port = pin.rsplit("/", 1)
        block = re.search(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not block:
            continue
        net = re.search(r"\." + re.escape(port) + r"\(\s*(\\\S+|[^()\s]+)\s*\)", block.group(1))
        if not net:
            continue
        name = net.group(1)
        pattern = re.escape(name) + (r"(?=\s)" if name.startswith("\\") else r"\b")
        uses = re.findall(r"(?<![\w\\])" + pattern, text)
        declared = re.search(r"^\s*wire\s+" + pattern + r"\s*;", text, re.M)
        if len(uses) == (2 if declared else 1):
            found.add(pin)
    return found


def read_annotation(path, netlist=None):
    """Drivers that no SPEF annotates. The spare cells' outputs have no net
    by design (physical design, section 13), and an output that a
    metal-only change left with no load has no wire, so both are counted
    apart; any other driver fails."""
    counts = {}
    section = None
    spares = 0
    others = []
    for line in read_lines(path):
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            section = match.group(2)
            counts[section] = int(match.group(1))
            continue
        pin = line.strip()
        if section is None or not pin or " " in pin:
            raise CheckError(f"cannot read {path}: {line.strip()}")
        instance = pin.rsplit("/", 1)[0].rsplit("/", 1)[-1]
        if section == "unannotated" and instance.startswith("spare_"):
            spares += 1
        else:
            others.append(pin)
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise CheckError(f"cannot read {path}")
    if sum(counts.values()) != spares + len(others):
        raise CheckError(f"cannot read {path}: {sum(counts.values())} drivers counted, "
                         f"{spares + len(others)} listed")
    if netlist:
        opened = open_outputs(netlist, others)
        spares += len(opened)
        others = [pin for pin in others if pin not in opened]
    if others:
        raise CheckError(f"{path}: {len(others)} unannotated or partly annotated drivers besides "
                         f"the spare outputs, first {others[0]}")
    return spares


def group_of(pin, parts):
    for part in parts:
        if pin.startswith(part + "/"):
            return "partition registers"
    return "top registers"


def spread(values):
    low = min(values, key=lambda entry: entry[1])
    high = max(values, key=lambda entry: entry[1])
    return {"count": len(values), "min_ns": low[1], "min_pin": low[0],
            "max_ns": high[1], "max_pin": high[0], "skew_ns": high[1] - low[1]}


def read_latency(path, parts):
    groups = {}
    boundary = {}
    registers = {}
    references = []
    for line in read_lines(path):
        fields = line.split("\t")
        try:
            if fields[0] == "register" and len(fields) == 4:
                kind, clock, pin, value = fields
                groups.setdefault((clock, group_of(pin, parts)), []).append((pin, float(value)))
                registers[(clock, pin)] = float(value)
            elif fields[0] == "reference" and len(fields) == 3:
                references.append(fields[1:])
            elif fields[0] == "boundary" and len(fields) == 5:
                kind, clock, port, load, value = fields
                part = port.split("/")[0]
                groups.setdefault((clock, "partition clock pins"), []).append((load, float(value)))
                boundary.setdefault(part, []).append(port)
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"cannot read {path}: {line}")
    missing = [part for part in parts if part not in boundary]
    if missing:
        raise CheckError(f"{path}: no clocked pin found on {', '.join(missing)}")
    if not references:
        raise CheckError(f"{path}: no reference pin of the port budgets")
    try:
        references = [{"clock": clock, "pin": pin, "group": group_of(pin, parts), "latency_ns": registers[(clock, pin)]}
                      for clock, pin in references]
    except KeyError as error:
        raise CheckError(f"{path}: reference pin {error} is no register of its clock")
    rows = [dict(clock=clock, group=group, **spread(values)) for (clock, group), values in sorted(groups.items())]
    return rows, references


def read_boundary(work, parts):
    found = []
    for part in parts:
        for way in ("in", "out"):
            stem = os.path.join(work, "boundary", f"{part}_{way}")
            kinds = {}
            for line in read_lines(stem + ".pins"):
                kind, _, pin = line.partition("\t")
                if kind not in PIN_KINDS or not pin.startswith(part + "/"):
                    raise CheckError(f"cannot read {stem}.pins: {line}")
                kinds.setdefault(kind, []).append(pin[len(part) + 1:])
            if not kinds:
                raise CheckError(f"no {way}put pins on {part} ({stem}.pins)")
            entry = {"part": part, "way": way, "pins": kinds}
            for side, check in SIDES.items():
                paths = read_paths(f"{stem}_{side}.json")
                entry[check] = paths[0] if paths else None
            found.append(entry)
    return found


def read_job(work, parts, count, netlist=None):
    log = read_lines(os.path.join(work, "sta.log"), warnings=True)
    errors = [line for line in log if line.startswith("Error")]
    if errors or not log or log[-1] != "FLAT TIMING DONE":
        raise CheckError(f"sta did not finish: {(errors or log[-1:] or ['empty log'])[0]}")
    warnings = {}
    for line in log:
        match = re.match(r"^Warning (\d+):", line)
        if match:
            warnings[match.group(1)] = warnings.get(match.group(1), 0) + 1
    spare_outputs = read_annotation(os.path.join(work, "annotation.rpt"), netlist)
    result = {"warnings": warnings, "spare_outputs": spare_outputs}
    for side, check in SIDES.items():
        result[check] = {
            "wns_ns": read_value(os.path.join(work, f"worst_{side}.rpt"), "worst slack", side),
            "tns_ns": read_value(os.path.join(work, f"tns_{side}.rpt"), "tns", side),
            "paths": read_paths(os.path.join(work, f"paths_{side}.json"))[:count],
        }
        if not result[check]["paths"]:
            raise CheckError(f"no {check} path in {work}")
    result["boundary"] = read_boundary(work, parts)
    result["latency"], result["references"] = read_latency(os.path.join(work, "latency.tsv"), parts)
    return result


# ------------------------------------------------------------
# summary
# ------------------------------------------------------------

def path_text(path):
    if path is None:
        return "no constrained path"
    return f"{path['slack_ns']:9.4f}  {path['from']} -> {path['to']}"


def summary(results, inputs):
    lines = ["Flat timing of mtd_top with its partitions", ""]
    lines += [f"{key:12s} {value}" for key, value in inputs.items()]
    for key, result in results.items():
        lines += ["", "-" * 60, f"{key}  ({result['runtime_s']:.0f} s)", "-" * 60]
        if "error" in result:
            lines.append(f"not timed: {result['error']}")
            continue
        lines.append(f"{'check':8s} {'WNS ns':>10s} {'TNS ns':>12s}")
        for check in SIDES.values():
            lines.append(f"{check:8s} {result[check]['wns_ns']:10.4f} {result[check]['tns_ns']:12.4f}")
        for check in SIDES.values():
            lines += ["", f"worst {check} paths (slack ns)"]
            lines += ["  " + path_text(path) for path in result[check]["paths"]]
        lines += ["", "partition boundary, worst slack ns"]
        for entry in result["boundary"]:
            for check in SIDES.values():
                lines.append(f"  {entry['part']:8s} {entry['way']:3s} {check:5s} {path_text(entry[check])}")
        for entry in result["boundary"]:
            left = ", ".join(f"{kind} {' '.join(pins)}" for kind, pins in sorted(entry["pins"].items())
                             if kind != "timed")
            lines.append(f"  {entry['part']} {entry['way']}: {len(entry['pins'].get('timed', []))} pins timed"
                         + (f", not timed: {left}" if left else ""))
        lines += ["", "clock insertion delay ns (mean of early and late)",
                  f"  {'clock':9s} {'group':21s} {'pins':>6s} {'min':>8s} {'max':>8s} {'skew':>8s}"]
        for row in result["latency"]:
            lines.append(f"  {row['clock']:9s} {row['group']:21s} {row['count']:6d} "
                         f"{row['min_ns']:8.4f} {row['max_ns']:8.4f} {row['skew_ns']:8.4f}")
        lines += ["", "port budgets counted from (nearest register to the mean arrival)"]
        for row in result["references"]:
            lines.append(f"  {row['clock']:9s} {row['latency_ns']:8.4f}  {row['pin']}  ({row['group']})")
        if result["warnings"]:
            lines += ["", "sta warnings: " + ", ".join(f"{number} x{count}" for number, count in
                                                     sorted(result["warnings"].items()))]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--annotation":
        # the annotation reader alone, for its bad case
        try:
            print(f"PASS flat_timing annotation: {read_annotation(sys.argv[2])} open spare outputs")
            return 0
        except CheckError as error:
            print(f"FAIL flat_timing annotation: {error}")
            return 1
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="folder of the top's SPEF, one per corner")
    parser.add_argument("--part-spef", required=True, help="folder of the partition's SPEF, one per corner")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="SDC of a mode; default SDC_DIR/mtd_top.MODE.sdc")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the grade's constraints")
    parser.add_argument("--sram", default=SRAM, help="SRAM macro of the partition")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib"),
                        help="folder of the cell and SRAM Liberty that sign-off reads")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    label = "flat_timing"
    root = os.getcwd()
    args.work = os.path.abspath(args.work)

    # inputs
    try:
        if shutil.which("sta") is None:
            raise CheckError("no sta on PATH")
        sdc = {mode: os.path.join(args.sdc_dir, f"mtd_top.{mode}.sdc") for mode in args.modes}
        for item in args.sdc:
            mode, _, path = item.partition("=")
            if mode not in sdc or not path:
                raise CheckError(f"--sdc {item}: no such mode")
            sdc[mode] = path
        sdc = {mode: need_file(path) for mode, path in sdc.items()}
        netlists = [need_file(args.part_netlist), need_file(args.top_netlist)]
        jobs = {}
        for corner in args.corners:
            names = CORNERS[corner]
            libs = [need_file(os.path.join(args.lib_dir, f"sg13g2_stdcell_{names['cells']}.lib")),
                    need_file(os.path.join(args.lib_dir, f"{args.sram}_{names['sram']}.lib"))]
            top_spef = need_file(os.path.join(args.top_spef, f"{names['name']}.spef"))
            part_spef = need_file(os.path.join(args.part_spef, f"{names['name']}.spef"))
            for mode in args.modes:
                jobs[f"{mode}/{names['name']}"] = {
                    "root": root, "mode": mode, "corner": names["name"], "role": corner, "libs": libs,
                    "netlists": netlists, "top": "mtd_top", "top_spef": top_spef, "part_spef": part_spef,
                    "parts": list(PARTS), "sdc": [sdc[mode]], "sram": args.sram, "paths": args.paths}
    except CheckError as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2

    # The build can be rewritten by a layout run while this one reads it.
    read = [path for job in jobs.values() for path in job["libs"] + job["netlists"] + job["sdc"]
            + [job["top_spef"], job["part_spef"]]]
    read += glob.glob(os.path.join(root, args.sdc_dir, "*.sdc")) + [need_file("/opt/signoff/sdc.tcl")]
    before = fingerprint(read)

    # runs
    # Each mode and corner is a session of its own, as in sign-off, one thread each.
    os.makedirs(args.work, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        runs = {key: pool.submit(run_job, job, os.path.join(args.work, key)) for key, job in jobs.items()}
    results = {}
    broken = []
    for key, run in runs.items():
        status, seconds = run.result()
        work = os.path.join(args.work, key)
        try:
            if status != 0:
                raise CheckError(f"sta exit {status}, see {work}/sta.log")
            results[key] = read_job(work, PARTS, args.paths, args.top_netlist)
        except CheckError as error:
            results[key] = {"error": str(error)}
            broken.append(f"{key}: {error}")
        results[key]["runtime_s"] = round(seconds, 1)

    after = fingerprint(read)
    changed = [path for path in before if before[path] != after[path]]
    if changed:
        broken.append(f"inputs changed during the run: {', '.join(changed)}")

    # verdict
    failing = []
    for key, result in results.items():
        if "error" in result:
            continue
        for check in SIDES.values():
            if result[check]["wns_ns"] < 0.0:
                failing.append(f"{key} {check} WNS {result[check]['wns_ns']:.4f} ns "
                               f"TNS {result[check]['tns_ns']:.4f} ns")
    inputs = {"top netlist": args.top_netlist, "part netlist": args.part_netlist, "top SPEF": args.top_spef,
              "part SPEF": args.part_spef, "libraries": args.lib_dir,
              **{f"SDC {mode}": os.path.relpath(path, root) for mode, path in sdc.items()}}
    report = {"inputs": inputs, "sha256": after, "results": results, "negative": failing, "not_timed": broken}
    with open(os.path.join(args.work, "flat_timing.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    text = summary(results, inputs)
    with open(os.path.join(args.work, "summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")

    for line in broken:
        print(f"FAIL {label}: cannot run: {line}")
    for line in failing:
        print(f"FAIL {label}: negative slack: {line}")
    if broken:
        return 2
    if failing:
        return 1
    spares = max(result.get("spare_outputs", 0) for result in results.values())
    print(f"PASS {label}: {len(results)} modes and corners, no negative slack, "
          f"{spares} open spare outputs unannotated")
    return 0


if __name__ == "__main__":
    # A crash must not pass for a found fault, which is exit 1.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL flat_timing: cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
