#!/usr/bin/env python3
"""Unit sizes of one level from its synthesized netlists."""

import argparse
import collections
import gzip
import re
import sys

# Units of each level
# Each cell goes to the first unit whose pattern matches the start of its name.
UNITS = {
    "acm_top": [
        ("ingress FIFOs (4)", r"g_ingress\[\d\]\.u_fifo\."),
        ("crossbar", r"u_crossbar\."),
        ("egress stores and credits", r"u_egress\."),
        ("overflow table", r"u_lookup\.u_overflow_table\."),
        ("table SRAM wrappers (6)", r"u_lookup\.(g_directory\[\d\]\.u_directory|u_job_table_[ab])\."),
        ("lookup", r"u_lookup\."),
        ("table access", r"u_table_access\."),
        ("prune and timeout", r"u_prune_timeout\."),
        ("ring station", r"u_station\."),
        ("top registers", r"u_registers\."),
        ("TAP", r"u_tap\."),
        ("MBIST control", r"u_mbist_control\."),
        ("MBIST engines (2)", r"u_(job|directory)_mbist\."),
        ("reset synchronizers (2)", r"u_(core|ring)_reset_sync\."),
        ("top glue", r""),
    ],
    "acm_slice": [
        ("input buffer and issue", r"u_issue\."),
        ("context state (32)", r"u_context\."),
        ("FP32 lanes (4)", r"u_accumulate\.g_lane\[\d\]\."),
        ("bank SRAM wrappers (8)", r"u_accumulate\.g_bank\[\d\]\.g_macro\[\d\]\.u_sram\."),
        ("accumulate pipeline", r"u_accumulate\."),
        ("egress skid buffer", r"u_drain\.u_skid\."),
        ("drain and rounding", r"u_drain\."),
        ("MBIST engine", r"u_mbist\."),
        ("ring station", r"u_station\."),
        ("slice registers", r"u_registers\."),
        ("reset synchronizers (2)", r"u_(core|ring)_reset_sync\."),
        ("pin, egress and free registers", r""),
    ],
}

MACROS = ("fakeram_", "acm_slice")
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"


