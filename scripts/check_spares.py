#!/usr/bin/env python3
# Spare cell checks

import argparse
import math
import re
import sys

# Limits
# The spares are counted against the level's placed cells, taps, fillers and macros aside.
SHARE_LOW = 1.0
SHARE_HIGH = 2.0
# The standard-cell area is sampled at this pitch or finer, its edges included.
SAMPLE_PITCH = 1.0
PHYSICAL_CLASSES = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP", "PAD", "COVER")
SETTINGS = ("spare_prefix", "spare_region", "spare_macro_halo", "spare_group", "spare_reach")


def spare_pattern(settings):
    if "spare_prefix" not in settings:
        raise SystemExit("check_spares: the settings give no spare_prefix")
    return re.compile(rf"^{re.escape(settings['spare_prefix'])}_g(\d+)_(.+)$")


def read_cells(paths):
    cells = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and not pin:
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not pin:
                    cells[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    direction = None
                    use = "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use in {"POWER", "GROUND"}:
                        pass
                    elif direction == "INPUT":
                        cells[master]["inputs"].add(pin)
                    elif direction in {"OUTPUT", "INOUT"}:
                        cells[master]["outputs"].add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return cells


def read_connections(path, pattern):
    design = {"components": [], "rows": [], "nets": {}, "scan_nets": set()}
    found = set()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif text.split(" ")[0] in {"COMPONENTS", "NETS"}:
                    section = text.split(" ")[0]
                    found.add(section)
                    statement = ""
                    wired = False
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    read_component(design, statement.strip())
                    statement = ""
                continue

            # Keep the connections of a net, up to its first property
            # A routed net runs on for many lines of wiring after its pins.
            if text.startswith("- "):
                statement = ""
                wired = False
            if not wired:
                head, plus, tail = (" " + text + " ").partition(" + ")
                statement += " " + head
                wired = bool(plus) or head.rstrip().endswith(";")
                if wired:
                    read_net(design, statement.strip(), pattern)
    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            raise SystemExit(f"check_spares: {path} has no {section} section")
    if "dbu" not in design or not design["rows"]:
        raise SystemExit(f"check_spares: {path} gives no units or no rows")
    return design


def read_component(design, statement):
    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if match:
        name, master, status, x, y, orient = match.groups()
        design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))
    else:
        words = statement.split()
        design["components"].append((words[1].replace("\\", ""), words[2], "UNPLACED", 0, 0, "N"))


def read_net(design, statement, pattern):
    words = statement.rstrip(";").split()
    if len(words) < 2 or words[0] != "-":
        raise SystemExit(f"check_spares: unparsed net {statement[:120]}")
    name = words[1].replace("\\", "")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    if any(pattern.match(inst) for inst, pin in pins) or pattern.match(name):
        design["nets"][name] = pins
    if any(pin in {"SI", "SE"} and inst != "PIN" and not pattern.match(inst) for inst, pin in pins) \
            or any(inst == "PIN" and pin.startswith(("scan_in", "scan_en")) for inst, pin in pins):
        design["scan_nets"].add(name)


def read_chains(path):
    chains = {}
    members = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            header = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line.strip())
            member = re.match(r"  (\S+) (?:(\S+) ([HL])|lockup)$", line.rstrip("\n"))
            if header:
                current = int(header.group(1))
                chains[current] = int(header.group(4))
                members[current] = []
            elif member and current is not None:
                if member.group(2):
                    members[current].append(member.group(1).replace("\\", ""))
            elif line.strip():
                raise SystemExit(f"check_spares: {path} line {number} unparsed: {line.strip()[:120]}")
    if not chains:
        raise SystemExit(f"check_spares: {path} lists no chain")
    for chain, length in chains.items():
        if len(members[chain]) != length:
            raise SystemExit(f"check_spares: {path} chain {chain} lists {len(members[chain])} flops, its header {length}")
    return members


def parse_group(settings):
    words = settings["spare_group"].split()
    if not words or len(words) % 3:
        raise SystemExit(f"check_spares: spare_group is not a list of kind, master and count: {settings['spare_group']}")
    group = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(int(count)):
            group[f"{kind}{index}"] = master
    return group, [(kind.rstrip("_"), int(count)) for kind, count in zip(words[0::3], words[2::3])]


