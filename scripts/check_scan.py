#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import ParseError, describe_partly, load, spare_flops


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit():
            raise ParseError(f"{path}:{number}: unread line {line!r}")
        # the database escapes brackets in names, the netlist does not
        chains.setdefault(int(words[0]), []).append((re.sub(r"\\([\[\]])", r"\1", words[2]), words[4]))
    return chains


# elements from scan_in to scan_out, following the scan data pins
def trace(netlist, chain):
    elements = []
    problems = []
    net = f"scan_out[{chain}]"
    while True:
        driver, inversions = netlist.source(net)
        if inversions % 2:
            problems.append(f"inverted link before {elements[-1] if elements else 'scan_out'}")
        if driver is None:
            problems.append(f"net {net} has no driver")
            break
        if driver == ("PORT", f"scan_in[{chain}]"):
            break
        name = driver[0]
        kind = "PORT" if name == "PORT" else netlist.kind(name)
        if kind == "flop":
            pin = netlist.cells[netlist.instances[name][0]]["scan"]
        elif kind == "latch":
            pin = netlist.cells[netlist.instances[name][0]]["data"]
        else:
            problems.append(f"{driver[0]}/{driver[1]} ({kind}) breaks the chain")
            break
        if pin is None or len(elements) > len(netlist.instances):
            problems.append(f"{name} has no scan input")
            break
        elements.append(name)
        net = netlist.net(name, pin)
    return elements[::-1], problems


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains and writes their lengths for the shift run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written at stitching")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the lengths of the shift run")
    args = parser.parse_args()

    netlist = load(args.netlist, args.liberty, [args.chains])
    if netlist is None:
        return 1
    try:
        listed = read_chains(args.chains)
    except ParseError as error:
        print(f"FAIL inputs: {error}")
        return 1

    count = sum(1 for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port))
    failed = 0
    if sorted(listed) != list(range(count)):
        print(f"FAIL list: chains {sorted(listed)} listed for {count} scan outputs")
        failed += 1

    lengths = []
    chained = set()
    for chain in range(count):
        members = listed.get(chain, [])
        elements, problems = trace(netlist, chain)
        chained.update(elements)
        flops = [name for name in elements if netlist.kind(name) == "flop"]
        length = sum(1 for _, kind in members if kind != "lockup")
        lengths.append(length)
        names = [name for name, _ in members]
        if names != elements:
            differs = next((index for index, (a, b) in enumerate(zip(elements, names)) if a != b), min(len(elements), len(names)))
            problems.append(f"{len(elements)} elements traced against {len(names)} listed, first difference at {differs}")

        # one clock, or one change behind a lockup latch of the launching clock
        clocks = []
        for position, name in enumerate(elements):
            clock = netlist.clock_port(name)
            if clock is None:
                problems.append(f"{name} has no clock port")
                continue
            if netlist.kind(name) == "latch":
                before = netlist.clock_port(elements[position - 1]) if position else None
                after = netlist.clock_port(elements[position + 1]) if position + 1 < len(elements) else None
                if before != clock or after == clock:
                    problems.append(f"lockup latch {name} on {clock} between {before} and {after}")
                continue
            if clocks and clocks[-1] != clock:
                if netlist.kind(elements[position - 1]) != "latch":
                    problems.append(f"clock changes at {name} without a lockup latch")
            clocks.append(clock)
        domains = [clock for index, clock in enumerate(clocks) if index == 0 or clocks[index - 1] != clock]
        if len(domains) > 2:
            problems.append(f"clock changes {len(domains) - 1} times")

        status = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{status} chain {chain}: {len(flops)} flops traced, {length} listed, clocks {' then '.join(domains) or 'none'}"
              + (f"; {'; '.join(problems[:3])}" if problems else ""))

    balanced = lengths and max(lengths) - min(lengths) <= 1
    failed += not balanced
    print(f"{'PASS' if balanced else 'FAIL'} balance: chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    # every other flop is an unused spare, with scan enable and scan data tied
    spares, partly, in_use = spare_flops(netlist)
    names = {name for members in listed.values() for name, _ in members}
    in_chain = [name for name in spares if name in chained or name in names]
    problems = []
    if partly:
        problems.append(f"{len(partly)} partly live: {describe_partly(partly)}")
    if in_chain:
        problems.append(f"{len(in_chain)} in a chain: {', '.join(in_chain[:3])}")
    failed += bool(problems)
    print(f"{'FAIL' if problems else 'PASS'} spare flops: {len(spares)} unused outside the chains, every input tied low"
          + (f", {len(in_use)} in use" if in_use else "") + (f"; {'; '.join(problems)}" if problems else ""))
    loose = [name for name in netlist.instances
             if netlist.kind(name) == "flop" and name not in chained and name not in spares and name not in partly]
    failed += bool(loose)
    print(f"{'FAIL' if loose else 'PASS'} unchained flops: {len(loose)} besides the spares"
          + (f": {', '.join(loose[:5])}" if loose else ""))

    Path(args.plusargs).write_text(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