def is_macro(master):
    return master.startswith(MACROS)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_tie(master):
    return master.startswith("TIE")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def clean(name):
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for match in re.finditer(NAME + r"|\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        nets.append(clean(match.group(0)))
    return nets


def read_netlist(path):
    """Cells as (name, master, {pin: [nets]}), and the port directions."""
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$", re.M)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
    for match in instance.finditer(text):
        master, name = match.group(1), clean(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.index(");", match.end())
        pins = {}
        for pin_match in pin.finditer(text, match.end(), end + 1):
            pins[pin_match.group(1)] = split_nets(pin_match.group(2))
        cells.append((name, master, pins))
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"unit_sizes: {path} holds assign statements, which this script does not follow")
    return cells, ports


def unit_of(level, name):
    for label, pattern in UNITS[level]:
        if re.match(pattern, name):
            return label
    return UNITS[level][-1][0]


def count_units(level, cells):
    counts = {label: collections.Counter() for label, _ in UNITS[level]}
    for name, master, _ in cells:
        if is_macro(master):
            continue
        unit = counts[unit_of(level, name)]
        unit["cells"] += 1
        unit["flops"] += is_flop(master)
    return counts


def analyse(cells, ports, outputs):
    """Cells that serve no function, and the structure behind the count."""
    drivers = {}
    readers = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(cells):
        if master not in outputs:
            sys.exit(f"unit_sizes: no Liberty view names the cell {master} of {name}")
        for pin_name, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin_name in outputs[master]:
                    drivers[net] = index
                else:
                    readers[net].append(index)

    # Cells that no output port or macro depends on
    alive = set()
    work = [index for index, (_, master, _) in enumerate(cells) if is_macro(master)]
    work += [drivers[port] for port, direction in ports.items() if direction == "output" and port in drivers]
    while work:
        index = work.pop()
        if index in alive:
            continue
        alive.add(index)
        name, master, pins = cells[index]
        for pin_name, nets in pins.items():
            if pin_name in outputs[master]:
                continue
            for net in nets:
                if net in drivers and drivers[net] not in alive:
                    work.append(drivers[net])
    dead = [index for index in range(len(cells)) if index not in alive]
    unread = [index for index in dead
              if not any(readers.get(net) or ports.get(net) == "output"
                         for pin_name, nets in cells[index][2].items()
                         if pin_name in outputs[cells[index][1]] for net in nets)]

    # Registers with a constant input, and registers that load the same net on the same clock
    ties = {net for net, index in drivers.items() if is_tie(cells[index][1])}
    constant = [index for index, (_, master, pins) in enumerate(cells)
                if is_flop(master) and any("'" in net or net in ties for net in pins.get("D", []))]
    loads = collections.defaultdict(list)
    for index, (_, master, pins) in enumerate(cells):
        if is_flop(master) and pins.get("D") and pins.get("CLK"):
            loads[(pins["D"][0], pins["CLK"][0])].append(index)
    copies = [group for group in loads.values() if len(group) > 1]

    # Inverters right behind a register output, and buffers
    flop_outputs = {net for index, (_, master, pins) in enumerate(cells) if is_flop(master)
                    for pin_name, nets in pins.items() if pin_name in outputs[master] for net in nets}
    inverters_behind_flops = [index for index, (_, master, pins) in enumerate(cells)
                              if master.startswith("INV") and pins.get("A", [None])[0] in flop_outputs]
    buffers = [index for index, (_, master, _) in enumerate(cells) if is_buffer(master)]
    buffer_fanout = collections.Counter()
    for index in buffers:
        source = drivers.get(cells[index][2]["A"][0])
        net = cells[index][2]["Y"][0]
        fanout = len(readers.get(net, [])) + (ports.get(net) == "output")
        if source is not None and is_tie(cells[source][1]):
            buffer_fanout["behind a tie cell"] += 1
        elif fanout >= 20:
            buffer_fanout["on nets of 20 loads or more"] += 1
        else:
            buffer_fanout["on smaller nets"] += 1
    return {
        "dead": dead,
        "unread": unread,
        "ties": [index for index, (_, master, _) in enumerate(cells) if is_tie(master)],
        "constant": constant,
        "copies": copies,
        "inverters_behind_flops": inverters_behind_flops,
        "inverters": [index for index, (_, master, _) in enumerate(cells) if master.startswith("INV")],
        "buffers": buffers,
        "buffer_fanout": buffer_fanout,
    }


def by_unit(level, cells, indexes, flat):
    # The flat netlist names only its registers by unit
    def unit(name):
        return "no unit name" if flat and re.fullmatch(r"_\d+_", name) else unit_of(level, name)

    counter = collections.Counter(unit(cells[index][0]) for index in indexes)
    return ", ".join(f"{label} {count}" for label, count in counter.most_common()) or "none"


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--kept", required=True, help="netlist of the build with the units kept")
    parser.add_argument("--flat", required=True, help="netlist of the flat build")
    parser.add_argument("--production", help="production netlist, compared with the flat build")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--out", required=True, help="report in reStructuredText")
    arguments = parser.parse_args()

    print(f"unit_sizes: reading the Liberty views ({len(arguments.libs)} files)", flush=True)
    outputs = read_directions(arguments.libs)

    netlists = {}
    for kind, path in (("kept", arguments.kept), ("flat", arguments.flat), ("production", arguments.production)):
        if path:
            print(f"unit_sizes: reading the {kind} netlist {path}", flush=True)
            netlists[kind] = read_netlist(path)

    kept_cells, kept_ports = netlists["kept"]
    flat_cells, flat_ports = netlists["flat"]
    kept = count_units(arguments.level, kept_cells)
    flat = count_units(arguments.level, flat_cells)

    # Table of units
    rows = []
    total = collections.Counter()
    flat_total = collections.Counter()
    for label, _ in UNITS[arguments.level]:
        rows.append([label, number(kept[label]["cells"]), number(kept[label]["flops"]), number(flat[label]["flops"])])
        total.update(kept[label])
        flat_total.update(flat[label])
    rows.append(["total", number(total["cells"]), number(total["flops"]), number(flat_total["flops"])])
    report = [f"Unit sizes of {arguments.level}", "", table(rows, ["Unit", "Cells", "Flops", "Flops, flat"]), ""]
    difference = total["cells"] - flat_total["cells"]
    report.append(f"Standard cells: {number(total['cells'])} with the units kept, {number(flat_total['cells'])} "
                  f"flat, a difference of {difference:+,} ({100.0 * difference / flat_total['cells']:+.1f}%). "
                  f"Flops: {number(total['flops'])} kept, {number(flat_total['flops'])} flat.")
    print(f"unit_sizes: {arguments.level} kept {total['cells']} cells {total['flops']} flops, "
          f"flat {flat_total['cells']} cells {flat_total['flops']} flops", flush=True)

    # The flat build must be the production netlist
    if "production" in netlists:
        production = sum(1 for _, master, _ in netlists["production"][0] if not is_macro(master))
        verdict = "equal" if production == flat_total["cells"] else "DIFFERENT"
        report.append(f"Production netlist: {number(production)} standard cells, {verdict} to the flat build.")
        print(f"unit_sizes: production netlist {production} cells, {verdict} to the flat build", flush=True)
        if production != flat_total["cells"]:
            # The units would then describe another netlist than the one that was laid out
            with open(arguments.out, "w") as handle:
                handle.write("\n".join(report) + "\n")
            sys.exit(f"unit_sizes: the flat build has {flat_total['cells']} cells, the production netlist {production}")

    # Findings on both builds
    for kind, (cells, ports) in (("flat", (flat_cells, flat_ports)), ("kept", (kept_cells, kept_ports))):
        print(f"unit_sizes: looking for cells without a function in the {kind} netlist", flush=True)
        found = analyse(cells, ports, outputs)
        copies = sum(len(group) - 1 for group in found["copies"])

        def where(indexes):
            return by_unit(arguments.level, cells, indexes, kind == "flat")

        report += ["", f"Findings in the {kind} netlist", ""]
        report.append(table([
            ["cells that no output or macro depends on", len(found["dead"]), where(found["dead"])],
            ["of them with no reader at all", len(found["unread"]), where(found["unread"])],
            ["flops with a constant D", len(found["constant"]), where(found["constant"])],
            ["flops that copy another (same D and clock)", copies,
             where([index for group in found["copies"] for index in group[1:]])],
            ["tie cells", len(found["ties"]), where(found["ties"])],
            ["buffers", len(found["buffers"]),
             ", ".join(f"{count} {place}" for place, count in sorted(found["buffer_fanout"].items())) or "none"],
            ["inverters", len(found["inverters"]), f"{len(found['inverters_behind_flops'])} right behind a flop output"],
        ], ["Kind", "Count", "Where"]))
        groups = sorted(found["copies"], key=lambda group: cells[group[0]][0])
        if groups:
            report += ["", "Flops that load the same net on the same clock:", ""]
            for group in groups:
                report.append("* " + ", ".join(f"``{cells[index][0]}``" for index in group))
        for title, key in (("Cells that nothing depends on", "dead"), ("Flops with a constant D", "constant")):
            if found[key]:
                report += ["", f"{title}:", ""]
                report += [f"* ``{cells[index][0]}`` ({cells[index][1]})" for index in found[key][:200]]
        print(f"unit_sizes: {kind}: {len(found['dead'])} cells nothing depends on, {len(found['constant'])} "
              f"constant flops, {copies} copied flops, {len(found['ties'])} ties, {len(found['buffers'])} buffers",
              flush=True)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"unit_sizes: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
