#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLOP_INPUTS = ["CLK", "D", "SCD", "SCE", "RESET_B"]
FAULTS = ("clock", "chain", "tied-clock")


def cluster_cells(cluster):
    flops = [f"spare_{cluster}_sdfrbpq_{number}" for number in (1, 2)]
    ties = [f"spare_{cluster}_tielo_{number}" for number in (1, 2)]
    nets = [f"spare_{cluster}_tie0_{number}" for number in (1, 2)]
    return flops, ties, nets


# pins of each tie net, as the spare script ties a cluster: one flop to each
# tie-low cell, with the spare inverter on the second
def tie_loads(cluster, fault):
    flops, _, _ = cluster_cells(cluster)
    loads = [[(flops[0], pin) for pin in FLOP_INPUTS], [(flops[1], pin) for pin in FLOP_INPUTS]]
    loads[1].append((f"spare_{cluster}_inv_1", "A"))
    if cluster == 1 and fault in ("clock", "chain"):
        loads[0].remove((flops[0], "CLK" if fault == "clock" else "SCD"))
    return loads


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def edit_netlist(source, target, clusters, fault):
    text = Path(source).read_text()
    first = re.search(r"^ *sg13g2_sdfrbpq_\w+ +(\\\S+|\w+) *\((.*?)\);", text, re.S | re.M)
    if not first:
        sys.exit(f"spare_flops: no scan flop in {source}")
    reference = first.group(1).lstrip("\\")
    body = first.group(2)
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)", body, re.S))

    # the fault on the first flop of the netlist and the first spare
    extra = {}
    if fault == "clock":
        extra["CLK"] = pins["CLK"]
    elif fault == "chain":
        extra["SCD"] = pins["SCD"]
        extra["Q"] = "spare_1_link"
        body = body.replace(f".SCD({pins['SCD']})", ".SCD(spare_1_link)")
    elif fault == "tied-clock":
        body = body.replace(f".CLK({pins['CLK']})", ".CLK(spare_1_tie0_1)")
    text = text[:first.start(2)] + body + text[first.end(2):]

    wires = []
    cells = []
    for cluster in range(1, clusters + 1):
        flops, ties, nets = cluster_cells(cluster)
        wires += [f" wire {net};\n" for net in nets]
        connections = {}
        for net, tie, loads in zip(nets, ties, tie_loads(cluster, fault)):
            cells.append(f" sg13g2_tielo {tie} (.L_LO({net}));\n")
            for instance, pin in loads:
                connections.setdefault(instance, []).append(f".{pin}({net})")
        for flop in flops:
            own = connections[flop]
            if cluster == 1 and flop == flops[0]:
                own = [f".{pin}({net})" for pin, net in extra.items()] + own
            cells.append(f" sg13g2_sdfrbpq_1 {flop} ({', '.join(own)});\n")
        inverter = f"spare_{cluster}_inv_1"
        cells.append(f" sg13g2_inv_1 {inverter} ({', '.join(connections[inverter])});\n")
    if fault == "chain":
        wires.append(" wire spare_1_link;\n")

    declarations = text.index("\n wire ") + 1
    end = text.rindex("endmodule")
    text = text[:declarations] + "".join(wires) + text[declarations:end] + "".join(cells) + text[end:]
    Path(target).write_text(text)
    return reference


def edit_def(source, target, clusters, fault):
    text = Path(source).read_text()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    first = re.search(r"^    - (\S+) sg13g2_sdfrbpq_\w+ \+ PLACED \( (\d+) (\d+) \) (\S+) ;", components.group(2), re.M)
    if not first:
        sys.exit(f"spare_flops: no placed scan flop in {source}")
    reference, x, y, orientation = first.groups()
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    head, tail = text[:nets.end()], text[nets.end():]

    def terminal(instance, pin):
        return f"( {instance} {pin} )"

    added_nets = []
    if fault == "clock":
        clock = terminal(reference, "CLK")
        tail = tail.replace(clock, f"{clock} {terminal('spare_1_sdfrbpq_1', 'CLK')}", 1)
    elif fault == "chain":
        tail = tail.replace(terminal(reference, "SCD"), terminal("spare_1_sdfrbpq_1", "SCD"), 1)
        added_nets.append(f"    - spare_1_link {terminal('spare_1_sdfrbpq_1', 'Q')} {terminal(reference, 'SCD')} + USE SIGNAL ;\n")
    elif fault == "tied-clock":
        tail = tail.replace(f" {terminal(reference, 'CLK')}", "", 1)

    placed = []
    for cluster in range(1, clusters + 1):
        flops, ties, tie_nets = cluster_cells(cluster)
        masters = [(flop, "sg13g2_sdfrbpq_1") for flop in flops] + [(tie, "sg13g2_tielo") for tie in ties]
        masters.append((f"spare_{cluster}_inv_1", "sg13g2_inv_1"))
        placed += [f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;\n" for name, master in masters]
        for net, tie, loads in zip(tie_nets, ties, tie_loads(cluster, fault)):
            if cluster == 1 and net == tie_nets[0] and fault == "tied-clock":
                loads = loads + [(reference, "CLK")]
            pins = " ".join(terminal(instance, pin) for instance, pin in [(tie, "L_LO")] + loads)
            added_nets.append(f"    - {net} {pins} + USE SIGNAL ;\n")

    count = int(components.group(1)) + len(placed)
    head = head[:components.start(1)] + str(count) + head[components.end(1):components.end(2)] \
        + "".join(placed) + head[components.end(2):]
    head = re.sub(r"^NETS \d+ ;", f"NETS {int(nets.group(1)) + len(added_nets)} ;", head, count=1, flags=re.M)
    end = tail.index("END NETS")
    Path(target).write_text(head + tail[:end] + "".join(added_nets) + tail[end:])
    return def_name(reference)


def main():
    parser = argparse.ArgumentParser(description="Adds spare clusters in their tied form to a copy of a netlist or DEF.")
    parser.add_argument("--clusters", type=int, default=3)
    parser.add_argument("--fault", choices=FAULTS,
                        help="clock or chain: the first spare flop takes the first scan flop's clock net or chain link; "
                             "tied-clock: the first scan flop's clock moves to the first tie-low net")
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--def", dest="layout", nargs=2, metavar=("IN", "OUT"))
    args = parser.parse_args()
    if not args.netlist and not args.layout:
        parser.error("give --netlist or --def")

    if args.netlist:
        reference = edit_netlist(*args.netlist, args.clusters, args.fault)
        print(f"spare_flops: {2 * args.clusters} spare flops in {args.netlist[1]}, fault {args.fault or 'none'} at {reference}")
    if args.layout:
        reference = edit_def(*args.layout, args.clusters, args.fault)
        print(f"spare_flops: {2 * args.clusters} spare flops in {args.layout[1]}, fault {args.fault or 'none'} at {reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
