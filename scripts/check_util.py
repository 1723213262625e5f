#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import FLOORPLAN_UTILIZATION_RANGE, core_box, read_config, read_def, read_lefs

PHYSICAL_CELLS = ("sg13g2_fill", "sg13g2_decap")


def utilization(layout, masters, scan_twins):
    core = core_box(layout)
    cells = macros = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
        elif not component["master"].startswith(PHYSICAL_CELLS):
            # the outline is sized with every flop counted as its scan twin
            if scan_twins:
                twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", component["master"])
                width, height = masters.get(twin, master)["size"]
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    return cells, free


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the free area of each stage.")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a stage and its DEF; the one named floorplan is held to the target")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in [args.config, *args.lef, *[layout for _, layout in args.stage]]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    config = read_config(args.config)
    masters = read_lefs(args.lef)
    target = 100.0 / float(config["CSC_FREE_AREA_RATIO"])
    low, high = (target + offset for offset in FLOORPLAN_UTILIZATION_RANGE)

    failed = 0
    judged = False
    for name, path in args.stage:
        try:
            layout = read_def(path)
            unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
            if unknown:
                raise KeyError(f"masters without a LEF: {', '.join(unknown[:5])}")
            cells, free = utilization(layout, masters, name == "floorplan")
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print(f"FAIL inputs: {path}: {error}")
            failed += 1
            continue
        share = 100.0 * cells / free
        line = f"{name}: {cells:.0f} um2 of standard cells over {free:.0f} um2 free, {share:.2f}%"
        if name == "floorplan":
            judged = True
            passed = low <= share <= high
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} utilization {line} ({low:g}% to {high:g}%)")
        else:
            print(f"utilization {line}")
    if not judged:
        print("FAIL inputs: no floorplan stage given")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
