#!/usr/bin/env python3
# ============================================================
# check_clamps.py : partition outputs clamped before always-on logic
# ============================================================

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from verilog_netlist import Connectivity, NetlistError, read_model_directions, read_netlist

PARTITION = "mtd_part"
CLAMP_NAME = re.compile(r"(^|\.)u_clamp[^.]*$")
CLAMP_MASTER = re.compile(r"^sg13g2_(and2|or2)_\d+$")
CLAMP_VALUE = {"and2": 0, "or2": 1}
POWER_GOOD = "pwr_mtd_ok"
TEST_MODE = "test_mode"
MAX_CONE_CELLS = 400
MAX_CONE_SOURCES = 12


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------
# Liberty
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
    raise CheckError("Liberty block without its closing brace")


def read_liberty(path):
    """Output functions of combinational cells, and the names of sequential cells."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.DOTALL)
    functions = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        name = match.group(1)
        if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body):
            sequential.add(name)
            continue
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "output" and function:
                pins[pin.group(1)] = function.group(1)
        functions[name] = pins
    return functions, sequential


def compile_function(text):
    """Liberty function string to a callable on a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"cannot read the function '{text}'")
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: 1 - inner(values))(node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda left, right: lambda values: left(values) & right(values))(node, right)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            right = both()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(node, right)
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = (lambda left, right: lambda values: left(values) | right(values))(node, right)
        return node

    result = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the function '{text}'")
    return result


# ------------------------------------------------------------
# Power intent
# ------------------------------------------------------------

def read_upf(path):
    """Partition instances of the switched domain and the clamp value of each output."""
    with open(path) as stream:
        text = re.sub(r"\\\n", " ", re.sub(r"#[^\n]*", "", stream.read()))
    domains = {}
    strategies = []
    for line in text.splitlines():
        words = line.replace("{", " { ").replace("}", " } ").split()
        if not words:
            continue
        options = {}
        index = 1
        while index < len(words):
            if words[index].startswith("-"):
                key = words[index][1:]
                if index + 1 < len(words) and words[index + 1] == "{":
                    close = words.index("}", index + 1)
                    options[key] = words[index + 2:close]
                    index = close + 1
                elif index + 1 < len(words) and not words[index + 1].startswith("-"):
                    options[key] = words[index + 1]
                    index += 2
                else:
                    options[key] = True
                    index += 1
            else:
                options.setdefault("", []).append(words[index])
                index += 1
        if words[0] == "create_power_domain" and "elements" in options:
            domains[options[""][0]] = options["elements"]
        elif words[0] == "create_power_domain" and options.get("include_scope"):
            domains[options[""][0]] = []
        elif words[0] == "set_isolation":
            strategies.append((options[""][0], options))
        elif words[0] == "use_interface_cell":
            for name, strategy in strategies:
                if name == options.get("strategy"):
                    strategy["lib_cells"] = options.get("lib_cells", [])
    return domains, strategies


def strategy_faults(domains, strategies):
    """Faults of the strategies themselves, and the units that drive their isolation signals."""
    always_on = [name for name, elements in domains.items() if not elements]
    faults = []
    units = set()
    for name, options in strategies:
        supply = options.get("isolation_supply_set")
        if len(always_on) != 1 or supply != f"{always_on[0]}.primary":
            faults.append(f"strategy {name} takes its supply from {supply}, not the always-on domain {always_on}")
        if options.get("location") != "parent":
            faults.append(f"strategy {name} stands at {options.get('location')}, not in the parent")
        if options.get("isolation_sense") != "high":
            faults.append(f"strategy {name} has sense {options.get('isolation_sense')}, not high")
        signal = options.get("isolation_signal")
        if not isinstance(signal, str) or "/" not in signal:
            faults.append(f"strategy {name} names no isolation signal of a unit ({signal})")
        else:
            units.add(signal.rsplit("/", 1)[0])
    if not strategies:
        faults.append("the power intent has no isolation strategy")
    return faults, units


def expected_clamps(domains, strategies):
    """(instance, port) -> (value, strategy, cells), with a strategy's elements before its domain's outputs."""
    by_port = {}
    by_instance = {}
    for name, options in strategies:
        value = int(options.get("clamp_value", -1))
        cells = options.get("lib_cells", [])
        if "elements" in options:
            for element in options["elements"]:
                instance, _, port = element.partition("/")
                by_port[(instance, port)] = (value, name, cells)
        elif options.get("applies_to") == "outputs":
            for instance in domains.get(options.get("domain"), []):
                by_instance[instance] = (value, name, cells)
    return by_port, by_instance


# ------------------------------------------------------------
# Enable cones
# ------------------------------------------------------------

