#!/usr/bin/env python3
# ============================================================
# scan_hops.py : scan chain hops of a final layout
# ============================================================

import argparse
import os
import re
import sys
from collections import deque

FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dll")
DELAY = re.compile(r"^sg13g2_dlygate")
BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")
GATE = re.compile(r"^sg13g2_and2_")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
SPARE = re.compile(r"^spare_")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

# Cells that a scan path may pass between two elements, input pins
# first, and how far a search goes from one element.
PASS_PINS = {"A": ("X", "Y")}
GATE_PINS = ("A", "B")
SEARCH_DEPTH = 16


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise CheckError("no MACRO found in the LEF files")
    return directions


def read_def(path):
    """Components with master and origin, ports, and the pins of every net."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    text = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    text = words
                else:
                    text += words
                if text and text[-1] == ";":
                    name, master = text[1], text[2]
                    location = None
                    for index, word in enumerate(text):
                        if word in ("PLACED", "FIXED", "COVER") and text[index + 1] == "(":
                            location = (int(text[index + 2]), int(text[index + 3]))
                    components[name] = (master, location)
                    text = []
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    collecting = True
                    words = words[2:]
                if collecting:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            collecting = False
                            break
                        if word == "(":
                            nets[net].append((words[index + 1], words[index + 2]))
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components or not nets:
        raise CheckError(f"{path}: no COMPONENTS or NETS section")
    return units, components, nets


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------

class Layout:
    def __init__(self, units, components, nets, directions):
        self.units = units
        self.components = components
        self.nets = nets
        self.directions = directions
        self.net_of = {}
        self.port_net = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(owner, pin)] = net

    def master(self, inst):
        if inst not in self.components:
            raise CheckError(f"net pin on unknown component {plain(inst)}")
        return self.components[inst][0]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.directions:
            raise CheckError(f"no LEF view of {master} ({plain(inst)})")
        if pin not in self.directions[master]:
            raise CheckError(f"{master} has no pin {pin} in its LEF view")
        return self.directions[master][pin]

    def loads(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if SCAN_OUT.match(pin):
                    yield ("PIN", pin)
            elif self.direction(owner, pin) != "OUTPUT":
                yield (owner, pin)

    def location(self, inst):
        location = self.components[inst][1]
        if location is None:
            raise CheckError(f"{plain(inst)} is not placed")
        return location


def is_block(layout, inst):
    master = layout.master(inst)
    return not master.startswith("sg13g2_")


def element_input(layout, owner, pin):
    """Kind of chain element that a load pin is, or None."""
    if owner == "PIN":
        return "port"
    master = layout.master(owner)
    if FLOP.match(master) and pin == "SCD":
        return "flop"
    if LATCH.match(master) and pin == "D":
        return "latch"
    if is_block(layout, owner) and SCAN_IN.match(pin):
        return "block"
    return None


def passing_output(layout, owner, pin, any_logic=False):
    """Output pin through which a scan path may go on, or None."""
    if owner == "PIN":
        return None
    master = layout.master(owner)
    if any_logic and master.startswith("sg13g2_") and not SEQUENTIAL.match(master):
        outputs = [name for name, direction in layout.directions[master].items()
                   if direction == "OUTPUT" and (owner, name) in layout.net_of]
        return outputs[0] if len(outputs) == 1 else None
    if BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master):
        if pin in PASS_PINS:
            for output in PASS_PINS[pin]:
                if (owner, output) in layout.net_of:
                    return output
    if GATE.match(master) and pin in GATE_PINS and (owner, "X") in layout.net_of:
        return "X"
    return None


def follow(layout, net, any_logic=False):
    """Every element reached from a net, with the cells on its path."""
    found = []
    queue = deque([(net, ())])
    seen = {net}
    while queue:
        net, path = queue.popleft()
        for owner, pin in layout.loads(net):
            kind = element_input(layout, owner, pin)
            if kind:
                found.append((kind, owner, pin, path))
                continue
            output = passing_output(layout, owner, pin, any_logic)
            if output is None or len(path) >= SEARCH_DEPTH:
                continue
            next_net = layout.net_of[(owner, output)]
            if next_net not in seen:
                seen.add(next_net)
                queue.append((next_net, path + (owner,)))
    return found


# Functional logic on a Q net can also lead through an AND to an
# element, so a gate counts on a scan path only when it is the one
# path found: a chain that reaches two elements fails. A block's scan
# output reaches its port through the top's clamp and test-mode logic,
# so that path may pass any logic cell.
def next_element(layout, net, where, any_logic=False):
    found = follow(layout, net, any_logic)
    if len(found) != 1:
        names = ", ".join(f"{plain(owner)}/{pin}" for _, owner, pin, _ in found[:4]) or "nothing"
        raise CheckError(f"scan path from {where} reaches {len(found)} elements ({names})")
    return found[0]


def output_net(layout, inst):
    net = layout.net_of.get((inst, "Q"))
    if net is None:
        raise CheckError(f"{plain(inst)} has no Q net")
    return net


# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

class Hop:
    def __init__(self, layout, start, end, cells):
        self.start = start
        self.end = end
        self.cells = cells
        masters = [layout.master(cell) for cell in cells]
        self.delays = [cell for cell, master in zip(cells, masters) if DELAY.match(master)]
        self.buffers = [cell for cell, master in zip(cells, masters) if BUFFER.match(master)]
        self.inverters = sum(1 for master in masters if INVERTER.match(master))
        self.logic = any(not (BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)
                              or GATE.match(master)) for master in masters)


def trace_chain(layout, port):
    """Elements of one chain in order, its hops and the block pin it enters."""
    net = layout.port_net.get(port)
    if net is None:
        raise CheckError(f"port {port} has no net")
    elements = []
    hops = []
    block_pins = []
    start = port
    any_logic = False
    for _ in range(len(layout.components) + 1):
        kind, owner, pin, cells = next_element(layout, net, plain(start), any_logic)
        any_logic = False
        end = pin if owner == "PIN" else owner
        hops.append(Hop(layout, start, end, list(cells)))
        if kind == "port":
            return elements, hops, block_pins, pin
        if kind == "block":
            match = SCAN_IN.match(pin)
            block_pins.append((owner, pin))
            out_pin = f"scan_out[{match.group(1)}]"
            net = layout.net_of.get((owner, out_pin))
            if net is None:
                raise CheckError(f"{plain(owner)}/{out_pin} has no net")
            start = f"{owner}/{out_pin}"
            any_logic = True
            continue
        if owner in elements:
            raise CheckError(f"chain from {port} loops at {plain(owner)}")
        elements.append(owner)
        net = output_net(layout, owner)
        start = owner
    raise CheckError(f"chain from {port} does not end")


def hop_wire(layout, elements):
    total = 0
    for launch, capture in zip(elements, elements[1:]):
        (ax, ay), (bx, by) = layout.location(launch), layout.location(capture)
        total += abs(ax - bx) + abs(ay - by)
    return total / layout.units


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def read_used_spares(path):
    """Names of the spares that a change lists as taken into use."""
    names = set()
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if not SPARE.match(words[0]):
                    raise CheckError(f"{path}:{number}: not a spare: {words[0]}")
                names.add(words[0])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not names:
        raise CheckError(f"{path} lists no spare")
    return names


def escaped(layout, name):
    """The layout's own name of a listed instance."""
    if name in layout.components:
        return name
    for candidate in layout.components:
        if plain(candidate) == name:
            return candidate
    raise CheckError(f"listed spare {name} is not in the layout")


