import re
from pathlib import Path


SPARE_PREFIX = "spare_"


class ParseError(Exception):
    pass


# liberty: the groups and attributes that classify a cell

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|'
                           r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n{}]*?)[ \t]*(?:;|\n)|(\}))', re.S)


def read_liberty(path):
    text = Path(path).read_text(errors="replace")
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ParseError(f"{path}: unreadable text at offset {position}")
            break
        position = match.end()
        comment, continuation, group, argument, opener, attribute, value, closer = match.groups()
        if comment or continuation:
            continue
        if group and opener == "{":
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = {"pins": {}, "kind": "logic", "clock": None, "data": None, "scan": None}
            if group == "memory" and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["kind"] = "macro"
            continue
        if group:
            continue
        if closer:
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        value = value.strip('"')
        path_names = [name for name, _ in stack[2:]]
        if path_names == [] and attribute == "clock_gating_integrated_cell":
            cell["kind"] = "gate"
        elif path_names in (["pin"], ["bus"]):
            pin = cell["pins"].setdefault(stack[2][1], {})
            pin[attribute] = value
            if attribute == "clock_gate_clock_pin" and value == "true":
                cell["clock"] = stack[2][1]
            if attribute == "nextstate_type" and value == "scan_in":
                cell["scan"] = stack[2][1]
        elif path_names == ["ff"]:
            cell["kind"] = "flop"
            if attribute == "clocked_on":
                cell["clock"] = value.lstrip("!")
            if attribute == "next_state":
                cell["data"] = value
        elif path_names == ["latch"]:
            cell["kind"] = "latch"
            if attribute == "enable":
                cell["clock"] = value.lstrip("!")
            if attribute == "data_in":
                cell["data"] = value
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")

    # buffers and inverters: one input, one output that follows it
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = outputs[0].get("function", "").replace(" ", "")
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                cell["kind"] = "inverter"
        if not inputs and len(outputs) == 1 and outputs[0].get("function") in ("0", "1"):
            cell["tie"] = int(outputs[0]["function"])
    return cells


# structural verilog as the router writes it

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"\s*([^;]*?)\s*;", re.S)
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in re.findall(rf"{NAME}(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return [f"1'b{digit}" for digit in constant.group(2).replace("_", "")]
    if re.fullmatch(r"\d+'[hHdD][0-9a-fA-F_]+", expression):
        raise ParseError(f"constant {expression} is not written in binary")
    select = re.fullmatch(rf"({NAME})\s*\[\s*(\d+)\s*\]", expression)
    if select:
        return [f"{plain(select.group(1))}[{select.group(2)}]"]
    name = plain(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(rf"\bmodule\s+({NAME})\s*(\([^;]*\))?\s*;", text)
        if not header:
            raise ParseError(f"{path}: no module")
        self.module = plain(header.group(1))
        end = text.find("endmodule", header.end())
        if end < 0:
            raise ParseError(f"{path}: no endmodule")
        self.ports = {}
        self.instances = {}
        widths = {}
        unknown = set()
        for match in STATEMENT.finditer(text, header.end(), end):
            statement = match.group(1)
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.findall(NAME, names):
                    name = plain(name)
                    if high is not None:
                        widths[name] = (int(high), int(low))
                    if kind != "wire":
                        for bit in bits(name, widths):
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise ParseError(f"{path}: assignments are not read ({statement[:60]})")
            instance = INSTANCE.match(statement)
            if not instance:
                raise ParseError(f"{path}: unread statement {statement[:80]!r}")
            cell, name, body = instance.groups()
            connections = {plain(pin): bits(expression, widths) for pin, expression in CONNECTION.findall(body)}
            self.instances[plain(name)] = (cell, connections)
            if cell not in cells:
                unknown.add(cell)
        self.cells = cells
        self.unknown = unknown

        # drivers and loads of every net bit
        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        for name, (cell, connections) in self.instances.items():
            pins = cells.get(cell, {}).get("pins", {})
            for pin, nets in connections.items():
                direction = pins.get(pin, {}).get("direction")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.cells.get(self.instances[name][0], {}).get("kind", "macro")

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # the driver behind buffers and inverters, with the inversions on the way
    def source(self, net):
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return driver, inversions
            kind = self.kind(driver[0])
            if kind not in ("buffer", "inverter"):
                return driver, inversions
            inversions += kind == "inverter"
            cell = self.cells[self.instances[driver[0]][0]]
            pin = next(name for name, entry in cell["pins"].items() if entry.get("direction") == "input")
            net = self.net(driver[0], pin)
        return None, inversions

    def tied_low(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] != "PORT" and self.cells[self.instances[driver[0]][0]].get("tie") == 0

    # inputs that no tie-low cell holds, and outputs that something reads
    def live_pins(self, name):
        cell, connections = self.instances[name]
        live = []
        for pin, entry in self.cells[cell]["pins"].items():
            nets = connections.get(pin, [])
            if entry.get("direction") == "input" and not (len(nets) == 1 and self.tied_low(nets[0])):
                live.append(pin)
            elif entry.get("direction") == "output" and any(self.loads.get(net) for net in nets):
                live.append(pin)
        return live

    # the clock port or clock gate behind a register's clock pin
    def clock_root(self, name):
        pin = self.cells[self.instances[name][0]]["clock"]
        driver, _ = self.source(self.net(name, pin))
        return driver

    # the clock port behind a register, through any clock gates
    def clock_port(self, name):
        seen = set()
        root = self.clock_root(name)
        while root is not None and root[0] != "PORT" and root[0] not in seen:
            seen.add(root[0])
            if self.kind(root[0]) != "gate":
                return None
            root = self.clock_root(root[0])
        return root[1] if root is not None and root[0] == "PORT" else None


# Flops named as spares, split into those held unused (every input on a
# tie-low net, the output read by nothing) and those with live pins. A spare
# with every pin live has been taken into use and counts as an ordinary flop.
def spare_flops(netlist):
    unused = []
    partly = {}
    in_use = []
    for name in netlist.instances:
        if not name.startswith(SPARE_PREFIX) or netlist.kind(name) != "flop":
            continue
        live = netlist.live_pins(name)
        if not live:
            unused.append(name)
        elif len(live) < len(netlist.cells[netlist.instances[name][0]]["pins"]):
            partly[name] = live
        else:
            in_use.append(name)
    return unused, partly, in_use


def describe_partly(partly):
    return ", ".join(f"{name} ({' '.join(pins)} live)" for name, pins in list(partly.items())[:3])


# the netlist with its cells, or None once the reason is printed
def load(netlist_path, liberty_paths, other_paths=()):
    for path in [netlist_path, *liberty_paths, *other_paths]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return None
    try:
        cells = {}
        for path in liberty_paths:
            cells.update(read_liberty(path))
        netlist = Netlist(netlist_path, cells)
    except ParseError as error:
        print(f"FAIL inputs: {error}")
        return None
    if netlist.unknown:
        print(f"FAIL inputs: cells without a Liberty view: {', '.join(sorted(netlist.unknown))}")
        return None
    return netlist
