#!/usr/bin/env python3
"""Draws the area that a metal-only ECO changed: the wiring of every net whose
routing differs from the start layout, coloured by layer, the wiring that the
ECO took off, and the spare cells that it took into use."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from eco_map import Canvas, placed_cells, sizes_from_lef

LAYER_COLORS = {
    "Metal1": (230, 230, 230),
    "Metal2": (240, 200, 40),
    "Metal3": (60, 200, 60),
    "Metal4": (40, 190, 240),
    "Metal5": (220, 70, 220),
}
REMOVED = (150, 60, 30)
ROUTE = re.compile(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)")


def net_segments(text):
    """Route segments of each net in the NETS section, by layer."""
    body = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in body.split(";")[:-1]:
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        segments = set()
        for route in ROUTE.finditer(block):
            points = []
            last_x = last_y = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", route.group(2)):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x, last_y))
            for start, end in zip(points, points[1:]):
                segments.add((route.group(1),) + tuple(sorted((start, end))))
        nets[name.group(1)] = segments
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--changes", required=True, help="the ECO script's record of spares and nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="picture in PPM, for convert")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()

    taken = [line.split()[2] for line in Path(args.changes).read_text().splitlines() if line.startswith("spare ")]
    if not taken:
        print("FAIL inputs: the record names no spare taken")
        return 1
    sizes = sizes_from_lef(args.lef)
    text = Path(args.layout).read_text()
    start_text = Path(args.start).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    after = net_segments(text)
    before = net_segments(start_text)
    added = defaultdict(set)
    removed = defaultdict(set)
    for name in set(after) | set(before):
        new, old = after.get(name, set()), before.get(name, set())
        if new != old:
            added[name] = new - old
            removed[name] = old - new
    if not added:
        print("FAIL inputs: no net's routing differs from the start")
        return 1

    cells, unknown = placed_cells(text, sizes, scale)
    if unknown:
        print(f"FAIL inputs: no size for {unknown}")
        return 1
    missing = set(taken) - {cell[0] for cell in cells}
    if missing:
        print(f"FAIL inputs: spares {sorted(missing)} not in the layout")
        return 1

    # the area of the changed wiring and a margin
    xs = [v / scale for segments in added.values() for s in segments for v in (s[1][0], s[2][0])]
    ys = [v / scale for segments in added.values() for s in segments for v in (s[1][1], s[2][1])]
    x1, x2 = min(xs) - args.margin, max(xs) + args.margin
    y1, y2 = min(ys) - args.margin, max(ys) + args.margin
    canvas = Canvas(x1, y1, x2, y2, args.width)
    fill = canvas.fill

    # cells grey, fillers dark, macros blue, the spares taken red
    for name, master, x, y, width, height_um in cells:
        if x + width < x1 or x > x2 or y + height_um < y1 or y > y2:
            continue
        if name in taken:
            color = (255, 40, 40)
        elif master.startswith("RM_"):
            color = (60, 70, 120)
        elif "fill" in master:
            color = (36, 36, 36)
        else:
            color = (80, 80, 80)
        fill((x, y, x + width - 0.1, y + height_um - 0.1), color)

    def draw(segment, color):
        (ax, ay), (bx, by) = segment[1], segment[2]
        half = 0.6 / canvas.pixel
        fill((ax / scale - half, ay / scale - half, bx / scale + half, by / scale + half), color)

    for segments in removed.values():
        for segment in segments:
            draw(segment, REMOVED)
    for layer in LAYER_COLORS:
        for segments in added.values():
            for segment in segments:
                if segment[0] == layer:
                    draw(segment, LAYER_COLORS[layer])

    canvas.write(args.out)
    layers = sorted({segment[0] for segments in added.values() for segment in segments})
    print(f"metal map: {len(added)} nets changed on {' '.join(layers)}, {len(taken)} spares, "
          f"in {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
