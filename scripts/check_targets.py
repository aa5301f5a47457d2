#!/usr/bin/env python3
# Targets of the routed build

import argparse
import fnmatch
import json
import os
import re
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENTATIONS, read_def, read_lef, tcl_settings

# Specification targets
UTILIZATION = 54.0
UTILIZATION_POINTS = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
SLVT_MAX = 35.0
IR_DROP_MAX = 3.0
IR_LOAD = 1.25

# Release 2.0 goals against release 1.2
# The hold buffer counts are release 1.2's signed-off build (run r31). The slice pin latency
# stays at release 1.1's figure.
FLAT_SETUP_MIN = 15.0
FLAT_HOLD_MIN = 5.0
HOLD_BUFFERS_1_2 = {"acm_slice": 2203, "acm_top": 260}
HOLD_BUFFER_SHARE = 1.25
FLOW_HOLD_ABOVE_MAX = 2.0
SLICE_PIN_1_1 = 212.9

# Floorplan
SLICE_COUNT = 4
SUPPLY_PINS = {"VDD", "VSS"}
FACING_WEST = {"R0", "MX"}
TOP_PIN_SIDES = {
    "west": ["ing_*", "egr_*", "crd_*", "port_down*", "clk", "rst_n"],
    "north": ["ring_*", "tck", "tms", "tdi", "tdo", "trst_n", "scan_*", "test_mode"],
}

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DROP = re.compile(r"^\s*([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*%")


class Build:
    def __init__(self, arguments, scratch):
        self.arguments = arguments
        self.scratch = scratch
        self.cache = {}

    def cached(self, key, load):
        if key not in self.cache:
            self.cache[key] = load()
        return self.cache[key]

    def lefs(self):
        return self.cached("lefs", lambda: read_lef(self.arguments.lef))

    def settings(self, path):
        return self.cached(("settings", path), lambda: tcl_settings([path]))

    def layout(self, path):
        return self.cached(("layout", path), lambda: read_placement(path, self.scratch))

    def netlist(self, path):
        return self.cached(("netlist", path), lambda: read_netlist(path))

    def report(self, path):
        return self.cached(("report", path), lambda: read_report(path))


# Read a layout without its wiring
# Copy the DEF without SPECIALNETS and NETS before parsing. The reader spends about a minute
# on the wires of both levels, and no target here needs them.
def read_placement(path, scratch):
    print(f"check_targets: reading {path}", flush=True)
    with open(path, "rb") as stream:
        text = stream.read()
    for section in (b"SPECIALNETS", b"NETS"):
        start = text.find(b"\n" + section + b" ")
        marker = b"\nEND " + section + b"\n"
        end = text.find(marker, start)
        if start >= 0 and end >= 0:
            text = text[:start + 1] + text[end + len(marker):]
    copy = os.path.join(scratch, f"{len(os.listdir(scratch))}.def")
    with open(copy, "wb") as stream:
        stream.write(text)
    design = read_def(copy)
    os.remove(copy)
    if "dbu" not in design or "die" not in design:
        raise ValueError(f"{path} has no units or die area")
    return design


def read_netlist(path):
    print(f"check_targets: reading {path}", flush=True)
    masters = Counter()
    modules = 0
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match:
                continue
            if match.group(1) == "module":
                modules += 1
            elif match.group(1) not in VERILOG_KEYWORDS:
                masters[match.group(1)] += 1
    if modules != 1:
        raise ValueError(f"{path} holds {modules} modules, a flat netlist holds one")
    if not masters:
        raise ValueError(f"{path} has no instances")
    return masters


def read_report(path):
    with open(path) as stream:
        return json.load(stream)


def setting(settings, name, path):
    if name not in settings:
        raise ValueError(f"{path} sets no {name}")
    return settings[name]


def core_box(design, row_height):
    if not design["rows"]:
        raise ValueError("the layout has no rows")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)


def area(box, dbu):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


