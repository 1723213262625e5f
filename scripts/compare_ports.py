#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] != "reference":
            port, clock, kind, slack = words
            slacks[(port, clock, kind)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Port slacks of a timing model against those of the block's own session.")
    parser.add_argument("--block", required=True, help="port slacks of the block's netlist and parasitics")
    parser.add_argument("--model", required=True, help="port slacks of the model in its wrapper")
    parser.add_argument("--agree", type=float, required=True, help="largest difference, in ns")
    args = parser.parse_args()

    for path in (args.block, args.model):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1
    block = read_slacks(args.block)
    model = read_slacks(args.model)
    if not block or not model:
        print("FAIL inputs: no port slack read")
        return 1

    failures = 0
    worst = 0.0
    for key in sorted(set(block) | set(model)):
        port, clock, kind = key
        if kind == "bound":
            if key in model:
                print(f"FAIL {port} {clock}: the model times a bound as a path, {model[key]:.4f}")
                failures += 1
            else:
                print(f"bound {port} {clock}: {block[key]:.4f} in the block, not in the model")
            continue
        if key not in model:
            print(f"FAIL {port} {clock}: checked in the block ({block[key]:.4f}), not in the model")
            failures += 1
        elif key not in block:
            print(f"FAIL {port} {clock}: checked in the model ({model[key]:.4f}), not in the block")
            failures += 1
        else:
            difference = model[key] - block[key]
            worst = max(worst, abs(difference))
            if abs(difference) > args.agree:
                print(f"FAIL {port} {clock}: model {model[key]:.4f}, block {block[key]:.4f}, {difference * 1000:+.1f} ps")
                failures += 1

    compared = sum(1 for key in block if key[2] == "check" and key in model)
    print(f"{compared} port checks compared, largest difference {worst * 1000:.1f} ps, {failures} failed")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
