#!/usr/bin/env python3
"""Splice the routed changed nets of a metal-only change into the changed layout."""
import argparse
import re
import sys


def net_entries(path):
    """Return the NETS section of a DEF as an ordered list of (name, text) and the text around it."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SystemExit(f"eco_splice: no NETS section in {path}")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                raise SystemExit(f"eco_splice: unread line in the NETS section of {path}: {line.strip()}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise SystemExit(f"eco_splice: the last net of {path} does not end")
    return lines[:start + 1], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="changed layout, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="routing session's layout, with the changed nets routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    head, entries, tail = net_entries(arguments.layout)
    _, routed_entries, _ = net_entries(arguments.routed)
    routed = dict(routed_entries)

    # Take each changed net's entry from the routing session
    spliced = 0
    missing = []
    unrouted = []
    names = {name for name, _ in entries}
    for name in changed:
        if name not in names or name not in routed:
            missing.append(name)
        elif "+ ROUTED" not in routed[name]:
            unrouted.append(name)
    if missing or unrouted:
        print(f"eco_splice: {len(missing)} changed nets missing ({' '.join(missing[:5])}), "
              f"{len(unrouted)} not routed ({' '.join(unrouted[:5])})", flush=True)
        return 1
    wanted = set(changed)
    with open(arguments.out, "w") as stream:
        stream.writelines(head)
        for name, text in entries:
            if name in wanted:
                if "+ ROUTED" in text:
                    print(f"eco_splice: changed net {name} still has wires in {arguments.layout}", flush=True)
                    return 1
                text = routed[name]
                spliced += 1
            stream.write(text)
        stream.writelines(tail)
    print(f"eco_splice: {spliced} routed nets spliced into {arguments.out}, {len(entries) - spliced} kept as they were",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
