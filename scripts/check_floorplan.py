#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import math
import re
import subprocess
import sys
import tomllib

from check_spares import check_spares, read_cells, spare_pattern

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Limits
# The floorplan sizes the core for the synthesized cells and SRAMs at the settings' utilization,
# and rounding the core to whole sites and row pairs leaves it up to a point below. Placement
# then adds the scan flops (about 4 points at 7,700 flops), the scan enable tree, taps and
# repair buffers. Above 6 points over the target the cells outgrow the placement density.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 6.0
# Rounding the width to 0.432 um and the height to 0.54 um moves the ratio by under 0.5% at
# the slice's size.
ASPECT_TOLERANCE = 0.01
# Shift time follows the longest chain, so chains may differ by 1% of their mean length, or
# by 2 flops where that is more, for the remainder of the split.
CHAIN_SPREAD = 0.01
CHAIN_SPREAD_FLOPS = 2


def tcl_settings(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths) + \
             "foreach name [lsort [info globals]] {\n" \
             "    if {[array exists ::$name]} continue\n" \
             "    puts -nonewline \"$name\\x1f[set ::$name]\\x1e\"\n" \
             "}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise SystemExit(f"check_floorplan: the settings {' '.join(paths)} do not read: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings


def read_lef(paths):
    sizes = {}
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = []
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master and not pin and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    pins[master].append((pin, layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    layer = None
    return sizes, pins, blocks


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "special": [], "wires": [], "rows": []}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = tuple(numbers[:4])
                elif text.startswith("ROW "):
                    words = text.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step, step))
                elif text.split(" ")[0] in {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}:
                    section = text.split(" ")[0]
                    statement = ""
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))
        else:
            design["components"].append((statement.split()[1], statement.split()[2], "UNPLACED", 0, 0, "N"))
    elif section == "PINS":
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place:
                design["pins"].append((name, use.group(1) if use else "SIGNAL", None, None))
                continue
            x, y = int(place.group(2)), int(place.group(3))
            for layer, *box in shapes:
                left, bottom, right, top = map(int, box)
                design["pins"].append((name, use.group(1) if use else "SIGNAL", layer,
                                       (x + left, y + bottom, x + right, y + top)))
    elif section == "BLOCKAGES":
        match = re.search(r"- LAYER (\S+).* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
    elif section in {"SPECIALNETS", "NETS"}:
        net = statement.split()[1]
        key = "special" if section == "SPECIALNETS" else "wires"
        for piece in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) if section == "SPECIALNETS" and words[1].lstrip("-").isdigit() else 0
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            via = None
            tail = re.sub(r"\(.*?\)", " ", piece).split()
            if tail and re.match(r"^[A-Za-z]", tail[-1]) and tail[-1] not in {"STRIPE", "FOLLOWPIN", "RING", "COREWIRE"}:
                via = tail[-1].rstrip(";")
            design[key].append((net, layer, width, points, via))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_level(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed slice and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    results = []

    def judge(name, passed, detail):
        results.append(passed)
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    # Read the inputs
    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    settings = tcl_settings([arguments.settings])
    top_settings = tcl_settings([arguments.top_settings])
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    with open(arguments.top_limits, "rb") as stream:
        top_limits = tomllib.load(stream)
    sizes, lef_pins, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, {len(design['components'])} instances, "
          f"{len(design['pins'])} pin shapes", flush=True)

    # Find the core
    if not design["rows"]:
        raise SystemExit("check_floorplan: the DEF has no rows")
    site_width = design["rows"][0][3]
    row_height = round(sizes[settings["tap_master"]][1] * dbu)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height

    # Check utilization
    unknown = sorted({component[1] for component in design["components"] if component[1] not in sizes})
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF size for {', '.join(unknown[:5])}")
    unplaced = [component[0] for component in design["components"] if component[2] == "UNPLACED"]
    judge("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    used = sum(sizes[component[1]][0] * sizes[component[1]][1] for component in design["components"])
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["outline_utilization"])
    judge("utilization_target", abs(target - 100.0 * arguments.utilization) < 0.05,
          f"settings ask for {target:.1f}%, the specification for {100.0 * arguments.utilization:.1f}%")
    judge("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
          f"{utilization:.1f}% of the {core_area:.1f} um2 core (cells, taps and macros), "
          f"allowed {target - UTILIZATION_BELOW:.1f} to {target + UTILIZATION_ABOVE:.1f}%")

    # Check the aspect ratio
    aspect = core_height / core_width
    wanted = float(settings["outline_aspect"])
    judge("aspect_target", abs(wanted - arguments.aspect) < 1e-6,
          f"settings ask for height over width {wanted:.3f}, the specification for {arguments.aspect:.3f}")
    judge("aspect", abs(aspect / arguments.aspect - 1) <= ASPECT_TOLERANCE,
          f"core {core_width:.3f} x {core_height:.3f} um, height over width {aspect:.4f}, "
          f"allowed {arguments.aspect:.3f} within {100 * ASPECT_TOLERANCE:.0f}%")

    # Check the pins
    pin_layer = settings["pin_layer"]
    pin_edge = settings["pin_edge"]
    if pin_edge != "west":
        judge("pin_edge_setting", False, f"settings put the pins on the {pin_edge} edge, the specification on the west")
    misplaced = []
    signal_pins = set()
    for name, use, layer, box in design["pins"]:
        if use in {"POWER", "GROUND"}:
            continue
        signal_pins.add(name)
        if box is None:
            misplaced.append(f"{name} unplaced")
        elif box[0] != die[0] or box[2] - die[0] > float(settings["pin_reach"]) * dbu:
            misplaced.append(f"{name} at {box[0] / dbu:.3f} {box[1] / dbu:.3f} um")
        elif layer != pin_layer:
            misplaced.append(f"{name} on {layer}")
    judge("pins_west", not misplaced and bool(signal_pins),
          f"{len(signal_pins)} signal pins, {len(misplaced)} off the west edge or off {pin_layer}"
          + (": " + ", ".join(misplaced[:5]) if misplaced else ""))

    # Sort the SRAMs into banks
    sram_master = settings["sram_master"]
    srams = [component for component in design["components"] if component[1] == sram_master]
    macros = [component for component in design["components"] if component[1] in blocks]
    banks = int(settings["sram_banks"])
    ways = int(settings["sram_ways"])
    judge("sram_count", len(srams) == banks * ways, f"{len(srams)} {sram_master}, {banks * ways} in the settings")
    width, height = sizes[sram_master]
    boxes = {}
    for name, master, status, x, y, orient in macros:
        macro_width, macro_height = sizes[master]
        if orient in {"W", "E", "FW", "FE"}:
            macro_width, macro_height = macro_height, macro_width
        boxes[name] = (x, y, x + round(macro_width * dbu), y + round(macro_height * dbu))

    # Check the macro places
    illegal = []
    for name, master, status, x, y, orient in macros:
        box = boxes[name]
        if status not in {"FIXED", "FIRM"}:
            illegal.append(f"{name} {status}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            illegal.append(f"{name} outside the core")
        if x % site_width or y % row_height:
            illegal.append(f"{name} off the site grid at {x / dbu:.3f} {y / dbu:.3f} um")
    judge("macros_legal", not illegal, f"{len(macros)} macros fixed in the core on the site grid"
          if not illegal else "; ".join(illegal[:5]))

    # Check the keep-outs
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["sram_halo"].split())
    channel = round(float(settings["sram_channel"]) * dbu)
    crowded = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for other in names[index + 1:]:
            if overlaps(halo, boxes[other]):
                crowded.append(f"{name} and {other} closer than the halo")
    for bank_y in sorted({boxes[name][1] for name in names}):
        row = sorted((boxes[name] for name in names if boxes[name][1] == bank_y), key=lambda box: box[0])
        for west, east in zip(row, row[1:]):
            if east[0] - west[2] < channel - site_width:
                crowded.append(f"channel of {(east[0] - west[2]) / dbu:.3f} um at x {west[2] / dbu:.3f} um")
    tap_master = settings["tap_master"]
    in_halo = 0
    in_macro = 0
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes or name in boxes:
            continue
        cell = (x, y, x + round(sizes[master][0] * dbu), y + round(sizes[master][1] * dbu))
        for box in boxes.values():
            if overlaps(cell, box):
                in_macro += 1
            elif master == tap_master and overlaps(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                in_halo += 1
    if in_macro:
        crowded.append(f"{in_macro} cells over an SRAM")
    if in_halo:
        crowded.append(f"{in_halo} taps or end caps in an SRAM halo")
    judge("keep_outs", not crowded, f"halos of {halo_x / dbu:.3f} x {halo_y / dbu:.3f} um and channels of "
          f"{channel / dbu:.3f} um kept" if not crowded else "; ".join(crowded[:5]))

    # Check the macro orientation
    # Every SRAM's pins face the logic on its west side, and bank 0 is the north row.
    wrong = []
    orientations = settings["sram_orientation"].split()
    bank_rows = sorted({boxes[name][1] for name in names}, reverse=True)
    pin_x = [(rect[2] + rect[4]) / 2 for rect in lef_pins[sram_master] if rect[1] == pin_layer]
    facing_west_in_r0 = sum(pin_x) / max(1, len(pin_x)) < width / 2
    for name, master, status, x, y, orient in srams:
        bank = bank_rows.index(boxes[name][1]) if boxes[name][1] in bank_rows else -1
        orientation = ORIENTATIONS.get(orient, orient)
        mirrored_x = orientation in {"R180", "MY"}
        facing_west = facing_west_in_r0 != mirrored_x
        if not facing_west or orientation in {"R90", "R270", "MX90", "MY90"}:
            wrong.append(f"{name} {orientation}: pins face away from the logic")
        elif bank < len(orientations) and orientation != orientations[bank]:
            wrong.append(f"{name} {orientation} in bank {bank}, settings give {orientations[bank]}")
    judge("macro_orientation", not wrong and bool(srams), f"{len(srams)} SRAMs with their pins west, "
          f"banks north to south {' '.join(orientations)}" if not wrong else "; ".join(wrong[:5]))

    # Check the corridors
    corridor_layer = settings["corridor_layer"]
    share = float(settings["corridor_share"])
    count = int(settings["corridor_count"])
    band = float(settings["corridor_band"])
    corridor_height = die_height * share / count
    middle = die_height / 2
    if count == 2:
        expected = [(middle - band / 2 - corridor_height, middle - band / 2), (middle + band / 2, middle + band / 2 + corridor_height)]
    else:
        expected = [(middle - corridor_height / 2, middle + corridor_height / 2)]
    found = sorted((box[1] / dbu, box[3] / dbu) for layer, box in design["blockages"] if layer == corridor_layer
                   and box[0] <= die[0] and box[2] >= die[2])
    matched = len(found) == len(expected) and all(abs(a[0] - b[0]) < 0.002 and abs(a[1] - b[1]) < 0.002
                                                  for a, b in zip(found, expected))
    judge("corridors", matched, f"{corridor_layer} blockages across the die at "
          f"{', '.join(f'{low:.3f}..{high:.3f}' for low, high in found) or 'none'} um, settings give "
          f"{', '.join(f'{low:.3f}..{high:.3f}' for low, high in expected)} um")
    level = layer_level(corridor_layer)
    intrusions = []
    for key in ("special", "wires"):
        for net, layer, wire_width, points, via in design[key]:
            touches = layer == corridor_layer
            if via and re.search(rf"(?:via|VIA)\D*{level - 1}_{level}\D|(?:via|VIA)\D*{level}_{level + 1}\D", via + " "):
                touches = True
            if not touches or not points:
                continue
            half = max(wire_width // 2, round(0.2 * dbu) if via else 0)
            low = min(point[1] for point in points) - half
            high = max(point[1] for point in points) + half
            for corridor_low, corridor_high in found or expected:
                if low < corridor_high * dbu and high > corridor_low * dbu:
                    intrusions.append(f"{net} {via or layer} at y {low / dbu:.3f}..{high / dbu:.3f} um")
                    break
    for name, use, layer, box in design["pins"]:
        if layer == corridor_layer and box:
            for corridor_low, corridor_high in found or expected:
                if box[1] < corridor_high * dbu and box[3] > corridor_low * dbu:
                    intrusions.append(f"pin {name} at y {box[1] / dbu:.3f} um")
    judge("corridors_free", not intrusions, f"no {corridor_layer} shape of the slice in the corridors"
          if not intrusions else f"{len(intrusions)} shapes: " + "; ".join(intrusions[:5]))

    # Check the scan chains
    chains = {}
    with open(arguments.chains) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line.strip())
            if match:
                chains[int(match.group(1))] = int(match.group(4))
    spare = spare_pattern(settings)
    scan_flops = sum(1 for component in design["components"] if component[1].startswith("SDF") and not spare.match(component[0]))
    spare_flops = sum(1 for component in design["components"] if component[1].startswith("SDF") and spare.match(component[0]))
    judge("scan_chains", sorted(chains) == list(range(arguments.chain_count)),
          f"{len(chains)} chains {sorted(chains)}, {arguments.chain_count} wanted")
    if chains:
        mean = sum(chains.values()) / len(chains)
        spread = max(chains.values()) - min(chains.values())
        allowed = max(CHAIN_SPREAD_FLOPS, math.floor(CHAIN_SPREAD * mean))
        judge("scan_balance", spread <= allowed, f"lengths {' '.join(str(chains[key]) for key in sorted(chains))}, "
              f"spread {spread}, allowed {allowed}")
        judge("scan_coverage", sum(chains.values()) == scan_flops,
              f"{sum(chains.values())} flops on chains, {scan_flops} scan flops placed besides {spare_flops} spare flops")

    # Check the spare cells
    check_spares(settings, arguments.def_file, arguments.chains, read_cells(arguments.lef), judge, "check_floorplan")

    # Check the routing layers
    slice_top = settings["routing_layers"].split("-")[-1]
    top_top = top_settings["routing_layers"].split("-")[-1]
    routing = limits.get("routing", {})
    top_routing = top_limits.get("routing", {})
    judge("slice_layers", slice_top == routing.get("top_layer") == "M6",
          f"slice routes to {slice_top}, its limit is {routing.get('top_layer')}")
    judge("top_layers", top_top == top_routing.get("top_layer") == "M7",
          f"top routes to {top_top}, its limit is {top_routing.get('top_layer')}")
    supply_top = routing.get("top_supply_layer", slice_top)
    high = sorted({layer for net, layer, wire_width, points, via in design["special"] + design["wires"]
                   if layer_level(layer) > layer_level(supply_top)}
                  | {layer for name, use, layer, box in design["pins"] if layer and layer_level(layer) > layer_level(supply_top)})
    judge("slice_supply_layers", not high, f"slice shapes stay on {supply_top} and below"
          if not high else f"slice shapes on {', '.join(high)}")
    upper = [name for name in ("m8_width", "m9_width") if name in settings]
    judge("top_supply_layers", top_routing.get("top_supply_layer") == "M9" and not upper
          and all(name in top_settings for name in ("m8_width", "m9_width")),
          f"M8 and M9 straps at the top only, top supply limit {top_routing.get('top_supply_layer')}"
          + (f", slice settings give {', '.join(upper)}" if upper else ""))

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
