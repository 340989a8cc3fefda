#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py : generates the design description of the patched top
# ----------------------------------------------------------------------------
import json
import os
import sys


def moved(path, root):
    target = os.path.join(root, path)
    if not os.path.isfile(target):
        sys.exit(f"eco_design: {target} is missing from the patched copy")
    return target


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN.json SOURCE_ROOT")
    with open(sys.argv[1]) as stream:
        design = json.load(stream)
    root = sys.argv[2]

    # sources, bench, model and specification come from the patched copy;
    # constraints and flow settings stay those of release 1.0
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [os.path.join(root, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [os.path.join(root, path) for path in bench["inc"]]
    bench["data"] = [os.path.join(root, path) for path in bench["data"]]
    for key in ("model", "spec"):
        if design.get(key):
            design[key] = moved(design[key], root)

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
