#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_list.py : prints fields of a design description
# ----------------------------------------------------------------------------
import json
import sys


def lookup(design, key):
    value = design
    for part in key.split("."):
        if isinstance(value, list) and part.isdigit() and int(part) < len(value):
            value = value[int(part)]
        elif isinstance(value, dict) and part in value:
            value = value[part]
        else:
            sys.exit(f"design_list: {key} is missing")
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_list.py DESIGN.json KEY")
    with open(sys.argv[1]) as stream:
        design = json.load(stream)
    value = lookup(design, sys.argv[2])
    if value is None:
        return
    if isinstance(value, list):
        for item in value:
            print(item)
    elif isinstance(value, dict):
        print(json.dumps(value))
    else:
        print(value)


if __name__ == "__main__":
    main()
