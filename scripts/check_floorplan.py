#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# role, macro, orientation (N pins down, FS pins up)
MACROS = [
    ("u_hit", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
    ("u_map0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
    ("u_map1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "N"),
    ("u_map2", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
    ("u_map3", "RM_IHPSG13_1P_512x64_c2_bm_bist", "N"),
    ("u_recip", "RM_IHPSG13_1P_256x16_c2_bm_bist", "N"),
    ("u_chirp0", "RM_IHPSG13_1P_256x48_c2_bm_bist", "FS"),
    ("u_chirp1", "RM_IHPSG13_1P_256x48_c2_bm_bist", "N"),
]
CHANNELS = [("u_hit", "u_map0"), ("u_map0", "u_map1"), ("u_map2", "u_map3"), ("u_chirp0", "u_chirp1")]

SIDES = [
    ("west", "Metal3", ("rx_", "scan_", "test_mode")),
    ("south", "Metal4", ("syn_",)),
    ("east", "Metal3", ("dop_",)),
    ("north", "Metal4", ("ahb_", "irq", "clk", "rst_n", "hclk", "hresetn")),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SPARE_PREFIX = "spare_"
TIE_LOW = "sg13g2_tielo"

# The outline is sized on the scanned netlist as read. The floorplan step
# sizes cells up after that, and placement adds repair buffers, so both
# figures may lie above the target.
PLACED_UTILIZATION_RANGE = (-1.0, 6.0)
FLOORPLAN_UTILIZATION_RANGE = (-0.5, 1.5)


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failed += 1


class Quiet(Checks):
    def report(self, rule, passed, detail):
        self.failed += not passed


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"die": die, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "signal_layers": set(), "supply_layers": set()}

    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / scale, float(match.group(3)) / scale
        width = int(match.group(4)) * float(match.group(6)) / scale
        layout["rows"].append((x, y, x + width))

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        layout["components"][name] = {"master": master, "place": place}

    for words in statements(text, "PINS"):
        name = words[1]
        pin = {"layer": None, "place": None, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        layout["pins"][name] = pin

    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in words:
            continue
        density = 100.0
        if "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
        rect = words.index("RECT")
        box = [float(words[rect + i]) / scale for i in (2, 3, 6, 7)]
        layout["blockages"].append((box, density))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    points = re.findall(r"\( (-?\d+) (?:-?\d+|\*)", nets.group(1)) if nets else []
    layout["wire_right"] = max((float(x) / scale for x in points), default=None)

    for words in statements(text, "NETS"):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][name] = terminals
        for marker in ("ROUTED", "FIXED", "COVER", "NEW"):
            for position, word in enumerate(words):
                if word == marker and position + 1 < len(words):
                    layout["signal_layers"].add(words[position + 1])

    for words in statements(text, "SPECIALNETS"):
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                layout["supply_layers"].add(words[position + 1])
    return layout


def box_of(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def cell_area(layout, masters, scan_twins):
    cells = macros = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macros += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            # the outline is sized with every flop counted as its scan twin
            if scan_twins:
                twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", component["master"])
                width, height = masters.get(twin, masters[component["master"]])["size"]
            cells += width * height
    return cells, macros


def check_outline(checks, layout, masters, config, floorplan_layout, share=None, floorplan_range=None,
                  floorplan_cells=None, own_outline=True):
    die = layout["die"]
    if own_outline:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        target = float(config["CSC_ASPECT_RATIO"])
        checks.report("outline", abs(aspect - target) <= 0.01 * target,
                      f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f} for {target}")

    share = share or 100.0 / float(config["CSC_FREE_AREA_RATIO"])
    for label, source, (low, high) in (("placed", layout, PLACED_UTILIZATION_RANGE),
                                       ("floorplan", floorplan_layout, floorplan_range or FLOORPLAN_UTILIZATION_RANGE)):
        if source is None:
            continue
        core = core_box(source)
        cells, macros = cell_area(source, masters, label == "floorplan")
        if label == "floorplan" and floorplan_cells is not None:
            cells, _ = cell_area(floorplan_cells, masters, True)
        free = (core[2] - core[0]) * (core[3] - core[1]) - macros
        utilization = 100.0 * cells / free
        checks.report(f"utilization {label}", share + low <= utilization <= share + high,
                      f"{cells:.0f} um2 of cells over {free:.0f} um2 free, {utilization:.1f}% "
                      f"for {share:.0f}% {low:+.1f}/{high:+.1f}")


def core_box(layout):
    rows = layout["rows"]
    heights = sorted({round(row[1], 3) for row in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height]


def find_macros(checks, layout, masters):
    found = {}
    for name, component in layout["components"].items():
        for role, master, _ in MACROS:
            if re.search(rf"(^|[./]){role}[./]", name) and component["master"] == master:
                found[role] = component
    missing = [role for role, _, _ in MACROS if role not in found or found[role]["place"] is None]
    checks.report("macros", not missing, f"{len(found)} of {len(MACROS)} placed"
                  + (f", missing {' '.join(missing)}" if missing else ""))
    return {role: box_of(component, masters) for role, component in found.items() if component["place"]}, found


def check_macros(checks, layout, masters, config, boxes, found, uncapped=()):
    core = core_box(layout)
    min_channel = float(config["CSC_MIN_CHANNEL"])

    outside = [role for role, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    overlaps = [f"{a}/{b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b]) > 0]
    checks.report("macro legality", not outside and not overlaps,
                  f"outside core: {outside or 'none'}, overlaps: {overlaps or 'none'}")

    # each pin edge faces free space of a channel or more
    wrong = []
    for role, _, orientation in MACROS:
        if role not in found:
            continue
        actual = found[role]["place"][2]
        box = boxes[role]
        if actual == "N":
            edge, limit = box[1], core[1]
            for other, other_box in boxes.items():
                if other != role and other_box[0] < box[2] and other_box[2] > box[0] and other_box[3] <= box[1] + 1e-3:
                    limit = max(limit, other_box[3])
            space = edge - limit
        elif actual == "FS":
            edge, limit = box[3], core[3]
            for other, other_box in boxes.items():
                if other != role and other_box[0] < box[2] and other_box[2] > box[0] and other_box[1] >= box[3] - 1e-3:
                    limit = min(limit, other_box[1])
            space = limit - edge
        else:
            space = 0.0
        if actual != orientation or space < min_channel:
            wrong.append(f"{role} {actual} (wanted {orientation}, {space:.1f} um in front of its pins)")
    checks.report("orientation", not wrong, "; ".join(wrong) if wrong else
                  "every macro R0 or MX with its pins facing a channel")

    # the column and its channels
    column = ["u_hit", "u_map0", "u_map1", "u_map2", "u_map3"]
    if all(role in boxes for role in column):
        lefts = {round(boxes[role][0], 3) for role in column}
        gaps = [boxes["u_map0"][1] - boxes["u_hit"][3], boxes["u_map1"][1] - boxes["u_map0"][3],
                boxes["u_map3"][1] - boxes["u_map2"][3]]
        bank_gap = boxes["u_map2"][1] - boxes["u_map1"][3]
        spaced = float(config["CSC_BANK_SPACING"]) - 1e-3 <= bank_gap < min_channel
        flush = abs(boxes["u_hit"][1] - core[1]) < 1e-3 and abs(boxes["u_map3"][3] - core[3]) < 1e-3
        even = max(gaps) - min(gaps) <= 3.78
        checks.report("channels", len(lefts) == 1 and spaced and flush and even and min(gaps) >= min_channel,
                      f"column at x {sorted(lefts)}, channels {', '.join(f'{gap:.2f}' for gap in gaps)} um "
                      f"(at least {min_channel:.0f}), map1/map2 {bank_gap:.2f} um apart "
                      f"(at least {config['CSC_BANK_SPACING']}), flush with core {flush}")

    # channels at capped density with free mouths, no lanes, no cell inside a halo
    cap = float(config["CSC_CHANNEL_DENSITY"])
    problems = []
    densities = []
    cells = [(name, box_of(component, masters)) for name, component in layout["components"].items()
             if component["place"] and masters[component["master"]]["class"] != "BLOCK"]
    for lower, upper in CHANNELS:
        if lower not in boxes or upper not in boxes:
            continue
        channel = [boxes[lower][0], boxes[lower][3], boxes[lower][2], boxes[upper][1]]
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        density = 100.0 * sum(overlap(box, channel) for _, box in cells) / area
        densities.append(f"{density:.0f}%" + (" (not capped)" if lower in uncapped else ""))
        if density > cap and lower not in uncapped:
            problems.append(f"{lower}/{upper} at {density:.0f}%")
        if lower.startswith("u_chirp"):
            continue
        # the square at the east mouth is the edge of the lane field
        mouth = channel[2] - (channel[3] - channel[1])
        lanes = [name for name, box in cells if re.search(r"(^|[./])g_lane\\?\[", name)
                 and channel[0] < (box[0] + box[2]) / 2 < mouth and channel[1] < (box[1] + box[3]) / 2 < channel[3]]
        if lanes:
            problems.append(f"{len(lanes)} lane cells in {lower}/{upper}")
    halo = float(config["CSC_MACRO_HALO"])
    intruders = 0
    for name, box in cells:
        for macro in boxes.values():
            grown = [macro[0] - halo + 0.01, macro[1] - halo + 0.01, macro[2] + halo - 0.01, macro[3] + halo - 0.01]
            if overlap(box, grown) > 0:
                intruders += 1
                break
    if intruders:
        problems.append(f"{intruders} cells within the {halo:g} um halos")
    checks.report("keep-outs", not problems, f"channel densities {', '.join(densities)} (at most {cap:g}%)"
                  + (f"; {'; '.join(problems)}" if problems else ", no lane cell in the column channels, halos clear"))


def check_pins(checks, layout, config, boxes, pin_record, narrowed=False):
    die = layout["die"]
    core = core_box(layout)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    strip = float(config["CSC_EAST_STRIP_SHARE"]) * free / (core[3] - core[1])
    # a narrowed layout has ceded its strip, so nothing may pass its own edge
    limit = die[2] if narrowed else core[2] - strip - float(config["CSC_EAST_CLEARANCE"])

    late = [role for role, box in boxes.items() if box[2] > limit + 1e-3]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["direction"] is None or name in ("VDD", "VSS") or pin["place"] is None:
            continue
        x, y = pin["place"]
        side = {abs(x - die[0]): "west", abs(x - die[2]): "east", abs(y - die[1]): "south", abs(y - die[3]): "north"}
        actual = side[min(side)]
        expected = [(edge, layer) for edge, layer, prefixes in SIDES if name.startswith(prefixes)]
        if not expected:
            misplaced.append(f"{name} has no side")
            continue
        edge, layer = expected[0]
        if actual != edge or pin["layer"] != layer:
            misplaced.append(f"{name} {actual} {pin['layer']}")
        if actual in ("north", "south") and x > limit + 1e-3:
            late.append(name)
    checks.report("pin sides", not misplaced, f"{len(misplaced)} misplaced" + (f": {', '.join(misplaced[:8])}" if misplaced else ""))
    if not narrowed:
        checks.report("east strip", not late,
                      f"strip {strip:.2f} um, macros and north/south pins west of x {limit:.2f} um"
                      + (f", beyond it: {', '.join(late[:8])}" if late else ""))

    # east pins in the recorded order at the recorded offsets
    recorded = []
    for line in Path(pin_record).read_text().splitlines():
        if line and not line.startswith("#"):
            words = line.split()
            recorded.append((words[0], float(words[3])))
    east = sorted((pin["place"][1], name) for name, pin in layout["pins"].items()
                  if name.startswith("dop_") and pin["place"])
    order_ok = [name for _, name in east] == [name for name, _ in recorded]
    offsets = [y - east[0][0] for y, _ in east] if east else []
    offsets_ok = order_ok and all(abs(a - b) < 1e-3 for a, (_, b) in zip(offsets, recorded))
    steps = {round(b - a, 3) for a, b in zip(offsets, offsets[1:])}
    checks.report("east pin order", order_ok and offsets_ok and len(steps) == 1,
                  f"{len(east)} pins, pitch {sorted(steps)} um, order {'as recorded' if order_ok else 'differs from the record'}")


def check_narrowed(checks, layout, base, masters, config, boxes):
    die, base_die = layout["die"], base["die"]
    core, base_core = core_box(layout), core_box(base)
    site = 0.48
    base_boxes, _ = find_macros(Quiet(), base, masters)
    base_free = (base_core[2] - base_core[0]) * (base_core[3] - base_core[1]) \
        - sum((box[2] - box[0]) * (box[3] - box[1]) for box in base_boxes.values())
    strip = float(config["CSC_EAST_STRIP_SHARE"]) * base_free / (base_core[3] - base_core[1])
    width, base_width = die[2] - die[0], base_die[2] - base_die[0]
    corner = abs(core[0] - base_core[0]) < 1e-3 and abs(core[1] - base_core[1]) < 1e-3
    checks.report("outline", abs(width - (base_width - strip)) <= site and die[3] == base_die[3] and corner,
                  f"die {width:.2f} x {die[3] - die[1]:.2f} um for {base_width - strip:.2f} x "
                  f"{base_die[3] - base_die[1]:.2f} (base less a strip of {strip:.2f} um), "
                  f"core corner {'kept' if corner else 'moved'}")

    moved = [role for role, _, _ in MACROS if role not in boxes or role not in base_boxes
             or any(abs(a - b) > 1e-3 for a, b in zip(boxes[role], base_boxes[role]))]
    orientations = {name: component["place"][2] for name, component in layout["components"].items()
                    if masters[component["master"]]["class"] == "BLOCK" and component["place"]}
    turned = [name for name, component in base["components"].items()
              if name in orientations and component["place"] and orientations[name] != component["place"][2]]
    checks.report("macros as base", not moved and not turned,
                  "every SRAM at the base's position and orientation" if not moved and not turned
                  else f"moved: {moved or 'none'}, turned: {turned or 'none'}")


def check_narrowed_pins(checks, layout, base, masters, config, boxes):
    die, base_die = layout["die"], base["die"]
    width, base_width = die[2] - die[0], base_die[2] - base_die[0]
    core = core_box(layout)

    # every pin at the base's place, the east row on the new edge at the base's heights
    changed = []
    for name, pin in base["pins"].items():
        if pin["direction"] is None or name in ("VDD", "VSS") or pin["place"] is None:
            continue
        own = layout["pins"].get(name, {})
        if not own.get("place") or own.get("layer") != pin["layer"]:
            changed.append(name)
        elif name.startswith("dop_"):
            if abs(own["place"][1] - pin["place"][1]) > 1e-3 or abs(own["place"][0] - (pin["place"][0] - base_width + width)) > 1e-3:
                changed.append(name)
        elif any(abs(a - b) > 1e-3 for a, b in zip(own["place"], pin["place"])):
            changed.append(name)
    checks.report("pins as base", not changed,
                  "north, south and west pins at the base's positions, east pins at its heights on the new edge"
                  if not changed else f"{len(changed)} differ: {', '.join(changed[:8])}")

    # nothing beyond the die, no row beside the chirp tables
    beyond = [name for name, component in layout["components"].items()
              if component["place"] and box_of(component, masters)[2] > die[2] + 1e-3]
    beyond += [name for name, pin in layout["pins"].items() if pin["place"] and pin["place"][0] > die[2] + 1e-3]
    wire = layout.get("wire_right")
    problems = [f"{len(beyond)} cells or pins east of the die edge"] if beyond else []
    if wire is not None and wire > die[2] + 1e-3:
        problems.append(f"wiring reaches x {wire:.2f} um")
    if "u_chirp1" in boxes:
        strip_box = [boxes["u_chirp1"][2], core[1], die[2], boxes["u_chirp1"][3] + float(config["CSC_MACRO_HALO"])]
        rows = [row for row in layout["rows"] if row[0] >= strip_box[0] - 1e-3 and strip_box[1] - 1e-3 <= row[1] < strip_box[3] - 1e-3]
        if rows:
            problems.append(f"{len(rows)} rows beside the chirp tables")
    checks.report("east strip", not problems,
                  f"die edge x {die[2]:.2f} um" + (f"; {'; '.join(problems)}" if problems else
                                                   ", nothing beyond it, no row beside the chirp tables"))


def check_layers(checks, layout, config):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    settings_ok = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
    pins = {pin["layer"] for name, pin in layout["pins"].items() if name not in ("VDD", "VSS") and pin["layer"]}
    above = sorted((layout["signal_layers"] | pins) - set(SIGNAL_LAYERS))
    supply_ok = "TopMetal2" not in layout["supply_layers"]
    checks.report("routing layers", settings_ok and not above and supply_ok,
                  f"settings {low} to {high}, signal layers above Metal5: {above or 'none'}, "
                  f"supply layers {sorted(layout['supply_layers'])}")


def connectivity(layout, masters):
    components = layout["components"]
    driver = {}
    loads = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif inst in components:
                direction = masters[components[inst]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
    net_of = {terminal: net for net, terminals in layout["nets"].items() for terminal in terminals}
    return driver, loads, net_of


# Scan flops named as spares: unused with every input on a tie-low net and
# the output unread, partly live, or in use with every pin live.
def spare_flops(layout, masters, driver, loads, net_of):
    components = layout["components"]
    unused = []
    partly = {}
    for name, component in components.items():
        if not name.startswith(SPARE_PREFIX) or not component["master"].startswith("sg13g2_sdf"):
            continue
        pins = {pin: direction for pin, direction in masters[component["master"]]["pins"].items()
                if direction in ("INPUT", "OUTPUT")}
        live = []
        for pin, direction in pins.items():
            net = net_of.get((name, pin))
            source = driver.get(net)
            if direction == "INPUT" and not (source and source[0] != "PIN" and components[source[0]]["master"] == TIE_LOW):
                live.append(pin)
            elif direction == "OUTPUT" and loads.get(net):
                live.append(pin)
        if not live:
            unused.append(name)
        elif len(live) < len(pins):
            partly[name] = live
    return unused, partly


def check_scan(checks, layout, masters, config, chain_file):
    components = layout["components"]
    driver, loads, net_of = connectivity(layout, masters)
    spares, partly = spare_flops(layout, masters, driver, loads, net_of)
    plain = [name for name, c in components.items() if c["master"].startswith("sg13g2_df")]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")} - set(spares)

    chains = {}
    for line in Path(chain_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, clock, kind = line.split()
        chains.setdefault(int(chain), []).append((name, clock, kind))

    count = int(config["CSC_SCAN_CHAINS"])
    lengths = [sum(1 for _, _, kind in chains.get(i, []) if kind != "lockup") for i in range(count)]
    listed = [name for members in chains.values() for name, _, kind in members if kind != "lockup"]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan")
    if sorted(chains) != list(range(count)):
        problems.append(f"chains {sorted(chains)}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    if set(listed) != scan_flops or len(listed) != len(set(listed)):
        problems.append(f"{len(scan_flops)} scan flops placed, {len(listed)} listed")
    if partly:
        problems.append(f"{len(partly)} spare flops partly live: "
                        + ", ".join(f"{name} ({' '.join(pins)})" for name, pins in list(partly.items())[:3]))
    for index, members in chains.items():
        clocks = [clock for _, clock, kind in members if kind != "lockup"]
        changes = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        lockups = sum(1 for _, _, kind in members if kind == "lockup")
        if changes > 1 or lockups != changes:
            problems.append(f"chain {index} changes clock {changes} times with {lockups} lockup latches")
        if members and members[-1][2] == "sync1":
            problems.append(f"chain {index} ends on a synchronizer's first stage")
    checks.report("scan chains", not problems,
                  f"{count} chains of {min(lengths)} to {max(lengths)} flops, {len(spares)} unused spare flops "
                  f"outside them" + (f"; {'; '.join(problems)}" if problems else ""))

    # the placed netlist holds each chain in the listed order
    def upstream(inst, pin):
        # through buffers and inverter pairs that repair may have put on the path
        net = net_of.get((inst, pin))
        inversions = 0
        while net in driver:
            source = driver[net]
            if source[0] == "PIN" or not re.match(r"sg13g2_(buf|dlygate|inv)_", components[source[0]]["master"]):
                return source, inversions
            inversions += components[source[0]]["master"].startswith("sg13g2_inv_")
            net = net_of.get((source[0], "A"))
        return None, inversions

    broken = []
    for index, members in chains.items():
        expected = [name for name, _, _ in members]
        traced = []
        inverted = 0
        source, inversions = upstream("PIN", f"scan_out[{index}]")
        while source and source[0] != "PIN" and len(traced) <= len(expected):
            traced.append(source[0])
            inverted += inversions % 2
            master = components[source[0]]["master"]
            source, inversions = upstream(source[0], "D" if master.startswith("sg13g2_dll") else "SCD")
        inverted += inversions % 2
        if traced[::-1] != expected or source != ("PIN", f"scan_in[{index}]") or inverted:
            broken.append(f"{index}" + (f" ({inverted} inverting links)" if inverted else ""))
    checks.report("chain wiring", not broken,
                  "every chain runs from scan_in to scan_out as listed" if not broken else f"chains {', '.join(broken)} differ")

    # scan enable reaches every scan flop through buffers of eight loads at most
    wide = [net for net, members in loads.items()
            if sum(1 for inst, pin in members if pin == "SCE") > 8]
    unreached = [name for name in scan_flops if upstream(name, "SCE") != (("PIN", "scan_en"), 0)]
    checks.report("scan enable tree", not wide and not unreached,
                  f"nets with more than 8 enable loads: {len(wide)}, scan flops not reached from scan_en: {len(unreached)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan rules.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--chains", required=True, help="chain list written at stitching")
    parser.add_argument("--east-pins", required=True, help="east pin record written at the floorplan")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's cells and SRAMs")
    parser.add_argument("--base-def", help="the base's layout, for a revision narrowed from it")
    parser.add_argument("--floorplan-cells", help="DEF whose cells the outline was sized for, if not the floorplan's own")
    parser.add_argument("--utilization", type=float, help="utilization target in percent, if not the settings'")
    parser.add_argument("--floorplan-range", type=float, nargs=2, metavar=("BELOW", "ABOVE"),
                        help="floorplan utilization range around the target, in points")
    parser.add_argument("--uncapped", action="append", default=[], metavar="MACRO",
                        help="channel above this macro whose density is reported but not capped")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
        srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        lefs = [platform / "sg13g2_stdcell.lef"] + [srams / f"{master}.lef" for master in sorted({m for _, m, _ in MACROS})]
    extra = [path for path in (args.floorplan_def, args.base_def, args.floorplan_cells) if path]
    for path in [args.layout, args.config, args.chains, args.east_pins, *lefs, *extra]:
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            return 1

    config = read_config(args.config)
    masters = read_lefs(lefs)
    layout = read_def(args.layout)
    floorplan_layout = read_def(args.floorplan_def) if args.floorplan_def else None
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL inputs: masters without a LEF: {', '.join(unknown[:5])}")
        return 1

    base = read_def(args.base_def) if args.base_def else None
    floorplan_cells = read_def(args.floorplan_cells) if args.floorplan_cells else None
    low, high = args.floorplan_range or (None, None)

    checks = Checks()
    check_outline(checks, layout, masters, config, floorplan_layout, args.utilization,
                  args.floorplan_range and (-low, high), floorplan_cells, base is None)
    boxes, found = find_macros(checks, layout, masters)
    check_macros(checks, layout, masters, config, boxes, found, args.uncapped)
    check_pins(checks, layout, config, boxes, args.east_pins, base is not None)
    if base:
        check_narrowed(checks, layout, base, masters, config, boxes)
        check_narrowed_pins(checks, layout, base, masters, config, boxes)
    check_layers(checks, layout, config)
    check_scan(checks, layout, masters, config, args.chains)
    print(f"floorplan check: {checks.failed} rules failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