def listing(items):
    return "; ".join(items[:5]) + (f"; and {len(items) - 5} more" if len(items) > 5 else "")


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def check_spares(settings, def_path, chains_path, cells, judge, tag="check_spares"):
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"check_spares: the settings give no {', '.join(missing)}")
    pattern = spare_pattern(settings)
    group, kinds = parse_group(settings)
    if "tielo0" not in group:
        raise SystemExit("check_spares: spare_group holds no tielo cell")

    # Read the layout and the chains
    print(f"{tag}: reading the spares of {def_path}", flush=True)
    design = read_connections(def_path, pattern)
    members = read_chains(chains_path)
    dbu = design["dbu"]
    unknown = sorted({component[1] for component in design["components"] if component[1] not in cells})
    if unknown:
        raise SystemExit(f"check_spares: no LEF for {', '.join(unknown[:5])}")
    spares = {}
    for component in design["components"]:
        match = pattern.match(component[0])
        if match:
            spares.setdefault(int(match.group(1)), {})[match.group(2)] = component
    spare_count = sum(len(found) for found in spares.values())
    print(f"{tag}: {spare_count} spare cells in {len(spares)} groups, {sum(len(chain) for chain in members.values())} "
          f"flops on {len(members)} chains", flush=True)

    # Check the chains
    chained = [(chain, name) for chain in sorted(members) for name in members[chain] if pattern.match(name)]
    judge("spare_chains", not chained and spare_count > 0,
          "no spare cells" if not spare_count else
          f"no spare among the {sum(len(chain) for chain in members.values())} chained flops" if not chained
          else listing([f"{name} on chain {chain}" for chain, name in chained]))

    # Check the ties
    # Every input of a group sits on the group's tie-low net, and that net holds nothing but
    # these inputs and the pin L of the group's TIELO. Outputs are open.
    pin_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pattern.match(inst):
                pin_nets.setdefault((inst, pin), []).append(net)
    wrong = []
    inputs = 0
    for number, found in sorted(spares.items()):
        low = f"{settings['spare_prefix']}_g{number:02d}_low"
        for member, (name, master, *place) in sorted(found.items()):
            for pin in sorted(cells[master]["inputs"]):
                inputs += 1
                nets = pin_nets.get((name, pin), [])
                if nets == [low]:
                    continue
                if not nets:
                    wrong.append(f"{name} {pin} open")
                for net in nets:
                    if net != low:
                        kind = "scan net" if net in design["scan_nets"] else "net"
                        wrong.append(f"{name} {pin} on {kind} {net}")
            for pin in sorted(cells[master]["outputs"]):
                expected = [low] if member == "tielo0" and pin == "L" else []
                if pin_nets.get((name, pin), []) != expected:
                    wrong.append(f"{name} {pin} on {', '.join(pin_nets.get((name, pin), [])) or 'no net'}")
        for inst, pin in design["nets"].get(low, []):
            match = pattern.match(inst)
            if not match or int(match.group(1)) != number:
                wrong.append(f"{low} reaches {'port' if inst == 'PIN' else inst} {pin}")
    judge("spare_ties", not wrong and inputs > 0, "no spare cells" if not inputs else
          f"{inputs} spare inputs on their groups' tie nets, outputs open" if not wrong else listing(wrong))

    # Check the groups
    # Groups are numbered from 00 without a gap, so a group lost after placement shows too.
    faults = []
    numbers = sorted(spares)
    for number in range(max(numbers) + 1 if numbers else 0):
        if number not in spares:
            faults.append(f"g{number:02d} missing")
    for number in numbers:
        found = spares[number]
        absent = sorted(set(group) - set(found))
        extra = sorted(set(found) - set(group))
        if absent:
            faults.append(f"g{number:02d} lacks {', '.join(absent[:4])}")
        if extra:
            faults.append(f"g{number:02d} holds {', '.join(extra[:4])}")
        for member, (name, master, status, *place) in sorted(found.items()):
            if member in group and master != group[member]:
                faults.append(f"{name} is {master}, not {group[member]}")
            if status != "FIXED":
                faults.append(f"{name} {status}")
    judge("spare_groups", not faults and bool(numbers), "no spare groups" if not numbers else
          f"{len(numbers)} groups g00 to g{numbers[-1]:02d} of {len(group)} cells, each as spare_group gives and FIXED"
          if not faults else listing(faults))

    # Check the share
    placed = sum(1 for component in design["components"] if not cells[component[1]]["class"].startswith(PHYSICAL_CLASSES))
    share = 100.0 * spare_count / placed if placed else 0.0
    counts = {}
    for found in spares.values():
        for member, component in found.items():
            kind = re.sub(r"_?\d+$", "", member)
            counts[kind] = counts.get(kind, 0) + 1
    judge("spare_share", SHARE_LOW <= share <= SHARE_HIGH,
          f"{spare_count} spares, {share:.2f}% of {placed} placed cells, allowed {SHARE_LOW:.0f} to {SHARE_HIGH:.0f}%, by kind "
          + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind, count in kinds))

    # Find the standard-cell area
    # It is the core, or the spare region where the settings give one, less every macro's box
    # grown by the spare halo.
    rows = design["rows"]
    steps = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(steps, steps[1:])), default=0)
    if not row_height:
        raise SystemExit("check_spares: the rows give no row height")
    core = (min(row[0] for row in rows) / dbu, steps[0] / dbu, max(row[2] for row in rows) / dbu,
            (steps[-1] + row_height) / dbu)
    area = core
    if settings["spare_region"].split():
        region = [float(value) for value in settings["spare_region"].split()]
        area = (max(core[0], region[0]), max(core[1], region[1]), min(core[2], region[2]), min(core[3], region[3]))
    halo_x, halo_y = (float(value) for value in settings["spare_macro_halo"].split())
    keep_outs = []
    for name, master, status, x, y, orient in design["components"]:
        if cells[master]["class"] != "BLOCK":
            continue
        width, height = cells[master]["size"]
        if orient in {"W", "E", "FW", "FE"}:
            width, height = height, width
        keep_outs.append((x / dbu - halo_x, y / dbu - halo_y, x / dbu + width + halo_x, y / dbu + height + halo_y))

    # Check the reach
    boxes = []
    for number, found in sorted(spares.items()):
        shapes = [(x / dbu, y / dbu, x / dbu + cells[master]["size"][0], y / dbu + cells[master]["size"][1])
                  for name, master, status, x, y, orient in found.values()]
        boxes.append((number, (min(box[0] for box in shapes), min(box[1] for box in shapes),
                               max(box[2] for box in shapes), max(box[3] for box in shapes))))
    reach = float(settings["spare_reach"])
    columns = max(1, math.ceil((area[2] - area[0]) / SAMPLE_PITCH))
    lines = max(1, math.ceil((area[3] - area[1]) / SAMPLE_PITCH))
    worst = (-1.0, None, None, None)
    samples = 0
    for row in range(lines + 1):
        y = area[1] + row * (area[3] - area[1]) / lines
        blocked = [box for box in keep_outs if box[1] < y < box[3]]
        for column in range(columns + 1):
            x = area[0] + column * (area[2] - area[0]) / columns
            if any(box[0] < x < box[2] for box in blocked):
                continue
            samples += 1
            distance, number = min(((box_distance(x, y, box), number) for number, box in boxes),
                                   default=(math.inf, None))
            if distance > worst[0]:
                worst = (distance, x, y, number)
    distance, x, y, number = worst
    if not boxes:
        found = "no group to reach"
    elif not samples:
        found = "no point to sample"
    else:
        found = f"worst {distance:.1f} um at {x:.1f} {y:.1f} um, nearest g{number:02d}"
    judge("spare_reach", samples > 0 and distance <= reach,
          f"{samples} points of the {area[2] - area[0]:.1f} x {area[3] - area[1]:.1f} um standard-cell area "
          f"less {len(keep_outs)} macros, {found}, allowed {reach:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Holds a level's spare cells to the settings: off the chains, tied, "
                                     "grouped, counted and within reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    # Read the settings and views
    # The settings reader is imported here, since check_floorplan imports this script.
    from check_floorplan import tcl_settings
    settings = tcl_settings([arguments.settings])
    cells = read_cells(arguments.lef)

    results = []

    def judge(name, passed, detail):
        results.append(passed)
        print(f"check_spares: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    check_spares(settings, arguments.def_file, arguments.chains, cells, judge)
    failed = results.count(False)
    print(f"check_spares: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
