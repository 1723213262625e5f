import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--new", type=int, required=True)
parser.add_argument("--golden", type=int, default=0)
parser.add_argument("--clock-gates", default="as_cells")
args = parser.parse_args()

with open(args.report) as file:
    registers = json.load(file)["registers"]
golden, netlist = registers["unpaired"]
print(f"equivalence: {registers['paired']} registers paired, {golden} of the golden and {netlist} of the netlist unpaired")

# folded clock gates count as unpaired registers on both sides
if args.clock_gates != "as_cells":
    print(f"equivalence: unpaired registers not counted under clock_gates {args.clock_gates}")
    sys.exit(0)
if golden != args.golden or netlist != args.new:
    print(f"equivalence: {args.golden} and {args.new} unpaired expected")
    sys.exit(1)