class Cone:
    def __init__(self, connectivity, functions, sequential, net):
        self.connectivity = connectivity
        self.functions = functions
        self.sequential = sequential
        self.net = net
        self.sources = {}
        self.cells = {}
        self.walk(net)

    def walk(self, net):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                continue
            if net in self.connectivity.port_drivers:
                self.sources[net] = "port " + self.connectivity.port_drivers[net][0]
                continue
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"enable net {net} has {len(drivers)} drivers")
            instance, pin, _ = drivers[0]
            if instance.master in self.sequential:
                self.sources[net] = f"register {plain(instance.name)}"
                continue
            function = self.functions.get(instance.master, {}).get(pin)
            if function is None:
                raise CheckError(f"no function for {instance.master} pin {pin} ({instance.name})")
            self.cells[net] = (instance, compile_function(function))
            if len(self.cells) > MAX_CONE_CELLS:
                raise CheckError(f"enable cone of {self.net} has over {MAX_CONE_CELLS} cells")
            for input_pin, bits in instance.pins.items():
                if input_pin != pin:
                    stack.append(self.connectivity.find(bits[0]))
        if len(self.sources) > MAX_CONE_SOURCES:
            raise CheckError(f"enable cone of {self.net} has {len(self.sources)} sources")

    def value(self, net, assignment, memo):
        if net.startswith("1'b"):
            return int(net[3]) if net[3] in "01" else None
        if net in assignment:
            return assignment[net]
        if net in memo:
            return memo[net]
        instance, function = self.cells[net]
        values = {}
        for pin, bits in instance.pins.items():
            if pin in self.functions[instance.master]:
                continue
            values[pin] = self.value(self.connectivity.find(bits[0]), assignment, memo)
        memo[net] = function(values)
        return memo[net]

    def table(self):
        names = sorted(self.sources)
        for values in itertools.product((0, 1), repeat=len(names)):
            assignment = dict(zip(names, values))
            yield assignment, self.value(self.net, assignment, {})