def placed_box(component, sizes, dbu):
    name, master, status, x, y, orient = component
    width, height = sizes[master]
    if ORIENTATIONS.get(orient, orient) in {"R90", "R270", "MX90", "MY90"}:
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def pin_edges(design):
    die = design["die"]
    edges = {}
    for name, use, layer, box in design["pins"]:
        if use in {"POWER", "GROUND"} or name in SUPPLY_PINS:
            continue
        if box is None:
            touched = {"unplaced"}
        else:
            touched = {edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                              ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit}
        edges.setdefault(name, []).append(touched or {"inside"})
    return edges


def read_flat_slack(path, check):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^worst {check} slack\s+(-?[0-9.]+) ps$", text, re.M)
    if not match:
        raise ValueError(f"{path} gives no worst {check} slack")
    return float(match.group(1))


# Read a hold buffer table
# Each line is a count and a source; the line 'all' gives the total.
def read_hold_sources(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^\s*(\d+)\s+(\S.*)$", line)
            if not match:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            counts[match.group(2)] = int(match.group(1))
    if "all" not in counts:
        raise ValueError(f"{path} gives no total")
    if sum(count for source, count in counts.items() if source != "all") != counts["all"]:
        raise ValueError(f"{path}: the sources do not add up to the total")
    return counts


# Read a figure of a flow stage summary
# Each line is a name and a number.
def read_summary_figure(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^{name}\s+(\S+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"{path} gives no {name}")
    try:
        return float(match.group(1))
    except ValueError:
        raise ValueError(f"{path} gives {name} as '{match.group(1)}', no number")


# Read sign-off's hold at FF in ps
def read_signoff_hold(report, path):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures")
    slacks = {}
    for name, value in figures.items():
        match = re.fullmatch(r"hold_slack_(\w+)_FF_ns", name)
        if match:
            if not isinstance(value, (int, float)) or isinstance(value, bool):
                raise ValueError(f"{path} gives {name} as '{value}', no number")
            slacks[match.group(1)] = 1000.0 * value
    if not slacks:
        raise ValueError(f"{path} gives no hold slack at FF")
    mode = min(slacks, key=slacks.get)
    return mode, slacks[mode]


def read_drop(report, net, path):
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not isinstance(items, list):
        raise ValueError(f"{path} has no IR items")
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = DROP.match(str(item.get("text", "")))
            if not match:
                raise ValueError(f"{path} gives drop/{net} as '{item.get('text')}', no percentage")
            return float(match.group(1))
    raise ValueError(f"{path} has no item drop/{net}")


def main():
    parser = argparse.ArgumentParser(description="Holds the routed slice and top to the targets that sign-off does not measure.")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--flat-setup", required=True, help="flat timing report at SS")
    parser.add_argument("--flat-hold", required=True, help="flat timing report at FF")
    parser.add_argument("--slice-hold-sources", required=True)
    parser.add_argument("--top-hold-sources", required=True)
    parser.add_argument("--top-clocks", required=True, help="the top's own clock report at SS")
    parser.add_argument("--slice-flow-summary", required=True, help="the routed slice's stage summary")
    parser.add_argument("--top-flow-summary", required=True, help="the routed top's stage summary")
    arguments = parser.parse_args()

    results = []

    def run(name, check):
        try:
            passed, detail = check()
        except (Exception, SystemExit) as error:
            passed, detail = False, f"cannot check: {error}"
        results.append(passed)
        print(f"check_targets: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    with tempfile.TemporaryDirectory(prefix="check_targets_") as scratch:
        build = Build(arguments, scratch)
        slice_path = arguments.slice_settings
        top_path = arguments.top_settings

        # Check the slice utilization
        # The outline was sized on the synthesized netlist, so the target holds for its cells and
        # SRAMs over the routed core. Placement and routing add scan, taps and buffers on top.
        def slice_utilization():
            sizes, pins, blocks = build.lefs()
            masters = build.netlist(arguments.slice_netlist)
            unknown = sorted(master for master in masters if master not in sizes)
            if unknown:
                raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")
            cells = sum(count for master, count in masters.items() if master not in blocks)
            cell_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items() if master not in blocks)
            srams = sum(count for master, count in masters.items() if master in blocks)
            sram_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items() if master in blocks)
            design = build.layout(arguments.slice_def)
            settings = build.settings(slice_path)
            dbu = design["dbu"]
            core = core_box(design, round(sizes[setting(settings, "tap_master", slice_path)][1] * dbu))
            core_area = area(core, dbu)
            utilization = 100.0 * (cell_area + sram_area) / core_area
            detail = (f"{utilization:.2f}% of the {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um core, "
                      f"{cells} synthesized cells of {cell_area:.1f} um2 and {srams} SRAMs of {sram_area:.1f} um2, "
                      f"target {UTILIZATION:.0f}% within {UTILIZATION_POINTS} points")
            routed_utilization(design, sizes, settings, core_area)
            return abs(utilization - UTILIZATION) <= UTILIZATION_POINTS, detail

        def routed_utilization(design, sizes, settings, core_area):
            excluded = set(settings.get("fill_masters", "").split()) | {settings.get("tap_master")}
            placed = [component for component in design["components"]
                      if component[2] != "UNPLACED" and component[1] not in excluded]
            used = sum(sizes[component[1]][0] * sizes[component[1]][1] for component in placed if component[1] in sizes)
            unsized = sum(1 for component in placed if component[1] not in sizes)
            line = f"check_targets: routed slice utilization {100.0 * used / core_area:.2f}%, {len(placed)} instances without taps and fill"
            if unsized:
                line += f", {unsized} without a LEF size left out"
            try:
                line += f", sign-off report {build.report(arguments.slice_report)['figures']['utilisation_pct']:.2f}%"
            except (OSError, ValueError, KeyError, TypeError):
                line += ", no sign-off figure"
            print(line, flush=True)

        run("slice_utilization", slice_utilization)

        # Check the slice outline
        def slice_outline():
            design = build.layout(arguments.slice_def)
            dbu = design["dbu"]
            die = design["die"]
            width = (die[2] - die[0]) / dbu
            height = (die[3] - die[1]) / dbu
            frozen = [float(value) for value in setting(build.settings(slice_path), "outline_frozen", slice_path).split()]
            if len(frozen) != 2:
                raise ValueError(f"outline_frozen in {slice_path} is not a width and a height")
            same = round(frozen[0] * dbu) == die[2] - die[0] and round(frozen[1] * dbu) == die[3] - die[1]
            aspect = height / width
            shaped = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
            return same and shaped, (f"die {width:.3f} x {height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um, "
                                     f"height over width {aspect:.4f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")

        run("slice_outline", slice_outline)

        # Check the channels between slices
        def channels():
            sizes, pins, blocks = build.lefs()
            design = build.layout(arguments.top_def)
            dbu = design["dbu"]
            master = setting(build.settings(top_path), "slice_master", top_path)
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            boxes = {component[0]: placed_box(component, sizes, dbu) for component in design["components"] if component[1] == master}
            faults = []
            if len(boxes) != SLICE_COUNT:
                faults.append(f"{len(boxes)} instances of {master}, {SLICE_COUNT} planned")
            gaps = []
            names = sorted(boxes)
            for name in names:
                box = boxes[name]
                for axis, label in ((0, "east-west"), (1, "north-south")):
                    across = 1 - axis
                    beside = [other for other in names if other != name
                              and boxes[other][across] < box[across + 2] and box[across] < boxes[other][across + 2]]
                    if not beside:
                        faults.append(f"{name} has no {label} neighbour")
                        continue
                    following = [other for other in beside if boxes[other][axis] >= box[axis]]
                    if following:
                        other = min(following, key=lambda other: boxes[other][axis])
                        gaps.append((name, other, label, (boxes[other][axis] - box[axis + 2]) / dbu))
            for first, second, label, gap in gaps:
                if gap < 0:
                    faults.append(f"{first} overlaps {second}")
                elif gap > CHANNEL_MAX:
                    faults.append(f"{label} channel of {gap:.3f} um between {first} and {second}")
            listed = ", ".join(f"{first}-{second} {gap:.3f}" for first, second, label, gap in gaps)
            detail = f"gaps {listed or 'none'} um, at most {CHANNEL_MAX:.0f} um"
            return not faults, "; ".join(faults) + f"; {detail}" if faults else detail

        run("channels", channels)

        # Check the SLVT share at each level
        def slvt_share():
            sizes, pins, blocks = build.lefs()
            passed = True
            parts = []
            for level, path, settings_path in (("acm_slice", arguments.slice_def, slice_path), ("acm_top", arguments.top_def, top_path)):
                settings = build.settings(settings_path)
                excluded = set(setting(settings, "fill_masters", settings_path).split()) | {setting(settings, "tap_master", settings_path)}
                cells = [component[1] for component in build.layout(path)["components"]
                         if component[1] not in blocks and component[1] not in excluded]
                if not cells:
                    raise ValueError(f"{path} has no standard cells")
                flavours = Counter(master.rsplit("_", 1)[-1] for master in cells)
                share = 100.0 * flavours["SL"] / len(cells)
                passed = passed and share <= SLVT_MAX
                mix = " ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
                parts.append(f"{level} {share:.1f}% of {len(cells)} cells ({mix})")
            return passed, ", ".join(parts) + f", at most {SLVT_MAX:.0f}%"

        run("slvt_share", slvt_share)

        # Check the pin sides
        def pin_sides():
            misplaced = []
            slice_edges = pin_edges(build.layout(arguments.slice_def))
            slice_west = 0
            for name, shapes in slice_edges.items():
                if any("west" not in touched for touched in shapes):
                    misplaced.append(f"acm_slice {name} on {'/'.join(sorted(set().union(*shapes)))}")
                else:
                    slice_west += 1
            top_edges = pin_edges(build.layout(arguments.top_def))
            counts = Counter()
            for name, shapes in top_edges.items():
                base = name.split("[")[0]
                sides = [side for side, patterns in TOP_PIN_SIDES.items() if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
                if not sides:
                    misplaced.append(f"acm_top {name} has no planned side")
                elif any(sides[0] not in touched for touched in shapes):
                    misplaced.append(f"acm_top {name} on {'/'.join(sorted(set().union(*shapes)))}, planned {sides[0]}")
                else:
                    counts[sides[0]] += 1
            if not slice_edges or not top_edges:
                misplaced.append("a level has no signal pins")
            detail = (f"acm_slice {slice_west} of {len(slice_edges)} signal pins west, acm_top {counts['west']} west "
                      f"and {counts['north']} north of {len(top_edges)}")
            if misplaced:
                detail += f", {len(misplaced)} misplaced: " + ", ".join(misplaced[:5])
            return not misplaced, detail

        run("pin_sides", pin_sides)

        # Check the slice orientation
        # Take the pin edge from the abstract, so that a slice whose pins moved off its west edge
        # fails here even in R0.
        def slice_orientation():
            sizes, pins, blocks = build.lefs()
            master = setting(build.settings(top_path), "slice_master", top_path)
            signal = [rect for rect in pins.get(master, []) if rect[0] not in SUPPLY_PINS]
            if not signal:
                raise ValueError(f"the LEFs give {master} no signal pins")
            off_west = sorted({rect[0] for rect in signal if rect[2] > 1e-6})
            design = build.layout(arguments.top_def)
            placed = {component[0]: ORIENTATIONS.get(component[5], component[5])
                      for component in design["components"] if component[1] == master}
            faults = []
            if off_west:
                faults.append(f"{len(off_west)} pins of the abstract off its west edge, first {off_west[0]}")
            if len(placed) != SLICE_COUNT:
                faults.append(f"{len(placed)} instances of {master}, {SLICE_COUNT} planned")
            faults += [f"{name} {orientation} faces away from the spine" for name, orientation in sorted(placed.items())
                       if orientation not in FACING_WEST]
            if len(set(placed.values())) > 1:
                faults.append("the slices differ in orientation")
            detail = ", ".join(f"{name} {orientation}" for name, orientation in sorted(placed.items()))
            detail += f", {len({rect[0] for rect in signal})} abstract pins on the west edge in R0"
            return not faults, "; ".join(faults) + f"; {detail}" if faults else detail

        run("slice_orientation", slice_orientation)

        # Check the IR drop of both levels together
        # The levels' drops add, and drop scales with current, so the sum at the peak workload
        # is scaled to 1.25 times that power.
        def ir_drop_125():
            passed = True
            parts = []
            reports = [(path, build.report(path)) for path in (arguments.slice_report, arguments.top_report)]
            for net in ("VDD", "VSS"):
                drops = [read_drop(report, net, path) for path, report in reports]
                scaled = IR_LOAD * sum(drops)
                passed = passed and scaled <= IR_DROP_MAX
                parts.append(f"{net} ({drops[0]:.3f} + {drops[1]:.3f}) x {IR_LOAD} = {scaled:.3f}%")
            return passed, ", ".join(parts) + f", at most {IR_DROP_MAX:.0f}%"

        run("ir_drop_125", ir_drop_125)

        # Check the flat margins
        def flat_margins():
            setup = read_flat_slack(arguments.flat_setup, "setup")
            hold = read_flat_slack(arguments.flat_hold, "hold")
            return (setup >= FLAT_SETUP_MIN and hold >= FLAT_HOLD_MIN,
                    f"setup {setup:+.1f} ps at SS (at least +{FLAT_SETUP_MIN:.0f}), "
                    f"hold {hold:+.1f} ps at FF (at least +{FLAT_HOLD_MIN:.0f})")

        run("flat_margins", flat_margins)

        # Check the hold buffers by source
        # The slice counts all of its hold buffers. The top counts those on paths that start at
        # its own registers, SRAMs or the slices' outputs; its port paths are listed apart.
        def hold_buffers():
            slice_counts = read_hold_sources(arguments.slice_hold_sources)
            top_counts = read_hold_sources(arguments.top_hold_sources)
            own = sum(count for source, count in top_counts.items()
                      if source in {"register", "sram"} or source.startswith("block "))
            ports = sum(count for source, count in top_counts.items() if source.startswith("port "))
            slice_limit = round(HOLD_BUFFERS_1_2["acm_slice"] * HOLD_BUFFER_SHARE)
            top_limit = round(HOLD_BUFFERS_1_2["acm_top"] * HOLD_BUFFER_SHARE)
            return (slice_counts["all"] <= slice_limit and own <= top_limit,
                    f"acm_slice {slice_counts['all']} (1.2: {HOLD_BUFFERS_1_2['acm_slice']}, at most {slice_limit}), "
                    f"acm_top from its registers, SRAMs and slice outputs {own} (1.2: {HOLD_BUFFERS_1_2['acm_top']}, "
                    f"at most {top_limit}), from ports {ports} of {top_counts['all']}")

        run("hold_buffers", hold_buffers)

        # Check the flow's hold against sign-off's
        # Sign-off's figure is its worst hold at FF over the modes. The flow may read lower, which
        # is pessimistic, but never more than 2 ps higher.
        def flow_hold():
            passed = True
            parts = []
            for level, summary, report in (("acm_slice", arguments.slice_flow_summary, arguments.slice_report),
                                           ("acm_top", arguments.top_flow_summary, arguments.top_report)):
                flow = read_summary_figure(summary, "hold_wns_FF_ps")
                mode, signoff = read_signoff_hold(build.report(report), report)
                passed = passed and flow - signoff <= FLOW_HOLD_ABOVE_MAX
                parts.append(f"{level} flow {flow:+.1f} ps, sign-off {signoff:+.1f} ps ({mode}), {flow - signoff:+.1f} ps")
            return passed, ", ".join(parts) + f", flow at most {FLOW_HOLD_ABOVE_MAX:.0f} ps above sign-off"

        run("flow_hold", flow_hold)

        # Check the top's tree to the slice pins
        def slice_pin_latency():
            with open(arguments.top_clocks) as stream:
                pins = re.findall(r"^clk slice (\S+) pin (-?[0-9.]+) ", stream.read(), re.M)
            if len(pins) != SLICE_COUNT:
                raise ValueError(f"{arguments.top_clocks} gives {len(pins)} slice clk pins, not {SLICE_COUNT}")
            latest = max(float(latency) for _, latency in pins)
            return (latest <= SLICE_PIN_1_1,
                    ", ".join(f"{name} {float(latency):.1f}" for name, latency in pins)
                    + f" ps at SS, at most {SLICE_PIN_1_1} (1.1)")

        run("slice_pin_latency", slice_pin_latency)

    failed = results.count(False)
    print(f"check_targets: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
