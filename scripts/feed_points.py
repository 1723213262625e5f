#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal1"


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def wire_segments(words):
    index = 0
    while index < len(words):
        if words[index] in ("RECT", "POLYGON") and words[index + 1] == LAYER:
            raise ValueError(f"a {LAYER} {words[index].lower()} is not read")
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue
        layer = words[index + 1]
        width = float(words[index + 2])
        index += 3
        points = []
        via = None
        while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
            if words[index] == "(":
                # a via may change the layer, and the writers in use never continue a path past one
                if via:
                    raise ValueError(f"a {layer} path continues past via {via}")
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                points.append((x, y))
                index = close + 1
            elif words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif words[index] == "+":
                break
            else:
                via = words[index]
                index += 1
        for start, end in zip(points, points[1:]):
            yield layer, width, start, end


def read_straps(path, nets):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    spans = {net: {} for net in nets}
    for words in statements(text, "SPECIALNETS"):
        net = words[1]
        if net not in spans:
            continue
        for layer, width, start, end in wire_segments(words):
            if layer != LAYER:
                continue
            if start[0] != end[0]:
                raise ValueError(f"{net} has a {LAYER} wire that is not vertical, at {start[0] / scale}, {start[1] / scale}")
            x = start[0] / scale
            low, high = sorted((start[1] / scale, end[1] / scale))
            spans[net].setdefault((x, width / scale), []).append((low, high))

    # join the pieces of each strap that touch or overlap
    straps = {}
    for net, by_place in spans.items():
        straps[net] = []
        for (x, width), pieces in sorted(by_place.items()):
            pieces.sort()
            joined = [list(pieces[0])]
            for low, high in pieces[1:]:
                if low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            straps[net].extend((x, width, low, high) for low, high in joined)
    return die, straps


def top_straps(die, offset, pitch, width):
    y = die[1] + offset
    while y - 0.5 * width < die[3]:
        if y + 0.5 * width > die[1]:
            yield y
        y += pitch


def crossings(straps, die, offset, pitch, width):
    points = []
    for x, _, low, high in straps:
        for y in top_straps(die, offset, pitch, width):
            bottom = max(low, y - 0.5 * width)
            top = min(high, y + 0.5 * width)
            if bottom <= top:
                points.append((x, round(0.5 * (bottom + top), 3)))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(
        description="Feed points where the top level's TopMetal2 straps cross the block's TopMetal1 straps.")
    parser.add_argument("def_file", metavar="DEF", help="routed layout")
    parser.add_argument("output", metavar="TOML", help="sign-off sources file to write")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch of each net (um)")
    parser.add_argument("--width", type=float, required=True, help="TopMetal2 strap width (um)")
    parser.add_argument("--strap", action="append", required=True, metavar="NET:OFFSET",
                        help="a net's first TopMetal2 strap centre above the die's south edge (um)")
    args = parser.parse_args()

    offsets = {}
    for item in args.strap:
        net, _, offset = item.partition(":")
        offsets[net] = float(offset)

    try:
        die, straps = read_straps(args.def_file, offsets)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    failed = False
    sources = {}
    for net, offset in offsets.items():
        if not straps[net]:
            print(f"FAIL {net}: no {LAYER} straps in {args.def_file}")
            failed = True
            continue
        points = crossings(straps[net], die, offset, args.pitch, args.width)
        if not points:
            print(f"FAIL {net}: no TopMetal2 strap crosses its {len(straps[net])} {LAYER} straps")
            failed = True
            continue
        sources[net] = points
        print(f"{net}: {len(straps[net])} {LAYER} straps, {len(points)} feed points")
    if failed:
        return 1

    grid = ", ".join(f"{net} at {offset:g}" for net, offset in offsets.items())
    lines = [f"# generated by scripts/feed_points.py from {args.def_file}, TopMetal2 straps {args.width:g} um wide"
             f" every {args.pitch:g} um ({grid} um), do not edit",
             "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
