#!/usr/bin/env python3
# ============================================================
# check_xstate.py : unknown top state after reset and in standby
# ============================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_clamps import read_liberty
from verilog_netlist import NetlistError, read_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "xstate_tb"
DUT = "xstate_tb.dut"
OUTPUTS = ("rpt_valid", "rpt_data", "ring_out", "scan_out")
STATE_TYPES = ("reg", "logic", "integer", "bit")
# what each standby cut must meet in flight
CUTS = {1: "detections", 2: "detections", 3: "markers"}
SHOWN = 12
DESIGN = "design.json"
PARTITION = "designs/mtd_part.json"


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    files = [os.path.join(cells, "verilog", "sg13g2_udp.v"), os.path.join(cells, "verilog", "sg13g2_stdcell.v")]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no kit model {path}")
    return files, os.path.join(cells, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def top_rtl(design, partition, work, patches):
    """The top's RTL files without the partition's, copied and patched in the work folder,
    behind a file of the design's defines."""
    with open(os.path.join(ROOT, design)) as stream:
        description = json.load(stream)
    files = description["files"]
    with open(os.path.join(ROOT, partition)) as stream:
        part_files = set(json.load(stream)["files"])
    files = [path for path in files if path not in part_files]
    defines = []
    if description.get("defines"):
        defines = [os.path.join(work, "defines.v")]
        with open(defines[0], "w") as stream:
            stream.write("".join(f"`define {name}\n" for name in description["defines"]))
    if not patches:
        return defines + [os.path.join(ROOT, path) for path in files]
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(source, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(source, path))
    for patch in patches:
        result = subprocess.run(["patch", "-p0", "--forward", "--batch", "-d", source, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"  patched with {patch}: {result.stdout.strip()}")
    return defines + [os.path.join(source, path) for path in files]


def netlist_registers(path, liberty):
    """Q nets of every register of a flat netlist, as plain names."""
    modules, _ = read_netlist(path)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one flat top")
    top = next(iter(modules.values()))
    _, sequential = read_liberty(liberty)
    nets = set()
    for instance in top.instances:
        if instance.master in sequential:
            for pin in ("Q", "Q_N", "GCLK"):
                for bit in instance.pins.get(pin, []):
                    if not bit.startswith("1'b"):
                        nets.add(bit.lstrip("\\"))
    return nets


# ------------------------------------------------------------
# Dump
# ------------------------------------------------------------

def split_reference(reference):
    """'name [3:0]' or 'name[2]' to (name, msb, lsb)."""
    match = re.match(r"^(.*?)\s*\[(\d+)(?::(\d+))?\]$", reference)
    if not match:
        return reference.strip(), None, None
    msb = int(match.group(2))
    lsb = int(match.group(3)) if match.group(3) is not None else msb
    return match.group(1).strip(), msb, lsb


def read_header(stream):
    scopes = []
    variables = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, width, code = words[1], int(words[2]), words[3]
            reference = " ".join(words[4:-1])
            variables.append((".".join(scopes), kind, width, code, reference))
        elif words[0] == "$enddefinitions":
            return variables
    raise CheckError("the dump ends inside its header")


def watched_signals(variables, mode, registers):
    """code -> list of (name, positions) whose values must stay known."""
    watched = {}
    for scope, kind, width, code, reference in variables:
        if not (scope == DUT or scope.startswith(DUT + ".")):
            continue
        if re.search(r"(^|\.)u_part\d+(\.|$)", scope[len(DUT):]):
            continue
        name, msb, lsb = split_reference(reference.lstrip("\\"))
        full = f"{scope[len(DUT) + 1:]}.{name}" if scope != DUT else name
        if scope == DUT and name in OUTPUTS:
            watched.setdefault(code, []).append((full, None))
            continue
        if mode == "rtl":
            if kind in STATE_TYPES and name != "notifier":
                watched.setdefault(code, []).append((full, None))
            continue
        if scope != DUT:
            continue
        if msb is None:
            if name in registers:
                watched.setdefault(code, []).append((full, None))
            continue
        step = -1 if msb >= lsb else 1
        for position, index in enumerate(range(msb, lsb + step, step)):
            if f"{name}[{index}]" in registers:
                watched.setdefault(code, []).append((f"{name}[{index}]", position))
    return watched


def scan_dump(path, mode, registers):
    if not os.path.isfile(path):
        raise CheckError(f"no dump {path}")
    unknown = {}
    time = 0
    last_time = 0
    with open(path) as stream:
        variables = read_header(stream)
        watched = watched_signals(variables, mode, registers)
        if not watched:
            raise CheckError(f"{path}: no register or output of the top found in the dump")
        for line in stream:
            if not line or line[0] in "$\n ":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                last_time = time
                continue
            if head in "bB":
                value, code = line[1:].split()
            elif head in "rR":
                continue
            else:
                value, code = head, line[1:].strip()
            signals = watched.get(code)
            if not signals or ("x" not in value and "z" not in value and "X" not in value and "Z" not in value):
                continue
            for name, position in signals:
                if position is None:
                    bad = True
                else:
                    width = len(value)
                    bad = position < width and value[position].lower() in "xz"
                if bad and name not in unknown:
                    unknown[name] = time
    widths = {code: width for _, _, width, code, _ in variables}
    bits = sum(1 if position is not None else widths[code] for code, signals in watched.items()
               for _, position in signals)
    return unknown, bits, last_time


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset or standby run of the top")
    parser.add_argument("--test", choices=["reset", "standby"], required=True)
    parser.add_argument("--design", default=DESIGN, help="design description of the top, with its defines")
    parser.add_argument("--partition", default=PARTITION, help="design description of the partition")
    parser.add_argument("--netlist", help="top netlist; RTL when left out")
    parser.add_argument("--patch", action="append", default=[], help="patch for a copy of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    mode = "netlist" if args.netlist else "rtl"
    source = args.netlist or ("RTL" if args.design == DESIGN else f"RTL of {args.design}")
    label = f"xstate {args.test} {source}{' patched' if args.patch else ''}"
    try:
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        models, liberty = kit_models()
        registers = set()
        if mode == "rtl":
            design = top_rtl(args.design, args.partition, work, args.patch)
        else:
            if args.patch:
                raise CheckError("patches apply to the RTL only")
            if not os.path.isfile(args.netlist):
                raise CheckError(f"no netlist {args.netlist}")
            design = [os.path.abspath(args.netlist)]
            registers = netlist_registers(args.netlist, liberty)
            if not registers:
                raise CheckError(f"no register in {args.netlist}")
        files = models + design + [os.path.join(ROOT, "tb", "own", "part_stub.v"),
                                   os.path.join(ROOT, "tb", "own", f"{BENCH}.sv")]

        # run
        dump = os.path.join(work, f"{args.test}.vcd")
        log = os.path.join(work, f"{args.test}.log")
        if os.path.exists(dump):
            os.remove(dump)
        command = [os.path.join(ROOT, "tools", "simulate.sh"), "trace", BENCH, os.path.join(work, "cache"),
                   str(args.threads)] + files + [f"+test={args.test}", f"+dump={dump}",
                                                 f"+dump_depth={0 if mode == 'rtl' else 1}"]
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        cwd=ROOT).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation passed its time-out of {args.timeout} s, see {log}")
        text = open(log).read()
        if status != 0 or "XSTATE DONE" not in text or "XSTATE ERROR" in text:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError(f"simulation failed (exit {status}), see {log}\n{tail}")
        cuts = {}
        for match in re.finditer(r"^XSTATE cut (\d+) at \d+: (\d+) detections and (\d+) markers in flight",
                                 text, re.MULTILINE):
            cuts[int(match.group(1))] = {"detections": int(match.group(2)), "markers": int(match.group(3))}
        traffic = re.search(r"^XSTATE (\d+) reports taken, (\d+) end-of-CPI reports", text, re.MULTILINE)
        if args.test == "standby":
            if sorted(cuts) != sorted(CUTS):
                raise CheckError(f"power cuts {sorted(cuts)} ran, expected {sorted(CUTS)}")
            for cut, kind in CUTS.items():
                if cuts[cut][kind] == 0:
                    raise CheckError(f"cut {cut} met no {kind} in flight, so the run no longer tests it")

        # judge
        unknown, watched, last_time = scan_dump(dump, mode, registers)
        summary = f"{watched} register and output bits watched to {last_time / 1e6:.1f} us"
        if args.test == "standby" and traffic:
            flight = ", ".join(f"{cuts[cut]['detections']}/{cuts[cut]['markers']}" for cut in sorted(cuts))
            summary += (f", {len(cuts)} cuts with {flight} detections/markers in flight, "
                        f"{traffic.group(1)} reports taken ({traffic.group(2)} end-of-CPI)")
        for name, time in sorted(unknown.items(), key=lambda item: (item[1], item[0]))[:SHOWN]:
            print(f"  unknown at {time / 1e3:.3f} ns: {name}")
        if len(unknown) > SHOWN:
            print(f"  ... {len(unknown) - SHOWN} more")
        if unknown:
            print(f"FAIL {label}: {len(unknown)} unknown; {summary}")
            return 1
        print(f"PASS {label}: none unknown; {summary}")
        return 0
    except (CheckError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
