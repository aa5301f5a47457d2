#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import pathlib
import re
import sys

MASTER = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")


def fail(message):
    print(f"cell_models: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_modules(paths):
    """Return module name -> list of (direction, port) from Verilog sources."""
    modules = {}
    for path in paths:
        current = None
        text = pathlib.Path(path).read_text(errors="replace")
        for line in text.splitlines():
            words = line.replace(",", " ").replace(";", " ").replace("(", " ( ").split()
            if not words:
                continue
            if words[0] == "module":
                current = words[1]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current and words[0] in ("input", "output", "inout"):
                names = [word for word in words[1:] if re.fullmatch(r"[A-Za-z_]\w*", word)
                         and word not in ("logic", "wire", "reg")]
                modules[current].extend((words[0], name) for name in names)
    return modules


def used_masters(netlists):
    """Return the masters instantiated in the netlists and the modules they define."""
    masters = set()
    defined = set()
    for path in netlists:
        with open(path, errors="replace") as stream:
            for line in stream:
                if line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                    continue
                match = MASTER.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                    masters.add(match.group(1))
    return masters - defined, defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="file of flavour wrappers to write")
    arguments = parser.parse_args()

    # Read the models
    for path in arguments.netlist + arguments.models:
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    modules = read_modules(arguments.models)
    print(f"cell_models: {len(modules)} models in {len(arguments.models)} files")

    # Find every master the netlists use
    masters, defined = used_masters(arguments.netlist)
    print(f"cell_models: {len(masters)} masters in {' '.join(arguments.netlist)}")

    # Wrap the LVT and SLVT masters around their RVT models
    # The kit's behavioural models cover RVT alone. The flavours share function and pins, so
    # each other flavour's master instantiates the RVT model of the same cell.
    wrappers = []
    missing = []
    for master in sorted(masters):
        if master in modules:
            continue
        match = FLAVOUR.match(master)
        regular = f"{match.group(1)}_R" if match else None
        if regular not in modules:
            missing.append(master)
            continue
        ports = modules[regular]
        declarations = "\n".join(f"  {direction} {name};" for direction, name in ports)
        connections = ", ".join(f".{name}({name})" for _, name in ports)
        wrappers.append(f"module {master} ({', '.join(name for _, name in ports)});\n"
                        f"{declarations}\n  {regular} flavour ({connections});\nendmodule\n")
    if missing:
        fail(f"no model for {' '.join(missing)}")

    # Write the wrappers
    with open(arguments.out, "w") as stream:
        stream.write("// Threshold flavour wrappers, written by scripts/cell_models.py\n\n")
        stream.write("\n".join(wrappers))
    print(f"cell_models: {len(wrappers)} flavour wrappers in {arguments.out}")


if __name__ == "__main__":
    main()
