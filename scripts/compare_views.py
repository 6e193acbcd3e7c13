#!/usr/bin/env python3
# ============================================================
# compare_views.py : LEF and Liberty of two releases side by side
# ============================================================
"""Compare a block's hand-off views with an earlier release's.

The LEF abstracts are compared by size, pins (layer and shapes) and
supply taps. The Liberty views are compared arc by arc: an arc is a
pin, its related pin and its timing type, and it moves by the largest
difference between its tables' values. Arcs that move by more than the
threshold are listed. Any file that cannot be read stops the script.
"""

import argparse
import re
import sys


class ViewError(Exception):
    pass


# LEF
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return (size.group(1), size.group(2)), pins


def compare_lef(before_path, after_path):
    size_before, pins_before = read_lef(before_path)
    size_after, pins_after = read_lef(after_path)
    supply = {"POWER", "GROUND"}
    lines = [f"size: {' x '.join(size_before)} -> {' x '.join(size_after)} um "
             f"({'equal' if size_before == size_after else 'changed'})"]
    for kind, chosen in (("signal pins", lambda pin: pin["use"] not in supply),
                         ("supply taps", lambda pin: pin["use"] in supply)):
        names_before = {name for name, pin in pins_before.items() if chosen(pin)}
        names_after = {name for name, pin in pins_after.items() if chosen(pin)}
        moved = sorted(name for name in names_before & names_after
                       if pins_before[name]["shapes"] != pins_after[name]["shapes"])
        lines.append(f"{kind}: {len(names_before)} -> {len(names_after)}, "
                     f"{len(names_after - names_before)} added, {len(names_before - names_after)} removed, "
                     f"{len(moved)} with other shapes")
        for name in sorted(names_after - names_before):
            lines.append(f"  added   {name}")
        for name in sorted(names_before - names_after):
            lines.append(f"  removed {name}")
        for name in moved[:40]:
            lines.append(f"  shapes  {name}")
        if len(moved) > 40:
            lines.append(f"  and {len(moved) - 40} more")
    return lines


# Liberty
def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error}")
    arcs = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        start = pin.end()
        depth, index = 1, start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*(?=\n\s*(?:timing|\}|[a-z_]+\s*[:(]))", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*([^;]+);", group)
            sense = re.search(r"timing_sense\s*:\s*([^;]+);", group)
            key = (pin.group(1), related.group(1) if related else "-", kind.group(1).strip() if kind else "combinational",
                   sense.group(1).strip() if sense else "")
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{\s*(?:index_\d[^;]*;\s*)*values\s*\((.*?)\)\s*;", group, re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table.group(2))]
                tables[table.group(1)] = numbers
            if not tables:
                raise ViewError(f"{path}: arc {key} has no table")
            arcs.setdefault(key, []).append(tables)
    if not arcs:
        raise ViewError(f"{path}: no timing arc")
    return arcs


def compare_liberty(before_path, after_path, threshold):
    before = read_liberty(before_path)
    after = read_liberty(after_path)
    moved, unchanged = [], 0
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            moved.append((float("inf"), key, "added" if key not in before else "removed"))
            continue
        largest = 0.0
        for tables_before, tables_after in zip(before[key], after[key]):
            for name in set(tables_before) | set(tables_after):
                if name not in tables_before or name not in tables_after \
                        or len(tables_before[name]) != len(tables_after[name]):
                    largest = float("inf")
                    continue
                largest = max([largest] + [abs(a - b) for a, b in zip(tables_before[name], tables_after[name])])
        if largest > threshold:
            moved.append((largest, key, f"{largest:.3f} ns"))
        else:
            unchanged += 1
    lines = [f"arcs: {len(before)} -> {len(after)}, {len(moved)} moved by more than {threshold} ns, "
             f"{unchanged} within it"]
    for largest, (pin, related, kind, sense), text in sorted(moved, key=lambda item: (-item[0], item[1])):
        lines.append(f"  {pin:<24} {related:<12} {kind:<18} {sense:<16} {text}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--threshold", type=float, default=0.05, help="ns")
    args = parser.parse_args()
    if not args.lef and not args.liberty:
        parser.error("nothing to compare")
    try:
        if args.lef:
            print(f"LEF {args.lef[0]} -> {args.lef[1]}")
            print("\n".join(compare_lef(*args.lef)))
        for pair in args.liberty:
            print(f"Liberty {pair[0]} -> {pair[1]}")
            print("\n".join(compare_liberty(pair[0], pair[1], args.threshold)))
    except ViewError as error:
        print(f"FAIL compare_views: cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
