#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_slack.py : routed slack of a level against the open items
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys

LINE = re.compile(r"^(?P<scene>\S+)\s+setup\s+(?P<setup>-?[\d.]+|inf)\s+ps\s+hold\s+(?P<hold>-?[\d.]+|inf)\s+ps$")


def fail(message):
    print(f"flow_slack: FAIL: {message}")
    sys.exit(1)


def pending_keys(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    keys = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(level, keys):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] in ("slack", "*"):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f"{args.report} is missing")
    scenes = {}
    with open(args.report) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                fail(f"unparsed line in {args.report}: {line[:80]}")
            scenes[match.group("scene")] = (float(match.group("setup")), float(match.group("hold")))
    if not scenes:
        fail(f"{args.report} holds no scene")

    negative = []
    for scene, (setup, hold) in scenes.items():
        print(f"{args.level:10} {scene:16} setup {setup:8.1f} ps  hold {hold:8.1f} ps")
        if setup < 0:
            negative.append(f"{scene} setup {setup:.1f} ps")
        if hold < 0:
            negative.append(f"{scene} hold {hold:.1f} ps")
    if not negative:
        print(f"flow_slack: PASS: {args.level} has no negative slack after routing")
        return
    key = listed(args.level, pending_keys(args.pending))
    if key is None:
        fail(f"{args.level} has negative slack ({', '.join(negative)}) that no open item lists")
    print(f"flow_slack: PASS: {args.level} negative slack ({', '.join(negative)}) is listed as {key}")


if __name__ == "__main__":
    main()
