#!/usr/bin/env python3
"""Write the design description of a patched copy, its files named from the project's root."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)

    # Name every source of the copy from the project's root
    def moved(path):
        copied = os.path.join(arguments.prefix, path)
        if not os.path.isfile(copied):
            raise SystemExit(f"eco_design: {copied} is not in the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
          f"from {arguments.prefix} in {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
