#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Draws the global router's overflowing cells over the die and macros.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--out", required=True, help="picture in PPM, for convert")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pixel = args.width / die[2]
    height = int(die[3] * pixel) + 1
    image = [[(16, 16, 16)] * args.width for _ in range(height)]

    def fill(box, color, blend=False):
        x1, y1, x2, y2 = (int(v * pixel) for v in box)
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = image[height - 1 - y]
            for x in range(max(0, x1), min(args.width, x2 + 1)):
                row[x] = tuple(max(a, b) for a, b in zip(row[x], color)) if blend else color

    # macros, by the sizes of the kit's SRAMs
    sizes = {"512x64": (784.48, 191.34), "256x48": (596.48, 118.78), "256x16": (236.80, 118.78)}
    for match in re.finditer(r"- \S+ RM_IHPSG13_1P_(\d+x\d+)_c2_bm_bist \+ \w+ \( (\d+) (\d+) \)", text):
        width, depth = sizes[match.group(1)]
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        fill((x, y, x + width, y + depth), (70, 70, 90))

    # each cell over capacity, the brighter the larger its share of overflow
    report = Path(args.report).read_text()
    cells = 0
    for block in report.split("violation type: ")[1:]:
        kind = block.split()[0]
        capacity, usage = map(int, re.search(r"capacity:(\d+) usage:(\d+)", block).groups())
        box = [float(v) for v in re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block).groups()]
        share = min(1.0, (usage - capacity) / max(1, capacity) * 2.0) if usage > capacity else 0.15
        level = int(80 + 175 * share)
        fill(box, (level, 0, 0) if kind == "Vertical" else (level, level // 2, 0), blend=True)
        cells += 1

    with open(args.out, "wb") as out:
        out.write(f"P6 {args.width} {height} 255\n".encode())
        for row in image:
            out.write(bytes(v for pixel_color in row for v in pixel_color))
    print(f"congestion map: {cells} cells drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