def main():
    parser = argparse.ArgumentParser(description="Scan chain hops of a final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell and block LEF files")
    parser.add_argument("--max-hop-wire", type=float, help="limit on the hop wire of the level's own chains, um")
    parser.add_argument("--balance", type=float, default=0.05, help="largest (max - min) / min of chain lengths")
    parser.add_argument("--report", help="file for the per-hop listing")
    parser.add_argument("--used-spares", help="a change's list of the spares it took into use, name first")
    args = parser.parse_args()

    label = f"scan_hops {args.def_file}"
    try:
        layout = Layout(*read_def(args.def_file), read_lef_directions(args.lef))
        bits = sorted(int(SCAN_IN.match(port).group(1)) for port in layout.port_net if SCAN_IN.match(port))
        if not bits:
            raise CheckError("no scan_in port")

        own = {}
        entered = {}
        faults = []
        for bit in bits:
            port = f"scan_in[{bit}]"
            elements, hops, block_pins, end_port = trace_chain(layout, port)
            if end_port != f"scan_out[{bit}]":
                faults.append(f"{port} comes out at {end_port}")
            flops = [inst for inst in elements if FLOP.match(layout.master(inst))]
            latches = [inst for inst in elements if LATCH.match(layout.master(inst))]
            if block_pins:
                # A chain of a block enters it once and holds lockup
                # latches alone in this level.
                if len(block_pins) > 1 or flops:
                    faults.append(f"{port} crosses the domain: {len(block_pins)} block entries, "
                                  f"{len(flops)} flops of this level")
                entered[bit] = (block_pins, latches, hops)
            else:
                own[bit] = (flops, latches, hops, elements)

        if not own:
            raise CheckError("no chain of this level's own flops")

        # every scan flop of the level on exactly one chain
        on_chains = [inst for flops, _, _, _ in own.values() for inst in flops]
        scan_flops = {name for name, (master, _) in layout.components.items()
                      if FLOP.match(master) and not SPARE.match(plain(name))}
        if len(on_chains) != len(set(on_chains)):
            faults.append("a flop is on two chains")
        missing = scan_flops - set(on_chains)
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain (first {plain(sorted(missing)[0])})")
        # A spare flop that a metal-only change took into use is on a
        # chain; every other spare flop stays off the chains.
        used = read_used_spares(args.used_spares) if args.used_spares else set()
        spares = [inst for inst in on_chains if SPARE.match(plain(inst)) and plain(inst) not in used]
        if spares:
            faults.append(f"{len(spares)} spare flops on chains (first {plain(spares[0])})")
        chained = {plain(inst) for inst in on_chains}
        unchained = sorted(name for name in used
                           if FLOP.match(layout.master(escaped(layout, name))) and name not in chained)
        if unchained:
            faults.append(f"{len(unchained)} spare flops taken into use on no chain (first {unchained[0]})")

        # per chain
        listing = []
        print(f"Scan chains of {args.def_file} (hop wire: Manhattan distance between the origins "
              f"of consecutive flops and latches of a chain, as placed)")
        print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'hop_wire_um':>11} {'buffers':>7} {'delays':>6} "
              f"{'delay_hops':>10}  first / last")
        total_wire = 0.0
        total_delays = 0
        total_latches = 0
        for bit, (flops, latches, hops, elements) in sorted(own.items()):
            wire = hop_wire(layout, elements)
            buffers = sum(len(hop.buffers) for hop in hops)
            delays = sum(len(hop.delays) for hop in hops)
            delay_hops = [hop for hop in hops if hop.delays]
            total_wire += wire
            total_delays += delays
            total_latches += len(latches)
            print(f"{bit:5d} {len(flops):6d} {len(latches):7d} {wire:11.0f} {buffers:7d} {delays:6d} "
                  f"{len(delay_hops):10d}  {plain(elements[0])} / {plain(elements[-1])}")
            for hop in hops:
                if hop.inverters % 2 and not hop.logic:
                    faults.append(f"chain {bit} inverts between {plain(hop.start)} and {plain(hop.end)}")
                listing.append((bit, hop))
        print(f"{'all':>5} {len(on_chains):6d} {total_latches:7d} {total_wire:11.0f} "
              f"{sum(len(h.buffers) for _, h in listing):7d} {total_delays:6d}")

        lengths = [len(flops) for flops, _, _, _ in own.values()]
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"Balance: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{100 * spread:.2f}% apart (limit {100 * args.balance:.0f}%)")
        if spread > args.balance:
            faults.append(f"chains {100 * spread:.2f}% apart, over {100 * args.balance:.0f}%")

        if entered:
            delays = sum(len(hop.delays) for _, _, hops in entered.values() for hop in hops)
            blocks = sorted({plain(owner) for pins, _, _ in entered.values() for owner, _ in pins})
            print(f"Block chains: {len(entered)} pass into {', '.join(blocks)}, "
                  f"{sum(len(latches) for _, latches, _ in entered.values())} lockup latches, "
                  f"{delays} delay cells on their paths in this level")
            for bit, (_, _, hops) in entered.items():
                for hop in hops:
                    listing.append((bit, hop))

        # A hop joins two scan elements. The path from a scan_in port into
        # a chain's first element, and from its last one to scan_out, is
        # timed to the port and may hold delay cells; it is listed apart.
        def at_port(hop):
            return SCAN_IN.match(plain(hop.start)) or SCAN_OUT.match(plain(hop.end))

        port_listing = [(bit, hop) for bit, hop in listing if hop.delays and at_port(hop)]
        delay_listing = [(bit, hop) for bit, hop in listing if hop.delays and not at_port(hop)]
        if port_listing:
            print("Port paths with delay cells (not hops)")
            for bit, hop in port_listing:
                print(f"  chain {bit:<3} {plain(hop.start)} -> {plain(hop.end)}: "
                      f"{' '.join(plain(cell) for cell in hop.delays)}")
        if delay_listing:
            print("Hops with delay cells")
            for bit, hop in delay_listing:
                print(f"  chain {bit:<3} {plain(hop.start)} -> {plain(hop.end)}: "
                      f"{' '.join(plain(cell) for cell in hop.delays)}")
            faults.append(f"{sum(len(hop.delays) for _, hop in delay_listing)} delay cells "
                          f"on {len(delay_listing)} scan hops")
        print(f"Delay cells: {sum(len(hop.delays) for _, hop in delay_listing)} on hops, "
              f"{sum(len(hop.delays) for _, hop in port_listing)} on port paths")

        if args.max_hop_wire is not None and total_wire > args.max_hop_wire:
            faults.append(f"hop wire {total_wire:.0f} um over {args.max_hop_wire:.0f} um")

        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as stream:
                stream.write("chain\tfrom\tto\tbuffers\tdelays\tinverters\tcells\n")
                for bit, hop in listing:
                    stream.write(f"{bit}\t{plain(hop.start)}\t{plain(hop.end)}\t{len(hop.buffers)}\t"
                                 f"{len(hop.delays)}\t{hop.inverters}\t{' '.join(plain(c) for c in hop.cells)}\n")

        if faults:
            for fault in faults:
                print(f"  {fault}")
            print(f"FAIL {label}: {len(faults)} fault(s)")
            return 1
        print(f"PASS {label}: {len(own)} chains, {len(on_chains)} flops, {total_latches} lockup latches, "
              f"{total_wire:.0f} um of hops, no delay cell on a hop")
        return 0
    except CheckError as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
