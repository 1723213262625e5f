#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import describe_partly, load, spare_flops


def main():
    parser = argparse.ArgumentParser(description="Counts the flops whose clock passes a clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--min-percent", type=float, required=True)
    args = parser.parse_args()

    netlist = load(args.netlist, args.liberty)
    if netlist is None:
        return 1

    # Unused spares hold their clock pin on a tie-low net. They stay in the
    # count as flops that no gate drives.
    spares, partly, in_use = spare_flops(netlist)
    unused = set(spares)

    # trace each clock pin through buffers and inverters
    gated = 0
    roots = Counter()
    strays = []
    flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    for name in flops:
        if name in unused:
            continue
        root = netlist.clock_root(name)
        if root is None:
            strays.append(f"{name} (undriven)")
        elif root[0] == "PORT":
            roots[root[1]] += 1
        elif netlist.kind(root[0]) == "gate":
            gated += 1
        elif netlist.cells[netlist.instances[root[0]][0]].get("tie") is not None:
            strays.append(f"{name} (tied by {root[0]})")
        else:
            strays.append(f"{name} (from {root[0]})")

    if not flops:
        print("FAIL inputs: the netlist holds no flop")
        return 1
    share = 100.0 * gated / len(flops)
    ungated = ", ".join(f"{count} on {port}" for port, count in sorted(roots.items()))
    print(f"flops behind clock gates: {gated} of {len(flops)}, ungated: {ungated or 'none'}, "
          f"unused spares: {len(spares)}")
    if in_use:
        print(f"spare flops in use, counted by their clock: {len(in_use)}")
    if partly:
        print(f"FAIL spare flops: {len(partly)} named spare with some pins tied and some live: {describe_partly(partly)}")
    if strays:
        print(f"FAIL clock paths: {len(strays)} flops reach neither a gate nor a clock port: {', '.join(strays[:5])}")
    passed = share >= args.min_percent and not strays and not partly
    print(f"{'PASS' if passed else 'FAIL'} gated flops: {share:.1f}% (at least {args.min_percent:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
