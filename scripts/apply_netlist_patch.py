#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist as reader

NEW_NET_PREFIX = "eco_metal_"
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
FANOUT_LIMIT = 8

# the spare mix: signal inputs and the output of each master
MASTERS = {
    "sg13g2_inv_1": (["A"], "Y"),
    "sg13g2_nand2_1": (["A", "B"], "Y"),
    "sg13g2_nor2_1": (["A", "B"], "Y"),
    "sg13g2_a21oi_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_o21ai_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_mux2_1": (["A0", "A1", "S"], "X"),
    "sg13g2_buf_2": (["A"], "X"),
    "sg13g2_buf_8": (["A"], "X"),
    "sg13g2_sdfrbpq_1": (["CLK", "D", "RESET_B", "SCD", "SCE"], "Q"),
}


class PatchError(Exception):
    pass


def parse_patch(path):
    cells, moves, ties, scans = [], [], [], []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        text, _, comment = raw.partition("#")
        words = text.split()
        if not words:
            continue
        where = f"{path}:{number}"
        near = re.search(r"\bnear (\S+)", comment)
        if words[0] == "cell" and len(words) >= 4:
            pins = {}
            for word in words[3:]:
                pin, equal, net = word.partition("=")
                if not equal or not net or pin in pins:
                    raise PatchError(f"{where}: bad connection {word}")
                pins[pin] = net
            cells.append({"master": words[1], "name": words[2], "pins": pins,
                          "near": near.group(1) if near else None, "where": where})
        elif words[0] == "move" and len(words) == 3 and "/" in words[1]:
            instance, pin = words[1].rsplit("/", 1)
            moves.append((instance, pin, words[2], where))
        elif words[0] == "tie" and len(words) == 3 and "/" in words[1] and words[2] in ("0", "1"):
            instance, pin = words[1].rsplit("/", 1)
            ties.append((instance, pin, int(words[2]), where))
        elif words[0] == "scan" and len(words) == 4 and words[2] == "after":
            scans.append((words[1], words[3], where))
        else:
            raise PatchError(f"{where}: unreadable line {raw.strip()!r}")
    return cells, moves, ties, scans


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Editor:
    def __init__(self, path, cells):
        self.text = Path(path).read_text()
        self.design = reader.Netlist(path, cells)
        self.cells = cells
        if self.design.unknown:
            raise PatchError(f"cells without a Liberty view: {', '.join(sorted(self.design.unknown))}")

        # buses, so that a bit of one is written as a select
        self.buses = set()
        for kind, names in re.findall(r"^\s*(input|output|inout|wire)\s*\[[^\]]*\]\s*([^;]*);", self.text, re.M):
            self.buses.update(reader.plain(name) for name in re.findall(reader.NAME, names))

        # where each instance statement lies in the text
        self.spans = {}
        for match in re.finditer(rf"^[ \t]*({reader.NAME})\s+({reader.NAME})\s*\(", self.text, re.M):
            if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = reader.plain(match.group(2))
            end = self.text.index(";", match.end())
            self.spans[name] = (match.start(), end + 1)

        self.connections = {name: dict(pins) for name, (_, pins) in self.design.instances.items()}
        self.masters = {name: cell for name, (cell, _) in self.design.instances.items()}
        self.edited = set()
        self.added = []
        self.wires = []

    def net_text(self, net):
        select = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if select and select.group(1) in self.buses:
            return f"{verilog_name(select.group(1))}[{select.group(2)}]"
        return verilog_name(net)

    def exists(self, net):
        return net in self.design.driver or net in self.design.loads

    def inputs(self, instance):
        master = self.masters[instance]
        if instance not in self.design.instances:
            return MASTERS.get(master, ([], None))[0]
        return {pin for pin, entry in self.cells[master]["pins"].items() if entry.get("direction") == "input"}

    def direction(self, instance, pin):
        return self.cells[self.masters[instance]]["pins"].get(pin, {}).get("direction")

    def connect(self, instance, pin, net):
        if instance not in self.connections:
            raise PatchError(f"no instance {instance}")
        if self.direction(instance, pin) != "input":
            raise PatchError(f"{instance}/{pin} is not an input of {self.masters[instance]}")
        self.connections[instance][pin] = [net]
        self.edited.add(instance)

    def statement(self, instance):
        pins = ",\n    ".join(f".{pin}({self.net_text(nets[0]) if len(nets) == 1 else '{' + ', '.join(self.net_text(net) for net in nets) + '}'})"
                               for pin, nets in self.connections[instance].items())
        return f" {self.masters[instance]} {verilog_name(instance)} ({pins});"

    def write(self, path):
        pieces = []
        position = 0
        for instance in sorted(self.edited - set(self.added), key=lambda name: self.spans[name][0]):
            start, end = self.spans[instance]
            pieces += [self.text[position:start], self.statement(instance)]
            position = end
        body = "".join(pieces) + self.text[position:]
        declarations = body.index("\n wire ") + 1 if "\n wire " in body else body.index(";") + 1
        wires = "".join(f" wire {verilog_name(net)};\n" for net in self.wires)
        body = body[:declarations] + wires + body[declarations:]
        end = body.rindex("endmodule")
        added = "".join(self.statement(instance) + "\n" for instance in self.added)
        Path(path).write_text(body[:end] + added + body[end:])


