#!/usr/bin/env python3
# ============================================================
# check_idle_power.py : idle standard-cell power against full load
# ============================================================
import argparse
import csv
import os
import sys

RATIO_MAX   = 0.15
PARTITIONS  = 4
MACRO_CELLS = ("RM_IHPSG13_", "mtd_part")


class CheckError(Exception):
    pass


def cell_power(path):
    """Total and leakage power in watts of the standard cells of one power table."""
    if not os.path.isfile(path):
        raise CheckError(f"not measured: no power table {path}")
    total = 0.0
    leakage = 0.0
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise CheckError(f"cannot read {path}: columns {reader.fieldnames}")
        for row in reader:
            if row["cell"].startswith(MACRO_CELLS):
                continue
            try:
                total += float(row["total_w"])
                leakage += float(row["leakage_w"])
            except ValueError:
                raise CheckError(f"cannot read {path}: row {row['instance']}")
            rows += 1
    if rows == 0 or total <= 0.0:
        raise CheckError(f"not measured: {path} has no standard-cell power")
    return total, leakage


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power at most a share of full load")
    parser.add_argument("--top-full", required=True, help="top power table over the full-load window")
    parser.add_argument("--top-idle", required=True, help="top power table over the blanked sector")
    parser.add_argument("--part", required=True, help="partition power table over its workload")
    parser.add_argument("--ratio", type=float, default=RATIO_MAX)
    args = parser.parse_args()
    label = "idle_power"
    try:
        top_full, _ = cell_power(args.top_full)
        top_idle, _ = cell_power(args.top_idle)
        part_full, part_leakage = cell_power(args.part)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 2

    # In a blanked sector no segment event reaches a partition, so its
    # root clock gate stays closed and only its leakage is left.
    full = top_full + PARTITIONS * part_full
    idle = top_idle + PARTITIONS * part_leakage
    ratio = idle / full
    summary = (f"idle {1e3 * idle:.3f} mW (top {1e3 * top_idle:.3f}, partitions "
               f"{PARTITIONS} x {1e3 * part_leakage:.4f} leakage) over full load "
               f"{1e3 * full:.3f} mW (top {1e3 * top_full:.3f}, partitions {PARTITIONS} x "
               f"{1e3 * part_full:.3f}) is {100 * ratio:.1f}% (limit {100 * args.ratio:.0f}%)")
    if ratio > args.ratio:
        print(f"FAIL {label}: {summary}")
        return 1
    print(f"PASS {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
