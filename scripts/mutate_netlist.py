#!/usr/bin/env python3
# ============================================================
# mutate_netlist.py : bad-input netlists for the own checks
# ============================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from verilog_netlist import NetlistError, read_model_directions, read_netlist


class EditError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(net):
    """A net bit as it must appear in Verilog source."""
    if net.startswith("\\"):
        return net + " "
    return net


# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

def tie_pin(text, module, master_pattern, ordinal, pin, value):
    """Ties one pin of the ordinal-th instance of a master to a constant."""
    pattern = re.compile(master_pattern)
    matching = [instance for instance in module.instances if pattern.search(instance.master)]
    if ordinal >= len(matching):
        raise EditError(f"only {len(matching)} instances of {master_pattern}")
    instance = matching[ordinal]
    if pin not in instance.pins:
        raise EditError(f"{plain(instance.name)} has no connected pin {pin}")
    body = text[instance.start:instance.end]
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    match = connection.search(body)
    if not match:
        raise EditError(f"pin {pin} of {plain(instance.name)} not found in the source")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(body[position], 0)
        position += 1
    body = body[:match.end()] + value + body[position - 1:]
    note = f"{plain(instance.name)} ({instance.master}) pin {pin} was {' '.join(instance.pins[pin])}, now {value}"
    return [(instance.start, instance.end, body)], note


def bypass(text, module, directions, name, pin):
    """Removes a two-input gate and joins its output net to the net on one input."""
    found = [instance for instance in module.instances if plain(instance.name) == name]
    if len(found) != 1:
        raise EditError(f"{len(found)} instances named {name}")
    instance = found[0]
    pins = directions.get(instance.master)
    if pins is None:
        raise EditError(f"no pin directions for {instance.master}")
    outputs = [item for item, direction in pins.items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in instance.pins or pin not in instance.pins:
        raise EditError(f"{name} ({instance.master}) has no single output and pin {pin}")
    output = instance.pins[outputs[0]][0]
    source = instance.pins[pin][0]
    assign = f"\n assign {written(output)} = {written(source)};\n"
    note = f"{name} ({instance.master}) removed, {plain(output)} now driven by {plain(source)}"
    return [(instance.start, instance.end, ""), (module.end, module.end, assign)], note


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser = argparse.ArgumentParser(description="Apply an edit file to a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--models", default=os.path.join(kit, "verilog", "sg13g2_stdcell.v"))
    args = parser.parse_args()

    try:
        modules, text = read_netlist(args.netlist)
        if len(modules) != 1:
            raise EditError(f"{args.netlist} holds {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        directions = read_model_directions([args.models])

        replacements = []
        with open(args.edits) as stream:
            lines = [line.split() for line in stream if line.strip() and not line.lstrip().startswith("#")]
        if not lines:
            raise EditError(f"{args.edits} holds no edit")
        for words in lines:
            if words[0] == "tie" and len(words) == 5:
                edits, note = tie_pin(text, module, words[1], int(words[2]), words[3], words[4])
            elif words[0] == "bypass" and len(words) == 3:
                edits, note = bypass(text, module, directions, words[1], words[2])
            else:
                raise EditError(f"cannot read the edit '{' '.join(words)}'")
            replacements += edits
            print(f"  edit: {note}")

        for start, end, new in sorted(replacements, key=lambda item: item[0], reverse=True):
            text = text[:start] + new + text[end:]
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as stream:
            stream.write(text)
        return 0
    except (EditError, NetlistError, OSError, ValueError) as error:
        print(f"mutate_netlist.py: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
