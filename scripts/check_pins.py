#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_floorplan import Checks, Quiet, check_narrowed_pins, check_pins, find_macros, read_config, read_def, read_lefs


def read_record(path):
    pins = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, layer, _, offset = line.split()
            pins.append((name, layer, float(offset)))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Pin sides and layers, and the east pin order against its committed record.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--east-pins", required=True, help="east pin record written at the floorplan")
    parser.add_argument("--committed", required=True, help="east pin record handed to the neighbour")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--base-def", help="the base's layout, for a revision narrowed from it")
    args = parser.parse_args()

    for path in [args.layout, args.config, args.east_pins, args.committed, *args.lef] + ([args.base_def] if args.base_def else []):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    try:
        masters = read_lefs(args.lef)
        layout = read_def(args.layout)
        built = read_record(args.east_pins)
        committed = read_record(args.committed)
        base = read_def(args.base_def) if args.base_def else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # sides, layers and the built record, as the floorplan rules state them
    checks = Checks()
    boxes, _ = find_macros(Quiet(), layout, masters)
    config = read_config(args.config)
    check_pins(checks, layout, config, boxes, args.east_pins, base is not None)
    if base:
        check_narrowed_pins(checks, layout, base, masters, config, boxes)

    names = [pin[0] for pin in built] == [pin[0] for pin in committed]
    layers = [pin[1] for pin in built] == [pin[1] for pin in committed]
    moved = [name for (name, _, offset), (_, _, kept) in zip(built, committed) if abs(offset - kept) > 1e-3]
    passed = names and layers and not moved
    checks.report("east pin record", passed,
                  f"{len(built)} pins built, {len(committed)} committed"
                  + ("" if names else ", order differs")
                  + ("" if layers else ", layers differ")
                  + (f", offsets differ from {moved[0]}" if moved else ""))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
