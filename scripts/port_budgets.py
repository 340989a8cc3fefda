#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_budgets.py : port budgets of a sign-off timing file as lines
# ----------------------------------------------------------------------------
import sys
import tomllib


def fail(message):
    print(f"port_budgets: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: port_budgets.py TIMING_TOML")
    try:
        with open(sys.argv[1], "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{sys.argv[1]}: {error}")

    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail(f"{sys.argv[1]} has no [[timing.port]] entry")

    # One line per name and mode: NAME MODE DIRECTION MIN_NS MAX_NS, in the
    # file's order, so that a later entry tightens an earlier one.
    for entry in entries:
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes", ["*"])
        if not names or not all(isinstance(name, str) for name in names):
            fail(f"an entry has no name: {entry}")
        for direction in ("input", "output"):
            window = entry.get(f"{direction}_ns")
            if window is None:
                continue
            if len(window) != 2 or not all(isinstance(value, (int, float)) for value in window):
                fail(f"{names} {direction}_ns is not a pair of numbers: {window}")
            for name in names:
                for mode in modes:
                    print(f"{name} {mode} {direction} {window[0]} {window[1]}")


if __name__ == "__main__":
    main()
