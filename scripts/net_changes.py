#!/usr/bin/env python3
"""Counts the nets that an ECO changed, from the DEF of its start and of its result.

A net is new, has changed pins, or is a neighbour: same pins, other wires.
Sign-off's nets_rerouted counts the new nets and those whose wires changed.
For the neighbours it tells how far their changed wires lie from the nearest
new cell, which shows whether the router moved them to reach the new pins.
"""
import argparse
import math
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        sys.exit(f"net_changes: {path} has no UNITS")
    units = int(units.group(1))
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"net_changes: {path} has no NETS section")
    nets = {}
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = block.split(None, 1)[0]
        routed = block.find("+ ROUTED")
        head = block if routed < 0 else block[:routed]
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        wires = " ".join(block[routed:].split()) if routed >= 0 else ""
        pieces = re.split(r"\sNEW\s", wires.replace("+ ROUTED ", "NEW ", 1))
        nets[name] = (pins, frozenset(piece.strip() for piece in pieces if piece.strip()))
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    cells = {m.group(1): (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
             for m in COMPONENT.finditer(text[start:end])}
    if not nets or not cells:
        sys.exit(f"net_changes: no nets or no cells read from {path}")
    return units, nets, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("result", help="DEF after the ECO")
    parser.add_argument("--near", type=float, default=10.0, help="distance in um that counts as near a new cell")
    args = parser.parse_args()
    units, before, before_cells = read_def(args.start)
    _, after, after_cells = read_def(args.result)
    new_nets = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    pins_changed = [name for name in after if name in before and before[name][0] != after[name][0]]
    neighbours = [name for name in after if name in before and before[name][0] == after[name][0]
                  and before[name][1] != after[name][1]]
    new_cells = [(x, y) for name, (master, x, y) in after_cells.items()
                 if name not in before_cells and "fill" not in master]
    near = 0
    for name in neighbours:
        points = []
        for piece in before[name][1] ^ after[name][1]:
            for m in re.finditer(r"\( (-?\d+) (-?\d+)", piece):
                points.append((int(m.group(1)) / units, int(m.group(2)) / units))
        if points and new_cells and min(math.hypot(x - p, y - q) for x, y in points for p, q in new_cells) <= args.near:
            near += 1
    print(f"new nets {len(new_nets)}, removed {len(removed)}, pins changed {len(pins_changed)}, "
          f"neighbours {len(neighbours)} ({near} within {args.near:g} um of a new cell)")
    print(f"rerouted (new and changed wires) {len(new_nets) + len(pins_changed) + len(neighbours)}")
    layers = Counter(piece.replace("NEW ", "").split()[0] for name in neighbours for piece in before[name][1] ^ after[name][1])
    print("neighbour wire pieces by layer: " + ", ".join(f"{layer} {count}" for layer, count in layers.most_common()))


if __name__ == "__main__":
    main()
