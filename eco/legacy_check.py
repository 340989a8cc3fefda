#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# legacy_check.py : judges release 1.0 bench runs on the ECO 1 RTL
# ----------------------------------------------------------------------------
import collections
import sys

BENCH_LINES = ("test ", "FIGURE ", "BENCH PASS", "BENCH FAIL")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_expected(path):
    expected = collections.defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if "\t" not in line:
                sys.exit(f"legacy_check: {path}:{number} has no tab between run and message")
            run, message = line.split("\t", 1)
            expected[run].append(message)
    return expected


# Every line of a log is the bench's own, an indented continuation of the
# line before it, or a message that ends one of the listed differences.
def judge(run, log, listed):
    problems = []
    remaining = list(listed)
    verdict = None
    try:
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError:
        return [f"{run}: log {log} is missing"]
    for line in lines:
        if line.startswith(BENCH_LINES):
            if line.startswith("BENCH "):
                verdict = line.strip()
            continue
        if not line.strip() or line[0].isspace():
            continue
        match = next((message for message in remaining if line.endswith(": " + message)), None)
        if match is None:
            problems.append(f"{run}: not listed: {line}")
        else:
            remaining.remove(match)
    for message in remaining:
        problems.append(f"{run}: listed but did not happen: {message}")
    if verdict is None:
        problems.append(f"{run}: the run ended without a verdict")
    elif verdict == "BENCH PASS" and listed:
        problems.append(f"{run}: BENCH PASS with {len(listed)} listed differences")
    elif verdict == "BENCH FAIL" and not listed:
        problems.append(f"{run}: BENCH FAIL with no listed difference")
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: legacy_check.py DIFFERENCES RUNS")
    expected = read_expected(sys.argv[1])
    runs = []
    with open(sys.argv[2]) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                sys.exit(f"legacy_check: {sys.argv[2]} has a line without a log")
            runs.append((run_name(fields[0]), fields[1]))
    if not runs:
        sys.exit("legacy_check: no runs to judge")

    problems = []
    for run in expected:
        if run not in dict(runs):
            problems.append(f"{run}: listed, but no such run")
    as_listed = 0
    for run, log in runs:
        found = judge(run, log, expected.get(run, []))
        if found:
            problems.extend(found)
        else:
            as_listed += 1
            print(f"legacy: {run}: as listed ({len(expected.get(run, []))} listed differences)")
    for problem in problems:
        print(f"legacy: FAIL: {problem}")
    print(f"legacy: {as_listed} runs as listed, {len(runs) - as_listed} not")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
