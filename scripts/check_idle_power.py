#!/usr/bin/env python3
# ============================================================
# check_idle_power.py : idle power against full-load power
# ============================================================

import argparse
import json
import os
import sys

FIGURE = "power_mw"
RATIO_MAX = 0.15


class CheckError(Exception):
    pass


def power_of(path):
    """Power figure of a sign-off report whose power check passed."""
    if not os.path.isfile(path):
        raise CheckError(f"not measured: no report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict):
        raise CheckError(f"cannot read {path}: no table of checks")
    power = checks.get("power")
    if power is None:
        raise CheckError(f"not measured: {path} has no power check")
    if power.get("status") != "pass":
        raise CheckError(f"not measured: the power check of {path} is {power.get('status')}")
    value = report.get("figures", {}).get(FIGURE, power.get("figures", {}).get(FIGURE))
    if not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"not measured: {path} gives no {FIGURE}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Idle power at most a share of full-load power")
    parser.add_argument("--full", required=True, help="report.json of the full-load window")
    parser.add_argument("--idle", required=True, help="report.json of the idle window")
    parser.add_argument("--ratio", type=float, default=RATIO_MAX)
    args = parser.parse_args()

    label = "idle_power"
    try:
        full = power_of(args.full)
        idle = power_of(args.idle)
        ratio = idle / full
        summary = (f"idle {idle:.3f} mW over full load {full:.3f} mW is {100 * ratio:.1f}% "
                   f"(limit {100 * args.ratio:.0f}%)")
        if ratio > args.ratio:
            print(f"FAIL {label}: {summary}")
            return 1
        print(f"PASS {label}: {summary}")
        return 0
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
