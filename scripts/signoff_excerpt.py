#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

FIGURES = [
    "period_clk_ns",
    "period_hclk_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_latency_ns",
    "clock_skew_ns",
    "port_skew_ns",
    "clock_slew_ps",
    "die_width_um",
    "die_height_um",
    "utilisation_pct",
    "cell_area_um2",
    "macro_area_um2",
    "power_mw",
    "ir_drop_pct",
    "router_violations",
    "drc_violations",
    "bench_search_cycles",
    "bench_strobe_to_word_cycles",
]


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--layout", nargs="+", required=True)
args = parser.parse_args()

with open(args.report) as file:
    report = json.load(file)

lines = [f"SIGNOFF {report['verdict']} {report['name']}"]
checks = report["checks"]
statuses = {}
for name, check in checks.items():
    statuses.setdefault(check["status"], []).append(name)
lines.append("checks: " + ", ".join(f"{len(names)} {status}" for status, names in statuses.items()))
if "n/a" in statuses:
    lines.append("not applicable: " + ", ".join(statuses["n/a"]))
for name, check in checks.items():
    if check["status"] in ("pass", "n/a"):
        continue
    items = [item for item in check.get("items", []) if item["status"] != "pass"]
    text = items[0]["text"] if items else ""
    lines.append(f"  {name} {check['status']}: {items[0]['name'] + ' ' if items else ''}{text}")
if report["not_run"]:
    lines.append("not run: " + ", ".join(report["not_run"]))

# the excerpt must belong to the handed layout: each file is looked up by its
# path, since a configuration with a frozen start reads another final.def too
inputs = {os.path.normpath(os.path.relpath(path)): value for path, value in report["inputs"].items()}
mismatch = False
for path in args.layout:
    name = os.path.basename(path)
    found = digest(path)
    if inputs.get(os.path.normpath(os.path.relpath(path))) == found:
        lines.append(f"layout: {name} is the signed-off file (sha256 {found[:16]})")
    else:
        lines.append(f"layout: {name} is not the file that sign-off read")
        mismatch = True

lines.append("")
figures = report["figures"]
keys = FIGURES + sorted(key for key in figures if key.startswith(("setup_slack_", "hold_slack_")) and key not in FIGURES)
width = max(len(key) for key in keys)
for key in keys:
    value = figures.get(key)
    text = "-" if value is None else str(round(value, 4))
    lines.append(f"{key:<{width}}  {text}")

print("\n".join(lines))
sys.exit(1 if mismatch else 0)
