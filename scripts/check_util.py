#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_floorplan import FLOORPLAN_UTILIZATION_RANGE, cell_area, core_box, read_config, read_def, read_lefs


def utilization(layout, masters, scan_twins, cells_from=None):
    cells, macros = cell_area(layout, masters, scan_twins)
    if cells_from is not None:
        cells, _ = cell_area(cells_from, masters, scan_twins)
    core = core_box(layout)
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    return cells, free


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the free area of each stage.")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a stage and its DEF; the one named floorplan is held to the target")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, help="floorplan utilization in percent, if not the settings'")
    parser.add_argument("--range", type=float, nargs=2, metavar=("BELOW", "ABOVE"),
                        help="floorplan range around the target, in points")
    parser.add_argument("--cells-from", help="DEF whose cells the outline was sized for, if not the floorplan's own")
    args = parser.parse_args()

    for path in [args.config, *args.lef, *[layout for _, layout in args.stage]] + ([args.cells_from] if args.cells_from else []):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    config = read_config(args.config)
    masters = read_lefs(args.lef)
    target = args.target or 100.0 / float(config["CSC_FREE_AREA_RATIO"])
    below, above = args.range or (-FLOORPLAN_UTILIZATION_RANGE[0], FLOORPLAN_UTILIZATION_RANGE[1])
    low, high = target - below, target + above
    sized_for = read_def(args.cells_from) if args.cells_from else None

    failed = 0
    judged = False
    for name, path in args.stage:
        try:
            layout = read_def(path)
            unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
            if unknown:
                raise KeyError(f"masters without a LEF: {', '.join(unknown[:5])}")
            cells, free = utilization(layout, masters, name == "floorplan", sized_for if name == "floorplan" else None)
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
