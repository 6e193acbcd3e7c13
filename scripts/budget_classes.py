#!/usr/bin/env python3
# ============================================================
# budget_classes.py : endpoints short of a margin, by unit
# ============================================================
import argparse
import os
import re
import sys

COLUMNS = ["slack_ns", "check", "endpoint", "startpoint", "launch", "capture", "arrival_ns"]
PARTS   = re.compile(r"^u_part\d+$")


class ReadError(Exception):
    pass


def unit(pin):
    """The first level of the design below the level timed, with the
    partition instance left out so that the four partitions fall into
    one class. The bits of a port bus are one class."""
    fields = pin.split("/")
    if len(fields) == 1:
        return "port " + pin.split("[")[0]
    if PARTS.match(fields[0]):
        fields = fields[1:]
        if len(fields) == 1:
            return "partition pin " + fields[0]
    return fields[0].split(".")[0].split("$")[0]


def read(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReadError(f"{path}: header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                rows.append({"slack": float(fields[0]), "check": fields[1], "end": fields[2],
                             "start": fields[3], "clocks": f"{fields[4]}>{fields[5]}"})
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()[:100]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Endpoints short of a slack margin, grouped by unit")
    parser.add_argument("runs", nargs="+", help="folders of budget_paths.tcl runs")
    parser.add_argument("--margin", type=float, required=True, help="setup margin, ns")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="hold margin, ns")
    args = parser.parse_args()

    try:
        for run in args.runs:
            worst = {}
            for side in ("max", "min"):
                with open(os.path.join(run, f"worst_{side}.rpt")) as stream:
                    match = re.search(r"worst slack \w+ (-?\d+\.\d+)", stream.read())
                if not match:
                    raise ReadError(f"{run}: no worst {side} slack")
                worst[side] = float(match.group(1))
            classes = {}
            for side, margin in (("max", args.margin), ("min", args.hold_margin)):
                for row in read(os.path.join(run, f"endpoints_{side}.tsv")):
                    if row["slack"] >= margin:
                        continue
                    key = (row["check"], unit(row["start"]), unit(row["end"]), row["clocks"])
                    entry = classes.setdefault(key, {"slack": row["slack"], "count": 0, "end": row["end"]})
                    entry["count"] += 1
                    if row["slack"] < entry["slack"]:
                        entry.update(slack=row["slack"], end=row["end"])

            print(f"{run}")
            print(f"  worst setup {worst['max']:.4f} ns, worst hold {worst['min']:.4f} ns, "
                  f"margins {args.margin:.3f} and {args.hold_margin:.3f} ns")
            print(f"  {'check':9s} {'from':26s} {'to':26s} {'clocks':18s} {'worst':>8s} {'ends':>5s}  worst endpoint")
            for key, entry in sorted(classes.items(), key=lambda item: item[1]["slack"]):
                check, start, end, clocks = key
                print(f"  {check:9s} {start:26s} {end:26s} {clocks:18s} {entry['slack']:8.4f} {entry['count']:5d}  "
                      f"{entry['end']}")
            if not classes:
                print("  no endpoint short of the margin")
            print()
    except (OSError, ReadError) as error:
        print(f"FAIL budget_classes: cannot read: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