def read_positions(path):
    positions = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        positions[name.replace("\\", "")] = (int(x) / 1000, int(y) / 1000)
    return positions


def tie_level(design, net):
    driver = design.driver.get(net)
    if driver is None or driver[0] == "PORT":
        return None
    return design.cells[design.instances[driver[0]][0]].get("tie")


# spare instances of each master with every input on a tie net and an unread output
def unused_spares(editor):
    design = editor.design
    spares = {}
    for name, (cell, connections) in design.instances.items():
        if not name.startswith(reader.SPARE_PREFIX) or cell not in MASTERS:
            continue
        inputs, output = MASTERS[cell]
        tied = all(len(connections.get(pin, [])) == 1 and tie_level(design, connections[pin][0]) is not None for pin in inputs)
        read = any(design.loads.get(net) for net in connections.get(output, []))
        if tied and not read:
            spares.setdefault(cell, []).append(name)
    return spares


def apply(editor, patch, spare_mode, positions):
    cells, moves, ties, scans = patch
    design = editor.design
    spares = unused_spares(editor) if spare_mode else {}
    new_nets = {}
    taken = {}
    log = []

    # new cells, or spares taken into use
    for cell in cells:
        master, where = cell["master"], cell["where"]
        if master not in MASTERS:
            raise PatchError(f"{where}: {master} is not in the spare mix")
        inputs, output = MASTERS[master]
        if sorted(cell["pins"]) != sorted(inputs + [output]):
            raise PatchError(f"{where}: {master} needs exactly the pins {' '.join(inputs + [output])}")
        driven = cell["pins"][output]
        if driven in new_nets or editor.exists(driven):
            raise PatchError(f"{where}: {driven} already has a driver")
        if not driven.startswith(NEW_NET_PREFIX) and master != "sg13g2_sdfrbpq_1":
            raise PatchError(f"{where}: a new net must be named {NEW_NET_PREFIX}...")
        new_nets[driven] = cell["name"]

        if spare_mode:
            pool = spares.get(master, [])
            if not pool:
                raise PatchError(f"{where}: no unused spare {master} left")
            if positions and cell["near"]:
                if cell["near"] not in positions:
                    raise PatchError(f"{where}: no placed instance {cell['near']}")
                x, y = positions[cell["near"]]
                far = (float("inf"), float("inf"))
                pool.sort(key=lambda name: abs(positions.get(name, far)[0] - x) + abs(positions.get(name, far)[1] - y))
            instance = pool.pop(0)
        else:
            instance = f"{NEW_NET_PREFIX}cell_{cell['name']}"
            if instance in editor.connections:
                raise PatchError(f"{where}: instance {instance} exists")
            editor.masters[instance] = master
            editor.connections[instance] = {}
            editor.added.append(instance)
        editor.connections[instance] = {pin: [cell["pins"][pin]] for pin in inputs + [output]}
        editor.edited.add(instance)
        taken[cell["name"]] = instance
        editor.wires.append(driven)
        log.append(f"cell {cell['name']} {master} -> {instance}")

    # every net that a cell reads exists or is made here
    for cell in cells:
        for pin, net in cell["pins"].items():
            if not (editor.exists(net) or net in new_nets):
                raise PatchError(f"{cell['where']}: {cell['name']}/{pin} reads {net}, which nothing drives")

    for instance, pin, net, where in moves:
        if not (editor.exists(net) or net in new_nets):
            raise PatchError(f"{where}: {net} does not exist")
        try:
            editor.connect(instance, pin, net)
        except PatchError as error:
            raise PatchError(f"{where}: {error}")
        log.append(f"move {instance}/{pin} {net}")

    # Tie levels: in the spare database the spare tie nets serve, elsewhere
    # a tie cell is added for each tied pin.
    tie_nets = {}
    if spare_mode:
        for name, (cell, connections) in design.instances.items():
            level = design.cells[cell].get("tie")
            if name.startswith(reader.SPARE_PREFIX) and level is not None:
                for nets in connections.values():
                    tie_nets.setdefault(level, []).extend(nets)
    for number, (instance, pin, level, where) in enumerate(ties):
        if spare_mode:
            room = [net for net in tie_nets.get(level, []) if len(design.loads.get(net, [])) < FANOUT_LIMIT]
            if not room:
                raise PatchError(f"{where}: no spare tie-{level} net with room")
            net = room[0]
            design.loads.setdefault(net, []).append((instance, pin))
        else:
            master, pin_name = TIE_CELLS[level]
            net = f"{NEW_NET_PREFIX}tie_{number}"
            tie = f"{NEW_NET_PREFIX}tie_cell_{number}"
            editor.masters[tie] = master
            editor.connections[tie] = {pin_name: [net]}
            editor.added.append(tie)
            editor.edited.add(tie)
            editor.wires.append(net)
        try:
            editor.connect(instance, pin, net)
        except PatchError as error:
            raise PatchError(f"{where}: {error}")
        log.append(f"tie {instance}/{pin} {net}")

    # a chain splice names the element that followed, and the file moves it
    for name, after, where in scans:
        cell = next((cell for cell in cells if cell["name"] == name), None)
        if cell is None or cell["master"] != "sg13g2_sdfrbpq_1":
            raise PatchError(f"{where}: {name} is not a new flop of the patch")
        if after not in design.instances:
            raise PatchError(f"{where}: no chain element {after}")
        scan_out = design.net(after, "Q")
        if cell["pins"]["SCD"] != scan_out:
            raise PatchError(f"{where}: {name}/SCD must read {scan_out}, the scan output of {after}")
        followers = [load for load in design.loads.get(scan_out, []) if load[1] == "SCD"]
        moved = [(instance, pin) for instance, pin, net, _ in moves if net == cell["pins"]["Q"] and pin == "SCD"]
        if len(followers) != 1 or moved != followers:
            raise PatchError(f"{where}: the scan data pin after {after} ({followers}) must move to {cell['pins']['Q']}")
        log.append(f"scan {name} after {after}, then {followers[0][0]}")

    # loads of every net that the patch touches, before and after
    touched = {net for instance in editor.edited for nets in editor.connections[instance].values() for net in nets}
    after = dict.fromkeys(touched, 0)
    for instance, connections in editor.connections.items():
        inputs = editor.inputs(instance)
        for pin, nets in connections.items():
            for net in nets:
                if pin in inputs and net in after:
                    after[net] += 1
    for net, count in after.items():
        before = sum(1 for load in design.loads.get(net, []) if load[0] != "PORT")
        if net in new_nets and count == 0:
            raise PatchError(f"{net} of {new_nets[net]} is read by nothing")
        if count > FANOUT_LIMIT and count > before:
            raise PatchError(f"{net} would drive {count} loads, more than {FANOUT_LIMIT}")
    return log, taken


def main():
    parser = argparse.ArgumentParser(description="Applies a metal patch of spare cells, pin moves and ties to a netlist.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spares", action="store_true",
                        help="take unused spare instances of the netlist in place of new instances")
    parser.add_argument("--def", dest="layout",
                        help="with --spares, take the spare nearest to the instance that each cell's comment names")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(reader.read_liberty(path))
        patch = parse_patch(args.patch)
        editor = Editor(args.netlist, cells)
        positions = read_positions(args.layout) if args.layout else None
        log, _ = apply(editor, patch, args.spares, positions)
        editor.write(args.out)
    except (PatchError, reader.ParseError, OSError, ValueError) as error:
        print(f"apply_netlist_patch: FAIL {error}")
        return 1
    for line in log:
        print(f"apply_netlist_patch: {line}")
    print(f"apply_netlist_patch: {len(patch[0])} cells, {len(patch[1])} moves, {len(patch[2])} ties into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
