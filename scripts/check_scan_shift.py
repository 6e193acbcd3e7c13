#!/usr/bin/env python3
# ============================================================
# check_scan_shift.py : flush every scan chain of a netlist
# ============================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\d+)\s*$")
CHAINS = {"top": 8, "part": 9}
PARTITIONS = 4
MARGIN = 8
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def read_chain_report(path, expected):
    if not os.path.isfile(path):
        raise CheckError(f"no scan report {path}")
    lengths = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                raise CheckError(f"{path}:{number}: chain {chain} listed twice")
            if length < 1:
                raise CheckError(f"{path}:{number}: chain {chain} has length {length}")
            lengths[chain] = length
    if sorted(lengths) != list(range(expected)):
        raise CheckError(f"{path}: chains {sorted(lengths)}, expected 0 to {expected - 1}")
    return lengths


def kit_models(sram):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"),
             os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(memories, f"{sram}.v"),
             os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no kit model {path}")
    return files


# ------------------------------------------------------------
# Patterns
# ------------------------------------------------------------

def chain_stream(length, cycles):
    """Alternating bits, then zeros, each one chain plus margin long, then ones."""
    stream = [(index + 1) % 2 for index in range(length + MARGIN)]
    stream += [0] * (length + MARGIN)
    stream += [1] * (cycles - len(stream))
    return stream


def observed_length(samples, stream, cycles, expected):
    for delay in sorted(range(1, cycles // 2), key=lambda d: abs(d - expected)):
        if all(samples[cycle] == str(stream[cycle - delay]) for cycle in range(delay, cycles)):
            return delay
    return None


# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

def simulate(bench, files, work, cycles, width, threads, timeout):
    stimulus = os.path.join(work, "stimulus.txt")
    samples = os.path.join(work, "samples.txt")
    log = os.path.join(work, "sim.log")
    if os.path.exists(samples):
        os.remove(samples)
    command = [os.path.join(ROOT, "tools", "simulate.sh"), "netlist", bench,
               os.path.join(work, "cache"), str(threads)] + files + [
               f"+stimulus={stimulus}", f"+samples={samples}", f"+cycles={cycles}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed its time-out of {timeout} s, see {log}")
    text = open(log).read()
    if status != 0 or "SCAN DONE" not in text or "SCAN ERROR" in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"simulation failed (exit {status}), see {log}\n{tail}")
    with open(samples) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise CheckError(f"{samples}: expected {cycles} samples of {width} bits")
    return lines


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of a stitched netlist")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--part-netlist", help="partition netlist, at the top")
    parser.add_argument("--part-report", help="partition scan_chains.rpt, at the top")
    parser.add_argument("--sram", default=SRAM, help="SRAM macro of the netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = f"scan_shift {args.level} {args.netlist}"
    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")

        # chains by scan port bit
        chains = {}
        for chain, length in read_chain_report(args.report, CHAINS[args.level]).items():
            chains[chain] = (f"{args.level} chain {chain}", length)
        files = kit_models(args.sram) + [os.path.abspath(args.netlist)]
        width = CHAINS[args.level]
        bench = "scan_part_tb"
        if args.level == "top":
            if not args.part_netlist or not args.part_report:
                raise CheckError("the top needs --part-netlist and --part-report")
            if not os.path.isfile(args.part_netlist):
                raise CheckError(f"no netlist {args.part_netlist}")

            # partition chains above the top's own
            for chain, length in read_chain_report(args.part_report, CHAINS["part"]).items():
                for part in range(PARTITIONS):
                    bit = CHAINS["top"] + CHAINS["part"] * part + chain
                    chains[bit] = (f"u_part{part} chain {chain}", length)
            files.append(os.path.abspath(args.part_netlist))
            width = CHAINS["top"] + CHAINS["part"] * PARTITIONS
            bench = "scan_top_tb"
        files.append(os.path.join(ROOT, "tb", "own", f"{bench}.sv"))

        longest = max(length for _, length in chains.values())
        cycles = 3 * (longest + MARGIN)
        streams = {bit: chain_stream(length, cycles) for bit, (_, length) in chains.items()}

        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "stimulus.txt"), "w") as stream:
            for cycle in range(cycles):
                word = "".join(str(streams[bit][cycle]) if bit in streams else "0"
                               for bit in reversed(range(width)))
                stream.write(word + "\n")

        lines = simulate(bench, files, os.path.abspath(args.work), cycles, width,
                         args.threads, args.timeout)

        # Sample t holds the bit that entered L cycles before it.
        failures = []
        for bit in sorted(chains):
            name, length = chains[bit]
            port = f"scan_in[{bit}]"
            samples = [line[width - 1 - bit] for line in lines]
            stream = streams[bit]
            wrong = [cycle for cycle in range(length, cycles)
                     if samples[cycle] != str(stream[cycle - length])]
            if not wrong:
                print(f"  {port:<12} {name:<18} length {length:5d}  flushed")
                continue
            seen = observed_length(samples, stream, cycles, length)
            found = f"comes out after {seen}" if seen else "no length fits"
            first = wrong[0]
            print(f"  {port:<12} {name:<18} length {length:5d}  {found}, {len(wrong)} bits wrong, "
                  f"first at cycle {first} ({samples[first]} for {stream[first - length]})")
            failures.append(name)

        lengths = sorted(length for _, length in chains.values())
        if failures:
            print(f"FAIL {label}: {len(failures)} of {len(chains)} chains wrong ({', '.join(failures[:8])})")
            return 1
        print(f"PASS {label}: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops "
              f"flushed with alternating and zero patterns in {cycles} cycles")
        return 0
    except CheckError as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
