#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def port_name(register):
    return "free_" + re.sub(r"\W+", "_", register).strip("_")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(
        description="Gives the data pin of each named register an input port of its own, in a copy of a netlist.")
    parser.add_argument("top")
    parser.add_argument("registers", nargs="+", help="registers by the net of their output, as u_regs.irq")
    args = parser.parse_args()
    text = sys.stdin.read()

    header = re.search(rf"module\s+{re.escape(args.top)}\s*\(([^;]*)\);", text)
    if not header:
        sys.exit(f"free_register_inputs: module {args.top} not found")
    ports = []
    for register in args.registers:
        output = re.escape(verilog_name(register).rstrip())
        matches = list(re.finditer(rf"\.Q\(\s*{output}\s*\)", text))
        if len(matches) != 1:
            sys.exit(f"free_register_inputs: {len(matches)} registers drive {register}, 1 expected")
        start = text.rindex(";", 0, matches[0].start()) + 1
        end = text.index(";", matches[0].end())
        statement = text[start:end]
        port = port_name(register)
        changed, count = re.subn(r"\.D\((\s*)(\\\S+\s|[^()\s]+)(\s*)\)", rf".D(\g<1>{port}\g<3>)", statement)
        if count != 1:
            sys.exit(f"free_register_inputs: the register of {register} has {count} data pins")
        text = text[:start] + changed + text[end:]
        ports.append(port)

    header = re.search(rf"module\s+{re.escape(args.top)}\s*\(([^;]*)\);", text)
    names = header.group(1).rstrip() + "".join(f",\n    {port}" for port in ports)
    declarations = "".join(f"\n input {port};" for port in ports)
    text = text[:header.start(1)] + names + text[header.end(1):header.end()] + declarations + text[header.end():]
    sys.stdout.write(text)
    print(f"free_register_inputs: {len(ports)} data pins freed ({', '.join(args.registers)})", file=sys.stderr)


if __name__ == "__main__":
    main()
