#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# pins with activity from the run, as the power check of sign-off asks
MIN_ANNOTATED = 0.95


# standard-cell and macro power in mW, with the summary of the run
def standard_cells(path):
    report = json.loads(Path(path).read_text())
    groups = {name: report[name]["total"] for name in ("Total", "Macro", "Pad")}
    summary = Path(f"{path}.txt").read_text()
    parasitics = re.search(r"^parasitics (.+)$", summary, re.M).group(1)
    annotated, pins = map(int, re.search(r"^annotated (\d+) of (\d+) ", summary, re.M).groups())
    return 1e3 * (groups["Total"] - groups["Macro"] - groups["Pad"]), 1e3 * groups["Macro"], parasitics, annotated, pins


def main():
    parser = argparse.ArgumentParser(description="Compares standard-cell power in standby with full load.")
    parser.add_argument("--full", required=True, help="power report of the workload run")
    parser.add_argument("--standby", required=True, help="power report of the standby run")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    figures = {}
    for label, path in (("full load", args.full), ("standby", args.standby)):
        try:
            figures[label] = standard_cells(path)
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            print(f"FAIL inputs: {path}: {error!r}")
            return 1

    failed = 0
    for label, (cells, macros, parasitics, annotated, pins) in figures.items():
        covered = annotated / pins if pins else 0.0
        print(f"{label}: {cells:.3f} mW in standard cells, {macros:.3f} mW in macros left out, "
              f"parasitics {parasitics}, activity on {annotated} of {pins} output pins")
        if covered < MIN_ANNOTATED:
            print(f"FAIL activity: {label} annotates {100 * covered:.1f}% of the output pins, at least {100 * MIN_ANNOTATED:.0f}%")
            failed += 1

    full = figures["full load"][0]
    share = 100.0 * figures["standby"][0] / full if full > 0 else float("inf")
    passed = share <= args.max_percent and not failed
    print(f"{'PASS' if passed else 'FAIL'} standby power: {share:.1f}% of full load (at most {args.max_percent:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
