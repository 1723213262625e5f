import argparse
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
NEW_BITS = range(42, 55)
FIFO = "u_ramp.u_dop_fifo"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def bare(name):
    return name.strip().lstrip("\\")


def register(name):
    return bare(name).split("$")[0]


def parse(text):
    cells = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).strip(), pins))
    inputs = set()
    for high, low, name in INPUT.findall(text):
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    return cells, inputs


def escaped(name):
    return f"\\{name}"


def spaced(net):
    return net + " " if net.startswith("\\") else net


parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--patched", required=True)
args = parser.parse_args()

release_text = open(args.release).read()
patched_text = open(args.patched).read()
release_cells, _ = parse(release_text)
patched_cells, patched_inputs = parse(patched_text)

# flops of the release by register, and the nets that it declares
release_flops = {register(name): pins for kind, name, pins in release_cells if "Q" in pins and "CLK" in pins}
release_nets = set(re.findall(r"^\s*wire\s+(\\\S+\s|\S+)\s*;", release_text, re.M))
release_nets = {net.strip() for net in release_nets}

# drivers of the patched netlist
driver = {}
for cell in patched_cells:
    for pin, net in cell[2].items():
        if pin in OUTPUT_PINS:
            driver[net] = cell

new_names = {f"{FIFO}.dop_tdata[{bit}]" for bit in NEW_BITS}
new_names |= {f"{FIFO}.storage[{row}][{bit}]" for row in range(4) for bit in NEW_BITS}
new_flops = {register(cell[1]): cell for cell in patched_cells if register(cell[1]) in new_names}
if len(new_flops) != len(new_names):
    sys.exit(f"graft: {len(new_flops)} of {len(new_names)} new flops in the patched netlist")

# nets of the graft: ports and release nets keep their names, the rest is renamed
renamed = {}


def graft_net(net):
    if net in renamed:
        return renamed[net]
    if net in patched_inputs or re.fullmatch(r"dop_tdata\[\d+\]", net):
        renamed[net] = net
    else:
        renamed[net] = escaped("eco." + bare(net))
    return renamed[net]


copied = []
pending = [cell[2]["D"] for cell in new_flops.values()]
pending += [f"dop_tdata[{bit}]" for bit in NEW_BITS]
mapped = {}
while pending:
    net = pending.pop()
    if net in mapped:
        continue
    if net in patched_inputs:
        mapped[net] = net
        continue
    cell = driver.get(net)
    if cell is None:
        if net not in release_nets:
            sys.exit(f"graft: {net} has no driver and is not a net of the release")
        mapped[net] = net
        continue
    kind, name, pins = cell
    if "CLK" in pins:
        base = register(name)
        if base in new_flops:
            mapped[net] = graft_net(net)
        elif base in release_flops:
            mapped[net] = release_flops[base]["Q"]
        else:
            sys.exit(f"graft: register {base} is not in the release")
        continue
    mapped[net] = graft_net(net)
    copied.append(cell)
    pending += [source for pin, source in pins.items() if pin not in OUTPUT_PINS]

# the new flops sit behind the release's gates of their row and of the output
lines = []
for net in sorted(set(renamed.values())):
    if net.startswith("\\"):
        lines.append(f" wire {spaced(net)};")
for kind, name, pins in copied:
    connections = ", ".join(f".{pin}({spaced(mapped[net])})" for pin, net in pins.items())
    lines.append(f" {kind} {spaced(escaped('eco.' + bare(name)))} ({connections});")

scan_data = release_flops[f"{FIFO}.dop_tdata[41]"]["Q"]
for base in sorted(new_flops):
    kind, name, pins = new_flops[base]
    row = re.match(rf"{re.escape(FIFO)}\.storage\[(\d)\]", base)
    reference = release_flops[f"{FIFO}.storage[{row.group(1)}][0]" if row else f"{FIFO}.dop_tdata[0]"]
    output = mapped.get(pins["Q"], graft_net(pins["Q"]))
    lines.append(f" sg13g2_sdfrbpq_1 {spaced(name)} (.Q({spaced(output)}), .CLK({spaced(reference['CLK'])}),"
                 f" .RESET_B({spaced(reference['RESET_B'])}), .SCD({spaced(scan_data)}), .D({spaced(mapped[pins['D']])}),"
                 f" .SCE({spaced(reference['SCE'])}));")
    scan_data = output

# the tie cells of the field give way
for bit in NEW_BITS:
    tie = re.compile(rf"\n\s*sg13g2_tielo\s+\S+\s*\(\.L_LO\(dop_tdata\[{bit}\]\)\);")
    release_text, count = tie.subn("", release_text)
    if count != 1:
        sys.exit(f"graft: dop_tdata[{bit}] is not tied low in the release")

end = release_text.rindex("endmodule")
sys.stdout.write(release_text[:end] + "\n".join(lines) + "\n" + release_text[end:])
print(f"graft: {len(new_flops)} flops and {len(copied)} cells", file=sys.stderr)
