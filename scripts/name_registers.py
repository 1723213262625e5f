#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
FLOP = re.compile(rf"^(\s*sg13g2_s?df\w+\s+)({NAME})(\s*\()(.*?)\);", re.M | re.S)
# a net may be written as a bit of an escaped name, such as
# \u_regs.irq_status [6], where another writer gives \u_regs.irq_status[6]
OUTPUT = re.compile(rf"\.Q\(\s*({NAME}(?:\s*\[\d+\])?)\s*\)")


def plain(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\s+", "", name)


def outputs(text):
    for match in FLOP.finditer(text):
        found = OUTPUT.search(match.group(4))
        if found:
            yield match, plain(match.group(2)), plain(found.group(1))


def main():
    parser = argparse.ArgumentParser(
        description="Renames each register of a netlist after the register of the reference that drives the same net.")
    parser.add_argument("reference")
    args = parser.parse_args()
    names = {net: name for _, name, net in outputs(Path(args.reference).read_text())}
    text = sys.stdin.read()
    taken = {name for _, name, _ in outputs(text)}

    pieces = []
    position = 0
    renamed = []
    for match, name, net in outputs(text):
        wanted = names.get(net)
        if wanted is None or wanted == name or wanted in taken:
            continue
        pieces += [text[position:match.start(2)], f"\\{wanted} "]
        position = match.end(2)
        renamed.append(f"{name} -> {wanted}")
    sys.stdout.write("".join(pieces) + text[position:])
    print(f"name_registers: {len(renamed)} registers renamed{': ' if renamed else ''}{', '.join(renamed)}", file=sys.stderr)


if __name__ == "__main__":
    main()