def judge_enable(cone, clamp_value, power_good, test_mode, register_prefix):
    """Faults of one enable: closed at power-good 0, open in test mode, set by the isolation register."""
    faults = []
    if power_good not in cone.sources:
        faults.append(f"does not see {POWER_GOOD}")
    if test_mode not in cone.sources:
        faults.append(f"does not see {TEST_MODE}")
    registers = [net for net, kind in cone.sources.items() if kind.startswith("register")]
    for net in registers:
        if not cone.sources[net].startswith("register " + register_prefix):
            faults.append(f"reads {cone.sources[net]} outside the power control")
    others = [kind for kind in cone.sources.values() if kind.startswith("port")
              and kind not in (f"port {POWER_GOOD}", f"port {TEST_MODE}")]
    for kind in others:
        faults.append(f"reads {kind}")
    if faults:
        return faults

    # The and2 clamp passes data at enable 1, the or2 clamp at enable 0.
    closed = 0 if clamp_value == 0 else 1
    by_register = set()
    for assignment, value in cone.table():
        if assignment[test_mode] == 1 and value != 1 - closed:
            faults.append("closed in test mode")
        elif assignment[test_mode] == 0 and assignment[power_good] == 0 and value != closed:
            faults.append(f"open with {POWER_GOOD} at 0")
        elif assignment[test_mode] == 0 and assignment[power_good] == 1:
            by_register.add(value)
    if by_register != {0, 1}:
        faults.append("not set by the isolation register while power is good")
    return sorted(set(faults))


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser = argparse.ArgumentParser(description="Clamps on every partition output of a top netlist")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--part-ports", required=True, help="a netlist that holds module mtd_part")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--liberty", default=os.path.join(kit, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--models", default=os.path.join(kit, "verilog", "sg13g2_stdcell.v"))
    parser.add_argument("--register-prefix", help="isolation register's unit (default: that of the isolation signal)")
    parser.add_argument("--list", required=True, help="clamp list to write")
    args = parser.parse_args()

    label = f"clamps {args.netlist}"
    try:
        for path in (args.netlist, args.part_ports, args.upf, args.liberty, args.models):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")

        # inputs
        directions = read_model_directions([args.models])
        part_modules, _ = read_netlist(args.part_ports)
        if PARTITION not in part_modules:
            raise CheckError(f"{args.part_ports} holds no module {PARTITION}")
        partition = part_modules[PARTITION]
        directions[PARTITION] = dict(partition.directions)
        top_modules, _ = read_netlist(args.netlist)
        if len(top_modules) != 1:
            raise CheckError(f"{args.netlist} holds {len(top_modules)} modules, expected one flat top")
        top = next(iter(top_modules.values()))
        connectivity = Connectivity(top, directions)
        if connectivity.unknown_pins:
            instance, pin = connectivity.unknown_pins[0]
            raise CheckError(f"{len(connectivity.unknown_pins)} pins of unknown direction, first {instance}.{pin}")
        functions, sequential = read_liberty(args.liberty)
        domains, strategies = read_upf(args.upf)
        by_port, by_instance = expected_clamps(domains, strategies)
        faults, units = strategy_faults(domains, strategies)
        register_prefix = args.register_prefix
        if register_prefix is None:
            if len(units) != 1:
                raise CheckError(f"the strategies name isolation signals of {sorted(units) or 'no'} units, expected one")
            register_prefix = next(iter(units)).replace("/", ".") + "."

        instances = sorted((item for item in top.instances if item.master == PARTITION), key=lambda item: item.name)
        if not instances:
            raise CheckError(f"no {PARTITION} instance in {args.netlist}")
        upf_instances = sorted(set(by_instance) | {instance for instance, _ in by_port})
        if upf_instances != [item.name for item in instances]:
            raise CheckError(f"the power intent isolates {upf_instances}, the netlist has "
                             f"{[item.name for item in instances]}")

        # outputs and their loads
        rows = []
        enables = {}
        outputs = [(port, bit) for port in partition.ports if partition.directions.get(port) == "output"
                   for bit in partition.bits_of(port)]
        unloaded = 0
        for instance in instances:
            for port, bit in outputs:
                position = 0
                if port in partition.ranges:
                    msb, lsb = partition.ranges[port]
                    index = int(bit[bit.index("[") + 1:-1])
                    position = msb - index if msb >= lsb else index - msb
                where = f"{instance.name}/{bit}"
                expected = by_port.get((instance.name, port), by_instance.get(instance.name))
                bits = instance.pins.get(port)
                if bits is None:
                    unloaded += 1
                    continue
                if len(bits) != len(partition.bits_of(port)):
                    faults.append(f"{instance.name}/{port} has {len(bits)} bits connected")
                    continue
                net = connectivity.find(bits[position])
                if net.startswith("1'b"):
                    faults.append(f"{where} is tied to {net}")
                    continue
                drivers = connectivity.drivers.get(net, [])
                if len(drivers) != 1:
                    faults.append(f"{where} net {net} has {len(drivers)} drivers")
                for port_bit in connectivity.port_loads.get(net, []):
                    faults.append(f"{where} reaches the top port {port_bit} without a clamp")
                loads = connectivity.loads.get(net, [])
                if not loads:
                    unloaded += 1
                for load, pin, _ in loads:
                    kind = CLAMP_MASTER.match(load.master)
                    if not (kind and CLAMP_NAME.search(load.name) and pin in ("A", "B")):
                        faults.append(f"{where} reaches {plain(load.name)} ({load.master}) pin {pin} without a clamp")
                        continue
                    value = CLAMP_VALUE[kind.group(1)]
                    other = connectivity.find(load.pins["B" if pin == "A" else "A"][0])
                    enables.setdefault((other, value), []).append(load.name)
                    if expected is None:
                        faults.append(f"{where}: no isolation strategy in the power intent")
                    else:
                        if expected[0] != value:
                            faults.append(f"{where}: clamp {plain(load.name)} holds {value}, "
                                          f"strategy {expected[1]} asks {expected[0]}")
                        if expected[2] and load.master not in expected[2]:
                            faults.append(f"{where}: clamp {plain(load.name)} is {load.master}, "
                                          f"strategy {expected[1]} lists {' '.join(expected[2])}")
                    rows.append((where, plain(net), plain(load.name), load.master, value, plain(other)))

        # enables
        power_good = connectivity.find(POWER_GOOD)
        test_mode = connectivity.find(TEST_MODE)
        for (net, value), clamps in sorted(enables.items()):
            cone = Cone(connectivity, functions, sequential, net)
            for fault in judge_enable(cone, value, power_good, test_mode, register_prefix):
                faults.append(f"enable {plain(net)} of {len(clamps)} clamps (first {plain(clamps[0])}): {fault}")

        # clamp list
        os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
        with open(args.list, "w") as stream:
            stream.write(f"# Generated by scripts/check_clamps.py from {args.netlist} and {args.upf}; "
                         f"every run writes it anew.\n")
            stream.write("# partition_output\tnet\tclamp_instance\tcell\tclamp_value\tenable_net\n")
            for row in rows:
                stream.write("\t".join(str(item) for item in row) + "\n")

        faults_file = os.path.splitext(args.list)[0] + ".faults.txt"
        with open(faults_file, "w") as stream:
            stream.write("".join(fault + "\n" for fault in faults))
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more in {faults_file}")
        clamped = len({row[0] for row in rows})
        summary = (f"{clamped} of {len(outputs) * len(instances)} partition outputs clamped "
                   f"({sum(1 for row in rows if row[4] == 0)} to 0, {sum(1 for row in rows if row[4] == 1)} to 1), "
                   f"{unloaded} unloaded, {len(enables)} enable nets, list in {args.list}")
        if faults:
            print(f"FAIL {label}: {len(faults)} faults; {summary}")
            return 1
        print(f"PASS {label}: {summary}")
        return 0
    except (CheckError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
