#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, as Tcl data for the layout ECO."""
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class ParseError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        if re.search(r"^\s*assign\b", text, re.M):
            raise ParseError(f"{path}: assign statements are not expected")
        self.cells = {}
        for match in CELL.finditer(text):
            name = match.group(2).lstrip("\\")
            self.cells[name] = (match.group(1), dict(PIN.findall(match.group(3))))
        if not self.cells:
            raise ParseError(f"{path}: no cells")
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net.lstrip("\\")] = (name, pin)

    def is_register(self, name):
        return re.match(r"sg13g2_s?df", self.cells[name][0]) is not None


def db_name(name):
    # the layout database escapes the brackets of an escaped Verilog name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesized netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched sources")
    parser.add_argument("output", help="Tcl data for the layout ECO")
    parser.add_argument("--max-cells", type=int, default=400)
    args = parser.parse_args()

    try:
        released = Netlist(args.released)
        patched = Netlist(args.patched)
    except (OSError, ParseError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    old_registers = {name for name in released.cells if released.is_register(name)}
    new_registers = sorted(name for name in patched.cells if patched.is_register(name) and name not in old_registers)
    lost = sorted(name for name in old_registers if name not in patched.cells)
    if lost:
        print(f"FAIL registers: {len(lost)} registers of the release are gone, such as {lost[0]}")
        return 1
    if released.outputs != patched.outputs or released.inputs != patched.inputs:
        print("FAIL ports: the patched netlist has other ports")
        return 1

    # outputs whose driver changed from a constant to logic
    def constant(netlist, net):
        seen = set()
        while net in netlist.driver and net not in seen:
            seen.add(net)
            name, _ = netlist.driver[net]
            master, pins = netlist.cells[name]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                return master
            if not master.startswith("sg13g2_buf_"):
                return None
            net = pins["A"].lstrip("\\")
        return None

    changed_ports = sorted(port for port in patched.outputs
                           if constant(released, port) and not constant(patched, port))

    cells = {}
    nets = {}

    def reference(net):
        net = net.lstrip("\\")
        if net in patched.inputs:
            return f"port:{net}"
        if net not in patched.driver:
            raise ParseError(f"net {net} has no driver")
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if master == "sg13g2_tielo":
            return "tie:0"
        if master == "sg13g2_tiehi":
            return "tie:1"
        if master.startswith("RM_"):
            return f"macro:{db_name(name)}/{pin}"
        if patched.is_register(name):
            return f"{'new' if name in new_registers else 'reg'}:{db_name(name)}"
        if master.startswith("sg13g2_buf_"):
            return reference(pins["A"])
        if master.startswith("sg13g2_slgcp"):
            raise ParseError(f"net {net} is a gated clock in a data cone")
        if name not in cells:
            if len(cells) >= args.max_cells:
                raise ParseError(f"the cones pass {args.max_cells} cells")
            cells[name] = None
            inputs = {pin_name: reference(pin_net) for pin_name, pin_net in pins.items() if pin_name not in OUTPUT_PINS}
            cells[name] = (master, inputs, pin, net)
            nets[net] = f"eco_net_{len(nets)}"
        return f"net:{nets[net]}"

    registers = []
    try:
        for name in new_registers:
            master, pins = patched.cells[name]
            twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
            data = {pin: reference(net) for pin, net in pins.items() if pin in ("D",)}
            reset = reference(pins["RESET_B"]) if "RESET_B" in pins else None
            # registers behind a clock gate of the same enable
            gate, _ = patched.driver[pins["CLK"].lstrip("\\")]
            gate_master, gate_pins = patched.cells[gate]
            if not gate_master.startswith("sg13g2_slgcp"):
                raise ParseError(f"{name} is not behind a clock gate")
            enable = gate_pins["GATE"]
            siblings = sorted(
                other for other, (other_master, other_pins) in patched.cells.items()
                if other in old_registers and "CLK" in other_pins
                and other_pins["CLK"].lstrip("\\") in patched.driver
                and patched.cells[patched.driver[other_pins["CLK"].lstrip("\\")][0]][0].startswith("sg13g2_slgcp")
                and patched.cells[patched.driver[other_pins["CLK"].lstrip("\\")][0]][1]["GATE"] == enable)
            if not siblings:
                raise ParseError(f"{name}: no register of the release shares its clock enable")
            registers.append((name, twin, data, reset, pins["Q"].lstrip("\\"), siblings))
        port_drivers = [(port, reference(port)) for port in changed_ports]
    except ParseError as error:
        print(f"FAIL cones: {error}")
        return 1

    lines = [f"# generated by scripts/eco_patch.py from {args.released} and {args.patched}; do not edit"]
    lines.append("set eco_registers {")
    for name, twin, data, reset, q_net, siblings in registers:
        pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in data.items())
        lines.append(f"  {{{tcl_word(db_name(name))} {twin} {{{pins}}} {tcl_word(reset or '')} "
                     f"{tcl_word(db_name(q_net))} {{{' '.join(tcl_word(db_name(s)) for s in siblings)}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, (name, (master, inputs, output_pin, output_net)) in enumerate(cells.items()):
        pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in inputs.items())
        lines.append(f"  {{eco_cell_{index} {master} {output_pin} {tcl_word(nets[output_net])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_ports {")
    for port, ref in port_drivers:
        lines.append(f"  {{{tcl_word(port)} {tcl_word(ref)}}}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    print(f"patch: {len(registers)} new registers, {len(cells)} logic cells, {len(port_drivers)} outputs "
          f"from constants to logic, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
