#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def sizes_from_lef(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_cells(text, sizes, scale):
    """The placed cells of a DEF with their sizes (um), and the first master
    that the LEF files lack, if any."""
    cells = []
    for name, master, x, y, orient in COMPONENT.findall(text):
        if master not in sizes:
            return cells, master
        width, height = sizes[master]
        cells.append((name, master, int(x) / scale, int(y) / scale, width, height))
    return cells, None


class Canvas:
    """A picture of the area x1 y1 x2 y2 (um), WIDTH pixels wide, in PPM."""

    def __init__(self, x1, y1, x2, y2, width):
        self.x1, self.y1, self.width = x1, y1, width
        self.pixel = width / (x2 - x1)
        self.height = int((y2 - y1) * self.pixel) + 1
        self.image = [[(16, 16, 16)] * width for _ in range(self.height)]

    def fill(self, box, color):
        bx1, by1, bx2, by2 = (int((box[0] - self.x1) * self.pixel), int((box[1] - self.y1) * self.pixel),
                              int((box[2] - self.x1) * self.pixel), int((box[3] - self.y1) * self.pixel))
        for y in range(max(0, by1), min(self.height, by2 + 1)):
            row = self.image[self.height - 1 - y]
            for x in range(max(0, bx1), min(self.width, bx2 + 1)):
                row[x] = color

    def write(self, path):
        with open(path, "wb") as out:
            out.write(f"P6 {self.width} {self.height} 255\n".encode())
            for row in self.image:
                out.write(bytes(v for color in row for v in color))


def main():
    parser = argparse.ArgumentParser(description="Draws the cells that an ECO added over the area that it changed.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="picture in PPM, for convert")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=30.0)
    args = parser.parse_args()

    sizes = sizes_from_lef(args.lef)
    text = Path(args.layout).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start_names = {match.group(1) for match in COMPONENT.finditer(Path(args.start).read_text())}
    cells, unknown = placed_cells(text, sizes, scale)
    if unknown:
        print(f"FAIL inputs: no size for {unknown}")
        return 1
    added = [cell for cell in cells if cell[0] not in start_names and "FILL" not in cell[0]]
    if not added:
        print("FAIL inputs: no added cells")
        return 1

    # the area of the added cells and a margin
    x1 = min(cell[2] for cell in added) - args.margin
    y1 = min(cell[3] for cell in added) - args.margin
    x2 = max(cell[2] + cell[4] for cell in added) + args.margin
    y2 = max(cell[3] + cell[5] for cell in added) + args.margin
    canvas = Canvas(x1, y1, x2, y2, args.width)
    fill = canvas.fill

    # fillers dark, start cells grey, macros blue, added cells red
    for name, master, x, y, width, height_um in cells:
        if x + width < x1 or x > x2 or y + height_um < y1 or y > y2:
            continue
        if master.startswith("RM_"):
            color = (60, 70, 120)
        elif "fill" in master:
            color = (40, 40, 40)
        elif name in start_names:
            color = (120, 120, 120)
        else:
            color = (255, 40, 40)
        fill((x, y, x + width - 0.1, y + height_um - 0.1), color)

    canvas.write(args.out)
    print(f"eco map: {len(added)} added cells in {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
