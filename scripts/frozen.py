#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen.py : checks released files against their SHA-256 manifest
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

ENTRY = re.compile(r"^([0-9a-f]{64}) [ *](\S.*)$")
RULE = "# " + "-" * 76


def fail(message):
    print(f"frozen: FAIL: {message}")
    sys.exit(1)


def inside(root, path):
    """True where path names something within root, links followed."""
    if os.path.isabs(path) or os.path.normpath(path).split(os.sep)[0] == "..":
        return False
    real_root = os.path.realpath(root)
    real_path = os.path.realpath(os.path.join(root, path))
    return os.path.commonpath([real_root, real_path]) == real_root


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Check
# ============================================================================
def read_manifest(path, root):
    try:
        with open(path, encoding="utf-8") as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {getattr(error, 'strerror', None) or error}")

    entries = {}
    problems = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            problems.append(f"{path}:{number}: line unparsed")
        elif not inside(root, match[2]):
            problems.append(f"{path}:{number}: {match[2]} is outside the repository")
        elif match[2] in entries:
            problems.append(f"{path}:{number}: {match[2]} is listed twice")
        else:
            entries[match[2]] = match[1]
    if not entries and not problems:
        problems.append(f"{path} lists no files")
    for problem in problems:
        print(f"frozen: FAIL: {problem}")
    if problems:
        sys.exit(1)
    return entries


def check(manifest, root):
    entries = read_manifest(manifest, root)
    differences = 0
    for path, expected in entries.items():
        location = os.path.join(root, path)
        if not os.path.isfile(location):
            print(f"frozen: FAIL: {path} missing")
            differences += 1
        elif file_hash(location) != expected:
            print(f"frozen: FAIL: {path} changed")
            differences += 1

    if differences:
        print(f"frozen: FAIL: {differences} of {len(entries)} files differ from {manifest}")
        return 1
    print(f"frozen: PASS: {len(entries)} files as released")
    return 0


# ============================================================================
# Manifest
# ============================================================================
def git(root, *arguments, data=None):
    result = subprocess.run(["git", "-C", root, *arguments], input=data, capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def matches(group, path):
    if any(symbol in group for symbol in "*?["):
        return fnmatch.fnmatchcase(path, group)
    return path == group or path.startswith(group.rstrip("/") + "/")


def write(manifest, root, commit, title, groups):
    commit = git(root, "rev-parse", "--verify", f"{commit}^{{commit}}").decode().strip()
    tree = {}
    for record in git(root, "ls-tree", "-r", "-z", commit).split(b"\0"):
        if record:
            fields, path = record.decode().split("\t", 1)
            mode, kind, blob = fields.split()
            tree[path] = (mode, kind, blob)

    chosen = []
    counts = []
    for group in groups:
        paths = sorted(path for path in tree if matches(group, path))
        if not paths:
            fail(f"{group} names no file at commit {commit}")
        counts.append((group, len(paths)))
        chosen.extend(path for path in paths if path not in chosen)
    for path in chosen:
        mode, kind, _ = tree[path]
        if kind != "blob" or mode not in ("100644", "100755"):
            fail(f"{path} is not a plain file at commit {commit} (mode {mode})")

    # Hash the committed blobs, so that an edit in the working tree cannot
    # slip into the manifest.
    request = "".join(f"{tree[path][2]}\n" for path in chosen).encode()
    output = git(root, "cat-file", "--batch", data=request)
    digests = {}
    offset = 0
    for path in chosen:
        end = output.index(b"\n", offset)
        size = int(output[offset:end].split()[2])
        digests[path] = hashlib.sha256(output[end + 1:end + 1 + size]).hexdigest()
        offset = end + 1 + size + 1

    width = max(len(group) for group, _ in counts) + 2
    lines = [RULE, f"# {os.path.basename(manifest)} : {title}", RULE,
             f"# Generated by scripts/frozen.py --write from commit {commit}.",
             "# Regenerate it only for a new release.",
             "#",
             f"# {'Group':<{width}}Files"]
    lines += [f"# {group:<{width}}{count:>5}" for group, count in counts]
    lines += [f"{digests[path]}  {path}" for path in chosen]
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"frozen: {manifest} written, {len(chosen)} files of commit {commit[:12]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("groups", nargs="*", metavar="PATH")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--root", default=".")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--title", default="released files and their SHA-256")
    args = parser.parse_intermixed_args()
    if not os.path.isdir(args.root):
        fail(f"{args.root} is not a folder")
    if args.write:
        if not args.groups:
            fail("--write needs at least one PATH")
        return write(args.manifest, args.root, args.commit, args.title, args.groups)
    if args.groups:
        fail("PATH arguments are taken only with --write")
    return check(args.manifest, args.root)


if __name__ == "__main__":
    sys.exit(main())
